# ==========================================================================
# abstract.tcl : abstract and timing view of the partition at one corner
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

set corner $::env(VIEW_CORNER)
set stage  $::env(VIEW_STAGE)

# --------------------------------------------------------------------------
# Constraints without drivers
# --------------------------------------------------------------------------

# A driving cell on a port would be folded into every arc of the view, and
# the parent times its own drivers, so the view is written from copies of
# the level's SDC files without their set_driving_cell lines. VIEW_SDC is
# the constraints' own switch for views.
set ::env(VIEW_SDC) 1
set view_dir $build_dir/view_sdc_$corner
file mkdir $view_dir
foreach path [glob [file dirname $::env(SDC)]/${level}*.sdc] {
  set channel [open $path]
  set lines [split [read $channel] \n]
  close $channel
  set kept {}
  foreach line $lines {
    if {[regexp {^\s*set_driving_cell\s} $line]} {
      if {[string index [string trimright $line] end] eq "\\"} {
        error "$path: a set_driving_cell that goes on to the next line"
      }
      continue
    }
    lappend kept $line
  }
  set channel [open $view_dir/[file tail $path] w]
  puts -nonewline $channel [join $kept \n]
  close $channel
}
set ::env(SDC) $view_dir/[file tail $::env(SDC)]

# --------------------------------------------------------------------------
# Design at one corner
# --------------------------------------------------------------------------

# Each corner is written in a session of its own, because with several
# corners loaded every view would get the slow corner's clock to output
load_stage_corners $stage [list $corner]
if {$stage eq "10_finish"} {
  set ::clock_tree_built 1
  read_constraints
  read_spef $build_dir/final_$corner.spef
} else {
  read_constraints
  estimate_parasitics -placement
}

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Every layer that the partition uses is closed over the whole die, so that
# the parent routes around it and never across
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
}
write_timing_model -library_name ${level}_$corner $build_dir/${level}_$corner.lib
