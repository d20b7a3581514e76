# ==========================================================================
# floorplan.tcl : core size, rows and SRAM placement of the partition
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design seq_plane
read_constraints
check_constraints $build_dir/1_floorplan.check_setup.rpt

# --------------------------------------------------------------------------
# Core size
# --------------------------------------------------------------------------

# Flops count at the area of their scan twin, as the swap follows this stage
array set scan_twin $SCAN_MAP
set db [ord::get_db]
set cell_area  0.0
set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[info exists scan_twin($name)]} {
    set master [$db findMaster $scan_twin($name)]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set south_width 0.0
foreach {cell corner orientation} $MACRO_PLACEMENT {
  set south_width [expr {$south_width + [microns [[$db findMaster $cell] getWidth]] + $MACRO_HALO_SIDE}]
}
set south_width [expr {$south_width + $SOUTH_PIN_GAP}]

lassign $DIE_SIZE die_width die_height
set core_width  [expr {$die_width - 2 * $CORE_MARGIN_X}]
set core_height [expr {$die_height - 2 * $CORE_MARGIN_Y}]
if {$core_width < $south_width} {
  error [format "core %.2f um wide, the south edge needs %.2f um" $core_width $south_width]
}

puts [format "flow: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.4f" \
  $cell_area $macro_area $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y \
                   [expr {$CORE_MARGIN_X + $core_width}] [expr {$CORE_MARGIN_Y + $core_height}]]

# Tracks on the cells' grid, 0.48 um apart on vertical layers and 0.42 um on horizontal ones
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# --------------------------------------------------------------------------
# SRAMs
# --------------------------------------------------------------------------
set core [[ord::get_db_block] getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]

foreach {cell corner orientation} $MACRO_PLACEMENT {
  set found [instances_of $cell]
  if {[llength $found] != 1} {
    error "expected one instance of $cell, found [llength $found]"
  }
  set inst  [lindex $found 0]
  set width [microns [[$inst getMaster] getWidth]]
  switch $corner {
    south_west { set x $core_llx }
    south_east { set x [expr {$core_urx - $width}] }
    default    { error "unknown macro corner $corner" }
  }
  place_macro -macro_name [$inst getName] -location [list $x $core_lly] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# The rows are cut for the detailed placer, and a blockage tied to each SRAM
# keeps the global placer out of the same halo
cut_rows -halo_width_x $MACRO_HALO_SIDE -halo_width_y $MACRO_HALO_PINS
set core_ury [microns [$core yMax]]
foreach inst [block_instances] {
  set box [$inst getBBox]
  create_blockage -inst [$inst getName] -region [list \
    [expr {max($core_llx, [microns [$box xMin]] - $MACRO_HALO_SIDE)}] \
    [expr {max($core_lly, [microns [$box yMin]] - $MACRO_HALO_PINS)}] \
    [expr {min($core_urx, [microns [$box xMax]] + $MACRO_HALO_SIDE)}] \
    [expr {min($core_ury, [microns [$box yMax]] + $MACRO_HALO_PINS)}]]
}

check_macros
save_stage 1_floorplan
