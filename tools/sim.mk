# ============================================================================
# sim.mk : simulator command lines of the testbenches
# ============================================================================

BENCH_THREADS := 2

# Prefix of a file list entry whose modules are never tops
BENCH_LIBRARY := -v

# The oscillator mux's flops have no reset. The bench starts them at 0, so
# the core clock first runs after the mux has applied the core reset; random
# power-up states of the mux are the subject of the clock-switch bench and
# of the sign-off gate-level runs.
# $(1) file list, $(2) top, $(3) seed, $(4) plusargs, $(5) log
bench_sim = poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
  --timescale 1ns/1ps -DFUNCTIONAL -f $(1) --top $(2) --seed $(3) \
  --two-state=0 --two-state-module seq_clkmux $(4) > $(5) 2>&1

# The oscillator mux alone, whose flops have no reset
clkmux_sim = poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
  --timescale 1ns/1ps -DFUNCTIONAL -f $(1) --top $(2) --seed $(3) \
  --two-state=random:$(3) --two-state-module seq_clkmux $(4) > $(5) 2>&1

# A bench run that also writes the activity of every signal under $(6) as
# SAIF into $(7). Without +vcd_arrays the simulator leaves unpacked arrays
# out of the SAIF, and registers such as u_if.stage_word_q get no activity.
# $(1) file list, $(2) top, $(3) seed, $(4) plusargs, $(5) log, $(6) scope, $(7) SAIF
activity_sim = poppy sim --threads $(BENCH_THREADS) --build-threads $(BENCH_THREADS) \
  --timescale 1ns/1ps -DFUNCTIONAL -f $(1) --top $(2) --seed $(3) \
  --two-state=0 --two-state-module seq_clkmux +vcd_arrays \
  --activity $(7) --activity-scope $(6) $(4) > $(5) 2>&1
