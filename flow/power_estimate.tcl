# ==========================================================================
# power_estimate.tcl : workload power of a placed level, typical corner
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/$::env(LEVEL)/power.tcl

set stage      $::env(ESTIMATE_STAGE)
set report     $::env(ESTIMATE_REPORT)
set signoff    [expr {[info exists ::env(ESTIMATE_SIGNOFF)] ? $::env(ESTIMATE_SIGNOFF) : ""}]
set block_cell [expr {[info exists PARTITION_CELL] ? $PARTITION_CELL : ""}]

# --------------------------------------------------------------------------
# Placed design
# --------------------------------------------------------------------------
# The session runs in OpenROAD, whose power engine reads the kit's flops as
# sign-off's does (Array Operation Sequencer: Tool Set-up, section 7). It
# reads the stage's DEF, since it cannot read the router's database.
lassign [corner_suffixes typ] cell_corner sram_corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $MACRO_CELLS {
  read_lef $sram_dir/lef/$cell.lef
}
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
set cell_library $platform/lib/sg13g2_stdcell_$cell_corner.lib
read_liberty $cell_library
foreach cell $MACRO_CELLS {
  read_liberty $sram_dir/lib/${cell}_$sram_corner.lib
}
foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
  read_liberty [block_library $lib typ]
}
read_def $build_dir/$stage.def
set ::session_corners [list typ]

# A built tree would be counted twice, once as cells and once as the tree
# term below
set tree_cells {}
foreach inst [get_cells *] {
  foreach pattern $TREE_CELL_PATTERNS {
    if {[string match $pattern [get_full_name $inst]]} {
      lappend tree_cells [get_full_name $inst]
      break
    }
  }
}
if {[llength $tree_cells] > 0} {
  error "$build_dir/$stage.def holds [llength $tree_cells] clock tree cells, such as\
    [join [lrange $tree_cells 0 2] {, }]; the estimate is made before the tree"
}
read_constraints
estimate_parasitics -placement

# Ideal clocks reach their pins at the tree leaves' slew, not at none
set_clock_transition $TREE_SINK_SLEW [all_clocks]

# --------------------------------------------------------------------------
# Workload activity
# --------------------------------------------------------------------------
set activity_file $::env(ESTIMATE_ACTIVITY)
set channel [open $activity_file]
set duration_ns 0
set number 0
foreach line [split [read $channel] \n] {
  incr number
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set fields [split $line \t]
  if {[lindex $fields 0] eq "duration_ns" && [llength $fields] == 2} {
    set duration_ns [lindex $fields 1]
  } elseif {[lindex $fields 0] eq "signal"} {
    continue
  } elseif {[llength $fields] == 5 && [string is double -strict [lindex $fields 3]] &&
            [string is double -strict [lindex $fields 4]]} {
    set activity([lindex $fields 0]) [list [lindex $fields 4] [lindex $fields 3]]
  } else {
    error "$activity_file:$number: unreadable line '$line'"
  }
}
close $channel
if {!($duration_ns > 0) || [array size activity] == 0} {
  error "$activity_file: no duration or no signals"
}

# Counts for the report
set annotated(register) 0
set annotated(one_bit_vector) 0
set annotated(port) 0
set annotated(macro_pin) 0
set annotated(gated_sink) 0
set annotated(clock_cell) 0

proc annotate {pin values {inverted 0}} {
  lassign $values density duty
  if {$inverted} {
    set duty [expr {1.0 - $duty}]
  }
  set_power_activity -pins $pin -density $density -duty $duty
}

