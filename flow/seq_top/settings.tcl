# ==========================================================================
# settings.tcl : layout settings of the sequencer top
# ==========================================================================

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
set MACRO_CELLS         {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set PARTITION_CELL      seq_plane
set DONT_USE_CELLS      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Margins: two rows south and north, ten sites west and east
set CORE_MARGIN_Y       7.56
set CORE_MARGIN_X       4.80

# Partitions in a row along the north edge, plane 0 at the west end. The
# channel is 42 sites, so that every partition sits on the track grid.
set PARTITIONS          {u_plane0 u_plane1 u_plane2 u_plane3}
set CHANNEL_WIDTH       20.16
set PARTITION_HALO      10.08

# Strip under the partitions, 72 rows
set STRIP_HEIGHT        272.16

# Queue SRAM west and profile SRAM east of the south pin gap, in the middle
# of the strip, pin edge turned north
set MACRO_PLACEMENT {
  RM_IHPSG13_1P_256x32_c2_bm_bist  gap_west  MX
  RM_IHPSG13_1P_256x48_c2_bm_bist  gap_east  MX
}
set SOUTH_PIN_GAP       160.0
set MACRO_HALO_SIDE     10.0
set MACRO_HALO_PINS     15.0

# dclk zone at the west end of the strip: both bus stages, the register
# port's dclk side, the dclk reset synchronizer and test mux
set DCLK_ZONE_WIDTH     300.0
set DCLK_ZONE_CELLS     {u_buspipe.* u_dclk_testmux.* u_dclk_rstsync.*}
set DCLK_ZONE_CLOCK     dclk

# --------------------------------------------------------------------------
# Scan
# --------------------------------------------------------------------------
set SCAN_MAP {
  sg13g2_dfrbp_1    sg13g2_sdfrbp_1
  sg13g2_dfrbp_2    sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1   sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2   sg13g2_sdfrbpq_2
}
set SCAN_ENABLE_PORT    scan_en

# The clock mux's own flops lie upstream of the test mux and stay plain
set SCAN_EXCLUDE        {u_clkmux.*}

# --------------------------------------------------------------------------
# Constraints
# --------------------------------------------------------------------------

# Every endpoint is timed now that the partition's chains are stitched
set UNTIMED_ENDPOINTS   {}

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
set PIN_LAYER_VERTICAL   Metal2
set PIN_LAYER_HORIZONTAL Metal3
set SOUTH_PIN_LAYERS    {Metal2 Metal4}
set BUS_PIN_FILE        seq_top_bus.txt

# The bus takes the lower part of the west and east edges of the strip,
# the register port and dclk pins the west edge above it
set BUS_PIN_SPAN        180.0
set WEST_PINS           {reg_* dclk dclk_rst_n}

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
set RAIL_WIDTH          0.44
set STRAP_LAYER         TopMetal1
set STRAP_WIDTH         3.0
set STRAP_PITCH         50.0
set STRAP_OFFSET        10.0
set CHANNEL_STRAP_GAP   4.0
set TOP_STRIPE_LAYER    TopMetal2
set TOP_STRIPE_WIDTH    6.0
set TOP_STRIPE_PITCH    40.0
set TOP_STRIPE_OFFSET   10.0
set SUPPLY_PIN_LAYERS   {TopMetal2}

set MACRO_STRIPE_LAYER  Metal5
set MACRO_STRIPE_WIDTH  2.0
set MACRO_STRIPE_PITCH  20.0
set MACRO_STRIPE_OFFSET 4.0

# --------------------------------------------------------------------------
# Placement and routing
# --------------------------------------------------------------------------
set SIGNAL_LAYERS       Metal2-TopMetal1
set PLACE_DENSITY       0.50
