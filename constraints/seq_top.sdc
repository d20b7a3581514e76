# ============================================================================
# seq_top.sdc : top constraints shared by all modes
# ============================================================================
#
# The mode files set mode first.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name osc_fast -period 6.25 [get_ports osc_fast]
create_clock -name osc_lp   -period 40.0  [get_ports osc_lp]
create_clock -name dclk     -period 10.0  [get_ports dclk]

set_clock_uncertainty -setup 0.2  [get_clocks osc_fast]
set_clock_uncertainty -setup 1.0  [get_clocks osc_lp]
set_clock_uncertainty -setup 0.3  [get_clocks dclk]
set_clock_uncertainty -hold  0.05 [get_clocks {osc_fast osc_lp dclk}]

if {$mode eq "scan_shift"} {
  create_clock -name scan_clk -period 40.0 [get_ports scan_clk]
  set_clock_uncertainty -setup 1.0  [get_clocks scan_clk]
  set_clock_uncertainty -hold  0.05 [get_clocks scan_clk]
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
set fast_gate [get_pins u_clkmux.u_gate_fast.u_and/X]
set lp_gate   [get_pins u_clkmux.u_gate_lp.u_and/X]

switch $mode {
  func_fast {
    set core_clock  osc_fast
    set data_clock  dclk
    set data_period 10.0
    set core_period 6.25
    # Functional modes hold both test inputs low
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    # The rate is chosen by stopping osc_lp behind its AND gate, not by case
    # analysis on the mux enables, so that the gating checks on both AND
    # gates stay timed and a late enable cannot cut a pulse unseen.
    set_sense -type clock -stop_propagation -clocks [get_clocks osc_lp] $lp_gate
  }
  func_lp {
    set core_clock  osc_lp
    set data_clock  dclk
    set data_period 10.0
    set core_period 40.0
    # Functional modes hold both test inputs low
    set_case_analysis 0 [get_ports {test_mode scan_en}]
    # osc_fast is stopped behind its AND gate, as osc_lp is in func_fast
    set_sense -type clock -stop_propagation -clocks [get_clocks osc_fast] $fast_gate
  }
  scan_shift {
    set core_clock  scan_clk
    set data_clock  scan_clk
    set data_period 40.0
    set core_period 40.0
    # Shift selects scan_clk at both test muxes and holds the scan enable
    set_case_analysis 1 [get_ports {test_mode scan_en}]
  }
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# Timing views are written with VIEW_SDC set, because a driver on a clock
# port would be folded into every arc of the view.
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports {osc_fast osc_lp dclk scan_clk}]
}

set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Core clock ports
# ----------------------------------------------------------------------------
# North and south budgets are fractions of the core period, so they scale
# exactly with it in func_lp. In scan_shift every port keeps a budget on
# scan_clk, so that none is left unconstrained.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival $core_clock]

# North edge, over each plane
set_input_delay  {*}$core -max [expr {0.448 * $core_period}] [get_ports pl*_sense*]
set_input_delay  {*}$core -min 0.0                           [get_ports pl*_sense*]
set_output_delay {*}$core -max [expr {0.406 * $core_period}] [get_ports pl*_drive*]
set_output_delay {*}$core -min 0.0                           [get_ports pl*_drive*]

# South edge, pumps and regulators
set pump_inputs  [get_ports {pump_ramp* pump_ok*}]
set pump_outputs [get_ports {pump_en* pump_route* pump_trim*}]
set_input_delay  {*}$core -max [expr {0.448 * $core_period}] $pump_inputs
set_input_delay  {*}$core -min 0.0                           $pump_inputs
set_output_delay {*}$core -max [expr {0.448 * $core_period}] $pump_outputs
set_output_delay {*}$core -min 0.0                           $pump_outputs

# Scan chains 0 to 6 hold core registers
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay  {*}$core -max [expr {0.5 * $core_period}] $core_scan_inputs
set_input_delay  {*}$core -min 0.0                         $core_scan_inputs
set_output_delay {*}$core -max [expr {0.5 * $core_period}] $core_scan_outputs
set_output_delay {*}$core -min 0.0                         $core_scan_outputs

# ----------------------------------------------------------------------------
# dclk ports
# ----------------------------------------------------------------------------
set data [at_mean_arrival $data_clock]

