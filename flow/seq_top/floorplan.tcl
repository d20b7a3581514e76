# ==========================================================================
# floorplan.tcl : outline, partitions and strip of the top
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

read_libraries
read_verilog $::env(NETLIST)
link_design seq_top
read_constraints
check_constraints $build_dir/1_floorplan.check_setup.rpt

# --------------------------------------------------------------------------
# Outline
# --------------------------------------------------------------------------

# The core is the row of partitions over the strip, with the band of port
# buffer rows above them
set db         [ord::get_db]
set partition  [$db findMaster $PARTITION_CELL]
set part_width  [microns [$partition getWidth]]
set part_height [microns [$partition getHeight]]
set count       [llength $PARTITIONS]
set band_height [expr {($NORTH_BAND_ROWS + 1) * $ROW_HEIGHT}]

set core_width  [expr {$count * $part_width + ($count - 1) * $CHANNEL_WIDTH}]
set core_height [expr {$part_height + $STRIP_HEIGHT + $band_height}]
set die_width   [expr {$core_width + 2 * $CORE_MARGIN_X}]
set die_height  [expr {$core_height + 2 * $CORE_MARGIN_Y}]
lassign $DIE_SIZE outline_width outline_height
if {abs($die_width - $outline_width) > 0.001 || abs($die_height - $outline_height) > 0.001} {
  error [format "die %.2f x %.2f um, the outline is %.2f x %.2f um" $die_width $die_height $outline_width $outline_height]
}
puts [format "flow: partition %.2f x %.2f um, die %.2f x %.2f um (%.2f:1)" \
  $part_width $part_height $die_width $die_height [expr {$die_width / $die_height}]]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN_X $CORE_MARGIN_Y \
                   [expr {$CORE_MARGIN_X + $core_width}] [expr {$CORE_MARGIN_Y + $core_height}]]

foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

set core_llx [expr {$CORE_MARGIN_X}]
set core_lly [expr {$CORE_MARGIN_Y}]
set core_urx [expr {$CORE_MARGIN_X + $core_width}]
set core_ury [expr {$CORE_MARGIN_Y + $core_height}]
set strip_top [expr {$core_lly + $STRIP_HEIGHT}]
set band_bottom [expr {$core_ury - $NORTH_BAND_ROWS * $ROW_HEIGHT}]

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------
set x $core_llx
foreach name $PARTITIONS {
  place_macro -macro_name $name -location [list $x $strip_top] -orientation R0 -exact
  [[ord::get_db_block] findInst $name] setPlacementStatus LOCKED
  set x [expr {$x + $part_width + $CHANNEL_WIDTH}]
}

# --------------------------------------------------------------------------
# Strip SRAMs
# --------------------------------------------------------------------------
set middle [expr {($core_llx + $core_urx) / 2}]
foreach {cell side orientation} $MACRO_PLACEMENT {
  set found [instances_of $cell]
  if {[llength $found] != 1} {
    error "expected one instance of $cell, found [llength $found]"
  }
  set inst  [lindex $found 0]
  set width [microns [[$inst getMaster] getWidth]]
  switch $side {
    gap_west { set x [expr {$middle - $SOUTH_PIN_GAP / 2 - $width}] }
    gap_east { set x [expr {$middle + $SOUTH_PIN_GAP / 2}] }
    default  { error "unknown macro side $side" }
  }
  set x [expr {0.005 * round($x / 0.005)}]
  place_macro -macro_name [$inst getName] -location [list $x [expr {$core_lly + $SRAM_LIFT}]] \
    -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# --------------------------------------------------------------------------
# Keep-outs
# --------------------------------------------------------------------------

# Rows are cut under the partitions and through the channels, which stay
# free of cells, and around the SRAMs by their halo
cut_rows -halo_width_x $MACRO_HALO_SIDE -halo_width_y $MACRO_HALO_PINS
foreach inst [block_instances] {
  set box [$inst getBBox]
  if {[[$inst getMaster] getName] eq $PARTITION_CELL} {
    set side [expr {$CHANNEL_WIDTH / 2}]
    set below $PARTITION_HALO
    set above 0
  } else {
    set side $MACRO_HALO_SIDE
    set below 0
    set above $MACRO_HALO_PINS
  }
  set region [list \
    [expr {max($core_llx, [microns [$box xMin]] - $side)}] \
    [expr {max($core_lly, [microns [$box yMin]] - $below)}] \
    [expr {min($core_urx, [microns [$box xMax]] + $side)}] \
    [expr {min($core_ury, [microns [$box yMax]] + $above)}]]
  create_blockage -inst [$inst getName] -region $region
}

# Mouth of the south pin gap. Above the queue SRAM's east end the strip's
# east-west links meet the gap's north-south nets, the SRAM's last read
# registers and its tie cells, and placement packed a 30 um bin to 99%.
# Global routing then left one track of overflow there in each of four
# runs, on Metal3, Metal5 or over the SRAM (run 051_grade_layout).
lassign $GAP_MOUTH_DENSITY mouth_macro mouth_reach mouth_density
set box [[[ord::get_db_block] findInst $mouth_macro] getBBox]
create_blockage -region [list [expr {[microns [$box xMax]] - $mouth_reach}] [microns [$box yMax]] \
  [expr {[microns [$box xMax]] + $mouth_reach}] [expr {$strip_top - $PARTITION_HALO}]] -max_density $mouth_density

# Rows in the channels and under the partition halo
set block [ord::get_db_block]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[microns [$box yMax]] > $strip_top - $PARTITION_HALO} {
    odb::dbRow_destroy $row
  }
}

