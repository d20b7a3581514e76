# ==========================================================================
# route.tcl : detailed route, then timing on extracted wires
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_stage_corners 8_global_route {slow fast}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $SIGNAL_LAYERS
set_dont_use $DONT_USE_CELLS
if {[info exists ROUTE_DONT_USE]} {
  set_dont_use $ROUTE_DONT_USE
}

# --------------------------------------------------------------------------
# Detailed route
# --------------------------------------------------------------------------
lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose 1

# --------------------------------------------------------------------------
# Timing on extracted wires
# --------------------------------------------------------------------------
proc extract {} {
  global platform build_dir
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build_dir/9_route.spef
  read_spef $build_dir/9_route.spef
}
extract

proc worst_slack_at_corners {} {
  set worst {}
  foreach corner {slow fast} {
    lappend worst [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]
  }
  return [tcl::mathfunc::min {*}$worst]
}

# A miss on the extracted wires gets one round of repair. Cells that the
# repair adds or moves lose the wires of their nets, which the router then
# draws again.
set worst [worst_slack_at_corners]
puts [format "flow: worst slack on extracted wires %.3f ns" $worst]
if {$worst < 0} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  repair_timing -setup -hold
  read_constraints_from $::env(SHIFT_SDC)
  repair_timing -hold
  read_constraints_from $::env(SDC)
  detailed_placement
  set touched 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists placed($name)] &&
        $placed($name) eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr touched
      }
    }
  }
  global_route -end_incremental
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -verbose 1
  extract
  puts [format "flow: repair on extracted wires redrew %d nets, worst slack %.3f ns" \
    $touched [worst_slack_at_corners]]
}

drt::check_drc -output_file $build_dir/9_route.drc.rpt
set markers [count_markers $build_dir/9_route.drc.rpt]
set antenna_nets [check_antennas -report_file $build_dir/9_route.antenna.rpt]

file delete -force $build_dir/9_route.metrics
report_corners 9_route {slow fast}

# --------------------------------------------------------------------------
# Result
# --------------------------------------------------------------------------
set metrics [open $build_dir/9_route.metrics a]
puts $metrics [format "%-24s %9d" drc_markers $markers]
puts $metrics [format "%-24s %9d" antenna_violations $antenna_nets]
close $metrics

save_stage 9_route
report_tree 9_route {slow fast}

if {$markers > 0 || $antenna_nets > 0} {
  error "$markers router markers and $antenna_nets antenna violations left, see $build_dir/9_route.drc.rpt"
}
