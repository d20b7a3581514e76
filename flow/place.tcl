# ==========================================================================
# place.tcl : global and detailed placement with timing at the slow corner
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 4_pdn
read_constraints

check_constraints $build_dir/5_place.check_setup.rpt
set_routing_layers -signal $SIGNAL_LAYERS
set_dont_use $DONT_USE_CELLS

# Cells, taps and macros over the core, and the standard cells alone
proc utilization {} {
  set block [ord::get_db_block]
  set area 0.0
  set cells 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    set size [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set area [expr {$area + $size}]
    if {![$master isBlock]} {
      set cells [expr {$cells + $size}]
    }
  }
  set core [$block getCoreArea]
  return [list $area [expr {$area / ([microns [$core dx]] * [microns [$core dy]])}] $cells]
}

lassign [utilization] start_area start_utilization start_cells

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------
# Synchronizer stages side by side
# The placer can pull a second stage far towards its loads, and repair then
# buffers the wire behind the first stage, which takes settling time from it
# and fails the stitch stage's check. The wire between the stages is kept
# from repair, and a second stage placed far off is moved beside its first
# before legalization.
set block [ord::get_db_block]
set sync_pairs {}
set sync_links {}
foreach {first second} $SCAN_SYNC_STAGES {
  set head {}
  set tail {}
  foreach inst [$block getInsts] {
    if {[string match $first [$inst getName]]} { lappend head $inst }
    if {[string match $second [$inst getName]]} { lappend tail $inst }
  }
  if {[llength $head] != 1 || [llength $tail] != 1} {
    error "synchronizer stages $first and $second match [llength $head] and [llength $tail] flops"
  }
  set link [get_nets [[[[lindex $head 0] findITerm Q] getNet] getName]]
  set_dont_touch $link
  lappend sync_links $link
  lappend sync_pairs [lindex $head 0] [lindex $tail 0]
}

# Read registers of the listed SRAMs over their data pins, in the first row
# above the pin keep-out, held there through global placement so that the
# placer draws the logic they feed towards them
set captured {}
set core [$block getCoreArea]
set site [dbu 0.48]
set row  [dbu 3.78]
foreach macro_name $SRAM_CAPTURE_AT_PINS {
  set macro [$block findInst $macro_name]
  if {$macro eq "NULL"} {
    error "no SRAM $macro_name"
  }
  set edge [expr {[[$macro getBBox] yMax] + [dbu $MACRO_HALO_PINS]}]
  set edge [expr {[$core yMin] + $row * int(ceil(double($edge - [$core yMin]) / $row))}]
  foreach iterm [$macro getITerms] {
    if {![string match A_DOUT* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_x [lindex [$iterm getAvgXY] 1]
    set x [expr {[$core xMin] + $site * int(round(double($pin_x - [$core xMin]) / $site))}]
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [[$load getMTerm] getName] eq "D"} {
        set flop [$load getInst]
        $flop setLocation $x $edge
        $flop setPlacementStatus FIRM
        lappend captured $flop
      }
    }
  }
}
puts "flow: [llength $captured] SRAM read registers held over their data pins"

global_placement -timing_driven -density $PLACE_DENSITY

# Legalized where global placement left them, the read registers are then
# held for the rest of the flow. Released, they were drawn up to 300 um
# from their SRAM pins by the repairs' moves along the late links that
# they feed, and the read lost 0.1 ns (run 051_grade_layout).
foreach flop $captured {
  $flop setPlacementStatus PLACED
}
if {[llength $captured] > 0} {
  detailed_placement
  foreach flop $captured {
    $flop setPlacementStatus FIRM
  }
}

set moved 0
foreach {head tail} $sync_pairs {
  lassign [$head getLocation] head_x head_y
  lassign [$tail getLocation] tail_x tail_y
  set distance [microns [expr {abs($tail_x - $head_x) + abs($tail_y - $head_y)}]]
  if {$distance > $SYNC_STAGE_DISTANCE} {
    $tail setLocation [expr {$head_x + [[$head getMaster] getWidth]}] $head_y
    puts [format "flow: %s moved %.1f um to its first stage" [$tail getName] $distance]
    incr moved
  }
}
puts "flow: $moved synchronizer second stages moved"

estimate_parasitics -placement
repair_design

# Setup repair on the placed wires, with the clocks still ideal, so that
# placement is judged on the paths the later stages will start from. No
# cell is sized down: the repair's closing pass sized 2,245 cells down for
# area and took the top from +0.010 to -0.819 ns, while the strip's rows
# were a third full (run 050_grade_place).
repair_timing -setup -skip_size_down -setup_margin $SETUP_MARGIN
free_repair_buffers

# The band's blockage is soft, and the legalizer takes the nearest free
# row, so repair buffers on a net from the strip to all four partitions
# ended in the band over them. Every cell above the strip's rows is moved
# down to its top row at the same x before legalizing (run
# 064_regport_signoff).
if {[info exists STRIP_HEIGHT]} {
  set strip_limit [expr {[$core yMin] + [dbu [expr {$STRIP_HEIGHT - $PARTITION_HALO}]]}]
  set lowered 0
  foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || [$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box yMax] > $strip_limit} {
      $inst setLocation [$box xMin] [expr {$strip_limit - [[$inst getMaster] getHeight]}]
      incr lowered
    }
  }
  puts "flow: $lowered cells moved down from above the strip"
}
detailed_placement

# The stitch stage connects the scan inputs to these wires
foreach link $sync_links {
  unset_dont_touch $link
}
check_placement -verbose -report_file_name $build_dir/5_place.check_placement.rpt
check_macros

global_connect
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $build_dir/5_place.$net.rpt
}

# --------------------------------------------------------------------------
# Timing
# --------------------------------------------------------------------------
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $build_dir/5_place.setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 3 > $build_dir/5_place.hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/5_place.limits.rpt
report_worst_slack -max -digits 3 > $build_dir/5_place.slack.rpt
report_tns -digits 3 >> $build_dir/5_place.slack.rpt
report_worst_slack -min -digits 3 >> $build_dir/5_place.slack.rpt

save_stage 5_place
write_verilog $build_dir/5_place.v

# --------------------------------------------------------------------------
# Congestion
# --------------------------------------------------------------------------

# A trial global route, not kept, gives the placement's congestion
global_route -allow_congestion -verbose -congestion_report_file $build_dir/5_place.congestion.rpt

lassign [utilization] placed_area placed_utilization placed_cells
set metrics [open $build_dir/5_place.metrics w]
puts $metrics [format "start_cell_area_um2  %.1f" $start_cells]
puts $metrics [format "start_area_um2       %.1f" $start_area]
puts $metrics [format "start_utilization    %.4f" $start_utilization]
puts $metrics [format "placed_cell_area_um2 %.1f" $placed_cells]
puts $metrics [format "placed_area_um2      %.1f" $placed_area]
puts $metrics [format "placed_utilization   %.4f" $placed_utilization]
close $metrics
