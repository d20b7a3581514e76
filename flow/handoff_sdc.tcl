# ==========================================================================
# handoff_sdc.tcl : stand-alone SDC of one level, mode and corner
# ==========================================================================

set level  $::env(HANDOFF_LEVEL)
set mode   $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set target $::env(HANDOFF_SDC)
set work   $::env(HANDOFF_WORK)
set source_sdc constraints/${level}_$mode.sdc
set_thread_count $::env(HANDOFF_THREADS)
file mkdir $work

# --------------------------------------------------------------------------
# Design at one corner
# --------------------------------------------------------------------------

# The LEFs are read only so that the sign-off command's arrival procedures
# know the macros and leave their clock pins out of the mean
foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $level
read_spef $::env(HANDOFF_SPEF)

# --------------------------------------------------------------------------
# Project constraints, with the reason of every exception
# --------------------------------------------------------------------------
namespace eval handoff {
  variable calls {}
  variable kinds {Port ports Pin pins Clock clocks Instance cells Net nets}
}

# Objects become kind:name words, as the reader below writes them
proc handoff::words {value} {
  variable kinds
  set found {}
  foreach item $value {
    if {![sta::is_object $item]} {
      return $value
    }
    set type [sta::object_type $item]
    if {![dict exists $kinds $type]} {
      error "cannot name a $type object"
    }
    set name [expr {$type eq "Clock" ? [get_name $item] : [get_full_name $item]}]
    lappend found [dict get $kinds $type]:$name
  }
  return $found
}

