# ==========================================================================
# pdn.tcl : power grid of the top
# ==========================================================================

source $::env(FLOW_DIR)/common.tcl

load_stage 3_pins

# --------------------------------------------------------------------------
# Supply nets
# --------------------------------------------------------------------------
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# --------------------------------------------------------------------------
# Core grid
# --------------------------------------------------------------------------

# TopMetal2 runs horizontally like the rails, so vertical TopMetal1 straps
# in the strip join the two. The partitions close TopMetal1 over their
# area, which keeps these straps to the strip.
define_pdn_grid -name core -voltage_domains CORE -pins $SUPPLY_PIN_LAYERS
add_pdn_stripe -grid core -layer Metal1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $STRAP_LAYER -width $STRAP_WIDTH \
  -pitch $STRAP_PITCH -offset $STRAP_OFFSET
add_pdn_stripe -grid core -layer $TOP_STRIPE_LAYER -width $TOP_STRIPE_WIDTH \
  -pitch $TOP_STRIPE_PITCH -offset $TOP_STRIPE_OFFSET

# One pair of straps runs up each channel, so that the stripes over the
# partitions are joined to those over the strip in metal and not only
# through the parent's feed
set part_width [microns [[[ord::get_db] findMaster $PARTITION_CELL] getWidth]]
set pair_width [expr {2 * $STRAP_WIDTH + $CHANNEL_STRAP_GAP}]
add_pdn_stripe -grid core -layer $STRAP_LAYER -width $STRAP_WIDTH \
  -spacing $CHANNEL_STRAP_GAP -pitch [expr {$part_width + $CHANNEL_WIDTH}] \
  -offset [expr {$part_width + ($CHANNEL_WIDTH - $pair_width) / 2}]

add_pdn_connect -grid core -layers [list Metal1 $STRAP_LAYER]
add_pdn_connect -grid core -layers [list $STRAP_LAYER $TOP_STRIPE_LAYER]

# --------------------------------------------------------------------------
# Partitions
# --------------------------------------------------------------------------

# The partitions bring their own grid with TopMetal1 pins, reached from
# the TopMetal2 stripes by vias alone
define_pdn_grid -name partition -macro -cells [list $PARTITION_CELL] -voltage_domains CORE
add_pdn_connect -grid partition -layers [list $STRAP_LAYER $TOP_STRIPE_LAYER]

# --------------------------------------------------------------------------
# SRAM grid
# --------------------------------------------------------------------------
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
  -halo [list $MACRO_HALO_SIDE $MACRO_HALO_PINS]
add_pdn_stripe -grid sram -layer $MACRO_STRIPE_LAYER -width $MACRO_STRIPE_WIDTH \
  -pitch $MACRO_STRIPE_PITCH -offset $MACRO_STRIPE_OFFSET
add_pdn_connect -grid sram -layers [list Metal4 $MACRO_STRIPE_LAYER]
add_pdn_connect -grid sram -layers [list $MACRO_STRIPE_LAYER $STRAP_LAYER]

pdngen

# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build_dir/4_pdn.$net.rpt
}

save_stage 4_pdn
