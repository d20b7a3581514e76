# ==========================================================================
# pdn.tcl : power grid of the partition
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

# Rails join the TopMetal1 straps through stacked vias, and the straps are
# the partition's supply pins for the parent's TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins $SUPPLY_PIN_LAYERS
add_pdn_stripe -grid core -layer Metal1 -width $RAIL_WIDTH -followpins
add_pdn_stripe -grid core -layer $STRAP_LAYER -width $STRAP_WIDTH \
  -pitch $STRAP_PITCH -offset $STRAP_OFFSET
add_pdn_connect -grid core -layers [list Metal1 $STRAP_LAYER]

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
