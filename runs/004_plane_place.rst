.. ==========================================================================
.. 004_plane_place.rst : partition placement on the trial netlist
.. ==========================================================================

==========================================
Run 004_plane_place: partition, placement
==========================================

The partition was placed on the trial netlist of 7,554 cells (1,910
registers) with the func_fast constraints at the slow corner, 5% OCV, ideal
clocks, scan flops and clock gates. Every stage ran from the floorplan, and
the floorplan check passed on the placed DEF. A second run of the place
stage on the same inputs gave the same slacks.

========================= ==========================
Quantity                  Value
========================= ==========================
Core                      773.76 x 627.48 um
Utilization, start / end  52.02% / 53.45%
Standard cells, end       181,885 um2
Buffers added             29 by repair, +4.0% area in
                          timing-driven placement
WNS / TNS                 +0.357 ns / 0
Hold WNS (ideal clocks)   -0.478 ns
Global route overflow     0, tightest gcells at 78%
========================= ==========================

The worst setup paths start at ``u_engine.trim_q`` and end in the engine's
level sum and partial products:

.. code-block:: text

   Startpoint: u_engine.trim_q[7]$_DFF_PP0_
   Endpoint: u_engine.level_sum_q[23]$_DFFE_PP0P_
     0.065    0.417    0.580    0.580 ^ u_engine.trim_q[7]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
     0.025    0.216    0.357    0.937 v rebuffer664/Y (sg13g2_inv_1)
     0.103    0.648    0.610    1.547 ^ _06732_/Y (sg13g2_inv_1)
     0.031    0.206    0.421    1.968 ^ rebuffer665/X (sg13g2_buf_1)
     ...
                                     0.357   slack (MET)

The first four stages take 2.27 ns, because a size-1 flop and size-1
inverters drive 0.03 to 0.10 pF between the trim SRAM's corner and the
engine. No timing repair runs before the clock tree, so sizing has not
touched them yet. The microcode SRAM read into ``u_engine.microcode_q`` has
+1.177 ns. The worst hold paths run from ``u_engine.microcode_wdata_q`` into
the SRAM's data inputs, whose hold is 0.76 ns, and are left to hold repair
after the clock tree.

A first run on the same netlist, before the partition's pump outputs were
given 80% of the period outside, read +0.704 ns on the same kind of path.

The picture (``build/seq_plane/placed.png``) and the floorplan check show
each lane's sense flops under its own pins. No detailed routing, clock tree
or drop analysis was run. The early sign-off run (lock, exceptions,
constrained and sdc) on the DEF of the first run gave SIGNOFF PARTIAL with
every judged check passing. It was not repeated on this one.
