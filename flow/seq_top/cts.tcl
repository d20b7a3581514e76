# ==========================================================================
# cts.tcl : core and dclk clock trees of the top
# ==========================================================================

# --------------------------------------------------------------------------
# Settings
# --------------------------------------------------------------------------
set CORE_CLOCK             osc_fast
set CORE_ROOT_PIN          u_core_testmux.u_mux/X
set DCLK_ROOT_PIN          u_dclk_testmux.u_mux/X
set DCLK_ZONE              dclk_zone
set MUX_SIDES {
  fast  u_clkmux.u_gate_fast.u_and  osc_fast
  lp    u_clkmux.u_gate_lp.u_and    osc_lp
}
set MUX_FLOPS              {fast 12 lp 5}

# Used while the partition's timing view carries no clock tree
set PARTITION_TREE_BUDGET  1.5

set CLOCK_FANOUT           8
set ROOT_BUFFER            sg13g2_buf_8
set TRUNK_BUFFER           sg13g2_buf_8
set TRUNK_SEGMENT          210.0
set TRUNK_REACH            40.0
set SRAM_CLOCK_LEAD        0.0
set SRAM_CLOCK_DRIVER      sg13g2_buf_8
set DELAY_CELL             sg13g2_dlygate4sd3_1
set DELAY_BUFFER           sg13g2_buf_2

# Largest offset between the top's sinks and the partitions' registers,
# and the least hold slack of the array ports, after the balance. The
# balance itself goes on to a closer offset, because the profile SRAM's
# clock pin, the earliest sink, sits about 0.25 ns ahead of the top's
# registers and the spread over all sinks must stay under 0.7 ns.
set BALANCE_LIMIT          0.15
set BALANCE_TARGET         0.05
set ARRAY_HOLD_MARGIN      0.0
set MAX_DELAY_STAGES       24
set MUX_FLOP_REACH         30.0
set MUX_FLOP_LATENCY       0.25

# The cts stage sources this file with the stitched design and the
# func_fast constraints loaded, and repairs and saves after it
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [all_clocks]] == 0} {
  error "the top's tree script runs inside the cts stage, with the design and constraints loaded"
}

# --------------------------------------------------------------------------
# Clock arrivals
# --------------------------------------------------------------------------

# The cts stage defines the slow and the fast corner. The trees are
# balanced at both and reported at both.
set scenes [lmap scene [sta::corners] {$scene name}]
if {"slow" ni $scenes || "fast" ni $scenes} {
  error "the tree script needs a slow and a fast corner, found $scenes"
}

# Clock arrival at a pin as {late early} in one corner, from the rising
# transition that the given clock edge causes there. The timer's path
# iterator holds one corner only in a session of several, so the arrival
# is read from its report. Data arrivals that the mux enables carry into
# the core tree start at the falling edge and stand on a line of their own.
proc clock_arrival {pin clock scene {edge ^}} {
  with_output_to_variable text {
    report_arrival -scene $scene -digits 5 $pin
  }
  set pattern [format {\(%s %s\) r ([-\d.]+):([-\d.]+)} $clock [string map {^ \\^} $edge]]
  if {![regexp $pattern $text -> early late]} {
    error "no propagated $clock arrives at [get_full_name $pin] in corner $scene"
  }
  return [list $late $early]
}

# Rising slew at a pin in one corner
proc pin_slew {pin scene} {
  with_output_to_variable text {
    report_slews -scenes $scene -digits 5 $pin
  }
  if {![regexp {\^ ([\d.]+):([\d.]+)} $text -> least greatest]} {
    error "no slew at [get_full_name $pin] in corner $scene"
  }
  return $greatest
}

# {late_min late_max early_min late_mean} over pins
proc group_arrivals {pins clock scene {edge ^}} {
  if {[llength $pins] == 0} {
    error "no clock pins to measure"
  }
  set late {}
  set early {}
  set total 0.0
  foreach pin $pins {
    lassign [clock_arrival $pin $clock $scene $edge] max min
    lappend late $max
    lappend early $min
    set total [expr {$total + $max}]
  }
  return [list [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] \
    [tcl::mathfunc::min {*}$early] [expr {$total / [llength $late]}]]
}

# Core sinks split into the partitions' clock pins and the top's own
# registers, gates and SRAMs. The mux flops are not core sinks.
proc core_sink_pins {partition_cell clock} {
  set partition {}
  set top {}
  foreach pin [get_pins -quiet [all_registers -clock_pins]] {
    if {[string match u_clkmux.* [get_full_name $pin]] ||
        $clock ni [get_full_name [get_property $pin clocks]]} {
      continue
    }
    set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] getName] eq $partition_cell} {
      lappend partition $pin
    } else {
      lappend top $pin
    }
  }
  return [list $partition $top]
}

# --------------------------------------------------------------------------
# Partition views
# --------------------------------------------------------------------------
set view_library {}
foreach library [split [string trim $::env(BLOCK_LIBS)]] {
  if {[string match ${::PARTITION_CELL}_slow.lib [file tail $library]]} {
    set view_library $library
  }
}
if {$view_library eq ""} {
  error "no slow timing view of $::PARTITION_CELL among BLOCK_LIBS"
}
foreach scene $scenes {
  dict set view_libraries $scene [block_library $view_library $scene]
}

# --------------------------------------------------------------------------
# Oscillator mux
# --------------------------------------------------------------------------

