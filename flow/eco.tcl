# ==========================================================================
# eco.tcl : functional ECO on the routed top
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(ECO_SETTINGS)

load_stage_corners 0_start {slow fast}
set ::clock_tree_built 1

# The mode's constraints and then the ECO's own, each between the markers
# that the log check reads
proc eco_constraints {sdc} {
  read_constraints_from $sdc
  foreach extra [split [string trim $::env(ECO_SDC)]] {
    puts "flow: constraints begin $extra"
    read_sdc $extra
    puts "flow: constraints end"
  }
}
read_constraints
set_routing_layers -signal $SIGNAL_LAYERS

set block [ord::get_db_block]
set db    [ord::get_db]

# --------------------------------------------------------------------------
# Start state
# --------------------------------------------------------------------------
foreach inst [$block getInsts] {
  set start_place([$inst getName]) [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}

global_route -start_incremental

# --------------------------------------------------------------------------
# Netlist changes
# --------------------------------------------------------------------------

# Nets kept dont_touch (ports, synchronizer links) take the ECO's
# connections too. The flag is lifted only while a pin is connected,
# because the database refuses the change otherwise.
set touched_nets {}
set new_cells {}
set removed_cells {}

proc net_by_name {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "ECO: net $name is not in the database"
  }
  return $net
}

proc inst_by_name {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "ECO: instance $name is not in the database"
  }
  return $inst
}

proc with_net_open {net script} {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  uplevel 1 $script
  $net setDoNotTouch $kept
}

proc eco_remove {name} {
  global touched_nets removed_cells
  set inst [inst_by_name $name]
  set kept {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
      if {[$net isDoNotTouch]} {
        lappend kept $net
        $net setDoNotTouch 0
      }
    }
  }
  $inst setDoNotTouch 0
  odb::dbInst_destroy $inst
  foreach net $kept {
    $net setDoNotTouch 1
  }
  lappend removed_cells $name
}

proc eco_net {name} {
  global touched_nets
  odb::dbNet_create [ord::get_db_block] $name
  lappend touched_nets $name
}

proc eco_cell {name master_name} {
  global new_cells
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "ECO: no cell $master_name"
  }
  odb::dbInst_create [ord::get_db_block] $master $name
  lappend new_cells $name
}

proc eco_connect {name pin net_name} {
  global touched_nets
  set inst [inst_by_name $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "ECO: $name has no pin $pin"
  }
  set net [net_by_name $net_name]
  with_net_open $net {
    $iterm connect $net
  }
  lappend touched_nets $net_name
}

proc eco_reconnect {name pin net_name} {
  global touched_nets
  set inst [inst_by_name $name]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    lappend touched_nets [$old getName]
    with_net_open $old {
      set kept [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $kept
    }
  }
  eco_connect $name $pin $net_name
}

source $::env(ECO_CHANGES)

# Nets of the old logic that nothing reads or drives any more
set dropped_nets 0
foreach name [lsort -unique $touched_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr dropped_nets
  }
}
puts "flow: ECO removed [llength $removed_cells] cells and $dropped_nets nets, added [llength $new_cells] cells"

# --------------------------------------------------------------------------
# Placement of the new cells
# --------------------------------------------------------------------------

# The new cells start at the centre of the cells that the ECO_ANCHOR
# pattern names, the mux beside which they belong, and only the new cells
# are legalized, with every other cell locked
set sum_x 0
set sum_y 0
set anchors 0
foreach inst [$block getInsts] {
  if {[string match $ECO_ANCHOR [$inst getName]] && [lsearch -exact $new_cells [$inst getName]] < 0} {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
    incr anchors
  }
}
if {$anchors == 0} {
  error "ECO: no placed cell matches $ECO_ANCHOR"
}
set centre [list [expr {$sum_x / $anchors}] [expr {$sum_y / $anchors}]]

# A new mux flip-flop starts at its own side's gate, which it must stay
# beside
foreach name $new_cells {
  set inst [$block findInst $name]
  set location $centre
  foreach {side gate_name port} $ECO_MUX_SIDES {
    if {[string match "u_clkmux.${side}_*" $name]} {
      set location [[inst_by_name $gate_name] getLocation]
    }
  }
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}

