# ==========================================================================
# clock_phase.tcl : core clock phases and pulse width checks, flat
# ==========================================================================

set step      $::env(PHASE_STEP)
set phase_dir $::env(PHASE_DIR)
set_thread_count $::env(THREADS)

# --------------------------------------------------------------------------
# Netlist of a routed database
# --------------------------------------------------------------------------
if {$step eq "netlist"} {
  read_db $::env(DATABASE)
  write_verilog $::env(NETLIST_OUT)
  if {![file exists $::env(NETLIST_OUT)] || [file size $::env(NETLIST_OUT)] == 0} {
    error "no netlist written to $::env(NETLIST_OUT)"
  }
  exit
}

if {$step ne "time"} {
  error "unknown PHASE_STEP $step"
}

# --------------------------------------------------------------------------
# Flat design
# --------------------------------------------------------------------------
set mode       $::env(MODE)
set corner     $::env(CORNER)
set duty       $::env(DUTY)
set partitions [split [string trim $::env(PARTITIONS)]]

foreach lib [split [string trim $::env(PHASE_LIBS)]] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PLANE_NETLIST)
link_design seq_top

if {[llength [get_cells -quiet $partitions]] != [llength $partitions]} {
  error "the linked top holds [llength [get_cells -quiet $partitions]] of the partitions $partitions"
}

read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PLANE_SPEF)
}

set ::clock_tree_built 1
read_sdc constraints/seq_top_$mode.sdc
set_propagated_clock [all_clocks]

switch $mode {
  func_fast { set clock osc_fast }
  func_lp   { set clock osc_lp }
  default   { error "no core clock for mode $mode" }
}
set period [get_property [get_clocks $clock] period]