# Each side's falling-edge flops and their clock inverter sit beside their
# AND gate, on the raw oscillator net, and stay out of every tree. An
# enable clocked late by the core tree would change within the next high
# phase of its gate and cut a pulse.
# Output pin of a clock inverter or buffer
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

set mux_cells {}
foreach {side gate_name port} $MUX_SIDES {
  set gate [$block findInst $gate_name]
  if {$gate eq "NULL"} {
    error "no clock gate $gate_name"
  }
  lassign [$gate getLocation] gate_x gate_y
  set osc_net [[$block findBTerm $port] getNet]

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match "u_clkmux.${side}_*" [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
      lappend flops $inst
    }
  }
  if {[llength $flops] != [dict get $MUX_FLOPS $side]} {
    error "expected [dict get $MUX_FLOPS $side] $side mux flops, found [llength $flops]"
  }

  # Falling-edge flops are clocked through an inverter on the oscillator
  # net, rising-edge ones through the side's clock buffer
  set inverters {}
  foreach flop $flops {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] ne $osc_net} {
          error "[$flop getName] is not clocked through an inverter or a buffer on $port"
        }
        lappend inverters [$iterm getInst]
      }
    }
  }
  set inverters [lsort -unique $inverters]

  # A clock inverter or buffer with more flops than the fanout limit is
  # split, the second copy taking the flops beyond the limit on a net of
  # its own from the oscillator
  foreach driver $inverters {
    set output [clock_output $driver]
    set loads {}
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $CLOCK_FANOUT} {
      continue
    }
    set twin [odb::dbInst_create $block [$driver getMaster] "u_clkmux.${side}_clock_split"]
    set twin_net [odb::dbNet_create $block "u_clkmux.${side}_split_clock"]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $osc_net
    [clock_output $twin] connect $twin_net
    foreach iterm [lrange $loads $CLOCK_FANOUT end] {
      $iterm disconnect
      $iterm connect $twin_net
    }
    lappend inverters $twin
    puts "flow: [$driver getName] split, [expr {[llength $loads] - $CLOCK_FANOUT}] flops on [$twin getName]"
  }

  foreach inst [concat $inverters $flops] {
    lappend mux_cells [list $inst $gate]
  }
  foreach inverter $inverters {
    set_dont_touch [get_nets [[[clock_output $inverter] getNet] getName]]
  }
  set_dont_touch [get_nets [$osc_net getName]]
}

# Each mux cell takes the free row slot nearest its gate and is held there,
# and the legalizer moves the other cells out of its way. Left to the
# legalizer, the last of the 20 or so cells landed 31 um from its gate
# when the strip around the gates was full.
proc row_slots {block window} {
  lassign $window wx0 wy0 wx1 wy1
  set slots {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] > $wy0 && [$box yMin] < $wy1 && [$box xMax] > $wx0 && [$box xMin] < $wx1} {
      dict set slots [$row getName] [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] {}]
    }
  }
  return $slots
}
proc in_window {box window} {
  lassign $window wx0 wy0 wx1 wy1
  expr {[$box xMax] > $wx0 && [$box xMin] < $wx1 && [$box yMax] > $wy0 && [$box yMin] < $wy1}
}
proc occupy {slots_name x0 y0 x1 y1} {
  upvar $slots_name slots
  dict for {name row} $slots {
    lassign $row y row_x0 row_x1 orient used
    if {$y < $y1 && $y >= $y0 - [dbu 3.78] + 1 && $x0 < $row_x1 && $row_x0 < $x1} {
      lappend used [list $x0 $x1]
      dict set slots $name [list $y $row_x0 $row_x1 $orient $used]
    }
  }
}
proc interval_free {used x0 x1} {
  foreach interval $used {
    lassign $interval a b
    if {$x0 < $b && $a < $x1} {
      return 0
    }
  }
  return 1
}

