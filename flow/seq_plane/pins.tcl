# ==========================================================================
# pins.tcl : north array pins and south link pins of the partition
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 2_scan

set block [ord::get_db_block]
set core  [$block getCoreArea]
set die   [$block getDieArea]

# --------------------------------------------------------------------------
# North edge
# --------------------------------------------------------------------------

# The pins are spread evenly over the core width in the written order, each
# on the nearest free vertical track
set north {}
set channel [open $flow_dir/pins/$NORTH_PIN_FILE]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[$block findBTerm $line] eq "NULL"} {
    error "north pin $line is not a port of $level"
  }
  lappend north $line
}
close $channel

set track      0.48
set left       [microns [$core xMin]]
set span       [expr {[microns [$core xMax]] - $left}]
set step       [expr {$span / [llength $north]}]
set top        [microns [$die yMax]]
set last       -1
if {$step < 2 * $track} {
  error "north edge too short: [llength $north] pins at [format %.2f $step] um"
}
set index 0
foreach pin $north {
  set slot [expr {max($last + 1, round(($left + ($index + 0.5) * $step) / $track))}]
  place_pin -pin_name $pin -layer $PIN_LAYER_VERTICAL -location [list [expr {$slot * $track}] $top] \
    -force_to_die_boundary
  set last $slot
  incr index
}

# --------------------------------------------------------------------------
# South edge
# --------------------------------------------------------------------------

# Every other pin goes into the gap between the two SRAMs, with the clock in
# its middle
set gap_left  [microns [$core xMin]]
set gap_right [microns [$core xMax]]
foreach inst [block_instances] {
  set box [$inst getBBox]
  set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  if {$centre < ($gap_left + $gap_right) / 2} {
    set gap_left [expr {max($gap_left, [microns [$box xMax]] + $MACRO_HALO_SIDE)}]
  } else {
    set gap_right [expr {min($gap_right, [microns [$box xMin]] - $MACRO_HALO_SIDE)}]
  }
}
set middle [expr {$track * round(($gap_left + $gap_right) / 2 / $track)}]
place_pin -pin_name $CLOCK_PORT -layer $PIN_LAYER_VERTICAL \
  -location [list $middle [microns [$die yMin]]] -force_to_die_boundary

set south {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  if {$name ni $north && $name ne $CLOCK_PORT} {
    lappend south $name
  }
}
set_io_pin_constraint -pin_names $south -region bottom:[format %.2f-%.2f $gap_left $gap_right]
place_pins -hor_layers $PIN_LAYER_HORIZONTAL -ver_layers $SOUTH_PIN_LAYERS \
  -exclude left:* -exclude right:* -exclude top:*

# The pins placed above by rule or by the pin placer then take the shapes
# of the release whose place the level keeps
hold_release_pins $flow_dir/pins/$RELEASE_PIN_FILE

set report [open $build_dir/3_pins.rpt w]
puts $report [format "north pins      %d, %.3f um apart" [llength $north] $step]
puts $report [format "south gap       %.2f to %.2f um" $gap_left $gap_right]
puts $report [format "south pins      %d, clock at %.2f um" [expr {[llength $south] + 1}] $middle]
close $report

save_stage 3_pins
