# ==========================================================================
# abstract.tcl : abstract and slow timing view of the partition
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

# --------------------------------------------------------------------------
# Constraints without drivers
# --------------------------------------------------------------------------

# A driving cell on a port would be folded into every arc of the view, and
# the parent times its own drivers, so the view is written from copies of
# the level's SDC files without their set_driving_cell lines. VIEW_SDC is
# the constraints' own switch for views.
set ::env(VIEW_SDC) 1
set view_dir $build_dir/view_sdc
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

load_stage 5_place
read_constraints
estimate_parasitics -placement

# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

# Every layer that the partition uses is closed over the whole die, so that
# the parent routes around it and never across
write_abstract_lef -bloat_occupied_layers $build_dir/$level.lef
write_timing_model -library_name ${level}_slow $build_dir/${level}_slow.lib