set window {}
foreach entry $mux_cells {
  set box [[lindex $entry 1] getBBox]
  set margin [dbu [expr {$MUX_FLOP_REACH + 20.0}]]
  set corners [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  if {$window eq {}} {
    set window $corners
  } else {
    set window [list [expr {min([lindex $window 0], [lindex $corners 0])}] [expr {min([lindex $window 1], [lindex $corners 1])}] \
      [expr {max([lindex $window 2], [lindex $corners 2])}] [expr {max([lindex $window 3], [lindex $corners 3])}]]
  }
}
set slots [row_slots $block $window]
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [in_window $box $window]} {
    occupy slots [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIRM LOCKED FIXED COVER} && [in_window $box $window]} {
    occupy slots [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set gates [lsort -unique [lmap entry $mux_cells {lindex $entry 1}]]
foreach gate $gates {
  set box [$gate getBBox]
  occupy slots [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  $gate setPlacementStatus FIRM
}
set site_width [dbu 0.48]
foreach entry $mux_cells {
  lassign $entry inst gate
  lassign [$gate getLocation] gate_x gate_y
  set width [[$inst getMaster] getWidth]
  set best {}
  dict for {name row} $slots {
    lassign $row y row_x0 row_x1 orient used
    set dy [expr {abs($y - $gate_y)}]
    if {$dy > [dbu $MUX_FLOP_REACH]} {
      continue
    }
    set start [expr {$row_x0 + $site_width * round(double($gate_x - $row_x0) / $site_width)}]
    for {set step 0} {$step * $site_width + $dy <= [dbu $MUX_FLOP_REACH]} {incr step} {
      foreach x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
        if {$x < $row_x0 || $x + $width > $row_x1 || ![interval_free $used $x [expr {$x + $width}]]} {
          continue
        }
        set cost [expr {abs($x - $gate_x) + $dy}]
        if {$best eq {} || $cost < [lindex $best 0]} {
          set best [list $cost $x $y $orient]
        }
      }
      if {$best ne {} && [lindex $best 0] <= $step * $site_width + $dy} {
        break
      }
    }
  }
  if {$best eq {}} {
    error "no free slot within $MUX_FLOP_REACH um of [$gate getName] for [$inst getName]"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  occupy slots $x $y [expr {$x + $width}] [expr {$y + 1}]
}
detailed_placement
foreach inst [concat [lmap entry $mux_cells {lindex $entry 0}] $gates] {
  $inst setPlacementStatus PLACED
}

# --------------------------------------------------------------------------
# Core root split
# --------------------------------------------------------------------------

# The root drives two trunks. The partition trunk reaches the clk pins
# early by the partition's own tree, and the top trunk carries every other
# core sink and is delayed to match.
lassign [split $CORE_ROOT_PIN /] root_inst root_term
set core_root [[$block findInst $root_inst] findITerm $root_term]
if {[$core_root getNet] eq "NULL"} {
  error "clock root $CORE_ROOT_PIN drives no net"
}
set partition_pins {}
set top_pins {}
foreach iterm [[$core_root getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  set pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {[[[$iterm getInst] getMaster] getName] eq $::PARTITION_CELL} {
    lappend partition_pins $pin
  } else {
    lappend top_pins $pin
  }
}
if {[llength $partition_pins] != [llength $::PARTITIONS]} {
  error "expected [llength $::PARTITIONS] partition clock pins on the root, found [llength $partition_pins]"
}

set box [$core_root getBBox]
set root_location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                        [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
set partition_root [insert_buffer -buffer_cell $ROOT_BUFFER -load_pins $partition_pins \
  -location $root_location -buffer_name clk_part_root -net_name clk_part]
set top_root [insert_buffer -buffer_cell $ROOT_BUFFER -load_pins $top_pins \
  -location $root_location -buffer_name clk_top_root -net_name clk_top]
set top_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $top_root]/X]]]

# --------------------------------------------------------------------------
# Partition trunk
# --------------------------------------------------------------------------

# The partition trunk is an H in the top row of the strip: a buffer at the
# middle of the four clk pins, one at the middle of each pair and one at
# each pin, with repeaters so that no wire is longer than TRUNK_SEGMENT.
# Every pin then sees the same cells and wire lengths, and the trunk's
# delay is mostly that of cells, which scales with the corner like the
# top's own tree. The tree builder's trunk gave the nearest partition its
# clock 0.06 ns before the farthest at both corners.
if {[llength $partition_pins] != 4} {
  error "the partition trunk is an H for four partitions, found [llength $partition_pins]"
}
set placed_pins {}
foreach pin $partition_pins {
  lassign [split $pin /] inst_name term_name
  set box [[[$block findInst $inst_name] findITerm $term_name] getBBox]
  lappend placed_pins [list $pin [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box yMin]]]
}
set placed_pins [lsort -real -index 1 $placed_pins]
set trunk_y [expr {[tcl::mathfunc::min {*}[lmap entry $placed_pins {lindex $entry 2}]] - $::PARTITION_HALO - 3.78}]
set trunk_cells [list $partition_root]

# Every trunk cell is held at its own place until the trees are built, and
# the legalizer moves the other cells out of its way. Left to the legalizer, a leaf buffer whose
# row was full of repair buffers landed 677 um away, north of the
# partitions, and its partition took its clock 2 ns late.
set trunk_targets {}
proc hold_trunk_cell {inst location} {
  global trunk_targets
  lappend trunk_targets [list $inst $location]
}
proc place_trunk_cells {block} {
  global trunk_targets TRUNK_REACH
  set site_width [dbu 0.48]
  set fixed {}
  foreach other [$block getInsts] {
    if {[$other getPlacementStatus] in {FIRM LOCKED FIXED COVER}} {
      lappend fixed [$other getBBox]
    }
  }
  # A held cell may not stand under any placement blockage but a soft one,
  # partial ones included
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend fixed [$blockage getBBox]
    }
  }
  set held {}
  foreach entry $trunk_targets {
    lassign $entry inst location
    set cell [[ord::get_db_block] findInst [get_full_name $inst]]
    lassign $location x y
    set x [dbu $x]
    set y [dbu $y]
    set width [[$cell getMaster] getWidth]
    set height [[$cell getMaster] getHeight]
    # The nearest free place in the rows that span the line, since the
    # trunk's line may lie in a partition's halo, where rows are cut, or on
    # a cell that is already held
    set candidates {}
    foreach row [$block getRows] {
      set box [$row getBBox]
      if {$x < [$box xMin] || $x + $width > [$box xMax]} {
        continue
      }
      set dy [expr {$y < [$box yMin] ? [$box yMin] - $y : ($y >= [$box yMax] ? $y - [$box yMax] + 1 : 0)}]
      if {$dy > [dbu $TRUNK_REACH]} {
        continue
      }
      set start [expr {[$box xMin] + $site_width * int(($x - [$box xMin]) / $site_width)}]
      for {set step 0} {$step * $site_width + $dy <= [dbu $TRUNK_REACH]} {incr step} {
        foreach cell_x [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
          if {$cell_x >= [$box xMin] && $cell_x + $width <= [$box xMax]} {
            lappend candidates [list [expr {$step * $site_width + $dy}] $cell_x [$box yMin] [$row getOrient]]
          }
        }
      }
    }
    set chosen {}
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate cost cell_x cell_y orient
      set free 1
      foreach box $fixed {
        if {$cell_x < [$box xMax] && [$box xMin] < $cell_x + $width && $cell_y < [$box yMax] && [$box yMin] < $cell_y + $height} {
          set free 0
          break
        }
      }
      if {$free} {
        set chosen $candidate
        break
      }
    }
    if {$chosen eq {}} {
      error "trunk cell [$cell getName]: no free place within $TRUNK_REACH um of ([microns $x], [microns $y])"
    }
    lassign $chosen cost cell_x cell_y orient
    $cell setOrient $orient
    $cell setLocation $cell_x $cell_y
    $cell setPlacementStatus FIRM
    lappend fixed [$cell getBBox]
    lappend held $cell
  }
  detailed_placement
  return $held
}

