# ============================================================================
# sim-checks.mk : simulator commands of the four-state and scan checks
# ============================================================================

CHECK_THREADS := 2

# A unique or priority case with no matching item on known values fails
# the run. On an X selector it is not reported in this mode.
CHECK_SIM        = poppy sim --threads $(CHECK_THREADS) --build-threads $(CHECK_THREADS) --violations error
CHECK_SIM_GATE   = -nospecify
CHECK_SIM_DEFINE = -D

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# The clock mux flops have no reset and start at random in silicon, so they
# run in two states from a random start drawn from the seed. Everything else
# stays four-state.
# $(1) file list, $(2) seed, $(3) plusargs, $(4) log
fourstate_rtl = $(CHECK_SIM) -f $(1) --top fourstate_tb --seed $(2) \
  --two-state=random:$(2) --two-state-module seq_clkmux $(3) > $(4) 2>&1

# The netlist is flat, so the mux flops are named one by one.
# $(1) file list, $(2) seed, $(3) plusargs, $(4) log, $(5) file of flop paths
fourstate_netlist = $(CHECK_SIM) $(CHECK_SIM_GATE) -f $(1) --top fourstate_tb --seed $(2) \
  --two-state=random:$(2) $$(sed 's/^/--two-state-scope /' $(5)) $(3) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Reset held from a random start
# ----------------------------------------------------------------------------

# The case module alone, from X and from a random two-state start of the seed
# $(1) file list, $(2) top, $(3) seed, $(4) log
reset_case_fourstate = $(CHECK_SIM) -f $(1) --top $(2) --seed $(3) > $(4) 2>&1
reset_case_random    = $(CHECK_SIM) -f $(1) --top $(2) --seed $(3) \
  --two-state=random:$(3) --two-state-module $(2) > $(4) 2>&1

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------

# $(1) file list, $(2) plusargs and defines, $(3) log
scan_shift_sim = $(CHECK_SIM) $(CHECK_SIM_GATE) -f $(1) --top scan_shift_tb --seed 1 $(2) > $(3) 2>&1
