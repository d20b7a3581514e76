# ==========================================================================
# pins.tcl : array, bus, register port and south pins of the top
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 2_scan

set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set placed {}

# --------------------------------------------------------------------------
# North edge
# --------------------------------------------------------------------------

# Each plane's array pins sit straight above the partition's own pins,
# on the same layer and track
set top [microns [$die yMax]]
foreach name $PARTITIONS {
  set inst  [$block findInst $name]
  set plane [string range $name end end]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![regexp {^(sense|drive)(\[\d+\])$} $pin -> group bit]} {
      continue
    }
    set port pl${plane}_$group$bit
    set box    [$iterm getBBox]
    set shape  [lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0]
    set layer  [[$shape getTechLayer] getName]
    set centre [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
    place_pin -pin_name $port -layer $layer -location [list $centre $top] -force_to_die_boundary
    lappend placed $port
  }
}

# --------------------------------------------------------------------------
# Bus
# --------------------------------------------------------------------------

# Bits take the written order from the south up, at the same height on both
# edges, so that each runs straight along the strip
set west {}
set east {}
set channel [open $flow_dir/pins/$BUS_PIN_FILE]
foreach line [split [read $channel] \n] {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign $line edge port
  if {[$block findBTerm $port] eq "NULL"} {
    error "bus pin $port is not a port of $level"
  }
  lappend $edge $port
}
close $channel
if {[llength $west] != [llength $east]} {
  error "bus pin file has [llength $west] west and [llength $east] east pins"
}

set track  0.42
set bottom [microns [$core yMin]]
set step   [expr {$BUS_PIN_SPAN / [llength $west]}]
set index 0
foreach in_port $west out_port $east {
  set y [expr {$track * round(($bottom + ($index + 0.5) * $step) / $track)}]
  place_pin -pin_name $in_port -layer $PIN_LAYER_HORIZONTAL \
    -location [list [microns [$die xMin]] $y] -force_to_die_boundary
  place_pin -pin_name $out_port -layer $PIN_LAYER_HORIZONTAL \
    -location [list [microns [$die xMax]] $y] -force_to_die_boundary
  lappend placed $in_port $out_port
  incr index
}

# --------------------------------------------------------------------------
# West and south edges
# --------------------------------------------------------------------------
set strip_top [expr {[microns [$core yMin]] + $STRIP_HEIGHT - $PARTITION_HALO}]
set bus_top   [expr {$bottom + $BUS_PIN_SPAN}]

# The south pins use the gap between the strip SRAMs
set sram_boxes {}
foreach inst [block_instances] {
  if {[[$inst getMaster] getName] ne $PARTITION_CELL} {
    lappend sram_boxes [$inst getBBox]
  }
}
set gap_left  [microns [$core xMin]]
set gap_right [microns [$core xMax]]
set middle    [expr {($gap_left + $gap_right) / 2}]
foreach box $sram_boxes {
  if {[microns [$box xMax]] <= $middle} {
    set gap_left [expr {max($gap_left, [microns [$box xMax]] + $MACRO_HALO_SIDE)}]
  } else {
    set gap_right [expr {min($gap_right, [microns [$box xMin]] - $MACRO_HALO_SIDE)}]
  }
}

set west_ports {}
set south_ports {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND} || $name in $placed} {
    continue
  }
  set on_west 0
  foreach pattern $WEST_PINS {
    if {[string match $pattern $name]} {
      set on_west 1
    }
  }
  if {$on_west} {
    lappend west_ports $name
  } else {
    lappend south_ports $name
  }
}
set_io_pin_constraint -pin_names $west_ports \
  -region left:[format %.2f-%.2f [expr {$bus_top + 5.0}] $strip_top]
set_io_pin_constraint -pin_names $south_ports \
  -region bottom:[format %.2f-%.2f $gap_left $gap_right]
place_pins -hor_layers $PIN_LAYER_HORIZONTAL -ver_layers $SOUTH_PIN_LAYERS \
  -exclude top:* -exclude right:*

# The pins placed above by rule or by the pin placer then take the shapes
# of the release whose place the level keeps
hold_release_pins $flow_dir/pins/$RELEASE_PIN_FILE

set report [open $build_dir/3_pins.rpt w]
puts $report [format "north pins      %d over the partitions" [expr {[llength $placed] - 2 * [llength $west]}]]
puts $report [format "bus pins        %d a side, %.3f um apart" [llength $west] $step]
puts $report [format "west pins       %d from %.2f to %.2f um" [llength $west_ports] [expr {$bus_top + 5.0}] $strip_top]
puts $report [format "south pins      %d from %.2f to %.2f um" [llength $south_ports] $gap_left $gap_right]
close $report

save_stage 3_pins
