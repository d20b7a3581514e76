# ============================================================================
# seq_plane.sdc : partition constraints shared by all modes
# ============================================================================
#
# The mode files set mode, core_period and setup_uncertainty first.

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period $core_period [get_ports clk]
set_clock_uncertainty -setup $setup_uncertainty [get_clocks core_clk]
set_clock_uncertainty -hold  0.05               [get_clocks core_clk]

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
if {$mode eq "scan_shift"} {
  # Shift holds both test inputs high for the whole pattern load
  set_case_analysis 1 [get_ports test_mode]
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Functional modes hold both test inputs low
  set_case_analysis 0 [get_ports test_mode]
  set_case_analysis 0 [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Port groups
# ----------------------------------------------------------------------------
set array_inputs   [get_ports sense*]
set array_outputs  [get_ports drive*]
set link_inputs    [get_ports {op_valid op_data* cfg_valid cfg_we cfg_sel* cfg_addr* cfg_wdata* pump_grant pump_deny rate_lp}]
set status_outputs [get_ports {op_credit op_ready st_busy st_full cfg_done cfg_refused cfg_rdata*}]
set pump_outputs   [get_ports {pump_req pump_phase* pump_trim*}]
set scan_inputs    [get_ports scan_in*]
set scan_outputs   [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]

# Timing views are written with VIEW_SDC set, because a driver on the clock
# port would be folded into every arc of the view.
if {![info exists ::env(VIEW_SDC)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [get_ports clk]
}

set_load 0.010 $array_outputs
set_load 0.010 $scan_outputs
set_load 0.020 $status_outputs
set_load 0.020 $pump_outputs

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets are fractions of the core period, so they scale exactly with it.
# Every port keeps its budget in scan_shift as well, where only the scan
# ports carry data, so that no port is left unconstrained.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# North edge, straight from the top's array ports
set_input_delay  {*}$core -max [expr {0.448 * $core_period}] $array_inputs
set_input_delay  {*}$core -min 0.0                           $array_inputs
set_output_delay {*}$core -max [expr {0.406 * $core_period}] $array_outputs
set_output_delay {*}$core -min 0.0                           $array_outputs

# Links to the top's registers in the middle of the strip
set_input_delay  {*}$core -max [expr {0.602 * $core_period}] $link_inputs
set_input_delay  {*}$core -min 0.0                           $link_inputs
set_output_delay {*}$core -max [expr {0.602 * $core_period}] $status_outputs
set_output_delay {*}$core -min 0.0                           $status_outputs

# The top uses the request in the same cycle, for the profile SRAM address
# and for the release, so the outside gets the larger share
set_output_delay {*}$core -max [expr {0.800 * $core_period}] $pump_outputs
set_output_delay {*}$core -min 0.0                           $pump_outputs

# Scan chains pass from plane to plane through the top
set_input_delay  {*}$core -max [expr {0.500 * $core_period}] $scan_inputs
set_input_delay  {*}$core -min 0.0                           $scan_inputs
set_output_delay {*}$core -max [expr {0.500 * $core_period}] $scan_outputs
set_output_delay {*}$core -min 0.0                           $scan_outputs

# ----------------------------------------------------------------------------
# Core reset
# ----------------------------------------------------------------------------
# rst_n is asserted at any time and released through u_rstsync, and in
# scan_shift it reaches every register through the test bypass. It is
# bounded like a crossing, to 6.0 ns from the pin with no hold check.
set_max_delay 6.0 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