proc middle_x {entries} {
  return [expr {[tcl::mathop::+ {*}[lmap entry $entries {lindex $entry 1}]] / [llength $entries]}]
}

# Repeaters from a driver's place to the given input pin, the one nearest
# the pin first; returns the input pin that the driver is to reach
proc repeat_towards {pin from to name} {
  global TRUNK_BUFFER TRUNK_SEGMENT trunk_cells
  lassign $from x0 y0
  lassign $to x1 y1
  set count [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $TRUNK_SEGMENT)) - 1}]
  for {set step $count} {$step >= 1} {incr step -1} {
    set share [expr {double($step) / ($count + 1)}]
    set location [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    set inst [insert_buffer -buffer_cell $TRUNK_BUFFER -load_pins [list $pin] \
      -location $location -buffer_name $name -net_name $name]
    lappend trunk_cells $inst
    hold_trunk_cell $inst $location
    set pin "[get_full_name $inst]/A"
  }
  return $pin
}

set middle [list [middle_x $placed_pins] $trunk_y]
set branch_inputs {}
foreach {side pairs} [list west [lrange $placed_pins 0 1] east [lrange $placed_pins 2 3]] {
  set branch [list [middle_x $pairs] $trunk_y]
  set leaf_inputs {}
  foreach entry $pairs {
    set leaf [insert_buffer -buffer_cell $TRUNK_BUFFER -load_pins [list [lindex $entry 0]] \
      -location [list [lindex $entry 1] $trunk_y] -buffer_name clk_part_leaf -net_name clk_part_leaf]
    lappend trunk_cells $leaf
    hold_trunk_cell $leaf [list [lindex $entry 1] $trunk_y]
    lappend leaf_inputs [repeat_towards "[get_full_name $leaf]/A" $branch \
      [list [lindex $entry 1] $trunk_y] clk_part_$side]
  }
  set branch_cell [insert_buffer -buffer_cell $TRUNK_BUFFER -load_pins $leaf_inputs \
    -location $branch -buffer_name clk_part_$side -net_name clk_part_$side]
  lappend trunk_cells $branch_cell
  hold_trunk_cell $branch_cell $branch
  lappend branch_inputs [repeat_towards "[get_full_name $branch_cell]/A" $middle $branch clk_part_$side]
}
set middle_cell [insert_buffer -buffer_cell $TRUNK_BUFFER -load_pins $branch_inputs \
  -location $middle -buffer_name clk_part_middle -net_name clk_part_middle]
lappend trunk_cells $middle_cell
hold_trunk_cell $middle_cell $middle
repeat_towards "[get_full_name $middle_cell]/A" $root_location $middle clk_part_root
set held_trunk [place_trunk_cells $block]
puts "flow: partition trunk of [llength $trunk_cells] buffers, [llength $held_trunk] held at their places"
foreach inst $trunk_cells {
  set cell [get_cells [get_full_name $inst]]
  set_dont_touch $cell
  set_dont_touch [get_nets -of_objects [get_pins [get_full_name $cell]/X]]
}

# --------------------------------------------------------------------------
# Trees
# --------------------------------------------------------------------------
lassign [split $DCLK_ROOT_PIN /] root_inst root_term
set dclk_root [[[$block findInst $root_inst] findITerm $root_term] getNet]

proc clock_gates_on {net} {
  set gates {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
        [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      lappend gates [$iterm getInst]
    }
  }
  return $gates
}

# Gated branches are built first. The second pass then counts the time
# behind each gate and balances it against the ungated sinks.
set gated_nets {}
foreach gate [concat [clock_gates_on [$block findNet $top_net]] [clock_gates_on $dclk_root]] {
  lappend gated_nets [[[$gate findITerm GCLK] getNet] getName]
}
# The skew bound is among the tree builder's own options from the tool set-up
set tree_options [concat [list -sink_clustering_size $CLOCK_FANOUT] $::env(TREE_OPTIONS)]
if {[llength $gated_nets] > 0} {
  clock_tree_synthesis -clk_nets $gated_nets {*}$tree_options
}
clock_tree_synthesis -clk_nets [list $top_net [$dclk_root getName]] {*}$tree_options
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Top trunk delay
# --------------------------------------------------------------------------
lassign [core_sink_pins $::PARTITION_CELL $CORE_CLOCK] partition_sinks top_sinks

# Trial routes give the parasitics of the balance. On placement estimates
# the top's own sinks came 0.05 ns (fast) to 0.15 ns (slow) earlier against
# the partitions' registers than on the extracted wires.
foreach {layers adjustment} $::ROUTING_ADJUSTMENTS {
  set_global_routing_layer_adjustment $layers $adjustment
}
proc trial_parasitics {} {
  global_route -allow_congestion
  estimate_parasitics -global_routing
}