# Integrated clock gates and tie cells, which the timer gives no property
# for, are found in the Liberty's text
set channel [open $cell_library]
set text [read $channel]
close $channel
set gate_cells {}
set tie_cells {}
set starts [regexp -all -indices -inline {\n\s*cell\s*\(\s*"?\w+"?\s*\)} $text]
lappend starts [list [string length $text] {}]
foreach start [lrange $starts 0 end-1] next [lrange $starts 1 end] {
  set body [string range $text [lindex $start 0] [lindex $next 0]]
  regexp {cell\s*\(\s*"?(\w+)"?} $body -> cell
  if {[regexp {clock_gating_integrated_cell} $body]} {
    lappend gate_cells $cell
  }
  if {[regexp {function\s*:\s*"([01])"} $body -> value]} {
    lappend tie_cells $cell $value
  }
}
if {[llength $gate_cells] == 0 || [llength $tie_cells] == 0} {
  error "$cell_library: no integrated clock gate or tie cell found"
}

# Tie outputs are constant. The timer would give them its default toggle
# rate, which more than doubled the SRAMs' power through their tied pins.
set ties 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[dict exists $tie_cells $cell]} {
    set_power_activity -pins [get_pins -of_objects $inst -filter "direction==output"] \
      -density 0 -duty [dict get $tie_cells $cell]
    incr ties
  }
}

# --------------------------------------------------------------------------
# Registers
# --------------------------------------------------------------------------
# Synthesis names each flop after its register bit and appends the kind of
# flop ($_DFFE_PP0P_ and the like). A one-bit vector keeps no index in the
# netlist, so name[0] is tried after name.
set unmatched {}
set register_count 0
foreach inst [all_registers -cells] {
  set name [get_full_name $inst]
  if {[[[sta::sta_to_db_inst $inst] getMaster] isBlock]} {
    continue
  }
  incr register_count
  set is_register($name) 1
  regsub {\$_[A-Z0-9_]+_$} $name {} register
  if {[info exists activity($register)]} {
    set values $activity($register)
  } elseif {![string match {*\]} $register] && [info exists activity($register\[0\])]} {
    set values $activity($register\[0\])
    incr annotated(one_bit_vector)
  } else {
    lappend unmatched $name
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
    set port [get_property $pin lib_pin_name]
    if {$port eq "Q"} {
      annotate $pin $values
    } elseif {$port in {Q_N QN}} {
      annotate $pin $values 1
    } else {
      error "register $name has an output $port of unknown sense"
    }
    incr annotated(register)
  }
}
if {[llength $unmatched] > 0} {
  foreach name $unmatched {
    puts "power_estimate: no activity for register $name"
  }
  error "[llength $unmatched] of $register_count registers have no activity in $activity_file:\
    [join [lrange $unmatched 0 19] {, }][expr {[llength $unmatched] > 20 ? ", ..." : ""}]"
}

# --------------------------------------------------------------------------
# Ports
# --------------------------------------------------------------------------
# Inputs take the RTL's activity. A clock input's is carried to its sinks
# with the clock cells' below. Outputs are driven by the design, so their
# RTL figure is only compared with what reaches them.
set clock_sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_sources [get_full_name $source]
  }
}
set missing {}
set clock_ports {}
set output_ports {}
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {[[sta::sta_to_db_port $port] getSigType] in {POWER GROUND}} {
    continue
  }
  if {![info exists activity($name)]} {
    lappend missing $name
  } elseif {[get_property $port direction] ne "input"} {
    lappend output_ports $port
  } elseif {$name in $clock_sources} {
    lappend clock_ports $port
  } else {
    set_power_activity -input_ports $port -density [lindex $activity($name) 0] \
      -duty [lindex $activity($name) 1]
    incr annotated(port)
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] ports have no activity in $activity_file: [join [lrange $missing 0 19] {, }]"
}