# West edge, register port
set register_inputs  [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay  {*}$data -max 4.5 $register_inputs
set_input_delay  {*}$data -min 0.0 $register_inputs
set_output_delay {*}$data -max 4.5 $register_outputs
set_output_delay {*}$data -min 0.0 $register_outputs

# Pass-through bus, in on the west edge and out on the east edge
set_input_delay  {*}$data -max 5.0 [get_ports bus_in_*]
set_input_delay  {*}$data -min 0.0 [get_ports bus_in_*]
set_output_delay {*}$data -max 4.0 [get_ports bus_out_*]
set_output_delay {*}$data -min 0.0 [get_ports bus_out_*]

# Scan chain 7 holds the dclk registers
set_input_delay  {*}$data -max [expr {0.5 * $data_period}] [get_ports {scan_in[7]}]
set_input_delay  {*}$data -min 0.0                         [get_ports {scan_in[7]}]
set_output_delay {*}$data -max [expr {0.5 * $data_period}] [get_ports {scan_out[7]}]
set_output_delay {*}$data -min 0.0                         [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------
# osc_sel_lp enters the first enable flop of each mux side and u_sync_sel_lp.
# It is bounded to 6.0 ns from the pin and has no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports osc_sel_lp]
set_false_path -hold -from [get_ports osc_sel_lp]

# rst_n enters the mux's falling-edge reset synchronizers and the first
# stage of u_core_rstsync, clears the pump outputs at once, and in
# test_mode bypasses u_core_rstsync. It is bounded to 6.0 ns from the pin
# and has no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# dclk_rst_n enters u_dclk_rstsync, and in test_mode bypasses it. It is
# bounded to 6.0 ns from the pin and has no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports dclk_rst_n]
set_false_path -hold -from [get_ports dclk_rst_n]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# No clock groups are declared. Every crossing ends in a two-flop
# synchronizer or carries data held stable across one, and is bounded to
# 6.0 ns without clock latency, with no hold check.

# Mux enables into the other side's first flop, and in each rate mode the
# stopped side's flops against the core: the quiet flags into the core
# reset and lp_en into u_sync_rate
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks osc_fast] -to [get_clocks osc_lp]
set_false_path -hold -from [get_clocks osc_fast] -to [get_clocks osc_lp]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks osc_lp] -to [get_clocks osc_fast]
set_false_path -hold -from [get_clocks osc_lp] -to [get_clocks osc_fast]

if {$mode eq "scan_shift"} {
  # The mux flops stay on the oscillators in shift, while the core and
  # dclk trees run on scan_clk: quiet flags into the core reset and lp_en
  # into u_sync_rate
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks osc_fast] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks osc_fast] -to [get_clocks scan_clk]
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks osc_lp] -to [get_clocks scan_clk]
  set_false_path -hold -from [get_clocks osc_lp] -to [get_clocks scan_clk]
} else {
  # Register port into the core: request and flush levels, with address
  # and data held in dclk until the request is withdrawn
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks dclk] -to [get_clocks $core_clock]
  set_false_path -hold -from [get_clocks dclk] -to [get_clocks $core_clock]

  # Register port back to dclk: done, busy, echo and alive levels, with
  # read data held in the core until the request is withdrawn
  set_max_delay 6.0 -ignore_clock_latency -from [get_clocks $core_clock] -to [get_clocks dclk]
  set_false_path -hold -from [get_clocks $core_clock] -to [get_clocks dclk]
}

# Hand-back race of the oscillator mux
# After lp_en rises the osc_fast side must withdraw fast_give before the next
# rising osc_lp edge, 20 ns later. That round trip takes two osc_fast
# periods plus both crossings, so each crossing is held to 1.5 ns without
# clock latency instead of the 6.0 ns of the other crossings. This leaves
# about 4.2 ns of the half period at 6.25 ns once setup and the skew between the
# oscillators at the flip-flops are taken off.
set_max_delay 1.5 -ignore_clock_latency -from [get_clocks osc_lp] -to [get_pins u_clkmux.fast_lp_meta*/D]
set_max_delay 1.5 -ignore_clock_latency -from [get_clocks osc_fast] -to [get_pins u_clkmux.lp_give_meta*/D]

# osc_lp quiet flag
if {$mode eq "func_lp"} {
  # u_clkmux.lp_quiet falls on a rising osc_lp edge only while lp_en is
  # set, which holds the core reset gate, so its fall never releases the
  # core reset, and its rise asserts it. Its path to the clear pins of
  # u_core_rstsync has no removal check in func_lp, where osc_lp is also
  # the core clock. The clock switch bench asserts that lp_en is set at
  # every fall of lp_quiet.
  set_false_path -hold -from [get_cells u_clkmux.lp_quiet*] -to [get_pins u_core_rstsync.*/RESET_B]
}