set figures [open $phase_dir/${mode}_$corner.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures [format "clock %s %.4f" $clock $period]
puts $figures "netlist seq_top $::env(TOP_NETLIST)"
puts $figures "netlist seq_plane $::env(PLANE_NETLIST)"
puts $figures "spef seq_top $::env(TOP_SPEF)"
puts $figures "spef seq_plane $::env(PLANE_SPEF)"
puts $figures "duty $duty"

# Every driver with loads must have parasitics unless it is held constant,
# because a clock net without them would shift its phase unseen
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $text \n] {
  set name [string trim $line]
  if {$name eq "" || [regexp {^Found \d+ (partially )?unannotated drivers\.$} $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 0 && [llength [get_ports -quiet $name]] == 1} {
    set driver [sta::get_port_pin [get_ports $name]]
  }
  if {[llength $driver] != 1} {
    error "cannot find the unannotated driver $name"
  }
  if {[sta::pin_sim_logic_value $driver] in {0 1}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction==input"]] > 0} {
    lappend unannotated $name
  }
}
if {[llength $unannotated] > 0} {
  error "[llength $unannotated] nets without parasitics, first [lindex $unannotated 0]"
}

# --------------------------------------------------------------------------
# Pulse width checks with the constraints' derates
# --------------------------------------------------------------------------

# Rows of a pulse width report as {pin side required actual slack}
proc pulse_rows {file} {
  set channel [open $file]
  set rows {}
  foreach line [split [read $channel] \n] {
    if {[regexp {^(\S+) \((high|low)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$} $line -> pin side required actual slack]} {
      lappend rows [list $pin $side $required $actual $slack]
    } elseif {[string trim $line] ne "" && ![regexp {^(Pin|\s+Required|-+$)} $line]} {
      error "$file: cannot read '$line'"
    }
  }
  close $channel
  return $rows
}

set pulse_file $phase_dir/${mode}_$corner.pulse.rpt
report_check_types -min_pulse_width -max_count 1000000 -digits 4 -no_line_splits > $pulse_file
set rows [pulse_rows $pulse_file]
if {[llength $rows] == 0} {
  error "no pulse width check in $pulse_file"
}
set violations 0
foreach row $rows {
  lassign $row pin side required actual slack
  set cell [get_property [get_property [get_pins $pin] instance] ref_name]
  set key "$cell $side"
  if {![info exists worst($key)] || $slack < [lindex $worst($key) 2]} {
    set worst($key) [list $required $actual $slack $pin]
  }
  if {$slack < 0} {
    incr violations
  }
}
puts $figures "pulse_checks [llength $rows] $violations"
foreach key [lsort [array names worst]] {
  lassign $worst($key) required actual slack pin
  puts $figures [format "pulse_worst %s %.4f %.4f %.4f %s" $key $required $actual $slack $pin]
}
report_check_types -min_pulse_width -max_count 3 -digits 4 -verbose -no_line_splits \
  > $phase_dir/${mode}_$corner.pulse_paths.rpt

# --------------------------------------------------------------------------
# Oscillator duty cycle
# --------------------------------------------------------------------------

# The falling edge of both oscillators is moved by the duty tolerance as
# source latency, so that only the half-cycle paths and the pulse widths
# see it. Paths between edges of one kind keep their slack.
set oscillators {osc_fast osc_lp}
set tolerance [expr {(50.0 - $duty) / 100.0}]
foreach {variant sign} [list nominal 0 high_$duty -1 high_[expr {100 - $duty}] 1] {
  foreach oscillator $oscillators {
    set shift [expr {$sign * $tolerance * [get_property [get_clocks $oscillator] period]}]
    set_clock_latency -source -fall $shift [get_clocks $oscillator]
  }
  set variant_file $phase_dir/${mode}_$corner.$variant.rpt
  report_check_types -min_pulse_width -max_count 1 -digits 4 -no_line_splits > $variant_file
  set first [lindex [pulse_rows $variant_file] 0]
  if {$first eq ""} {
    error "no pulse width check in $variant_file"
  }
  lassign $first pin side required actual slack
  puts $figures [format "variant %s pulse %.4f %.4f %s %s" $variant $actual $slack $side $pin]

  foreach oscillator $oscillators {
    foreach {from to} {rise fall fall rise} {
      set ends [find_timing_paths -${from}_from [get_clocks $oscillator] -${to}_to [get_clocks $oscillator] \
        -group_path_count 1 -sort_by_slack]
      set least {}
      foreach path_end $ends {
        set slack [get_property $path_end slack]
        if {$least eq "" || $slack < [lindex $least 0]} {
          set least [list $slack [get_full_name [get_property $path_end endpoint]]]
        }
      }
      if {$least eq ""} {
        puts $figures "variant $variant half $oscillator ${from}_$to none"
      } else {
        puts $figures [format "variant %s half %s %s_%s %.4f %s" $variant $oscillator $from $to {*}$least]
      }
    }
  }
}
foreach oscillator $oscillators {
  set_clock_latency -source -fall 0 [get_clocks $oscillator]
}

# --------------------------------------------------------------------------
# Phases of the core clock without derates
# --------------------------------------------------------------------------
unset_timing_derate

# Late arrival in ns of one transition at a pin, from the clock's own paths,
# and the clock edge that causes it. The mux enables carry data arrivals
# into the tree as well, which are left out.
proc edge_arrival {pin clock transition} {
  set found {}
  foreach vertex [sta::Pin_vertices $pin] {
    set paths [sta::Vertex_path_iterator $vertex $transition max]
    while {[sta::VertexPathIterator_has_next $paths]} {
      set path [sta::VertexPathIterator_next $paths]
      if {[regexp [format {\m%s ([\^v]) \(clock prop\)} $clock] [sta::Path_tag $path] -> edge]} {
        lappend found [list [expr {[sta::Path_arrival $path] * 1e9}] $edge $path]
      }
    }
    sta::VertexPathIterator_finish $paths
  }
  if {[llength [lsort -unique [lmap item $found {lindex $item 1}]]] > 1} {
    error "both edges of $clock reach [get_full_name $pin] as a $transition"
  }
  return [lindex [lsort -real -decreasing -index 0 $found] 0]
}

# {rise fall high low} at a pin in ns, or nothing off the clock
proc pin_phases {pin clock period} {
  set rise [lindex [edge_arrival $pin $clock rise] 0]
  set fall [lindex [edge_arrival $pin $clock fall] 0]
  if {$rise eq "" || $fall eq ""} {
    return {}
  }
  set high [expr {fmod($fall - $rise + 2.0 * $period, $period)}]
  return [list $rise $fall $high [expr {$period - $high}]]
}

proc pin_cell {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] == 1} {
    return port
  }
  return [get_property [get_property $pin instance] ref_name]
}