# --------------------------------------------------------------------------
# SRAM and partition pins
# --------------------------------------------------------------------------
# The timer cannot carry activity through a macro. A partition's output is
# found under its instance name. An SRAM's pins are found under its
# wrapper's signals, which drive them as the table below says (A_REN is
# the inverse of we). An SRAM's power follows the activity at its own
# inputs, which propagation through the address and enable logic misses.
# The timer keeps no activity set on an SRAM's output, nor on the pins
# that it drives, which the report counts as unknown.
set sram_pins {
  A_DOUT  {rdata  0}
  A_MEN   {ce     0}
  A_WEN   {we     0}
  A_REN   {we     1}
  A_ADDR  {addr   0}
  A_DIN   {wdata  0}
}
foreach inst [get_cells *] {
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {![$master isBlock]} {
    continue
  }
  set name [get_full_name $inst]
  set partition [expr {[$master getName] eq $block_cell}]
  regexp {^(.*)\.[^.]+$} $name -> wrapper
  foreach pin [get_pins -of_objects $inst] {
    set direction [get_property $pin direction]
    if {[get_nets -quiet -of_objects $pin] eq "" || $direction ni {input output}} {
      continue
    }
    set pin_name [get_property $pin lib_pin_name]
    set inverted 0
    if {$partition && $direction eq "output"} {
      set signal $name.$pin_name
    } elseif {!$partition && [regexp {^([A-Z_]+)(\[\d+\])?$} $pin_name -> bus bit] &&
              [dict exists $sram_pins $bus]} {
      lassign [dict get $sram_pins $bus] wire inverted
      set signal $wrapper.$wire$bit
    } elseif {$direction eq "output"} {
      lappend missing $name/$pin_name
      continue
    } else {
      continue
    }
    if {![info exists activity($signal)]} {
      lappend missing "$name/$pin_name ($signal)"
      continue
    }
    annotate $pin $activity($signal) $inverted
    incr annotated(macro_pin)
  }
}
if {[llength $missing] > 0} {
  error "[llength $missing] macro pins have no activity: [join [lrange $missing 0 19] {, }]"
}

# --------------------------------------------------------------------------
# Clock cells and the pins below them
# --------------------------------------------------------------------------
# Every clock gate, and every other cell that the RTL places in a clock
# (the top's oscillator and test muxes), sits in a wrapper. The table
# gives the cell's instance name in its wrapper and the wrapper's output.
# The cell's output, and each clock port, takes its RTL signal's activity,
# which is carried through any buffer or inverter down to the clock pins
# of the sinks and of the next clock cell.
#
# Each pin on the way gets the slew of the built tree's leaves. Without a
# tree one cell or port drives every sink of a clock, at a slew of 2.6 ns
# in the partition and 5.8 ns at the top, and the power engine bounds a
# pin's toggle rate by its slew: the top's core clock then counts at 63%
# of its rate.
set wrapper_outputs {
  u_icg  gclk
  u_and  gclk
  u_buf  bclk
  u_or   clk
  u_mux  clk
}

proc carries_clock {inst} {
  global carries
  set name [get_full_name $inst]
  if {![info exists carries($name)]} {
    set carries($name) 0
    foreach pin [get_pins -of_objects $inst -filter "direction==output"] {
      if {[llength [get_property $pin clocks]] > 0} {
        set carries($name) 1
      }
    }
  }
  return $carries($name)
}

proc clock_walk {net values} {
  global clock_cells TREE_SINK_SLEW
  set sinks {}
  set loads [get_pins -of_objects $net -filter "direction==input"]
  if {[llength $loads] == 0} {
    return {}
  }
  annotate $loads $values
  set_assigned_transition -rise -fall $TREE_SINK_SLEW $loads
  foreach load $loads {
    set inst [get_cells -of_objects $load]
    set cell [get_lib_cells -of_objects $inst]
    if {[dict exists $clock_cells [get_full_name $inst]]} {
      continue
    }
    set inverting [get_property $cell is_inverter]
    if {[get_property $cell is_buffer] || $inverting} {
      set output [get_pins -of_objects $inst -filter "direction==output"]
      annotate $output $values $inverting
      set below $values
      if {$inverting} {
        lset below 1 [expr {1.0 - [lindex $values 1]}]
      }
      lappend sinks {*}[clock_walk [get_nets -of_objects $output] $below]
    } else {
      lappend sinks $load
    }
  }
  return $sinks
}

