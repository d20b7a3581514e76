# ==========================================================================
# correlation.tcl : the flow's final slack by mode at one corner
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

set corner $::env(VIEW_CORNER)
set spef   $::env(CORRELATION_SPEF)

# One corner a session, as sign-off times it
load_stage_corners 10_finish [list $corner]
set ::clock_tree_built 1
read_constraints
read_spef $spef

set report [open $::env(CORRELATION_OUT) w]
foreach mode $::env(MODES) {
  read_constraints_from [file dirname $::env(SDC)]/${level}_$mode.sdc
  set setup [sta::worst_slack -max]
  set hold  [sta::worst_slack -min]
  puts $report [format "%-10s %-5s setup %9.4f hold %9.4f" $mode $corner $setup $hold]
}
close $report
