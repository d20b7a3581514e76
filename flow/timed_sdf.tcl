# ==========================================================================
# timed_sdf.tcl : SDF of a routed level at one corner
# ==========================================================================

# One corner per session, so that every delay of the SDF comes from the
# views of that corner
set_thread_count $::env(TIMED_THREADS)
foreach lef $::env(TIMED_LEFS) {
  read_lef $lef
}
foreach lib $::env(TIMED_LIBS) {
  read_liberty $lib
}
read_def $::env(TIMED_DEF)
read_spef $::env(TIMED_SPEF)

# The timer leaves the clear arcs of the registers untimed by default and
# writes them as zero delay, while the core reset passes them. The Tcl
# variable of that setting had no effect in this build, so the call is used.
sta::set_preset_clr_arcs_enabled 1
if {![sta::preset_clr_arcs_enabled]} {
  error "clear arcs of the registers are still disabled"
}

# Drivers and loads
# Only these lines of the constraints are taken. The mode files' case
# analysis would drop the test mux arcs from the SDF, and clocks left ideal
# would give the mux and tree nets ideal slews, so no clock is defined and
# every net is timed with its propagated slew.
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Parasitics check
# A net without parasitics would get a lumped pin load only, so every
# net that the SPEF misses is listed and fails the session.
report_parasitic_annotation -report_unannotated > $::env(TIMED_SDF_OUT).annotation
set channel [open $::env(TIMED_SDF_OUT).annotation]
set text [read $channel]
close $channel
puts $text
if {![regexp {Found\s+(\d+)\s+unannotated drivers} $text -> missing] ||
    ![regexp {Found\s+(\d+)\s+partially unannotated drivers} $text -> partial]} {
  error "no count of unannotated drivers in the annotation report"
}
if {$missing > 0 || $partial > 0} {
  error "$missing drivers without parasitics, $partial with part of them"
}

write_sdf -divider . -digits 4 -no_timestamp $::env(TIMED_SDF_OUT)
puts "timed: wrote $::env(TIMED_SDF_OUT)"
