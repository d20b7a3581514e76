# ==========================================================================
# settings.tcl : layout settings of the plane partition
# ==========================================================================

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
set MACRO_CELLS         {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist}
set DONT_USE_CELLS      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------
# The outline of release 1.2, whose core was sized for 52% of cells after
# the scan swap plus both SRAMs, is kept so that the 160 MHz grade drops
# into its place; the utilization follows from the netlist. The south edge
# holds both SRAMs, their side halos and a gap for the 147 link, clock and
# test pins.
set DIE_SIZE            {783.36 653.94}
set CORE_UTILIZATION    0.52
set SOUTH_PIN_GAP       100.0

# Margins: two rows south and north, ten sites west and east
set CORE_MARGIN_Y       7.56
set CORE_MARGIN_X       4.80

# Microcode SRAM south-west, trim SRAM south-east, pin edge turned north
set MACRO_PLACEMENT {
  RM_IHPSG13_1P_256x32_c2_bm_bist  south_west  MX
  RM_IHPSG13_1P_256x16_c2_bm_bist  south_east  MX
}

# Keep-out beside an SRAM and above its pin edge, where hold buffers and
# the router's access to 180 pins need room
set MACRO_HALO_SIDE     10.0
set MACRO_HALO_PINS     15.0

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
set SCAN_EXCLUDE        {}

# Four chains of the one core clock, stitched by location after placement
set SCAN_CHAINS {
  scan_in[0]  scan_out[0]  core_clk
  scan_in[1]  scan_out[1]  core_clk
  scan_in[2]  scan_out[2]  core_clk
  scan_in[3]  scan_out[3]  core_clk
}
set PORT_BUFFER         sg13g2_buf_2

# The reset synchronizer's stages are stitched in a row, first then second,
# so that no chain ends on the first stage and its output feeds nothing else
set SCAN_SYNC_STAGES    {u_rstsync.stage1* u_rstsync.stage2*}

# A second stage placed further than this from its first is moved beside it
set SYNC_STAGE_DISTANCE 50.0

# --------------------------------------------------------------------------
# Pins
# --------------------------------------------------------------------------
set PIN_LAYER_VERTICAL   Metal2
set PIN_LAYER_HORIZONTAL Metal3
set SOUTH_PIN_LAYERS    {Metal2 Metal4}
set NORTH_PIN_FILE      seq_plane_north.txt

# Pin shapes of release 1.2, whose place on the die the 160 MHz grade keeps
set RELEASE_PIN_FILE    seq_plane_positions.txt
set CLOCK_PORT          clk

# --------------------------------------------------------------------------
# Power grid
# --------------------------------------------------------------------------
set RAIL_WIDTH          0.44
set STRAP_LAYER         TopMetal1
set STRAP_WIDTH         3.0
set STRAP_PITCH         50.0
set STRAP_OFFSET        10.0
set SUPPLY_PIN_LAYERS   {TopMetal1}

# Metal5 over the SRAMs: at a 20 um pitch each supply region of the macro
# (VDD! is only 38.8 um tall) is crossed by two or more stripes of its net
set MACRO_STRIPE_LAYER  Metal5
set MACRO_STRIPE_WIDTH  2.0
set MACRO_STRIPE_PITCH  20.0
set MACRO_STRIPE_OFFSET 4.0

# --------------------------------------------------------------------------
# Placement and routing
# --------------------------------------------------------------------------
set SIGNAL_LAYERS       Metal2-Metal5
set TOP_SIGNAL_LAYER    Metal5
set PLACE_DENSITY       0.60
set SRAM_CAPTURE_AT_PINS {}

# Depth below the core's north edge within which every lane's sense flops
# must lie, about eight rows of flops
set SENSE_BAND          60.0

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The cells' fanout limit of 8 binds the tree too, so leaf clusters hold
# eight sinks at most
set CTS_BUFFERS          {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
set CTS_ROOT_BUFFER      sg13g2_buf_16
set CTS_CLUSTER_SIZE     8
set CTS_CLUSTER_DIAMETER 50

# The partition's own share of the core tree: insertion and skew over every
# register and SRAM clock pin at the slow corner, without derates
set TREE_INSERTION_LIMIT 1.5
set TREE_SKEW_LIMIT      0.3

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Hold margin for the SRAM data and address inputs, whose hold is up to
# 0.76 ns at the slow corner and moves most between estimate and extraction
set SETUP_MARGIN        0.1
set HOLD_MARGIN         0.1

# The top's sense ports see the partition's sense inputs through the long
# clock trunk with its derates, and their hold window there was 0.06 ns
# narrower than here. In scan shift, sign-off read -0.006 ns on them. Hold
# repair here therefore pads the sense inputs by 0.08 ns (port pattern,
# clock, padding), on top of the margin.
set INPUT_HOLD_PADDING  {sense* core_clk 0.08}

# Margins on the extracted wires, which read as sign-off reads them. Slack
# under them gets a round of repair after detailed routing.
set ROUTE_SETUP_MARGIN  0.10
set ROUTE_HOLD_MARGIN   0.05

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

# Global route capacity kept back on each layer, most on Metal2 and Metal3
# where the rows' pin access crowds the detailed router. With the pins held
# at release 1.2's shapes, 0.65 on Metal2 left one edge at the south pin gap
# one track over, with free tracks (run 051_grade_layout).
set ROUTING_ADJUSTMENTS {
  Metal2        0.6
  Metal3        0.5
  Metal4-Metal5 0.15
}
set ANTENNA_DIODE       sg13g2_antennanp
set ANTENNA_MARGIN      20
set INPUT_DIODES        1

# --------------------------------------------------------------------------
# Finish
# --------------------------------------------------------------------------

# Plain fill cells only, because the kit's decap cells break rule M1.b
set FILL_CELLS          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
