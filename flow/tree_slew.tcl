# ==========================================================================
# tree_slew.tcl : slew at the clock sinks of a routed level
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl
source $::env(FLOW_DIR)/corners.tcl

# --------------------------------------------------------------------------
# Routed design at the typical corner
# --------------------------------------------------------------------------
lassign [corner_suffixes typ] cell_corner sram_corner
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach cell $MACRO_CELLS {
  read_lef $sram_dir/lef/$cell.lef
}
foreach lef [split [string trim $::env(BLOCK_LEFS)]] {
  read_lef $lef
}
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach cell $MACRO_CELLS {
  read_liberty $sram_dir/lib/${cell}_$sram_corner.lib
}
foreach lib [split [string trim $::env(BLOCK_LIBS)]] {
  read_liberty [block_library $lib typ]
}
read_def $build_dir/final.def
set ::session_corners [list typ]
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
read_spef $build_dir/final_typ.spef

# --------------------------------------------------------------------------
# Slew at every register, SRAM and partition clock pin
# --------------------------------------------------------------------------
set total 0.0
set largest 0.0
set count 0
foreach pin [all_registers -clock_pins] {
  set slew [expr {([get_property $pin slew_max_rise] + [get_property $pin slew_max_fall]) / 2.0}]
  set total [expr {$total + $slew}]
  set largest [expr {max($largest, $slew)}]
  incr count
}
if {$count == 0} {
  error "no clock sinks in $build_dir/final.def"
}
set channel [open $::env(SLEW_REPORT) w]
puts $channel [format "%s: %d sinks, mean slew %.4f ns, largest %.4f ns, typical corner" \
  $level $count [expr {$total / $count}] $largest]
close $channel
