.. ==========================================================================
.. 005_top_place.rst : top placement on the trial netlist
.. ==========================================================================

=================================
Run 005_top_place: top, placement
=================================

The top was placed on the trial netlist of 5,716 cells with the four
partitions as the abstract and slow timing view of run 004_plane_place. The
constraints are func_fast at the slow corner with 5% OCV and ideal clocks.
The figures rest on the partition's view, so they are estimates.

========================= ==========================
Quantity                  Value
========================= ==========================
Die                       3203.52 x 929.88 um
Standard cells, start     121,144 um2
Standard cells, end       150,024 um2
WNS / TNS                 +0.197 ns / 0
Hold WNS (ideal clocks)   -0.605 ns
Global route overflow     0, tightest gcells at 110%
                          east of the queue SRAM
========================= ==========================

Timing-driven placement added 25% of cell area, almost all of it as 2,551
buffers on the long wires of the strip: the bus from the west dclk zone to
the east edge (3.2 mm), the links to the partitions and the pump pins. The
worst paths are listed below.

=========== ============================================================ ==========
Clock       Path                                                         Slack
=========== ============================================================ ==========
osc_fast    u_pumparb.granted[2] to u_pumparb.headroom[16]               +0.197 ns
osc_fast    u_pumparb.fresh[0] to u_pumparb.headroom[15]                 +0.271 ns
osc_fast    profile SRAM read into u_pumparb.profile_q[24]               +0.430 ns
dclk        bus to bus_out_data[24]                                      +3.034 ns
dclk        reg_addr[3] to u_regport.reg_rdata[13]                       +2.995 ns
=========== ============================================================ ==========

The worst paths are the arbiter's one-cycle decision, with 2.8% of the period
to spare before the clock tree. The worst hold paths end at the data inputs
of the profile and queue SRAMs.

The endpoints ``scan_out[3:0]`` are untimed, as the chains are not stitched.
No detailed routing, clock tree or drop analysis was run.
