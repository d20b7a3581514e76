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
  read_scaled_spef 9_route {slow fast}

  # The port budgets follow the tree's mean arrival, measured again on the
  # extracted wires
  read_constraints_from $::env(SDC)
}
extract

proc stage_slack {side} {
  set worst {}
  foreach corner {slow fast} {
    lappend worst [sta::worst_slack -$side -scene $corner]
  }
  return [tcl::mathfunc::min {*}$worst]
}

proc limit_violations {} {
  with_output_to_variable text {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return [regexp -all -line {VIOLATED} $text]
}

# The extraction is scaled by corner as sign-off scales it, so slack under
# the level's hand-off margins or a broken limit here is one at sign-off
# too. It gets one round of repair to the margins of the global routes.
# Cells that the repair adds or moves lose the wires of their nets, which
# the router then draws again.
# Hold in scan shift, whose paths are repaired on their own
proc shift_hold {} {
  read_constraints_from $::env(SHIFT_SDC)
  set hold [stage_slack min]
  read_constraints_from $::env(SDC)
  return $hold
}

set setup [stage_slack max]
set hold  [tcl::mathfunc::min [stage_slack min] [shift_hold]]
set limits [limit_violations]
puts [format "flow: on extracted wires setup %.3f ns, hold %.3f ns, %d limit violations" $setup $hold $limits]
if {$setup < $ROUTE_SETUP_MARGIN || $hold < $ROUTE_HOLD_MARGIN || $limits > 0} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    set placed([$inst getName]) [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  global_route -start_incremental
  repair_design {*}[design_margins]
  repair_timing -setup -hold -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
  read_constraints_from $::env(SHIFT_SDC)
  repair_timing -hold -hold_margin $HOLD_MARGIN
  read_constraints_from $::env(SDC)

  # A small buffer with a slow edge on a path under the margin takes the
  # next size that drives its load, where the level sets a slew limit
  if {[info exists ROUTE_SLEW_LIMIT]} {
    set sized 0
    foreach inst [get_cells *] {
      if {![regexp {^sg13g2_(buf|inv)_[12]$} [get_property $inst ref_name] -> function]} {
        continue
      }
      set output [get_pins -of_objects $inst -filter "direction==output"]
      if {[get_property $output slew_max] <= $ROUTE_SLEW_LIMIT ||
          [get_property $output slack_max] >= $ROUTE_SETUP_MARGIN} {
        continue
      }
      set cell [$block findInst [get_full_name $inst]]
      $cell swapMaster [[ord::get_db] findMaster sg13g2_${function}_4]
      incr sized
    }
    puts "flow: $sized small buffers and inverters with edges over $ROUTE_SLEW_LIMIT ns sized up"
  }
  free_repair_buffers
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
  puts [format "flow: repair on extracted wires redrew %d nets, setup %.3f ns, hold %.3f ns" \
    $touched [stage_slack max] [tcl::mathfunc::min [stage_slack min] [shift_hold]]]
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