# Fill is lifted from a window around the centre that grows until it holds
# ECO_FILL_RATIO times the new cells' area, to make room for them
set new_area 0
foreach name $new_cells {
  set master [[$block findInst $name] getMaster]
  set new_area [expr {$new_area + double([$master getWidth]) * [$master getHeight]}]
}
lassign $centre centre_x centre_y
set fills {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $FILL_CELLS [[$inst getMaster] getName]] >= 0} {
    lappend fills $inst
  }
}
for {set half [dbu $ECO_FILL_WINDOW]} {1} {set half [expr {$half * 3 / 2}]} {
  set chosen {}
  set fill_area 0
  foreach inst $fills {
    set box [$inst getBBox]
    if {[$box xMax] < $centre_x - $half || [$box xMin] > $centre_x + $half ||
        [$box yMax] < $centre_y - $half || [$box yMin] > $centre_y + $half} {
      continue
    }
    lappend chosen $inst
    set fill_area [expr {$fill_area + double([$box dx]) * [$box dy]}]
  }
  if {$fill_area >= $ECO_FILL_RATIO * $new_area || $half > [dbu 200]} {
    break
  }
}
set fill_lifted {}
foreach inst $chosen {
  set box [$inst getBBox]
  lappend fill_lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
    [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbInst_destroy $inst
}
puts [format "flow: ECO lifted %d fill cells, %.1f um2 for %.1f um2 of new cells, within %.1f um of the mux" \
  [llength $fill_lifted] [expr {$fill_area / [dbu 1] / [dbu 1]}] [expr {$new_area / [dbu 1] / [dbu 1]}] [microns $half]]

set locked {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_cells [$inst getName]] >= 0} {
    continue
  }
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# Sites left free beside each new cell give its pins room, so that the
# router need not move the wires of neighbours to reach them
set_placement_padding -instances [get_cells $new_cells] -left $ECO_PADDING -right $ECO_PADDING
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Fill that no new cell overlaps goes back as it was, name and all
set new_boxes {}
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set fill_removed 0
foreach fill $fill_lifted {
  lassign $fill name master location orient x0 y0 x1 y1
  set overlaps 0
  foreach box $new_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      set overlaps 1
      break
    }
  }
  if {$overlaps} {
    incr fill_removed
    continue
  }
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
}
puts "flow: ECO removed $fill_removed fill cells under the new cells"
check_placement -verbose -report_file_name $build_dir/10_finish.check_placement.rpt

set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[info exists start_place($name)] &&
      $start_place($name) ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    incr moved
    puts "flow: ECO moved $name"
  }
}
if {$moved > 0} {
  error "ECO: $moved cells of the start database moved or changed"
}

# --------------------------------------------------------------------------
# Mux flip-flops
# --------------------------------------------------------------------------

# The tree stage's rules for the mux, with the rising-edge flip-flops that
# the ECO adds: every flip-flop of a side is clocked by its own oscillator
# through an inverter or, on the rising edge, a buffer on the port, and lies
# beside its gate. The oscillator nets drive nothing else but the gate,
# inverters, buffers and diodes. The new flip-flops find free sites only a
# little further out.
set mux_faults {}
set mux_flops 0
foreach {side gate_name port} $ECO_MUX_SIDES {
  set gate [inst_by_name $gate_name]
  lassign [$gate getLocation] gate_x gate_y
  set osc_net [[$block findBTerm $port] getNet]
  foreach inst [$block getInsts] {
    if {![string match "u_clkmux.${side}_*" [$inst getName]] || [$inst findITerm CLK] eq "NULL"} {
      continue
    }
    incr mux_flops
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net ne $osc_net} {
      set through 0
      foreach iterm [$clock_net getITerms] {
        set driver [$iterm getInst]
        set kind [[$driver getMaster] getName]
        if {[$iterm isOutputSignal] && ([string match sg13g2_inv_* $kind] || [string match sg13g2_buf_* $kind]) &&
            [[$driver findITerm A] getNet] eq $osc_net} {
          set through 1
        }
      }
      if {!$through} {
        lappend mux_faults "[$inst getName] is not clocked from $port"
      }
    }
    lassign [$inst getLocation] x y
    set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
    set reach [expr {[lsearch -exact $new_cells [$inst getName]] >= 0 ? $ECO_NEW_REACH : $ECO_MUX_REACH}]
    if {$distance > $reach} {
      lappend mux_faults [format "%s is %.1f um from %s" [$inst getName] $distance $gate_name]
    }
  }
  foreach iterm [$osc_net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {$inst ne $gate && ![string match sg13g2_inv_* $master] && ![string match sg13g2_buf_* $master] &&
        ![string match sg13g2_antenna* $master]} {
      lappend mux_faults "$port drives [$inst getName]"
    }
  }
}
puts "flow: ECO mux checks on $mux_flops flip-flops, [llength $mux_faults] faults"
if {[llength $mux_faults] > 0} {
  error "ECO: [join $mux_faults {; }]"
}