# The partitions' registers at each corner: their clk pins plus the clock
# tree path of that corner's view, at the pins' slew there
proc partition_latency {partition libraries scene cell} {
  set slew 0.0
  foreach pin $partition {
    set slew [expr {max($slew, [pin_slew $pin $scene])}]
  }
  return [list [view_tree_latency [dict get $libraries $scene] $cell $slew] $slew]
}

# By how much the top's sinks lead the partitions' registers, by their
# mean late arrival at each corner
proc balance_error {partition top clock scenes libraries cell} {
  set shortfall {}
  foreach scene $scenes {
    lassign [partition_latency $partition $libraries $scene $cell] latency
    if {$latency <= 0.0} {
      set latency $::PARTITION_TREE_BUDGET
    }
    set partition_mean [lindex [group_arrivals $partition $clock $scene] 3]
    set top_mean [lindex [group_arrivals $top $clock $scene] 3]
    dict set shortfall $scene [expr {$partition_mean + $latency - $top_mean}]
  }
  return $shortfall
}

# The array ports join the partition pins without a buffer of the top, so
# their hold cannot be repaired here. The sense inputs change at the top's
# mean clock arrival (input -min 0) and need the top's sinks no earlier than
# the partitions' sense registers, while the drive outputs count from the
# same mean (output -min 0) and need them no later than the drive
# registers. Worst hold slack of each group at each corner, with the
# constraints read again at the present tree.
proc worst_hold {scene option pattern} {
  with_output_to_variable text {
    report_checks -path_delay min -scenes $scene $option [get_ports $pattern] -format end -digits 4
  }
  if {![regexp {(-?[\d.]+)\s+\((MET|VIOLATED)\)\s*$} [string trim $text] -> slack]} {
    error "no hold check $option $pattern at $scene"
  }
  return $slack
}
proc array_hold {scenes} {
  trial_parasitics
  set ::clock_tree_built 1
  read_constraints_from $::env(SDC)
  set holds {}
  foreach scene $scenes {
    dict set holds $scene sense [worst_hold $scene -from pl*_sense*]
    dict set holds $scene drive [worst_hold $scene -to pl*_drive*]
  }
  return $holds
}

# The window is narrowest at the fast corner, so its middle is sought
# there: drive slack less sense slack, which every delay stage lowers
proc window_offset {holds} {
  return [expr {[dict get $holds fast drive] - [dict get $holds fast sense]}]
}
proc hold_text {holds} {
  return [join [lmap {scene groups} $holds {
    format "%s sense %.3f drive %.3f" $scene [dict get $groups sense] [dict get $groups drive]
  }] ", "]
}
proc balance_text {shortfall} {
  return [join [lmap {scene value} $shortfall {format "%s %.3f" $scene $value}] ", "]
}

foreach scene $scenes {
  lassign [partition_latency $partition_sinks $view_libraries $scene $::PARTITION_CELL] latency slew
  if {$latency > 0.0} {
    puts [format "flow: partition clock tree %.3f ns by its %s view at %.3f ns slew" $latency $scene $slew]
  } else {
    puts [format "flow: %s view has no clock tree, balancing to the budget of %.3f ns" $scene $PARTITION_TREE_BUDGET]
  }
  dict set view_latency $scene $latency
}

set delay_cells {}
set holds [array_hold $scenes]
set offset [window_offset $holds]
puts "flow: array port hold before the delay: [hold_text $holds]"

# Delay cells and then buffers go in front of the top trunk, each measured
# as it is added. A delay cell that passes the middle of the window is taken
# out again and the finer cell goes on. The last buffer stays where it
# leaves the offset smaller than before. remove_buffers is given exactly
# one existing instance, because with no match it would strip every buffer
# of the design.
set cells [list $DELAY_CELL $DELAY_BUFFER]
foreach cell $cells {
  while {$offset > 0.0} {
    if {[llength $delay_cells] >= $MAX_DELAY_STAGES} {
      error "array port hold still off its middle after $MAX_DELAY_STAGES delay stages ([hold_text $holds])"
    }
    set stage [insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $top_root]/A] \
      -location $root_location -buffer_name clk_top_delay -net_name clk_top_delay]
    set next_holds [array_hold $scenes]
    set next [window_offset $next_holds]
    if {$next >= 0.0 || ($cell eq [lindex $cells end] && -$next < $offset)} {
      lappend delay_cells $stage
      set holds $next_holds
      set offset $next
      continue
    }
    set overshoot [get_cells [get_full_name $stage]]
    if {[llength $overshoot] != 1} {
      error "cannot find the delay stage just inserted"
    }
    remove_buffers $overshoot
    set holds [array_hold $scenes]
    set offset [window_offset $holds]
    break
  }
}
set shortfall [balance_error $partition_sinks $top_sinks $CORE_CLOCK $scenes $view_libraries $::PARTITION_CELL]