# Pins of the clock's rising path from its port to a pin, each with its
# phases and the change of the high phase from the pin before
proc write_chain {channel label pin clock period} {
  lassign [edge_arrival $pin $clock rise] arrival edge path
  if {$path eq ""} {
    error "no $clock rise at [get_full_name $pin]"
  }
  set chain [sta::Path_pins $path]
  if {[get_full_name [lindex $chain 0]] eq [get_full_name $pin]} {
    set chain [lreverse $chain]
  }
  set previous {}
  foreach step_pin $chain {
    set phases [pin_phases $step_pin $clock $period]
    if {$phases eq ""} {
      error "no $clock phases at [get_full_name $step_pin] on the way to [get_full_name $pin]"
    }
    lassign $phases rise fall high low
    set change [expr {$previous eq "" ? 0.0 : $high - $previous}]
    puts $channel [format "%s %-20s %9.4f %9.4f %9.4f %9.4f %+8.4f  %s" $label [pin_cell $step_pin] \
      $rise $fall $high $low $change [get_full_name $step_pin]]
    set previous $high
  }
}

set root [get_pins u_core_testmux.u_mux/X]
write_chain $figures stage $root $clock $period

# Clock pins of every register, latch, clock gate and SRAM on the clock
set clock_ports {}
foreach lib_cell [get_lib_cells */*] {
  foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
    if {[get_property $lib_pin is_clock]} {
      dict lappend clock_ports [get_name $lib_cell] [get_name $lib_pin]
    }
  }
}
set sinks {}
set slowest {0.0 {}}
dict for {cell ports} $clock_ports {
  foreach instance [get_cells -quiet -hierarchical -filter "ref_name == $cell" *] {
    foreach port $ports {
      set pin [get_pins -quiet [get_full_name $instance]/$port]
      if {[llength $pin] != 1} {
        continue
      }
      set phases [pin_phases $pin $clock $period]
      if {$phases ne ""} {
        lappend sinks [list $pin $cell {*}$phases]
        set slew [get_property $pin slew_max]
        if {$slew > [lindex $slowest 0]} {
          set slowest [list $slew [get_full_name $pin]]
        }
      }
    }
  }
}

# Sink groups: the mux flip-flops, the top and each partition copy
foreach sink $sinks {
  set name [get_full_name [lindex $sink 0]]
  set group top
  if {[string match u_clkmux.* $name]} {
    set group mux
  }
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      set group $instance
    }
  }
  dict lappend groups $group $sink
  dict lappend cells [lindex $sink 1] $sink
}

# Count and the shortest high and low phase of a list of sinks
proc shortest {sinks} {
  set high [lindex [lsort -real -index 4 $sinks] 0]
  set low  [lindex [lsort -real -index 5 $sinks] 0]
  return [format "%d %.4f %s %.4f %s" [llength $sinks] [lindex $high 4] [get_full_name [lindex $high 0]] \
    [lindex $low 5] [get_full_name [lindex $low 0]]]
}

foreach group [concat top $partitions mux] {
  if {![dict exists $groups $group]} {
    error "no sinks of $clock in $group"
  }
  puts $figures "phase $group [shortest [dict get $groups $group]]"
}
dict for {cell list} $cells {
  puts $figures "phase_cell $cell [shortest $list]"
}
puts $figures [format "slew_max %.4f %s" {*}$slowest]

# Paths of the core sinks with the shortest phases
set core_sinks {}
foreach group [concat top $partitions] {
  lappend core_sinks {*}[dict get $groups $group]
}
set chains [open $phase_dir/${mode}_$corner.chains.rpt w]
puts $chains [format "%-5s %-20s %9s %9s %9s %9s %8s  %s" "" cell rise_ns fall_ns high_ns low_ns change pin]
foreach {label index} {high 4 low 5} {
  set sink [lindex [lsort -real -index $index $core_sinks] 0]
  write_chain $chains $label [lindex $sink 0] $clock $period
  puts $chains ""
}
close $chains

puts $figures "end"
close $figures
