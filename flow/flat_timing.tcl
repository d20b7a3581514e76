# ==========================================================================
# flat_timing.tcl : flat clock and slack figures of both levels
# ==========================================================================

set step     $::env(FLAT_STEP)
set flat_dir $::env(FLAT_DIR)
set_thread_count $::env(THREADS)

proc read_cell_libraries {} {
  foreach lib [split [string trim $::env(FLAT_LIBS)]] {
    read_liberty $lib
  }
}

# --------------------------------------------------------------------------
# Estimated parasitics of a layout database
# --------------------------------------------------------------------------

# One level's netlist and SPEF, for a level without extraction
if {$step eq "parasitics"} {
  foreach lef [split [string trim $::env(FLAT_LEFS)]] {
    read_lef $lef
  }
  read_cell_libraries
  read_db $::env(DATABASE)
  set ::clock_tree_built 1
  read_sdc $::env(FLAT_SDC)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_propagated_clock [all_clocks]

  # Nets held constant by case analysis get no estimate, so the test
  # inputs are freed to have the scan and test trees estimated as well
  unset_case_analysis [get_ports {test_mode scan_en}]
  estimate_parasitics -placement -spef_file $::env(SPEF_OUT)
  write_verilog $::env(NETLIST_OUT)
  if {![file exists $::env(SPEF_OUT)] || [file size $::env(SPEF_OUT)] == 0} {
    error "no parasitics written to $::env(SPEF_OUT)"
  }
  exit
}

if {$step ne "time"} {
  error "unknown FLAT_STEP $step"
}

# --------------------------------------------------------------------------
# Flat design
# --------------------------------------------------------------------------
set mode        $::env(MODE)
set corner      $::env(CORNER)
set partitions  [split [string trim $::env(PARTITIONS)]]

read_cell_libraries
read_verilog $::env(TOP_NETLIST)
read_verilog $::env(PLANE_NETLIST)
link_design seq_top

set instances [get_cells -quiet $partitions]
if {[llength $instances] != [llength $partitions]} {
  error "the linked top holds [llength $instances] of the partitions $partitions"
}

read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PLANE_SPEF)
}

set figures [open $flat_dir/${mode}_$corner.txt w]
puts $figures "mode $mode"
puts $figures "corner $corner"
puts $figures "top_netlist $::env(TOP_NETLIST)"
puts $figures "plane_netlist $::env(PLANE_NETLIST)"
puts $figures "top_spef $::env(TOP_SPEF)"
puts $figures "plane_spef $::env(PLANE_SPEF)"

# The port budgets count from the mean arrival at the built tree
set ::clock_tree_built 1
read_sdc constraints/seq_top_$mode.sdc
foreach extra_sdc [split [string trim $::env(FLAT_EXTRA_SDC)]] {
  read_sdc $extra_sdc
}
set_propagated_clock [all_clocks]

# A net without parasitics is allowed only where it carries a constant or
# drives nothing, as the estimate leaves those out
with_output_to_variable text {
  report_parasitic_annotation -report_unannotated
}
set unannotated 0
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
  set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $driver] -filter "direction==input"]
  if {[llength $loads] > 0} {
    incr unannotated
  }
}
puts $figures "unannotated_nets $unannotated"

# --------------------------------------------------------------------------
# Clock insertion and skew
# --------------------------------------------------------------------------

# Clock arrival at a pin as {late early}, from the propagated clock's own
# paths. The enables of the mux's AND gates carry data arrivals into the
# core tree as well, which get_property would count, so they are left out.
proc clock_arrival {pin clock} {
  set late {}
  set early {}
  foreach vertex [sta::Pin_vertices $pin] {
    foreach {min_max found} {max late min early} {
      set paths [sta::Vertex_path_iterator $vertex rise $min_max]
      while {[sta::VertexPathIterator_has_next $paths]} {
        set path [sta::VertexPathIterator_next $paths]
        if {[string match "* $clock ^ (clock prop)*" [sta::Path_tag $path]]} {
          lappend $found [expr {[sta::Path_arrival $path] * 1e9}]
        }
      }
      sta::VertexPathIterator_finish $paths
    }
  }
  if {[llength $late] == 0 || [llength $early] == 0} {
    error "no propagated $clock arrives at [get_full_name $pin]"
  }
  return [list [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early]]
}