set clock_cells [dict create]
set unmatched {}
foreach inst [get_cells *] {
  set name [get_full_name $inst]
  set gate [expr {[get_property $inst ref_name] in $gate_cells}]
  if {!$gate && ([info exists is_register($name)] || [get_lib_cells -quiet -of_objects $inst] eq "" ||
                 [[[sta::sta_to_db_inst $inst] getMaster] isBlock] || ![carries_clock $inst])} {
    continue
  }
  set signal ""
  if {[regexp {^(.+)\.([^.]+)$} $name -> wrapper cell_name] && [dict exists $wrapper_outputs $cell_name] &&
      [info exists activity($wrapper.[dict get $wrapper_outputs $cell_name])]} {
    set signal $wrapper.[dict get $wrapper_outputs $cell_name]
  }
  set cell [get_lib_cells -of_objects $inst]
  if {$signal ne ""} {
    dict set clock_cells $name [list $gate $signal]
  } elseif {$gate || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
    lappend unmatched $name
  }
}
if {[llength $unmatched] > 0} {
  error "[llength $unmatched] clock cells have no clock activity in $activity_file: [join $unmatched {, }]"
}

foreach port $clock_ports {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    error "no net of clock port [get_full_name $port]"
  }
  clock_walk $net $activity([get_full_name $port])
}

set gates {}
set gated [dict create]
dict for {name entry} $clock_cells {
  lassign $entry gate signal
  set output [get_pins -of_objects [get_cells $name] -filter "direction==output"]
  annotate $output $activity($signal)
  set sinks [clock_walk [get_nets -of_objects $output] $activity($signal)]
  if {$gate} {
    incr annotated(gated_sink) [llength $sinks]
    foreach pin $sinks {
      dict set gated [get_full_name $pin] 1
    }
    lappend gates [list $name [llength $sinks] {*}$activity($signal)]
  } else {
    incr annotated(clock_cell)
  }
}

# --------------------------------------------------------------------------
# Pins by origin of their activity
# --------------------------------------------------------------------------
set origins [dict create]
set unknown {}
foreach pin [get_pins -of_objects [get_cells *]] {
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  if {$origin ni {user propagated clock constant}} {
    lappend unknown [get_full_name $pin]
  }
}

# --------------------------------------------------------------------------
# Power by kind
# --------------------------------------------------------------------------
# A cell is a clock network cell when one of its outputs carries a clock.
# Port nets belong to no cell, so the placed clock net from a port is
# counted by the tree term below and nowhere else.
proc kind_of {inst} {
  global block_cell gate_cells is_register
  set master [[sta::sta_to_db_inst $inst] getMaster]
  if {[$master isBlock]} {
    return [expr {[$master getName] eq $block_cell ? "partitions" : "SRAMs"}]
  }
  if {[get_property $inst ref_name] in $gate_cells} {
    return "gates"
  }
  if {[info exists is_register([get_full_name $inst])]} {
    return "registers"
  }
  return [expr {[carries_clock $inst] ? "clock network" : "combinational"}]
}

