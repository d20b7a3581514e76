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
set MUX_FLOPS_PER_SIDE     5

# Used while the partition's timing view carries no clock tree
set PARTITION_TREE_BUDGET  1.5

set CLOCK_FANOUT           8
set ROOT_BUFFER            sg13g2_buf_8
set DELAY_CELL             sg13g2_dlygate4sd3_1
set DELAY_BUFFER           sg13g2_buf_2
set BALANCE_TOLERANCE      0.05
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

# Corner names as the timer has them: a single default corner, or those
# that define_corners gave
set scenes [lmap scene [sta::corners] {$scene name}]
if {"slow" in $scenes} {
  set balance_scene slow
} elseif {[llength $scenes] == 1} {
  set balance_scene [lindex $scenes 0]
} else {
  error "no slow corner among $scenes"
}

# Clock arrival at a pin as {late early} in one corner, from the propagated
# clock's own paths that start at the given edge. The enables of the mux's
# AND gates also carry data arrivals into the core tree, which
# get_property would count.
proc clock_arrival {pin clock scene {edge ^}} {
  set late {}
  set early {}
  foreach vertex [sta::Pin_vertices $pin] {
    foreach {min_max found} {max late min early} {
      set paths [sta::Vertex_path_iterator $vertex rise $min_max]
      while {[sta::VertexPathIterator_has_next $paths]} {
        set path [sta::VertexPathIterator_next $paths]
        set tag [sta::Path_tag $path]
        if {[lindex $tag 1] eq $scene && [string match "* $clock $edge (clock prop)*" $tag]} {
          lappend $found [expr {[sta::Path_arrival $path] * 1e9}]
        }
      }
      sta::VertexPathIterator_finish $paths
    }
  }
  if {[llength $late] == 0 || [llength $early] == 0} {
    error "no propagated $clock arrives at [get_full_name $pin] in corner $scene"
  }
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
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
# Partition latency
# --------------------------------------------------------------------------

# The latest clock tree path of the partition's view at the given input
# slew, from its one-dimensional or scalar table. A view written before
# the partition's tree gives 0.
proc view_tree_latency {library cell slew} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set start [string first "cell (\"$cell\")" $text]
  if {$start < 0} {
    set start [string first "cell ($cell)" $text]
  }
  set pin [expr {$start < 0 ? -1 : [string first {pin("clk")} $text $start]}]
  if {$pin < 0} {
    error "$library: no clock pin of $cell"
  }
  set arc [string first max_clock_tree_path $text $pin]
  set next [string first "pin(" $text [expr {$pin + 1}]]
  if {$arc < 0 || ($next > 0 && $arc > $next)} {
    error "$library: clock pin of $cell has no max_clock_tree_path"
  }
  if {![regexp {cell_rise\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} [string range $text $arc end] -> template body]} {
    error "$library: max_clock_tree_path of $cell has no cell_rise table"
  }
  set numbers {}
  foreach kind {index_1 values} {
    set source $body
    if {$kind eq "index_1" && ![regexp {index_1} $body] && $template ne "scalar"} {
      set pattern [string map [list TEMPLATE $template] {lu_table_template\s*\(\s*TEMPLATE\s*\)\s*\{([^\}]*)\}}]
      if {![regexp $pattern $text -> source]} {
        error "$library: no table template $template"
      }
    }
    if {[regexp {index_2} $source]} {
      error "$library: max_clock_tree_path of $cell is not a one-dimensional table"
    }
    set list {}
    if {[regexp [string map [list KIND $kind] {KIND\s*\(\s*"([^"]*)"}] $source -> list]} {
      set list [lmap value [split $list ,] {string trim $value}]
    }
    foreach value $list {
      if {![string is double -strict $value]} {
        error "$library: max_clock_tree_path $kind value '$value' is not a number"
      }
    }
    lappend numbers $list
  }
  lassign $numbers slews latencies
  if {[llength $latencies] == 1} {
    return [lindex $latencies 0]
  }
  if {[llength $slews] != [llength $latencies] || [llength $slews] < 2} {
    error "$library: max_clock_tree_path of $cell has [llength $slews] slews for [llength $latencies] values"
  }
  set index 0
  while {$index < [llength $slews] - 2 && $slew > [lindex $slews [expr {$index + 1}]]} {
    incr index
  }
  lassign [lrange $slews $index [expr {$index + 1}]] x0 x1
  lassign [lrange $latencies $index [expr {$index + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set view_library {}
foreach library [split [string trim $::env(BLOCK_LIBS)]] {
  if {[string match ${::PARTITION_CELL}_slow.lib [file tail $library]]} {
    set view_library $library
  }
}
if {$view_library eq ""} {
  error "no slow timing view of $::PARTITION_CELL among BLOCK_LIBS"
}

# --------------------------------------------------------------------------
# Oscillator mux
# --------------------------------------------------------------------------

# Each side's falling-edge flops and their clock inverter sit beside their
# AND gate, on the raw oscillator net, and stay out of every tree. An
# enable clocked late by the core tree would change within the next high
# phase of its gate and cut a pulse.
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
  if {[llength $flops] != $MUX_FLOPS_PER_SIDE} {
    error "expected $MUX_FLOPS_PER_SIDE $side mux flops, found [llength $flops]"
  }

  set inverters {}
  foreach flop $flops {
    foreach iterm [[[$flop findITerm CLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set input [[$iterm getInst] findITerm A]
        if {$input eq "NULL" || [$input getNet] ne $osc_net} {
          error "[$flop getName] is not clocked through an inverter on $port"
        }
        lappend inverters [$iterm getInst]
      }
    }
  }
  set inverters [lsort -unique $inverters]

  foreach inst [concat $inverters $flops] {
    $inst setLocation $gate_x $gate_y
    $inst setPlacementStatus PLACED
    lappend mux_cells [list $inst $gate]
  }
  foreach inverter $inverters {
    set_dont_touch [get_nets [[[$inverter findITerm Y] getNet] getName]]
  }
  set_dont_touch [get_nets [$osc_net getName]]
}
detailed_placement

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
set partition_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $partition_root]/X]]]
set top_net       [get_full_name [get_nets -of_objects [get_pins [get_full_name $top_root]/X]]]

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
clock_tree_synthesis -clk_nets [list $top_net $partition_net [$dclk_root getName]] {*}$tree_options
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Top trunk delay
# --------------------------------------------------------------------------
lassign [core_sink_pins $::PARTITION_CELL $CORE_CLOCK] partition_sinks top_sinks
set partition_slew 0.0
foreach pin $partition_sinks {
  set partition_slew [expr {max($partition_slew, [get_property $pin slew_max_rise])}]
}
set view_latency [view_tree_latency $view_library $::PARTITION_CELL $partition_slew]
if {$view_latency > 0.0} {
  set partition_latency $view_latency
  puts [format "flow: partition clock tree %.3f ns by its view at %.3f ns slew" $view_latency $partition_slew]
} else {
  set partition_latency $PARTITION_TREE_BUDGET
  puts [format "flow: partition view has no clock tree, balancing to the budget of %.3f ns" $partition_latency]
}

# The top's own sinks must arrive with the partitions' registers, one
# partition tree after the clk pins. Delay cells and then buffers go in
# front of the top trunk, each measured as it is added. Both scale with
# the corner like the partition's buffer tree (0.41 to 0.44 of the slow
# delay at the fast corner).
proc balance_error {partition top clock scene latency} {
  estimate_parasitics -placement
  set partition_mean [lindex [group_arrivals $partition $clock $scene] 3]
  set top_mean [lindex [group_arrivals $top $clock $scene] 3]
  return [expr {$partition_mean + $latency - $top_mean}]
}

set delay_cells {}
set shortfall [balance_error $partition_sinks $top_sinks $CORE_CLOCK $balance_scene $partition_latency]
puts [format "flow: top sinks %.3f ns early before the delay" $shortfall]
if {$shortfall < -$BALANCE_TOLERANCE} {
  error [format "top sinks arrive %.3f ns after the partitions' registers, with no delay to take out" \
    [expr {-$shortfall}]]
}

# A stage that overshoots is taken out again and the next finer cell goes
# on. remove_buffers is given exactly one existing instance, because with
# no match it would strip every buffer of the design.
foreach cell [list $DELAY_CELL $DELAY_BUFFER] {
  while {$shortfall > $BALANCE_TOLERANCE} {
    if {[llength $delay_cells] >= $MAX_DELAY_STAGES} {
      error [format "top trunk still %.3f ns early after %d delay stages" $shortfall $MAX_DELAY_STAGES]
    }
    set stage [insert_buffer -buffer_cell $cell -load_pins [list [get_full_name $top_root]/A] \
      -location $root_location -buffer_name clk_top_delay -net_name clk_top_delay]
    set next [balance_error $partition_sinks $top_sinks $CORE_CLOCK $balance_scene $partition_latency]
    if {$next >= -$BALANCE_TOLERANCE} {
      lappend delay_cells $stage
      set shortfall $next
      continue
    }
    set overshoot [get_cells [get_full_name $stage]]
    if {[llength $overshoot] != 1} {
      error "cannot find the delay stage just inserted"
    }
    remove_buffers $overshoot
    set shortfall [balance_error $partition_sinks $top_sinks $CORE_CLOCK $balance_scene $partition_latency]
    break
  }
}
if {$shortfall < -$BALANCE_TOLERANCE} {
  error [format "top sinks %.3f ns late after the delay" [expr {-$shortfall}]]
}
puts [format "flow: %d delay stages, top sinks %.3f ns off the partitions' registers" \
  [llength $delay_cells] $shortfall]
foreach inst [concat $delay_cells [list $partition_root $top_root]] {
  set_dont_touch [get_cells [get_full_name $inst]]
}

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

detailed_placement
check_placement -verbose -report_file_name $::build_dir/7_cts.check_placement_tree.rpt

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
set faults {}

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
    if {$inst ne [$block findInst $gate_name] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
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
  if {[$inst findITerm CLK] ne "NULL"} {
    set side [expr {[string match u_clkmux.fast_* [$inst getName]] ? "osc_fast" : "osc_lp"}]
    dict lappend mux_sinks $side [get_pins [get_full_name [get_cells [$inst getName]]]/CLK]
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

# With several corners loaded the timer keeps paths of the worst one
# only, so the groups are given at the slow corner. The flat timing gives
# every corner.
set report [open $::build_dir/7_cts.clock_groups.rpt w]
puts $report "Clock tree of $::level by sink group, func_fast, placement parasitics (ns)"
puts $report [format "Corner %s, balanced to a partition tree of %.3f ns (%s)" $balance_scene \
  $partition_latency [expr {$view_latency > 0.0 ? "timing view" : "budget, view without a tree"}]]
puts $report [format "Top trunk delay: %d stages, top sinks %.3f ns off the partitions' registers" \
  [llength $delay_cells] $shortfall]
set core_root_pin [get_pins $CORE_ROOT_PIN]
set dclk_root_pin [get_pins $DCLK_ROOT_PIN]
set scene $balance_scene
puts $report ""
puts $report [format "%-30s %6s %10s %10s %8s" Group Sinks "Late min" "Insertion" Skew]
group_line $report "core: partition clk pins" $partition_sinks $CORE_CLOCK $scene 0.0 $core_root_pin
lassign [group_line $report [format "core: partition, +%.3f ns" $partition_latency] $partition_sinks \
  $CORE_CLOCK $scene $partition_latency $core_root_pin] partition_early partition_late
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
  set half [expr {-[get_property [get_clocks $clock] period] / 2}]
  set mux_late [lindex [group_line $report "$clock: mux flops" [dict get $mux_sinks $clock] \
    $clock $scene $half "" v] 1]
  if {$mux_late > $MUX_FLOP_LATENCY} {
    lappend faults [format "%s mux flops clocked %.3f ns after the oscillator edge" $clock $mux_late]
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
puts "flow: clock trees built, see $::build_dir/7_cts.clock_groups.rpt"
