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

SIGNOFF_CORES ?= 8

.PHONY: help ci signoff-early signoff-bench

help:
	@echo "make synth        synthesis of both levels"
	@echo "make place        layout of both levels through placement"
	@echo "make bench        testbench runs in the simulator"
	@echo "make clkmux       clock-switch bench and its record"
	@echo "make cases        regenerate tests/cases from the model"
	@echo "make ci           what CI runs (.ci/run)"

# ----------------------------------------------------------------------------
# Sign-off checks used by CI
# ----------------------------------------------------------------------------

signoff-bench:
	signoff run signoff/seq_plane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/plane_bench
	signoff run signoff/seq_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/top_bench

signoff-early: seq_plane-place synth-seq_top
	signoff run signoff/seq_plane.toml -j $(SIGNOFF_CORES) --early build/seq_plane/5_place.def --out build/signoff/plane_early
	signoff run signoff/seq_top.toml -j $(SIGNOFF_CORES) --early build/synth/seq_top/synth.v --out build/signoff/top_early

ci:
	.ci/run