# --------------------------------------------------------------------------
# Wires of the touched nets
# --------------------------------------------------------------------------
foreach name $new_cells {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend touched_nets [$net getName]
    }
  }
}
set touched_nets [lsort -unique $touched_nets]
set redrawn {}
foreach name $touched_nets {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend redrawn $name
}
set redrawn_sorted [lsort $redrawn]
set channel [open $build_dir/eco_nets.txt w]
puts $channel [join $redrawn \n]
close $channel
puts "flow: ECO redraws [llength $redrawn] nets"

global_route -end_incremental

# The router moves wires of other nets to make way for new ones, whatever
# their dont_touch flag or wire type. Every net that the ECO did not touch
# is therefore held during the route: its wire is detached from it and
# drawn again as special wires, which the router only routes around, and
# attached again afterwards. A signal net with wire on the lower layers
# over a new cell is left free, because it can shut in the cell's pins.
# Clock nets are held in every case.
set pin_layers {}
foreach name $ECO_PIN_LAYERS {
  lappend pin_layers [[$db getTech] findLayer $name]
}
set keep_out [dbu $ECO_PIN_CLEARANCE]
set new_boxes {}
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  lappend new_boxes [list [expr {[$box xMin] - $keep_out}] [expr {[$box yMin] - $keep_out}] \
                          [expr {[$box xMax] + $keep_out}] [expr {[$box yMax] + $keep_out}]]
}

proc over_new_cell {shape} {
  global new_boxes pin_layers
  set box [$shape getBox]
  if {[$shape isVia]} {
    set via [$shape getTechVia]
    set layers [expr {$via eq "NULL" ? {} : [list [$via getBottomLayer] [$via getTopLayer]]}]
  } else {
    set layers [list [$shape getTechLayer]]
  }
  set low 0
  foreach layer $layers {
    if {[lsearch -exact $pin_layers $layer] >= 0} {
      set low 1
    }
  }
  if {!$low} {
    return 0
  }
  foreach cell $new_boxes {
    lassign $cell x0 y0 x1 y1
    if {[$box xMin] < $x1 && $x0 < [$box xMax] && [$box yMin] < $y1 && $y0 < [$box yMax]} {
      return 1
    }
  }
  return 0
}

set held {}
set free {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [lsearch -exact -sorted $redrawn_sorted [$net getName]] >= 0} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set over 0
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[over_new_cell $shape]} {
      set over 1
      break
    }
  }
  if {$over} {
    lappend free [$net getName]
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  $wire detach
  $net setSpecial
  lappend held [list $net $wire]
}
puts "flow: ECO holds [llength $held] nets during the route and leaves [llength $free] free over the new cells: [lsort $free]"

lassign [split $SIGNAL_LAYERS -] bottom_layer top_layer
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -verbose 1

foreach pair $held {
  lassign $pair net wire
  odb::dbNet_destroySWires $net
  $net clearSpecial
  $wire attach $net
}

# --------------------------------------------------------------------------
# Fill and checks
# --------------------------------------------------------------------------
filler_placement -prefix ECO1_FILL_ $FILL_CELLS
global_connect
check_placement -verbose -report_file_name $build_dir/10_finish.check_placement.rpt
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/10_finish.$net.rpt
}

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
eco_constraints $::env(SDC)

proc stage_slack {side} {
  set worst {}
  foreach corner {slow fast} {
    lappend worst [sta::worst_slack -$side -scene $corner]
  }
  return [tcl::mathfunc::min {*}$worst]
}
set setup [stage_slack max]
set hold  [stage_slack min]
eco_constraints $::env(SHIFT_SDC)
set shift_hold [stage_slack min]
eco_constraints $::env(SDC)

file delete -force $build_dir/10_finish.metrics
set metrics [open $build_dir/10_finish.metrics w]
puts $metrics [format "%-24s %9d" eco_cells_removed [llength $removed_cells]]
puts $metrics [format "%-24s %9d" eco_cells_added [llength $new_cells]]
puts $metrics [format "%-24s %9d" eco_nets_redrawn [llength $redrawn]]
puts $metrics [format "%-24s %9d" eco_fill_removed $fill_removed]
puts $metrics [format "%-24s %9.3f" eco_shift_hold_ns $shift_hold]
puts $metrics [format "%-24s %9d" drc_markers $markers]
puts $metrics [format "%-24s %9d" antenna_violations $antenna_nets]
close $metrics
report_corners 10_finish {slow fast}
puts [format "flow: ECO on extracted wires setup %.3f ns, hold %.3f ns, scan shift hold %.3f ns" $setup $hold $shift_hold]

# The flow's tree check takes every register on a rising edge of osc_fast,
# which now includes the two second stages of the mux, clocked from the
# port ahead of the tree. The trees are unchanged, and the flat timing
# measures them without the mux flops.

if {$markers > 0 || $antenna_nets > 0} {
  error "$markers rule markers and $antenna_nets antenna violations after the ECO"
}