# The balance against the partitions' registers is a limit and the window's
# middle only an aim, so while the top's sinks still lead by more than the
# limit at some corner, buffer stages go on as long as the drive side keeps
# hold slack
proc leads_by {shortfall} {
  return [tcl::mathfunc::max {*}[dict values $shortfall]]
}
while {[leads_by $shortfall] > $BALANCE_TARGET} {
  if {[llength $delay_cells] >= $MAX_DELAY_STAGES} {
    error "top sinks still lead by [balance_text $shortfall] after $MAX_DELAY_STAGES delay stages"
  }
  set stage [insert_buffer -buffer_cell $DELAY_BUFFER -load_pins [list [get_full_name $top_root]/A] \
    -location $root_location -buffer_name clk_top_delay -net_name clk_top_delay]
  lappend delay_cells $stage
  set holds [array_hold $scenes]
  if {[dict get $holds fast drive] < $ARRAY_HOLD_MARGIN} {
    error "the balance takes the array drive ports' hold to [hold_text $holds]"
  }
  set shortfall [balance_error $partition_sinks $top_sinks $CORE_CLOCK $scenes $view_libraries $::PARTITION_CELL]
  puts "flow: a buffer stage for the balance, top sinks early by [balance_text $shortfall] ns, array port hold [hold_text $holds]"
}
puts "flow: [llength $delay_cells] delay stages, array port hold [hold_text $holds]"
puts "flow: top sinks early by [balance_text $shortfall] ns"
foreach inst [concat $delay_cells [list $top_root]] {
  set_dont_touch [get_cells [get_full_name $inst]]
}

# --------------------------------------------------------------------------
# Array nets
# --------------------------------------------------------------------------

# The array nets, from each port through its buffer to the partition pin,
# keep their cells from here on. Their hold is set by the balance above,
# on top of what each partition closed at its own pins, and is measured
# there on trial routes. Repair with the stage's hold margin on placement
# estimates put one or two buffers on nearly every sense input.
set array_nets 0
foreach name $::PARTITIONS {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![regexp {^(sense|drive)\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set nets [list $net]
    foreach other [$net getITerms] {
      set buffer [$other getInst]
      if {[[$buffer getMaster] getName] eq $::PORT_BUFFER} {
        foreach pin {A X} {
          lappend nets [[$buffer findITerm $pin] getNet]
        }
      }
    }
    set nets [lsort -unique $nets]
    if {[llength $nets] != 2 || [llength [concat {*}[lmap n $nets {$n getBTerms}]]] != 1} {
      error "array pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] does not reach its port through one buffer"
    }
    foreach net $nets {
      $net setDoNotTouch 1
      incr array_nets
    }
  }
}
puts "flow: $array_nets array nets kept dont_touch"

# --------------------------------------------------------------------------
# SRAM clocks
# --------------------------------------------------------------------------

# An SRAM's read takes most of the period, so the SRAM is clocked ahead of
# its read registers. While its clock pin is not SRAM_CLOCK_LEAD ahead of
# the earliest of them at the slow corner, the pin moves up the tree past
# the buffer that drives it, to a net with room under the fanout limit.
# Against the registers' mean the queue SRAM stayed 0.35 ns behind its
# earliest read register and missed setup by 0.039 ns after routing. A
# lead of 0.3 ns took both SRAMs two levels up and the core skew to
# 0.884 ns, over its limit, since the SRAMs count among the tree's sinks
# (run 059_power_layout). Its address
# and data inputs have the slack to lose. Delaying the read registers
# instead cost their links to the partitions twice what the read gained,
# and 0.2 ns of the tree's skew (run 051_grade_layout).
proc read_register_pins {macro} {
  set pins {}
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        lappend pins [get_pins "[get_full_name [get_cells [[$load getInst] getName]]]/CLK"]
      }
    }
  }
  return $pins
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}
proc net_loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}
foreach macro_name $SRAM_CAPTURE_AT_PINS {
  set macro [$block findInst $macro_name]
  set clock_term [$macro findITerm A_CLK]
  set register_pins [read_register_pins $macro]
  if {[llength $register_pins] == 0} {
    error "no read registers on $macro_name"
  }
  while {1} {
    trial_parasitics
    set sram_late [lindex [clock_arrival [get_pins $macro_name/A_CLK] $CORE_CLOCK slow] 0]
    lassign [group_arrivals $register_pins $CORE_CLOCK slow] register_first - - register_mean
    puts [format "flow: %s clocked at %.3f ns, its read registers from %.3f ns, %.3f ns on average" \
      $macro_name $sram_late $register_first $register_mean]
    if {$sram_late <= $register_first - $SRAM_CLOCK_LEAD} {
      break
    }
    set driver [net_driver [$clock_term getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      puts "flow: $macro_name stays, its clock is not driven by a tree buffer"
      break
    }
    set parent [[$driver findITerm A] getNet]
    if {[net_loads $parent] >= $CLOCK_FANOUT} {
      puts "flow: $macro_name stays, [$parent getName] has no room under the fanout limit"
      break
    }
    $clock_term disconnect
    $clock_term connect $parent

    # The net that the pin joins now also drives the macro's clock pin over
    # a longer wire, so its driver is sized up to keep its edge. Left at
    # the tree builder's size 2, the queue SRAM's clock edge was 0.31 ns and
    # its read missed by 0.005 ns at sign-off (run 059_power_layout).
    set parent_driver [net_driver $parent]
    if {$parent_driver ne "NULL" && [regexp {^sg13g2_buf_[124]$} [[$parent_driver getMaster] getName]]} {
      $parent_driver swapMaster [[ord::get_db] findMaster $SRAM_CLOCK_DRIVER]
    }
    puts "flow: $macro_name clock moved ahead of [$driver getName]"
  }
}
remove_dangling_buffers

# --------------------------------------------------------------------------
# dclk zone
# --------------------------------------------------------------------------

# The dclk tree's cells join the zone's group, so that every later
# legalization keeps them in the west zone
set zone_group [$block findGroup $DCLK_ZONE]
if {$zone_group eq "NULL"} {
  error "no group $DCLK_ZONE"
}
proc tree_cells {net} {
  set cells {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set gated [$inst findITerm GCLK]
    if {[$iterm isOutputSignal]} {
      continue
    } elseif {$gated ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend cells {*}[tree_cells [$gated getNet]]
    } elseif {[string match clkbuf_* [$inst getName]]} {
      lappend cells $inst
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend cells {*}[tree_cells [$output getNet]]
        }
      }
    }
  }
  return $cells
}
set dclk_tree [tree_cells $dclk_root]
foreach inst $dclk_tree {
  if {[$inst getGroup] eq "NULL"} {
    $zone_group addInst $inst
  }
}

