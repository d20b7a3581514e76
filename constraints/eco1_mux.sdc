# ============================================================================
# eco1_mux.sdc : oscillator mux paths of ECO 1 on the top
# ============================================================================

# Read after the top's mode constraints.

# ----------------------------------------------------------------------------
# Hand-back race
# ----------------------------------------------------------------------------
# After lp_en rises the osc_fast side must withdraw fast_give before the next
# rising osc_lp edge, 20 ns later. That round trip takes two osc_fast
# periods plus both crossings, so each crossing is held to 1.5 ns without
# clock latency instead of the 7.0 ns of the other crossings. This leaves
# about 2.4 ns of the half period once setup and the skew between the
# oscillators at the flip-flops are taken off.
set_max_delay 1.5 -ignore_clock_latency -from [get_clocks osc_lp] -to [get_pins u_clkmux.fast_lp_meta*/D]
set_max_delay 1.5 -ignore_clock_latency -from [get_clocks osc_fast] -to [get_pins u_clkmux.lp_give_meta*/D]

# ----------------------------------------------------------------------------
# osc_lp quiet flag
# ----------------------------------------------------------------------------
if {$mode eq "func_lp"} {
  # u_clkmux.lp_quiet falls on a rising osc_lp edge only while lp_en is
  # set, which holds the core reset gate, so its fall never releases the
  # core reset, and its rise asserts it. Its path to the clear pins of
  # u_core_rstsync has no removal check in func_lp, where osc_lp is also
  # the core clock. The clock switch bench asserts that lp_en is set at
  # every fall of lp_quiet.
  set_false_path -hold -from [get_cells u_clkmux.lp_quiet*] -to [get_pins u_core_rstsync.*/RESET_B]
}