# Each group gives its sink count, the latest late arrival, the earliest
# early arrival and the same two at the root pin of its tree, with the
# derates of the constraints
proc clock_group {channel name pins clock root} {
  if {[llength $pins] == 0} {
    error "clock group $name has no sinks"
  }
  set late {}
  set early {}
  foreach pin $pins {
    lassign [clock_arrival $pin $clock] max min
    lappend late $max
    lappend early $min
  }
  lassign [clock_arrival [get_pins $root] $clock] root_late root_early
  puts $channel [format "clock %s %d %.4f %.4f %.4f %.4f" $name [llength $pins] \
    [tcl::mathfunc::max {*}$late] [tcl::mathfunc::min {*}$early] $root_late $root_early]
}

switch $mode {
  func_fast { set core_clock osc_fast }
  func_lp   { set core_clock osc_lp }
  default   { error "no core clock for mode $mode" }
}

# The mux flops stay on the oscillators and are not core sinks
set core_pins {}
set dclk_pins {}
foreach pin [get_pins [all_registers -clock_pins]] {
  set name [get_full_name $pin]
  set clocks [get_full_name [get_property $pin clocks]]
  if {[string match u_clkmux.* $name]} {
    continue
  }
  if {$core_clock in $clocks} {
    lappend core_pins $pin
  } elseif {"dclk" in $clocks} {
    lappend dclk_pins $pin
  }
}

foreach pin $core_pins {
  set name [get_full_name $pin]
  set owner top
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      set owner $instance
    }
  }
  dict lappend groups $owner $pin
}

set core_root u_core_testmux.u_mux/X
set dclk_root u_dclk_testmux.u_mux/X
clock_group $figures core $core_pins $core_clock $core_root
foreach owner [concat top $partitions] {
  if {![dict exists $groups $owner]} {
    error "no core sinks in $owner"
  }
  clock_group $figures core:$owner [dict get $groups $owner] $core_clock $core_root
}
clock_group $figures dclk $dclk_pins dclk $dclk_root

# --------------------------------------------------------------------------
# Setup and hold
# --------------------------------------------------------------------------
puts $figures [format "setup_wns %.4f" [worst_slack -max]]
puts $figures [format "setup_tns %.4f" [total_negative_slack -max]]
puts $figures [format "hold_wns %.4f" [worst_slack -min]]
puts $figures [format "hold_tns %.4f" [total_negative_slack -min]]

report_checks -path_delay max -group_path_count 10 -sort_by_slack -digits 3 \
  -fields {slew capacitance fanout} > $flat_dir/${mode}_$corner.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 \
  -fields {slew capacitance fanout} > $flat_dir/${mode}_$corner.hold.rpt
report_clock_latency -digits 3 > $flat_dir/${mode}_$corner.latency.rpt

# --------------------------------------------------------------------------
# Clock gating at the oscillator mux
# --------------------------------------------------------------------------

# Both AND gates keep a gating check in each functional mode, because the
# stopped oscillator is cut at the gate output and not at its enable. The
# check's slack is that of the enable pin.
foreach gate {u_clkmux.u_gate_fast.u_and u_clkmux.u_gate_lp.u_and} {
  set enable [get_pins $gate/B]
  with_output_to_variable setup_text {
    report_checks -path_delay max -to $enable -digits 4
  }
  with_output_to_variable hold_text {
    report_checks -path_delay min -to $enable -digits 4
  }
  foreach {kind text} [list setup $setup_text hold $hold_text] {
    set check "none"
    if {[regexp "clock gating $kind time" $text] &&
        [regexp {\n\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
      set check $slack
    }
    puts $figures "gating $gate $kind $check"
  }
}

puts $figures "end"
close $figures
