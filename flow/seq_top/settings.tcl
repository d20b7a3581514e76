# ==========================================================================
# settings.tcl : layout settings of the sequencer top
# ==========================================================================

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------
set MACRO_CELLS         {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set PARTITION_CELL      seq_plane
set DONT_USE_CELLS      {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Repair buffers of the weakest size drove strip links of up to 1 mm. At
# sign-off's slow-corner capacitance one of them missed the 300 fF limit
# and a chain of them cost 0.49 ns on the worst path, so repair on the
# global routes starts at buf_2. Barred from placement on, buf_1 moved the arbiter
# enough to overflow the band above the profile SRAM.
set ROUTE_DONT_USE      {sg13g2_buf_1}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Margins: two rows south and north, ten sites west and east
# The outline of release 1.2, kept so that the grade drops into its place.
# The partitions, the channels, the strip and the band under the
# partitions give it, and the floorplan stage checks that they do.
set DIE_SIZE            {3203.52 975.24}
set CORE_MARGIN_Y       7.56
set CORE_MARGIN_X       4.80

# Partitions in a row along the north edge, plane 0 at the west end. The
# channel is 42 sites, so that every partition sits on the track grid.
set PARTITIONS          {u_plane0 u_plane1 u_plane2 u_plane3}
set CHANNEL_WIDTH       20.16
set PARTITION_HALO      10.08

# Strip under the partitions, 72 rows
set STRIP_HEIGHT        272.16

# Rows over the partitions for the array ports' buffers and diodes. Each
# partition's 783 um take 608 buffers, 512 input diodes and 608 partition
# diodes (about 3,100 um of row), so eight rows are under half full. One
# empty row pitch under them keeps their rail off the partitions' edge.
set NORTH_BAND_ROWS     8
set ROW_HEIGHT          3.78

# Queue SRAM west and profile SRAM east of the south pin gap, in the middle
# of the strip, pin edge turned north
set MACRO_PLACEMENT {
  RM_IHPSG13_1P_256x32_c2_bm_bist  gap_west  MX
  RM_IHPSG13_1P_256x48_c2_bm_bist  gap_east  MX
}
set SOUTH_PIN_GAP       160.0

# At the core's edge the SRAMs' pins, 0.26 um tall at their edge 126.34 um
# up, fell in a row of the 7.2 um global routing cells whose vertical edges
# lie mostly over the SRAM, and the few tracks left there overflowed with
# the pin nets. One row higher the pins' middle is 0.39 um above a cell
# boundary, and the pins stay on the horizontal tracks.
set SRAM_LIFT           3.78
set MACRO_HALO_SIDE     10.0
set MACRO_HALO_PINS     15.0

# Queue SRAM, reach either side of its east end and highest cell density
# in percent over the mouth of the south pin gap
set GAP_MOUTH_DENSITY   {u_opq.u_sram.u_macro 60.0 50}

# dclk zone at the west end of the strip: both bus stages, the register
# port's dclk side, the dclk reset synchronizer and test mux
set DCLK_ZONE_WIDTH     300.0
set DCLK_ZONE_CELLS     {u_buspipe.* u_dclk_testmux.* u_dclk_rstsync.*}
set DCLK_ZONE_CLOCK     dclk

# Register file zone over the queue SRAM, between the register port and
# the profile SRAM, up to four rows under the partitions' halo. Left free, the read data registers of all four planes,
# the load window and its read multiplexer gathered at the east end beside
# the arbiter, 2 mm from the read data register and the state machine, and
# each of their bits crossed the strip twice.
set REGFILE_ZONE_X      {800.0 1500.0}
set REGFILE_ZONE_GAP    15.12
set REGFILE_ZONE_CELLS  {u_regfile.*}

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

# Chains 4 to 6 take the core registers and chain 7 the dclk registers,
# stitched by location after placement
set SCAN_CHAINS {
  scan_in[4]  scan_out[4]  osc_fast
  scan_in[5]  scan_out[5]  osc_fast
  scan_in[6]  scan_out[6]  osc_fast
  scan_in[7]  scan_out[7]  dclk
}

# Chains 0 to 3 are wired in the RTL through the same chain of each
# partition in turn, and the stitch stage only traces them
set PARTITION_CHAINS    {0 1 2 3}

# Each synchronizer's second stage is stitched straight after its first
set SCAN_SYNC_STAGES {
  u_core_rstsync.stage1*               u_core_rstsync.stage2*
  u_dclk_rstsync.stage1*               u_dclk_rstsync.stage2*
  u_sync_rate.stage1*                  u_sync_rate.q*
  u_sync_sel_lp.stage1*                u_sync_sel_lp.q*
  u_regport.u_sync_req.stage1*         u_regport.u_sync_req.q*
  u_regport.u_sync_flush.stage1*       u_regport.u_sync_flush.q*
  u_regport.u_sync_done.stage1*        u_regport.u_sync_done.q*
  u_regport.u_sync_busy.stage1*        u_regport.u_sync_busy.q*
  u_regport.u_sync_flush_echo.stage1*  u_regport.u_sync_flush_echo.q*
  u_regport.u_sync_core_alive.stage1*  u_regport.u_sync_core_alive.q*
}

# A second stage placed further than this from its first is moved beside it
set SYNC_STAGE_DISTANCE 50.0

set PORT_BUFFER         sg13g2_buf_2

# Repairs took the buffer off dclk_rst_n while rebuffering behind it, so
# the port buffers are kept dont_touch
set KEEP_PORT_BUFFERS   1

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

# Pin shapes of release 1.2, whose place on the die the 160 MHz grade keeps
set RELEASE_PIN_FILE    seq_top_positions.txt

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

# Stripes over the strip SRAMs. At a 20 um pitch they took a fifth of the
# Metal5 tracks over the profile SRAM, which the arbiter's pump outputs
# cross to the south pin gap, and global routing overflowed there.
set MACRO_STRIPE_LAYER  Metal5
set MACRO_STRIPE_WIDTH  2.0
set MACRO_STRIPE_PITCH  40.0
set MACRO_STRIPE_OFFSET 4.0

# --------------------------------------------------------------------------
# Placement and routing
# --------------------------------------------------------------------------
set SIGNAL_LAYERS       Metal2-TopMetal1

# At 0.50 the arbiter and register file filled the strip over the profile
# SRAM to about half, and global routing kept one to seven edges over
# capacity there
set PLACE_DENSITY       0.35

# SRAMs whose read registers are placed over their data pins, at the edge
# of the pin keep-out, so that the read path carries no wire. The queue and
# profile reads have the least slack at 6.25 ns.
set SRAM_CAPTURE_AT_PINS {u_opq.u_sram.u_macro u_pumparb.u_profile.u_macro}

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

# The trees are built by the top's own script. Limits by clock, with their
# root and the derates of the constraints, over every register and SRAM
# clock pin, the partitions' registers taken as their clk pins plus the
# view's clock tree path.
set TREE_LIMITS {
  osc_fast  u_core_testmux.u_mux/X  5.1  0.7
  dclk      u_dclk_testmux.u_mux/X  2.7  0.6
}

# The mux flip-flops are clocked by the raw oscillators ahead of the tree
# root, the rising-edge ones through the side's clock buffer, and are no
# sinks of the core tree
set TREE_EXCLUDE        {u_clkmux.*}

# --------------------------------------------------------------------------
# Timing repair
# --------------------------------------------------------------------------

# Setup is repaired on the global routes to 0.4 ns, above the 0.3 ns kept
# at hand-off, because the strip's long links read 0.1 to 0.7 ns worse on
# the extraction than on the global routes (run 036_top_margin). The hold margin is for the
# data and address inputs of both strip SRAMs, as in the partition.
set SETUP_MARGIN        0.4
set HOLD_MARGIN         0.1

# Margins on the extracted wires, which read as sign-off reads them. Slack
# under them gets a round of repair after detailed routing.
set ROUTE_SETUP_MARGIN  0.30
set ROUTE_HOLD_MARGIN   0.05

# Repair buffers of the smallest sizes are left driving long strip links
# with edges of 1.0 to 1.2 ns, whose delay reads about 0.06 ns worse at
# sign-off than on the flow's extraction. A register file link to the east
# partition read +0.038 ns in the flow and -0.024 ns at sign-off. After
# routing, such buffers on paths under the margin are sized up (run
# 059_power_layout).
set ROUTE_SLEW_LIMIT    0.75

# At sign-off's slow-corner capacitance a repair buffer on a 1.8 mm net went
# from under the 300 fF limit to 320 fF. The estimates carry that scale now,
# and repair_design still keeps 15% of each limit for the routes' detours.
set CAP_MARGIN          15

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------
# Global route capacity kept back on each layer. The strip's rows are far
# emptier than the partition's, and its links and bus run east to west over
# the arbiter, so the horizontal Metal3 and Metal5 keep back much less.
# Metal2 keeps back a little less for the pins at the corners of the
# profile SRAM. Metal5 and TopMetal1 keep nothing back, because they have
# no pins in the strip. With 0.05 kept back, the band between the SRAMs and
# the partitions' south edges overflowed by one Metal5 track of 27, and
# with 0.15 two TopMetal1 edges over the queue SRAM held one track for two
# nets. Metal3 keeps back 0.05, since with 0.1 the register file zone's
# east edge overflowed by one track of 28. Free tracks were left in all.
set ROUTING_ADJUSTMENTS {
  Metal2          0.5
  Metal3          0.05
  Metal4          0.1
  Metal5          0.0
  TopMetal1       0.0
}
set ANTENNA_DIODE       sg13g2_antennanp
set ANTENNA_MARGIN      20
set INPUT_DIODES        1

# The partition's abstract states no antenna areas, so the top's check
# cannot see a wire that ends on a partition pin. A diode goes beside each
# partition input that the top drives and beside each top gate that a
# partition output drives.
set PARTITION_DIODES    1

# --------------------------------------------------------------------------
# Finish
# --------------------------------------------------------------------------

# Plain fill cells only, because the kit's decap cells break rule M1.b
set FILL_CELLS          {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