# The comment block right above the call, or above the calls of its group
# when it follows another exception without a comment of its own
proc handoff::reason {file line} {
  set channel [open $file]
  set lines [split [read $channel] \n]
  close $channel
  set index [expr {$line - 2}]
  while {$index >= 0 && [regexp {^\s*(set_false_path|set_max_delay|set_min_delay|set_case_analysis)\s} [lindex $lines $index]]} {
    incr index -1
  }
  set text {}
  while {$index >= 0 && [regexp {^\s*#\s?(.*)$} [lindex $lines $index] -> comment]} {
    if {[string match -* $comment] || [string match =* $comment]} {
      break
    }
    set text [linsert $text 0 $comment]
    incr index -1
  }
  if {![llength $text]} {
    error "$file:$line: [lindex $lines [expr {$line - 1}]] has no comment above it"
  }
  return [join $text " "]
}

proc handoff::record {command arguments} {
  variable calls
  for {set depth [expr {[info frame] - 1}]} {$depth > 0} {incr depth -1} {
    set frame [info frame $depth]
    if {[dict get $frame type] eq "source" && [string match *.sdc [dict get $frame file]]} {
      set reason [reason [dict get $frame file] [dict get $frame line]]
      lappend calls [list $command [lmap argument $arguments {words $argument}] $reason]
      return
    }
  }
  error "$command called outside an SDC file"
}

set exception_commands {
  set_false_path set_max_delay set_min_delay set_multicycle_path set_case_analysis set_sense
  set_clock_sense set_disable_timing set_clock_groups set_logic_zero set_logic_one set_logic_dc
}
# The timer reads each frame's command as a list to find the SDC line, so
# the call goes through uplevel and never through an expanded argument
foreach command $exception_commands {
  rename ::$command {}
  proc ::$command {args} [format {
    handoff::record %1$s $args
    uplevel 1 [linsert $args 0 ::sta::%1$s]
  } $command]
}

# The arrival procedures give numbers only after the tree, and need the
# parasitics before the constraints and again after the loads
set ::clock_tree_built 1
puts "flow: constraints begin $source_sdc"
source $source_sdc
foreach extra_sdc [expr {[info exists ::env(HANDOFF_EXTRA_SDC)] ? $::env(HANDOFF_EXTRA_SDC) : {}}] {
  source $extra_sdc
}
puts "flow: constraints end"
read_spef $::env(HANDOFF_SPEF)
write_sdc -no_timestamp -digits 6 $work/written.sdc

# --------------------------------------------------------------------------
# Written constraints, read back statement by statement
# --------------------------------------------------------------------------
set reader [interp create -safe]
foreach kind {ports pins clocks cells nets lib_cells lib_pins} {
  $reader eval [list proc get_$kind {args} "return $kind:\[lindex \$args end\]"]
}
set statements {}
proc handoff::collect {args} {
  lappend ::statements $args
}
$reader alias unknown handoff::collect
$reader invokehidden source $work/written.sdc
interp delete $reader

proc handoff::is_objects {word} {
  expr {[llength $word] > 0 && [llength [lsearch -all -inline -not -regexp $word {^(ports|pins|clocks|cells|nets|lib_cells|lib_pins):}]] == 0}
}

# --------------------------------------------------------------------------
# Clock arrival at each reference pin
# --------------------------------------------------------------------------

# Early and late arrival of the clock's rising edge, with derates, as the
# timer takes them for a delay given against that pin
proc handoff::arrival {clock pin} {
  sta::redirect_string_begin
  report_arrival -digits 6 [get_pins $pin]
  set text [sta::redirect_string_end]
  if {![regexp [format {\(%s \^\) r ([-\d.]+):([-\d.]+)} $clock] $text -> early late]} {
    error "no rising $clock arrives at $pin:\n$text"
  }
  return [list $early $late]
}

# --------------------------------------------------------------------------
# Statements sorted into sections
# --------------------------------------------------------------------------
set sections {clocks {} variation {} mode {} drivers {} budgets {} exceptions {}}
set arrivals {}
set delay_clocks {}

proc handoff::number {value} {
  set text [format %.4f $value]
  regsub {\.?0+$} $text {} text
  return [expr {$text eq "-0" ? "0" : $text}]
}

# A port delay against a reference pin becomes a delay against the clock
# edge: inputs add the pin's arrival, outputs take it away. The timer takes
# the late arrival at the pin for a -max delay and the early one for -min,
# at inputs and outputs alike.
proc handoff::resolve_delay {command arguments} {
  upvar #0 arrivals arrivals
  set value [lindex $arguments 0]
  set clock ""
  set pin ""
  set side ""
  set ports [lindex $arguments end]
  set rest [lrange $arguments 1 end-1]
  for {set at 0} {$at < [llength $rest]} {incr at} {
    set word [lindex $rest $at]
    switch -- $word {
      -clock { set clock [string range [lindex $rest [incr at]] 7 end] }
      -reference_pin { set pin [string range [lindex $rest [incr at]] 5 end] }
      -max - -min { set side $word }
      -add_delay { }
      default { error "$command: cannot resolve option $word" }
    }
  }
  if {$clock eq "" || $side eq "" || ![is_objects $ports]} {
    error "$command: expected a clock, -max or -min and ports in '$arguments'"
  }
  if {$pin ne ""} {
    if {![dict exists $arrivals $clock]} {
      dict set arrivals $clock [list $pin {*}[arrival $clock $pin]]
    }
    lassign [dict get $arrivals $clock] known early late
    if {$known ne $pin} {
      error "$command: $clock has two reference pins, $known and $pin"
    }
    set shift [expr {$side eq "-max" ? $late : $early}]
    set value [expr {$command eq "set_input_delay" ? $value + $shift : $value - $shift}]
  }
  return [list $clock $side [number $value] $ports]
}

foreach statement $statements {
  set command [lindex $statement 0]
  set arguments [lrange $statement 1 end]
  switch -- $command {
    current_design {
      if {$arguments ne $level} {
        error "written SDC is for $arguments, not $level"
      }
    }
    create_clock - set_clock_uncertainty - set_propagated_clock {
      dict lappend sections clocks $statement
    }
    set_timing_derate {
      dict lappend sections variation $statement
    }
    set_driving_cell - set_load {
      dict lappend sections drivers $statement
    }
    set_input_delay - set_output_delay {
      lassign [handoff::resolve_delay $command $arguments] clock side value ports
      foreach port $ports {
        dict set delay_clocks $command $port $clock 1
      }
      dict lappend sections budgets [list $command $clock $side $value $ports]
    }
    set_case_analysis - set_sense - set_clock_sense - set_logic_zero - set_logic_one - set_logic_dc {
      dict lappend sections mode $statement
    }
    set_false_path - set_max_delay - set_min_delay - set_multicycle_path - set_disable_timing - set_clock_groups {
      dict lappend sections exceptions $statement
    }
    default {
      error "no section for the written statement '$command'"
    }
  }
}

# --------------------------------------------------------------------------
# Reasons matched to the written exceptions
# --------------------------------------------------------------------------

# Flags, value and object groups of one call, with -clocks read as -clock
proc handoff::shape {arguments} {
  set flags {}
  set value ""
  set groups {}
  set key objects
  foreach word $arguments {
    if {$key ne "objects"} {
      dict set groups $key $word
      set key objects
    } elseif {$word in {-from -to -through -clock -clocks -type -rise_from -fall_from -rise_to -fall_to}} {
      set key [expr {$word eq "-clocks" ? "-clock" : $word}]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      lappend flags $word
    } elseif {[is_objects $word]} {
      dict lappend groups objects {*}$word
    } else {
      set value $word
    }
  }
  if {[dict exists $groups -type]} {
    lappend flags -type=[dict get $groups -type]
    dict unset groups -type
  }
  return [list [lsort $flags] $value $groups]
}

proc handoff::same {call statement} {
  lassign $call call_command call_arguments
  if {$call_command ne [lindex $statement 0]} {
    return 0
  }
  lassign [shape $call_arguments] call_flags call_value call_groups
  lassign [shape [lrange $statement 1 end]] flags value groups
  if {$call_flags ne $flags} {
    return 0
  }
  if {$call_value ne $value && !([string is double -strict $call_value]
      && [string is double -strict $value] && abs($call_value - $value) < 1e-6)} {
    return 0
  }
  foreach key [lsort -unique [concat [dict keys $call_groups] [dict keys $groups]]] {
    if {![dict exists $call_groups $key] || ![dict exists $groups $key]} {
      return 0
    }
    set common 0
    foreach word [dict get $call_groups $key] {
      if {$word in [dict get $groups $key]} {
        set common 1
        break
      }
    }
    if {!$common} {
      return 0
    }
  }
  return 1
}

set used {}
foreach section {mode exceptions} {
  set explained {}
  foreach statement [dict get $sections $section] {
    set reasons {}
    foreach call $handoff::calls {
      if {[handoff::same $call $statement]} {
        if {[lindex $call 2] ni $reasons} {
          lappend reasons [lindex $call 2]
        }
        dict set used $call 1
      }
    }
    if {![llength $reasons]} {
      error "no project constraint explains '$statement'"
    }
    lappend explained [list $statement $reasons]
  }
  dict set sections $section $explained
}
foreach call $handoff::calls {
  if {![dict exists $used $call]} {
    error "'[lrange $call 0 1]' is missing from the written constraints"
  }
}

# --------------------------------------------------------------------------
# Stand-alone SDC
# --------------------------------------------------------------------------
proc handoff::text {word} {
  if {![is_objects $word]} {
    if {[string is double -strict $word]} {
      return [number $word]
    }
    return [expr {[string match {*[ $\[\]]*} $word] ? "{$word}" : $word}]
  }
  set groups {}
  foreach item $word {
    regexp {^([a-z_]+):(.*)$} $item -> kind name
    if {[regexp {[{} ]} $name]} {
      error "cannot write the name '$name'"
    }
    dict lappend groups $kind $name
  }
  set parts {}
  dict for {kind names} $groups {
    set names [lsort -dictionary -unique $names]
    set lines {}
    set line ""
    foreach name $names {
      if {$line ne "" && [string length "$line $name"] > 90} {
        lappend lines $line
        set line $name
      } else {
        set line [string trim "$line $name"]
      }
    }
    lappend lines $line
    if {[llength $lines] == 1} {
      lappend parts "\[get_$kind {[lindex $lines 0]}\]"
    } else {
      lappend parts "\[get_$kind {\n    [join $lines "\n    "]\n  }\]"
    }
  }
  return [expr {[llength $parts] == 1 ? [lindex $parts 0] : "\[list [join $parts { }]\]"}]
}

proc handoff::line {statement} {
  join [lmap word $statement {text $word}] " "
}

proc handoff::comment {text} {
  set lines {}
  set line "#"
  foreach word $text {
    if {[string length "$line $word"] > 76} {
      lappend lines $line
      set line "# $word"
    } else {
      append line " $word"
    }
  }
  lappend lines $line
  join $lines \n
}

proc handoff::title {text} {
  set rule "# [string repeat - 76]"
  return "\n$rule\n# $text\n$rule"
}

# Statements of one kind that differ only in their ports are joined
proc handoff::grouped {statements} {
  set groups {}
  foreach statement $statements {
    set ports [lindex $statement end]
    dict lappend groups [lrange $statement 0 end-1] {*}$ports
  }
  set lines {}
  dict for {head ports} $groups {
    lappend lines [line [concat $head [list $ports]]]
  }
  return $lines
}

set output {}
set rule "# [string repeat = 74]"
lappend output $rule "# [file tail $target] : $level in $mode, $corner corner arrivals" $rule
lappend output "# Generated by flow/handoff_sdc.tcl from $source_sdc"
lappend output "# on the routed netlist with its $corner parasitics. Do not edit."
lappend output "" "current_design $level"

lappend output [handoff::title Clocks]
foreach statement [dict get $sections clocks] {
  lappend output [handoff::line $statement]
}

lappend output [handoff::title Variation]
foreach statement [dict get $sections variation] {
  lappend output [handoff::line $statement]
}

# A statement that shares its reasons with the one before follows it
# without repeating them
lappend output [handoff::title Mode]
set previous {}
foreach item [dict get $sections mode] {
  lassign $item statement reasons
  if {$reasons ne $previous} {
    foreach reason $reasons {
      lappend output [handoff::comment $reason]
    }
  }
  lappend output [handoff::line $statement]
  set previous $reasons
}

lappend output [handoff::title "Drivers and loads"]
lappend output {*}[handoff::grouped [dict get $sections drivers]]

lappend output [handoff::title "Port budgets"]
lappend output [handoff::comment "Budgets count from the mean clock arrival at the registers.\
  Each delay below holds the arrival at the register clock pin nearest that mean\
  at this corner, added to an input budget and taken from an output budget,\
  the late arrival in -max delays and the early one in -min delays."]
lappend output "#"
lappend output [format "# %-10s %9s %9s  %s" Clock "Early ns" "Late ns" "Register clock pin"]
dict for {clock found} $arrivals {
  lassign $found pin early late
  lappend output [format "# %-10s %9.4f %9.4f  %s" $clock $early $late $pin]
}
set budgets {}
foreach item [dict get $sections budgets] {
  lassign $item command clock side value ports
  foreach port $ports {
    set several [expr {[dict size [dict get $delay_clocks $command $port]] > 1}]
    set head [list $command -clock clocks:$clock $side]
    if {$several} {
      lappend head -add_delay
    }
    lappend budgets [concat $head [list $value [list $port]]]
  }
}
lappend output ""
foreach command {set_input_delay set_output_delay} {
  lappend output {*}[handoff::grouped [lsearch -all -inline -index 0 $budgets $command]]
}

lappend output [handoff::title Exceptions]
set previous {}
foreach item [dict get $sections exceptions] {
  lassign $item statement reasons
  if {$reasons ne $previous} {
    lappend output ""
    foreach reason $reasons {
      lappend output [handoff::comment $reason]
    }
  }
  lappend output [handoff::line $statement]
  set previous $reasons
}

set channel [open $target w]
puts $channel [join $output \n]
close $channel

# Worst slack of every endpoint under the project's constraints, timed as
# sign-off times them, which the read-back compares with its own under the
# written ones
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set channel [open $work/endpoints.txt w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $channel [format "%s %s %.6f" $side [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
  }
}
close $channel
puts "handoff: wrote $target, [llength $handoff::calls] reasoned constraints,\
  [llength [dict get $sections budgets]] port delays resolved"
