# ==========================================================================
# path_classes.tcl : worst setup slack by path class at one corner
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

set stage  $::env(CLASS_STAGE)
set corner $::env(VIEW_CORNER)

load_stage_corners $stage [list $corner]
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  set ::clock_tree_built 1
  read_constraints
  read_spef $::env(CLASS_SPEF)
} else {
  # Before the tree the clocks are ideal, as the placement stage times them
  read_constraints
  estimate_parasitics -placement
}

# Classes of the plan's budget table, each as report_checks options
set classes(seq_plane) {
  "Microcode SRAM read"      {-from u_engine.u_microcode.u_macro}
  "Trim SRAM read"           {-from u_engine.u_trim.u_macro}
  "SRAM inputs"              {-to {u_engine.u_microcode.u_macro u_engine.u_trim.u_macro}}
  "Engine decode"            {-from [get_pins u_engine.microcode_q*/CLK]}
  "Engine registers"         {-to [get_pins u_engine.*/D]}
  "Lane counting and totals" {-to [get_pins u_fbc.*/D]}
  "Interface registers"      {-to [get_pins u_if.*/D]}
  "Array inputs"             {-from [get_ports sense*]}
  "Array outputs"            {-to [get_ports drive*]}
  "Link inputs"              {-from [get_ports {op_valid op_data* cfg_valid cfg_we cfg_sel* cfg_addr* cfg_wdata* pump_grant pump_deny rate_lp}]}
  "Status outputs"           {-to [get_ports {op_credit op_ready st_busy st_full cfg_done cfg_refused cfg_rdata*}]}
  "Pump link outputs"        {-to [get_ports {pump_req pump_phase* pump_trim*}]}
  "Core reset"               {-from [get_ports rst_n]}
}
set classes(seq_top) {
  "Profile SRAM read"        {-from u_pumparb.u_profile.u_macro}
  "Queue SRAM read"          {-from u_opq.u_sram.u_macro}
  "SRAM inputs"              {-to {u_pumparb.u_profile.u_macro u_opq.u_sram.u_macro}}
  "Pump decision"            {-from [get_pins u_pumparb.profile_q*/CLK]}
  "Arbiter registers"        {-to [get_pins u_pumparb.*/D]}
  "Dispatcher registers"     {-to [get_pins u_dispatch.*/D]}
  "Register file"            {-to [get_pins u_regfile.*/D]}
  "Top to plane links"       {-to [get_cells {u_plane0 u_plane1 u_plane2 u_plane3}]}
  "Plane to top links"       {-from [get_cells {u_plane0 u_plane1 u_plane2 u_plane3}]}
  "Array ports"              {-from [get_ports pl*_sense*]}
  "Array drive ports"        {-to [get_ports pl*_drive*]}
  "Pump inputs"              {-from [get_ports pump_*]}
  "Pump outputs"             {-to [get_ports pump_*]}
  "Register port in"         {-from [get_ports reg_*]}
  "Register port out"        {-to [get_ports reg_*]}
  "Bus in"                   {-from [get_ports bus_in_*]}
  "Bus out"                  {-to [get_ports bus_out_*]}
  "Mux hand-back, 1.5 ns"    {-to [get_pins {u_clkmux.fast_lp_meta*/D u_clkmux.lp_give_meta*/D}]}
  "Core reset"               {-from [get_ports rst_n]}
}

# The worst path of each class and its endpoint
set report [open $::env(CLASS_OUT) w]
puts $report [format "%-26s %9s  %s" Class Slack Endpoint]
foreach {name options} $classes($level) {
  set paths [eval sta::find_timing_paths -path_delay max $options -group_path_count 1 -endpoint_path_count 1]
  set worst ""
  foreach path $paths {
    set slack [sta::format_time [$path slack] 4]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack [get_full_name [$path pin]]]
    }
  }
  if {$worst eq ""} {
    error "path class '$name' matches no timed path"
  }
  puts $report [format "%-26s %9.3f  %s" $name [lindex $worst 0] [lindex $worst 1]]
}
puts $report [format "%-26s %9.3f" "Worst of the level" [sta::worst_slack -max]]
close $report