# The register file zone keeps other cells out, so the buffers that clock
# only its registers join its group too. Left outside, they stood in the
# rows above it, and its leaf nets grew by 0.3 ns from placement to global
# routing estimates.
set regfile_group [$block findGroup regfile_zone]
if {$regfile_group ne "NULL"} {
  set joined 0
  set changed 1
  while {$changed} {
    set changed 0
    foreach inst [$block getInsts] {
      if {![string match clkbuf_* [$inst getName]] || [$inst getGroup] ne "NULL"} {
        continue
      }
      set sinks 0
      set inside 0
      foreach output [$inst getITerms] {
        if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
          continue
        }
        foreach iterm [[$output getNet] getITerms] {
          if {[$iterm isInputSignal]} {
            incr sinks
            if {[[$iterm getInst] getGroup] eq $regfile_group} {
              incr inside
            }
          }
        }
      }
      if {$sinks > 0 && $inside == $sinks} {
        $regfile_group addInst $inst
        incr joined
        set changed 1
      }
    }
  }
  puts "flow: $joined clock buffers join the register file zone"
}

detailed_placement
check_placement -verbose -report_file_name $::build_dir/7_cts.check_placement_tree.rpt

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
set faults {}

# Top sinks against the partitions' registers, and the array ports' hold
dict for {scene value} $shortfall {
  if {abs($value) > $BALANCE_LIMIT} {
    lappend faults [format "top sinks %.3f ns off the partitions' registers at %s" [expr {-$value}] $scene]
  }
}
dict for {scene groups} $holds {
  dict for {group slack} $groups {
    if {$slack < $ARRAY_HOLD_MARGIN} {
      lappend faults [format "array %s hold slack %.3f ns at %s" $group $slack $scene]
    }
  }
}

# Mux flops and inverters beside their gates, oscillator nets unbuffered
foreach entry $mux_cells {
  lassign $entry inst gate
  lassign [$inst getLocation] x y
  lassign [$gate getLocation] gate_x gate_y
  set distance [microns [expr {abs($x - $gate_x) + abs($y - $gate_y)}]]
  if {$distance > $MUX_FLOP_REACH} {
    lappend faults [format "%s is %.1f um from %s" [$inst getName] $distance [$gate getName]]
  }
}
foreach {side gate_name port} $MUX_SIDES {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    set inst [$iterm getInst]
    if {$inst ne [$block findInst $gate_name] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]
        && ![string match u_clkmux.u_buf_* [$inst getName]]} {
      lappend faults "$port drives [$inst getName]"
    }
  }
}

# Fanout of every clock net, from the clock ports through buffers,
# inverters, gates, muxes and clock gates to the register clock pins
proc clock_walk {nets} {
  set fanout {}
  set sinks {}
  set pending $nets
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $fanout [$net getName]]} {
      continue
    }
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set gated [$inst findITerm GCLK]
      if {$gated ne "NULL" && $pin eq "CLK"} {
        lappend pending [$gated getNet]
      } elseif {$pin in {CLK A_CLK clk} || [[$inst getMaster] isBlock]} {
        lappend sinks "[$inst getName]/$pin"
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
    dict set fanout [$net getName] $loads
  }
  return [list $fanout $sinks]
}

set port_nets [lmap port {osc_fast osc_lp dclk scan_clk} {[$block findBTerm $port] getNet}]
set clock_nets [lindex [clock_walk $port_nets] 0]
set widest 0
dict for {name loads} $clock_nets {
  set widest [expr {max($widest, $loads)}]
  if {$loads > $CLOCK_FANOUT} {
    lappend faults "clock net $name drives $loads pins"
  }
}

# dclk tree in its zone
set zone_box [lindex [[$zone_group getRegion] getBoundaries] 0]
foreach inst [concat [list [$block findInst [lindex [split $DCLK_ROOT_PIN /] 0]]] $dclk_tree] {
  set box [$inst getBBox]
  if {[$box xMin] < [$zone_box xMin] || [$box xMax] > [$zone_box xMax] ||
      [$box yMin] < [$zone_box yMin] || [$box yMax] > [$zone_box yMax]} {
    lappend faults "dclk tree cell [$inst getName] lies outside the dclk zone"
  }
}

# --------------------------------------------------------------------------
# Insertion and skew by sink group
# --------------------------------------------------------------------------
estimate_parasitics -placement

