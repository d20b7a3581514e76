# ============================================================================
# sim-timed.mk : simulator command lines of the timed clock switch bench
# ============================================================================

TIMED_SIM_THREADS := 2

# The bench annotates the SDF itself. Timing checks only report, and the
# notifiers rest, so a violation on a synchronizer's first stage leaves its
# output known. -initreg gives every register of the cut a start drawn from
# the seed. It cannot go with --two-state, which refuses SDF.
# $(1) file list, $(2) seed, $(3) random or unknown start, $(4) plusargs,
# $(5) log, $(6) timing check report
clkmux_timed_sim = poppy sim --threads $(TIMED_SIM_THREADS) --build-threads $(TIMED_SIM_THREADS) \
  --timescale 1ns/1ps -f $(1) --top clkmux_timed_tb --seed $(2) \
  $(if $(filter random,$(3)),-initreg random:$(2)) -tchk_report $(6) $(4) > $(5) 2>&1

# The RTL wrapper has no SDF, so the mux flops start as in the clock switch
# bench, in two states from the seed's draw
# $(1) file list, $(2) seed, $(3) plusargs, $(4) log
clkmux_timed_rtl_sim = poppy sim --threads $(TIMED_SIM_THREADS) --build-threads $(TIMED_SIM_THREADS) \
  --timescale 1ns/1ps -DFUNCTIONAL -DCLKMUX_RTL_WRAPPER -f $(1) --top clkmux_timed_tb --seed $(2) \
  --two-state=random:$(2) --two-state-module seq_clkmux $(3) > $(4) 2>&1

# The simulator's own warnings and its timing check report. Setup and hold
# violations are allowed on the first synchronizer stages, recovery and
# removal on registers whose clear rst_n releases while their D input is 0,
# and any check inside the bench's unjudged windows.
# $(1) log, $(2) timing check report, $(3) instance patterns of first stages,
# $(4) instance patterns of such registers
clkmux_timed_tool_checks = python3 tools/timing_checks.py --log $(1) --report $(2) \
  $(foreach pattern,$(3),--first-stage '$(pattern)') $(foreach pattern,$(4),--clear-release '$(pattern)')
