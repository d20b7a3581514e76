# ==========================================================================
# finish.tcl : filler cells, final checks and the final database
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_stage_corners 9_route {slow fast}
set ::clock_tree_built 1
read_constraints

# --------------------------------------------------------------------------
# Area before fill
# --------------------------------------------------------------------------
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set utilization [expr {($cell_area + $macro_area) / ([microns [$core dx]] * [microns [$core dy]])}]

# --------------------------------------------------------------------------
# Filler cells
# --------------------------------------------------------------------------

filler_placement $FILL_CELLS
global_connect
check_placement -verbose -report_file_name $build_dir/10_finish.check_placement.rpt
check_macros
check_macro_clocks
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/10_finish.$net.rpt
}

# --------------------------------------------------------------------------
# Checks on the final wires
# --------------------------------------------------------------------------
drt::check_drc -output_file $build_dir/10_finish.drc.rpt
set markers [count_markers $build_dir/10_finish.drc.rpt]
set antenna_nets [check_antennas -report_file $build_dir/10_finish.antenna.rpt]

# --------------------------------------------------------------------------
# Final database
# --------------------------------------------------------------------------
save_stage 10_finish
write_db  $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/final.spef
read_scaled_spef final {slow fast}
read_constraints_from $::env(SDC)

file delete -force $build_dir/10_finish.metrics
set metrics [open $build_dir/10_finish.metrics w]
puts $metrics [format "%-24s %9.1f" cell_area_um2 $cell_area]
puts $metrics [format "%-24s %9.4f" utilization $utilization]
puts $metrics [format "%-24s %9d" drc_markers $markers]
puts $metrics [format "%-24s %9d" antenna_violations $antenna_nets]
close $metrics
report_corners 10_finish {slow fast}
report_tree 10_finish {slow fast}

if {$markers > 0 || $antenna_nets > 0} {
  error "$markers rule markers and $antenna_nets antenna violations in the final design"
}