# Core sinks by kind
set gated_set {}
foreach net_name $gated_nets {
  foreach pin [lindex [clock_walk [list [$block findNet $net_name]]] 1] {
    dict set gated_set [string map {\\ ""} [lindex [split $pin /] 0]] 1
  }
}
set groups {}
foreach pin $top_sinks {
  set inst [get_full_name [get_cells -of_objects $pin]]
  if {[[[$block findInst $inst] getMaster] isBlock]} {
    dict lappend groups sram $pin
  } elseif {[dict exists $gated_set $inst]} {
    dict lappend groups gated $pin
  } else {
    dict lappend groups plain $pin
  }
}
set dclk_sinks {}
foreach pin [get_pins -quiet [all_registers -clock_pins]] {
  if {"dclk" in [get_full_name [get_property $pin clocks]]} {
    lappend dclk_sinks $pin
  }
}
set mux_sinks {}
foreach entry $mux_cells {
  set inst [lindex $entry 0]
  set clock_term [$inst findITerm CLK]
  if {$clock_term ne "NULL"} {
    set side [expr {[string match u_clkmux.fast_* [$inst getName]] ? "osc_fast" : "osc_lp"}]
    set edge ^
    foreach iterm [[$clock_term getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        set edge v
      }
    }
    dict lappend mux_sinks "$side $edge" [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
  }
}

# Insertion is the latest late arrival. Skew is that less the earliest
# early arrival, with derates and with the path to the tree's root
# credited. The partition's registers are estimated as its clk pins plus
# the view's latency. The mux flops are timed from the oscillator's falling
# edge, without credit.
proc group_line {channel name pins clock scene offset root {edge ^}} {
  lassign [group_arrivals $pins $clock $scene $edge] late_min late_max early_min
  set credit 0.0
  if {$root ne ""} {
    lassign [clock_arrival $root $clock $scene] root_late root_early
    set credit [expr {$root_late - $root_early}]
  }
  puts $channel [format "%-30s %6d %10.3f %10.3f %8.3f" $name [llength $pins] \
    [expr {$late_min + $offset}] [expr {$late_max + $offset}] [expr {$late_max - $early_min - $credit}]]
  return [list [expr {$early_min + $offset}] [expr {$late_max + $offset}]]
}

set report [open $::build_dir/7_cts.clock_groups.rpt w]
puts $report "Clock tree of $::level by sink group, func_fast, placement parasitics (ns)"
puts $report [format "Top trunk delay: %d stages, top sinks early by %s" [llength $delay_cells] \
  [balance_text $shortfall]]
puts $report "Array port hold on trial routes: [hold_text $holds]"
set core_root_pin [get_pins $CORE_ROOT_PIN]
set dclk_root_pin [get_pins $DCLK_ROOT_PIN]
foreach scene $scenes {
  set latency [dict get $view_latency $scene]
  if {$latency <= 0.0} {
    set latency $PARTITION_TREE_BUDGET
  }
  puts $report ""
  puts $report [format "Corner %s, partition tree %.3f ns (%s)" $scene $latency \
    [expr {[dict get $view_latency $scene] > 0.0 ? "timing view" : "budget, view without a tree"}]]
  puts $report [format "%-30s %6s %10s %10s %8s" Group Sinks "Late min" "Insertion" Skew]
  group_line $report "core: partition clk pins" $partition_sinks $CORE_CLOCK $scene 0.0 $core_root_pin
  lassign [group_line $report [format "core: partition, +%.3f ns" $latency] $partition_sinks \
    $CORE_CLOCK $scene $latency $core_root_pin] partition_early partition_late
  foreach {kind label} {plain "core: top registers" gated "core: gated top registers" sram "core: top SRAMs"} {
    if {[dict exists $groups $kind]} {
      group_line $report $label [dict get $groups $kind] $CORE_CLOCK $scene 0.0 $core_root_pin
    }
  }
  lassign [group_line $report "core: all top sinks" $top_sinks $CORE_CLOCK $scene 0.0 $core_root_pin] \
    top_early top_late
  lassign [clock_arrival $core_root_pin $CORE_CLOCK $scene] root_late root_early
  set early [expr {min($partition_early, $top_early)}]
  set late  [expr {max($partition_late, $top_late)}]
  puts $report [format "%-30s %6d %10s %10.3f %8.3f" "core: estimated over all" \
    [expr {[llength $partition_sinks] + [llength $top_sinks]}] "" $late \
    [expr {$late - $early - ($root_late - $root_early)}]]
  group_line $report "dclk: registers" $dclk_sinks dclk $scene 0.0 $dclk_root_pin
  foreach clock {osc_fast osc_lp} {
    foreach {edge label offset} [list v falling [expr {-[get_property [get_clocks $clock] period] / 2}] ^ rising 0.0] {
      if {![dict exists $mux_sinks "$clock $edge"]} {
        continue
      }
      set mux_late [lindex [group_line $report "$clock: $label mux flops" [dict get $mux_sinks "$clock $edge"] \
        $clock $scene $offset "" $edge] 1]
      if {$mux_late > $MUX_FLOP_LATENCY} {
        lappend faults [format "%s %s mux flops clocked %.3f ns after the oscillator edge at %s" \
          $clock $label $mux_late $scene]
      }
    }
  }
}
puts $report ""
puts $report [format "Clock nets %d, widest fanout %d" [dict size $clock_nets] $widest]
puts $report "Faults [llength $faults]"
foreach fault $faults {
  puts $report "  $fault"
}
close $report

if {[llength $faults] > 0} {
  error "clock tree faults: [join [lrange $faults 0 9] {; }]"
}
# The trunk stays where the tree put it through the rest of the stage
foreach cell $held_trunk {
  $cell setPlacementStatus PLACED
}
puts "flow: clock trees built, see $::build_dir/7_cts.clock_groups.rpt"
