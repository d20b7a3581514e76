# ============================================================================
# Makefile : sequencer build, checks and sign-off
# ============================================================================

SHELL := /bin/bash
.DEFAULT_GOAL := help

include tools/tools.mk
include tools/sim.mk
include tests/bench.mk
include tests/checks.mk
include flow/flow.mk
include flow/timing.mk
include flow/power.mk
include flow/clock_phase.mk
include flow/power_estimate.mk
include flow/handoff.mk
include tests/timed.mk
include tests/regport_reset.mk
include tests/formal/formal.mk

SIGNOFF_CORES ?= 8

.PHONY: help ci signoff signoff-early signoff-bench signoff-full own-checks

help:
	@echo "make synth        synthesis of both levels"
	@echo "make place        layout of both levels through placement"
	@echo "make bench        testbench runs in the simulator"
	@echo "make clkmux       clock-switch bench and its record"
	@echo "make clkmux-ratio clock-switch bench at random period ratios"
	@echo "make drive-bounds reset, reset_lp and switch runs, drive figures against the grade's bounds"
	@echo "make first-reset-trace  dclk_reset in Verilator from random starts, first reset traced"
	@echo "make reset-start-case   an asynchronous reset held from a random start, on its own"
	@echo "make regport-reset      core reset swept across a load window commit, every mode"
	@echo "make mutant-proofs  proofs that surviving mutants change no output"
	@echo "make clkmux-timed timed bench of the routed mux cells (TIMED_LAYOUT=folder)"
	@echo "make clock-phase  core clock phases against the pulse widths (PHASE_LAYOUT=folder)"
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make signoff      both levels from the sources to GDS, sign-off and own checks"
	@echo "make power-estimate-seq_plane STAGE=5_place  workload power of a placed level (also seq_top)"
	@echo "make handoff      GDS, LEF, Liberty, netlists, SPEF and SDC of both levels"
	@echo "make handoff-readback  the hand-off folder read back against sign-off"
	@echo "make power-breakdown  power at the last sign-off's workload by level, unit and kind (POWER_BUILD=folder)"
	@echo "make ci           what CI runs (.ci/run)"

# ----------------------------------------------------------------------------
# Sign-off checks used by CI
# ----------------------------------------------------------------------------

# The top's checks need the partition's routed netlist, its gate-level model
signoff-bench: seq_plane-layout
	signoff run signoff/seq_plane_160.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/plane_bench
	signoff run signoff/seq_top_160.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/top_bench

signoff-early: seq_plane-place synth-seq_top
	signoff run signoff/seq_plane_160.toml -j $(SIGNOFF_CORES) --early build/seq_plane/5_place.def --out build/signoff/plane_early
	signoff run signoff/seq_top_160.toml -j $(SIGNOFF_CORES) --early build/synth/seq_top/synth.v --out build/signoff/top_early

ci:
	.ci/run

# ----------------------------------------------------------------------------
# Sign-off of every level, then the project's own checks
# ----------------------------------------------------------------------------

# One whole sign-off run at a time: the partition first, since the top's
# levels check reads its report
# SIGNOFF_RECORD=--record renews runs/signoff.csv after a change that moves
# the main figures
SIGNOFF_RECORD ?=

signoff-full: seq_plane-layout seq_top-layout
	signoff run signoff/seq_plane_160.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/seq_plane_160
	signoff run signoff/seq_top_160.toml -j $(SIGNOFF_CORES) $(SIGNOFF_RECORD) --out build/signoff/seq_top_160

own-checks: seq_plane-layout seq_top-layout
	$(MAKE) seq_plane-check-floorplan seq_top-check-floorplan zone-selftest
	$(MAKE) scan-shift-seq_plane scan-shift-seq_top mutant-proofs
	$(MAKE) clkmux clkmux-ratio
	$(MAKE) drive-bounds drive-bounds-selftest spare-clock spare-clock-selftest
	$(MAKE) fourstate fourstate-netlist regport-reset regport-reset-mutant
	$(MAKE) flat-timing clock-targets
	$(MAKE) clock-phase clock-phase-selftest
	$(MAKE) clkmux-timed clkmux-timed-selftest
	$(MAKE) correlation

signoff: signoff-full own-checks
