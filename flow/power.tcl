# ==========================================================================
# power.tcl : power of every instance at a workload's activity
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

set out_dir $::env(POWER_OUT)
file mkdir $out_dir

# Typical corner, as sign-off measures power
load_stage_corners 10_finish [list typ]
set ::clock_tree_built 1
read_constraints
read_spef $::env(POWER_SPEF)

# --------------------------------------------------------------------------
# Clocks
# --------------------------------------------------------------------------

# Period of the clock that reaches the most registers
proc main_period {} {
  set best {}
  foreach clock [all_clocks] {
    set count [llength [all_registers -clock $clock]]
    if {$best eq "" || $count > [lindex $best 0]} {
      set best [list $count [get_property $clock period] [get_full_name $clock]]
    }
  }
  if {$best eq "" || [lindex $best 0] == 0} {
    error "no clock reaches a register"
  }
  puts "power: main clock [lindex $best 2], [lindex $best 0] registers, period [lindex $best 1] ns"
  return [lindex $best 1]
}

# The timer gives each pin of a clock network its clock's activity and
# ignores the workload's there. The clocks are deleted once their pins are
# noted, so that the workload sets every pin in both modes. Loads, drivers
# and constants stay as the SDC sets them.
proc delete_clocks {} {
  foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
      delete_generated_clock $clock
    }
  }
  if {[llength [all_clocks]] > 0} {
    delete_clock [all_clocks]
  }
}

set fast_period [main_period]
foreach pin [get_pins -hierarchical *] {
  if {[llength [get_property $pin clocks]] > 0} {
    set clock_pin([get_full_name $pin]) 1
  }
}
foreach port [get_ports *] {
  if {[llength [get_property $port clocks]] > 0} {
    set clock_pin([get_full_name $port]) 1
  }
}
puts "power: [array size clock_pin] pins and ports on clock networks"
if {[array size clock_pin] == 0} {
  error "no pin lies on a clock network"
}
delete_clocks

# --------------------------------------------------------------------------
# Activity
# --------------------------------------------------------------------------

# The activity file fills an array of transitions per second and duty for
# each pin and port, then hands every entry to two setters of the timer
# that the layout tool lacks. They are defined here on set_power_activity,
# which counts transitions per ns. All rates are scaled by activity_scale,
# and those off the clock networks by data_scale as well.
namespace eval ::so {}
set activity_scale 1.0
set data_scale     1.0

proc scaled_density {object density} {
  set scale $::activity_scale
  if {![info exists ::clock_pin([get_full_name $object])]} {
    set scale [expr {$scale * $::data_scale}]
  }
  return [expr {$density * $scale * 1e-9}]
}

proc ::sta::set_power_pin_activity {pin density duty} {
  set_power_activity -pins $pin -density [scaled_density $pin $density] -duty $duty
}

proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [scaled_density $port $density] -duty $duty
}

# Every signal pin of a cell must take the workload's activity, or its
# figure would rest on the timer's default
proc apply_activity {} {
  source $::env(POWER_ACTIVITY)
  set missing {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin is_hierarchical] || [$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    if {[[$pin instance] liberty_cell] eq "NULL"} {
      continue
    }
    if {[lindex [get_property $pin activity] 2] ne "user"} {
      lappend missing [get_full_name $pin]
    }
  }
  if {[llength $missing] > 0} {
    error "[llength $missing] pins without the workload's activity, first [lindex $missing 0]"
  }
}

# --------------------------------------------------------------------------
# Tables
# --------------------------------------------------------------------------
proc write_power {name} {
  set channel [open $::out_dir/$name.tsv w]
  puts $channel "instance\tcell\tinternal_w\tswitching_w\tleakage_w"
  set count 0
  foreach inst [get_cells *] {
    set values [sta::instance_power $inst [sta::cmd_scene]]
    if {[llength $values] < 3} {
      error "no power of [get_full_name $inst]"
    }
    puts $channel [join [list [get_full_name $inst] [get_property $inst ref_name] {*}[lrange $values 0 2]] \t]
    incr count
  }
  close $channel
  puts "power: $count instances written to $name.tsv"
}

proc write_activity {name} {
  set channel [open $::out_dir/$name.tsv w]
  puts $channel "pin\tdensity_per_s\tduty\tclock"
  foreach pin [get_pins -hierarchical *] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} {
      continue
    }
    lassign [get_property $pin activity] density duty
    set full [get_full_name $pin]
    puts $channel [join [list $full $density $duty [info exists ::clock_pin($full)]] \t]
  }
  close $channel
}

# --------------------------------------------------------------------------
# Workload at func_fast
# --------------------------------------------------------------------------
apply_activity
report_power
write_power func_fast
write_activity activity

# --------------------------------------------------------------------------
# Clock pins alone
# --------------------------------------------------------------------------

# Each pin off the clock networks keeps its duty but does not switch, so
# that a register's power is that of its clock pin
set data_scale 0.0
apply_activity
report_power
write_power clock_pins

# --------------------------------------------------------------------------
# Workload at func_lp
# --------------------------------------------------------------------------

# The same workload a cycle at the low-current period: every rate scaled by
# the ratio of the main clock's periods, every duty kept
read_constraints_from [file dirname $::env(SDC)]/${level}_func_lp.sdc
set lp_period [main_period]
delete_clocks
set data_scale 1.0
set activity_scale [expr {$fast_period / $lp_period}]
apply_activity
report_power
write_power func_lp

set channel [open $out_dir/scale.txt w]
puts $channel [format "fast_period_ns %s\nlp_period_ns %s\nlp_scale %.6f" $fast_period $lp_period $activity_scale]
close $channel
