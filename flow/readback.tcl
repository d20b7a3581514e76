# ==========================================================================
# readback.tcl : timing views of the hand-off read in a plain timer
# ==========================================================================

set task  $::env(READBACK_TASK)
set level $::env(READBACK_LEVEL)

proc result {key value} {
  puts "readback: $key $value"
}

# A delivered file is read between quiet markers, and the log check fails
# on any warning between them

# --------------------------------------------------------------------------
# One delivered Liberty view alone
# --------------------------------------------------------------------------
if {$task eq "liberty"} {
  puts "readback quiet: begin $::env(READBACK_VIEW)"
  read_liberty $::env(READBACK_VIEW)
  puts "readback quiet: end"
  if {[llength [get_lib_cells -quiet */$level]] != 1} {
    error "$::env(READBACK_VIEW) has no cell $level"
  }
  foreach port [get_lib_pins -quiet */$level/*] {
    result pin [get_name $port]
  }
  result end liberty
  exit
}

# --------------------------------------------------------------------------
# Level timed from its delivered netlist, parasitics and constraints
# --------------------------------------------------------------------------
foreach lib $::env(READBACK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(READBACK_NETLIST)
link_design $level

puts "readback quiet: begin $::env(READBACK_SDC)"
read_sdc $::env(READBACK_SDC)
puts "readback quiet: end"
read_spef $::env(READBACK_SPEF)

# The checks that sign-off times beside setup and hold
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Every driven net must carry parasitics, or a cut SPEF would time as ideal wires
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
foreach kind {unannotated {partially unannotated}} {
  if {![regexp "Found (\\d+) $kind drivers" $annotation -> count]} {
    error "cannot read the parasitic annotation report:\n$annotation"
  }
  result [string map {" " _} $kind] $count
}

result setup_wns [format %.4f [expr {[sta::worst_slack_cmd max] * 1e9}]]
result hold_wns  [format %.4f [expr {[sta::worst_slack_cmd min] * 1e9}]]
report_checks -path_delay max -group_path_count 1 -digits 4 > $::env(READBACK_REPORTS)/setup.rpt
report_checks -path_delay min -group_path_count 1 -digits 4 > $::env(READBACK_REPORTS)/hold.rpt

# Worst slack of every endpoint, for the comparison with the project's own
# constraints on the same parasitics
set channel [open $::env(READBACK_REPORTS)/endpoints.txt w]
foreach side {max min} {
  foreach end [sta::find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
    puts $channel [format "%s %s %.6f" $side [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
  }
}
close $channel
result end timing