set kinds {registers "clock network" gates combinational SRAMs partitions}
foreach kind $kinds {
  set power($kind) {0 0.0 0.0 0.0}
}
set scene [sta::cmd_scene]
foreach inst [get_cells *] {
  if {[get_lib_cells -quiet -of_objects $inst] eq ""} {
    continue
  }
  set kind [kind_of $inst]
  set kind_of_instance([get_full_name $inst]) $kind
  lassign [sta::instance_power $inst $scene] internal switching leakage
  lassign $power($kind) count sum_internal sum_switching sum_leakage
  set power($kind) [list [incr count] [expr {$sum_internal + $internal}] \
    [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------
# Every clock pin of a register, gate, SRAM or partition is a sink of the
# tree that is built later. The tree's power is taken as TREE_SINK_ENERGY
# for each transition at a sink, from sign-off's tree of release 2.0, so a
# gated sink costs its gated clock's share. At placement the sinks hang on
# the net of their root cell (a gate or the top's clock mux), whose
# switching power the tree takes over; it is taken off again.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set sinks [get_full_name $pin] $pin
}
foreach inst [get_cells *] {
  if {$kind_of_instance([get_full_name $inst]) ni {gates SRAMs partitions}} {
    continue
  }
  foreach pin [get_pins -of_objects $inst -filter "direction==input"] {
    if {[llength [get_property $pin clocks]] > 0} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}
set sinks [dict values $sinks]
set sink_rate 0.0
set free_sinks 0
set sink_nets [dict create]
foreach pin $sinks {
  set sink_rate [expr {$sink_rate + [lindex [get_property $pin activity] 0] * 1e-9}]
  if {![dict exists $gated [get_full_name $pin]]} {
    incr free_sinks
  }
  set net [get_nets -of_objects $pin]
  dict set sink_nets [get_full_name $net] $net
}
set roots {}
foreach net [dict values $sink_nets] {
  foreach driver [get_pins -quiet -of_objects $net -filter "direction==output"] {
    dict set roots [get_full_name [get_cells -of_objects $driver]] 1
  }
}
set root_switching 0.0
foreach root [dict keys $roots] {
  set root_switching [expr {$root_switching + [lindex [sta::instance_power [get_cells $root] $scene] 1]}]
}
set tree_power [expr {$TREE_SINK_ENERGY * 1e-15 * $sink_rate * 1e9}]

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
# The partition's view has no power, so each instance counts with the
# partition's own estimate.
set partition_power 0.0
if {$block_cell ne ""} {
  set plane_report $::env(ESTIMATE_PARTITION_REPORT)
  if {![file exists $plane_report]} {
    error "partition estimate $plane_report is missing"
  }
  set channel [open $plane_report]
  set text [read $channel]
  close $channel
  if {![regexp -line {^total_mw\s+([\d.]+)$} $text -> plane_mw]} {
    error "$plane_report: no total_mw line"
  }
  set partition_power [expr {[lindex $power(partitions) 0] * $plane_mw * 1e-3}]
}

# --------------------------------------------------------------------------
# Release comparison
# --------------------------------------------------------------------------
# Sign-off's power of each instance, summed by the kind that the instance
# has here. Cells that placement does not have are the tree's, when named
# by the tree builders, or later repairs and port buffers.
if {$signoff ne ""} {
  set channel [open $signoff/report.json]
  set text [read $channel]
  close $channel
  if {![regexp {"figures":\s*\{[^{}]*?"power_mw":\s*([-+0-9.eE]+)} $text -> signoff_total]} {
    error "$signoff/report.json: no power_mw among the figures"
  }
  foreach kind [concat $kinds {"clock tree" "added later"}] {
    set signed($kind) {0 0.0 0.0 0.0}
  }
  set channel [open $signoff/power/instances.tsv]
  gets $channel header
  if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
    error "$signoff/power/instances.tsv: unexpected header '$header'"
  }
  while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
      error "$signoff/power/instances.tsv: unreadable line '$line'"
    }
    lassign $fields name cell internal switching leakage total
    if {[info exists kind_of_instance($name)]} {
      set kind $kind_of_instance($name)
    } elseif {$total == 0.0} {
      continue
    } else {
      set kind "added later"
      foreach pattern $TREE_CELL_PATTERNS {
        if {[string match $pattern $name]} {
          set kind "clock tree"
        }
      }
    }
    lassign $signed($kind) count sum_internal sum_switching sum_leakage
    set signed($kind) [list [incr count] [expr {$sum_internal + $internal}] \
      [expr {$sum_switching + $switching}] [expr {$sum_leakage + $leakage}]]
  }
  close $channel
  set derived_energy [expr {([lindex $signed(clock tree) 1] + [lindex $signed(clock tree) 2]) /
                            ($sink_rate * 1e9) * 1e15}]
  if {[lindex $signed(clock tree) 0] == 0} {
    error "$signoff/power/instances.tsv: no cell named as the tree builders name theirs"
  }
}

# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------
proc mw {watts} {
  return [format %9.4f [expr {$watts * 1e3}]]
}

set channel [open $report w]
puts $channel "Power estimate of $level at $stage, typical corner, func_fast, workload activity"
puts $channel ""
puts $channel [format "%-22s %s" Layout $build_dir/$stage.def]
puts $channel [format "%-22s %s (%.1f ns, %d signals)" Activity $activity_file $duration_ns [array size activity]]
puts $channel [format "%-22s %d of %d registers, %d through name\[0\]" "Registers annotated" \
  $register_count $register_count $annotated(one_bit_vector)]
puts $channel [format "%-22s %d" "Inputs annotated" $annotated(port)]
foreach port $clock_ports {
  set name [get_full_name $port]
  puts $channel [format "%-22s %s, %.2f toggles/us in the RTL, %.2f by its clock" "Clock input" $name \
    [expr {[lindex $activity($name) 0] * 1e3}] [expr {[lindex [get_property $port activity] 0] * 1e-6}]]
}
set rtl_rate 0.0
set reached_rate 0.0
foreach port $output_ports {
  set rtl_rate [expr {$rtl_rate + [lindex $activity([get_full_name $port]) 0] * 1e3}]
  set reached_rate [expr {$reached_rate + [lindex [get_property $port activity] 0] * 1e-6}]
}
puts $channel [format "%-22s %d, %.1f toggles/us in the RTL, %.1f propagated" "Outputs" \
  [llength $output_ports] $rtl_rate $reached_rate]
puts $channel [format "%-22s %d" "SRAM, partition pins" $annotated(macro_pin)]
puts $channel [format "%-22s %d gates, %d sink pins" "Gated clocks" [llength $gates] $annotated(gated_sink)]
puts $channel [format "%-22s %d" "Other clock cells" $annotated(clock_cell)]
puts $channel [format "%-22s %d" "Tie cells" $ties]
puts $channel [format "%-22s %s" "Pins by origin" [join [lmap {origin count} $origins {list $origin $count}] ", "]]
if {[llength $unknown] > 0} {
  puts $channel [format "%-22s %s%s" "Pins without activity" [join [lrange $unknown 0 4] ", "] \
    [expr {[llength $unknown] > 5 ? ", ..." : ""}]]
}
puts $channel ""

puts $channel [format "%-26s %6s %9s %9s %9s %9s" Kind Cells Internal Switching Leakage "Total mW"]
set dynamic 0.0
set leakage_total 0.0
foreach kind $kinds {
  if {$kind eq "partitions" && $block_cell eq ""} {
    continue
  }
  lassign $power($kind) count internal switching leakage
  puts $channel [format "%-26s %6d %s %s %s %s" $kind $count [mw $internal] [mw $switching] [mw $leakage] \
    [mw [expr {$internal + $switching}]]]
  set dynamic [expr {$dynamic + $internal + $switching}]
  set leakage_total [expr {$leakage_total + $leakage}]
}
puts $channel [format "%-26s %6s %9s %9s %9s %s" leakage "" "" "" "" [mw $leakage_total]]
puts $channel [format "%-26s %6d %9s %9s %9s %s" "clock tree, estimated" [llength $sinks] "" "" "" [mw $tree_power]]
puts $channel [format "%-26s %6d %9s %9s %9s %s" "sink nets at placement" [dict size $roots] "" "" "" \
  [mw [expr {-$root_switching}]]]
set own [expr {$dynamic + $leakage_total + $tree_power - $root_switching}]
if {$block_cell ne ""} {
  puts $channel [format "%-26s %6s %9s %9s %9s %s" "own cells" "" "" "" "" [mw $own]]
  puts $channel [format "%-26s %6d %9s %9s %9s %s" "partitions' estimates" [lindex $power(partitions) 0] \
    "" "" "" [mw $partition_power]]
}
set total [expr {$own + $partition_power}]
puts $channel [format "%-26s %6s %9s %9s %9s %s" total "" "" "" "" [mw $total]]
puts $channel ""

puts $channel [format "Tree term: %d sinks, %d free-running, %.1f sink transitions per ns, %.3f fJ each" \
  [llength $sinks] $free_sinks $sink_rate $TREE_SINK_ENERGY]
puts $channel ""
puts $channel [format "%-44s %6s %10s %10s" "Clock gate" Sinks "Toggles/us" Duty]
foreach gate [lsort -index 0 -dictionary $gates] {
  lassign $gate name count density duty
  puts $channel [format "%-44s %6d %10.3f %10.4f" $name $count [expr {$density * 1e3}] $duty]
}
puts $channel ""

# The placed clock cells and gates drive the sinks that the tree drives
# later, and later repairs rebuffer the placed logic, so the comparison
# joins those kinds
if {$signoff ne ""} {
  proc dynamic {entry} {
    return [expr {[lindex $entry 1] + [lindex $entry 2]}]
  }
  set signed_leakage 0.0
  foreach kind [array names signed] {
    set signed_leakage [expr {$signed_leakage + [lindex $signed($kind) 3]}]
  }
  set rows [list \
    registers [dynamic $power(registers)] [dynamic $signed(registers)] \
    "clock network and tree" \
      [expr {[dynamic $power(gates)] + [dynamic $power(clock network)] + $tree_power - $root_switching}] \
      [expr {[dynamic $signed(gates)] + [dynamic $signed(clock network)] + [dynamic $signed(clock tree)]}] \
    "combinational, later cells" [dynamic $power(combinational)] \
      [expr {[dynamic $signed(combinational)] + [dynamic $signed(added later)]}] \
    SRAMs [dynamic $power(SRAMs)] [dynamic $signed(SRAMs)] \
    leakage $leakage_total $signed_leakage]
  puts $channel "Sign-off of the same layout ($signoff)"
  puts $channel ""
  puts $channel [format "%-26s %9s %9s %9s" Kind Estimate Sign-off Difference]
  set signed_own 0.0
  foreach {kind estimate signed_power} $rows {
    puts $channel [format "%-26s %s %s %s" $kind [mw $estimate] [mw $signed_power] [mw [expr {$estimate - $signed_power}]]]
    set signed_own [expr {$signed_own + $signed_power}]
  }
  puts $channel [format "%-26s %s %s %s" "own cells" [mw $own] [mw $signed_own] [mw [expr {$own - $signed_own}]]]
  puts $channel [format "%-26s %s %9.4f %s" total [mw $total] $signoff_total [mw [expr {$total - $signoff_total * 1e-3}]]]
  puts $channel ""
  puts $channel [format "Sign-off's tree: %d cells, %.4f mW, %.3f fJ a sink transition; %d later cells, %.4f mW" \
    [lindex $signed(clock tree) 0] [expr {[dynamic $signed(clock tree)] * 1e3}] $derived_energy \
    [lindex $signed(added later) 0] [expr {[dynamic $signed(added later)] * 1e3}]]
  puts $channel [format "signoff_mw %.4f" $signoff_total]
  puts $channel [format "error_pct %.2f" [expr {($total * 1e3 / $signoff_total - 1.0) * 100.0}]]
}
puts $channel [format "total_mw %.4f" [expr {$total * 1e3}]]
close $channel
puts "power_estimate: [format %.3f [expr {$total * 1e3}]] mW, written to $report"