# --------------------------------------------------------------------------
# Port buffer band
# --------------------------------------------------------------------------

# Full rows over the partitions, flipped in turn as in the strip, for the
# array ports' buffers and diodes. A soft blockage keeps global placement
# out of them, and the legalizer puts the port buffers there after the
# stitch stage has added them.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set sites [expr {[dbu $core_width] / $site_width}]
for {set index 0} {$index < $NORTH_BAND_ROWS} {incr index} {
  set y [expr {$band_bottom + $index * $ROW_HEIGHT}]
  set row_number [expr {round(($y - $core_lly) / $ROW_HEIGHT)}]
  set orientation [expr {$row_number % 2 == 0 ? "R0" : "MX"}]
  odb::dbRow_create $block "ROW_band_$index" $site [dbu $core_llx] [dbu $y] $orientation \
    HORIZONTAL $sites $site_width
}
set band [odb::dbBlockage_create $block [dbu $core_llx] [dbu $band_bottom] [dbu $core_urx] [dbu $core_ury]]
$band setSoft
puts [format "flow: %d band rows from %.2f to %.2f um" $NORTH_BAND_ROWS $band_bottom $core_ury]

# --------------------------------------------------------------------------
# dclk zone
# --------------------------------------------------------------------------
# The placer keeps the cells of a group within its region's box
set zone [odb::dbRegion_create $block dclk_zone]
odb::dbBox_create $zone [dbu $core_llx] [dbu $core_lly] \
  [dbu [expr {$core_llx + $DCLK_ZONE_WIDTH}]] [dbu [expr {$strip_top - $PARTITION_HALO}]]
set group [odb::dbGroup_create $zone dclk_zone]
set members 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set member 0
  foreach pattern $DCLK_ZONE_CELLS {
    if {[string match $pattern $name]} {
      set member 1
    }
  }
  if {$member} {
    $group addInst $inst
    incr members
  }
}
foreach cell [get_cells -quiet [all_registers -clock $DCLK_ZONE_CLOCK -cells]] {
  set inst [$block findInst [get_full_name $cell]]
  if {[$inst getGroup] eq "NULL"} {
    $group addInst $inst
    incr members
  }
}
puts "flow: $members cells in the dclk zone"

# --------------------------------------------------------------------------
# Register file zone
# --------------------------------------------------------------------------
if {[llength $REGFILE_ZONE_X] == 2} {
lassign $REGFILE_ZONE_X zone_west zone_east
set zone [odb::dbRegion_create $block regfile_zone]
odb::dbBox_create $zone [dbu [expr {$core_llx + $zone_west}]] [dbu $core_lly] \
  [dbu [expr {$core_llx + $zone_east}]] [dbu [expr {$strip_top - $PARTITION_HALO - $REGFILE_ZONE_GAP}]]
set group [odb::dbGroup_create $zone regfile_zone]
set members 0
foreach inst [$block getInsts] {
  foreach pattern $REGFILE_ZONE_CELLS {
    if {[string match $pattern [$inst getName]] && [$inst getGroup] eq "NULL"} {
      $group addInst $inst
      incr members
    }
  }
}
if {$members == 0} {
  error "no cells match the register file zone's patterns $REGFILE_ZONE_CELLS"
}
puts "flow: $members cells in the register file zone"
}

check_macros
save_stage 1_floorplan
