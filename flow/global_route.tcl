# ==========================================================================
# global_route.tcl : input diodes, global route and repair on its wires
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

load_stage_corners 7_cts {slow fast}
set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $SIGNAL_LAYERS
set_dont_use $DONT_USE_CELLS
if {[info exists ROUTE_DONT_USE]} {
  set_dont_use $ROUTE_DONT_USE
}

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Input diodes
# --------------------------------------------------------------------------

# The parent's wires end on these pins, and the abstract that it routes
# against states no gate area, so its antenna check never sees them. Every
# input that reaches a gate therefore gets a diode beside its first load.
set diode_master [$db findMaster $ANTENNA_DIODE]
set diodes 0

# A net kept dont_touch takes its diode too. The flag is lifted only while
# the diode is connected, because the database refuses the connection.
proc place_diode {master name net location} {
  set diode [odb::dbInst_create [ord::get_db_block] $master $name]
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation {*}$location
  $diode setPlacementStatus PLACED
}

if {$INPUT_DIODES} {
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    set load NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set load $iterm
        break
      }
    }
    if {$load eq "NULL"} {
      continue
    }
    place_diode $diode_master "input_diode_$diodes" $net [[$load getInst] getLocation]
    incr diodes
  }
}
puts "flow: $diodes input diodes"

# A partition's abstract states no antenna areas either, so a wire of the
# parent that ends on a partition pin is not seen by its check. Every
# partition input that the parent drives gets a diode beside the pin, and
# every gate that a partition output drives gets one beside the gate.
set partition_diodes 0
if {[info exists PARTITION_DIODES] && $PARTITION_DIODES} {
  foreach inst [block_instances] {
    if {[[$inst getMaster] getName] ne $PARTITION_CELL} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set places {}
      if {[$iterm isInputSignal]} {
        set box [$iterm getBBox]
        lappend places [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          if {[$load isInputSignal] && ![[[$load getInst] getMaster] isBlock]} {
            lappend places [[$load getInst] getLocation]
          }
        }
      }
      foreach place $places {
        place_diode $diode_master "partition_diode_$partition_diodes" $net $place
        incr partition_diodes
      }
    }
  }
}
if {[info exists PARTITION_DIODES]} {
  puts "flow: $partition_diodes partition diodes"
}
if {$diodes + $partition_diodes > 0} {
  global_connect
  detailed_placement
}

# --------------------------------------------------------------------------
# Global route
# --------------------------------------------------------------------------

foreach {layers adjustment} $ROUTING_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $adjustment
}

# The router writes the congestion report only where overflow is left, so
# an old report is removed first and any marker in it at the end fails.
# The trial routes of the top's tree stage leave their markers in the
# database, where the router would report them again as this stage's.
set congestion $build_dir/8_global_route.congestion.rpt
# An incremental route reports the markers of earlier routes again, also
# where their overflow is gone, so they are cleared ahead of each route
proc clear_congestion {} {
  global congestion
  file delete -force $congestion
  set markers [[ord::get_db_block] findMarkerCategory "Global route"]
  if {$markers ne "NULL"} {
    odb::dbMarkerCategory_destroy $markers
  }
}
clear_congestion
global_route -congestion_report_file $congestion -verbose

# --------------------------------------------------------------------------
# Repair on global routes
# --------------------------------------------------------------------------

# Inputs whose hold the parent needs wider than the budget are repaired as
# if their data came this much before the mean clock arrival. The padding
# holds for this stage's repairs only and is never written to a view.
proc pad_input_hold {} {
  global INPUT_HOLD_PADDING
  if {![info exists INPUT_HOLD_PADDING]} {
    return
  }
  lassign $INPUT_HOLD_PADDING pattern clock padding
  set ports [get_ports -quiet $pattern]
  if {[llength $ports] == 0} {
    error "no port matches the hold padding pattern $pattern"
  }
  set_input_delay {*}[at_mean_arrival $clock] -min [expr {-$padding}] $ports
  puts "flow: hold of [llength $ports] inputs $pattern padded by $padding ns"
}
pad_input_hold

estimate_parasitics -global_routing
repair_design {*}[design_margins]
global_route -start_incremental
free_repair_buffers
detailed_placement
clear_congestion
global_route -end_incremental -congestion_report_file $congestion

repair_timing -setup -hold -setup_margin $SETUP_MARGIN -hold_margin $HOLD_MARGIN
global_route -start_incremental
free_repair_buffers
detailed_placement
clear_congestion
global_route -end_incremental -congestion_report_file $congestion

read_constraints_from $::env(SHIFT_SDC)
pad_input_hold
estimate_parasitics -global_routing
repair_timing -hold -hold_margin $HOLD_MARGIN
read_constraints_from $::env(SDC)
global_route -start_incremental
free_repair_buffers
detailed_placement
clear_congestion
global_route -end_incremental -congestion_report_file $congestion

# An incremental route reroutes only near the nets that changed, with few
# passes. Where it leaves overflow, the repaired netlist is routed afresh.
if {[file exists $congestion] && [count_markers $congestion] > 0} {
  puts "flow: [count_markers $congestion] overflow markers after the incremental routes, routing afresh"
  clear_congestion
  global_route -congestion_report_file $congestion -verbose
}

# --------------------------------------------------------------------------
# Antennas
# --------------------------------------------------------------------------
repair_antennas $ANTENNA_DIODE -ratio_margin $ANTENNA_MARGIN
check_placement -verbose -report_file_name $build_dir/8_global_route.check_placement.rpt
check_macros
set antenna_nets [check_antennas -report_file $build_dir/8_global_route.antenna.rpt]

# --------------------------------------------------------------------------
# Reports
# --------------------------------------------------------------------------
set overflow [expr {[file exists $congestion] ? [count_markers $congestion] : 0}]

estimate_parasitics -global_routing
set metrics [open $build_dir/8_global_route.metrics w]
puts $metrics [format "%-24s %9d" input_diodes $diodes]
if {[info exists PARTITION_DIODES]} {
  puts $metrics [format "%-24s %9d" partition_diodes $partition_diodes]
}
puts $metrics [format "%-24s %9d" overflow_markers $overflow]
puts $metrics [format "%-24s %9d" antenna_violations $antenna_nets]
close $metrics
report_corners 8_global_route {slow fast}
save_stage 8_global_route
report_tree 8_global_route {slow fast}

if {$overflow > 0 || $antenna_nets > 0} {
  error "$overflow overflow markers in $congestion and $antenna_nets antenna violations after global route"
}
