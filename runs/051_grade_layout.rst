.. ==========================================================================
.. 051_grade_layout.rst : clock tree and routing of the 160 MHz grade
.. ==========================================================================

==========================================================
Run 051_grade_layout: clock tree and routing at 6.25 ns
==========================================================

From the placements of run 050_grade_place, both levels went through the
clock tree, global and detailed routing and the finish stage. The
partition routed at the first attempt until its pins were held at release
1.2's shapes, and then at the second. The top took sixteen attempts, each
started from the stage whose inputs had changed. The figures are the flow's own timing
on extracted wires at the slow corner (setup) and the fast corner (hold),
from ``10_finish.metrics``.

1. Attempts
===========

The table lists each attempt, with its change and result, at the top
unless the result names the partition.

=== ================================================================= =========================================================
No. Change                                                            Result
=== ================================================================= =========================================================
1   Placement attempt 5, routing capacity kept back as in release 1.2 One Metal5 overflow between the SRAMs and the partitions
2   Metal5 keeps nothing back                                         Two TopMetal1 overflows over the queue SRAM
3   TopMetal1 keeps nothing back                                      Routed, setup -0.039 ns, hold +0.104 ns
4   Placement attempt 6, repair buffers freed from the zones          Tree stage stopped, a mux flip-flop 31.4 um from its gate
5   Mux cells take the free row slots nearest their gates             One Metal3 overflow at the register file zone's east edge
6   Metal3 keeps back 0.05 instead of 0.1                             Routed, setup -0.050 ns, hold +0.106 ns
7   A buffer stage in front of the queue SRAM's read registers        One overflow at the south pin gap's mouth
8   Cell density capped at 50% over the gap's mouth                   Routed, setup -0.129 ns, core skew 0.658 ns
9   Route stage repair limited to a few cells at a time               No change, taken back
10  Read registers left alone, the SRAM's clock pin moved up the tree Routed, setup +0.061 ns, hold +0.111 ns
11  Buffers without loads removed                                     Routed, setup +0.006 ns
12  Placement attempt 7, read registers held at their pins            Routed, setup +0.118 ns
13  Placement attempt 8                                               Routed, setup +0.071 ns
14  Placement attempt 9                                               Routed, setup +0.126 ns, hold +0.112 ns
15  Placement attempt 10, every pin held at release 1.2's shape       Partition: one Metal2 overflow at its south pin gap
16  Partition keeps back 0.6 of Metal2 instead of 0.65                Both levels routed, see section 4
=== ================================================================= =========================================================

2. Causes and fixes
===================

Global routing overflowed by one track in each of attempts 1, 2, 5 and 7,
always within 150 um of the queue SRAM's east end, where the strip's
east-west links meet the south pin gap's nets. Every time the router
reported free tracks beyond the capacity kept back. Metal5 and TopMetal1
have no pins in the strip, so they keep nothing back, and Metal3 keeps
0.05. In attempt 7 placement had packed a 30 um bin above the SRAM's east
end to 99%, with the SRAM's last read registers, 38 tie cells and 32
repair buffers. A cap of 50% on the cell density within 60 um of that end
has left global routing without overflow since.

The tree stage of attempt 4 found ``u_clkmux.fast_sel_meta`` 31.4 um from
its gate. With the freed repair buffers the strip around the mux was full,
and the legalizer put the last of the 20 mux cells far away. The mux cells
now take the free row slots nearest their gates and are held there while
the legalizer moves the other cells. The largest distance is within the
30 um rule, which the tree stage checks.

Attempt 6 missed on the queue SRAM's read alone (-0.050 ns at
``u_dispatch.op_data[13]``). The SRAM's clock pin saw the edge at 2.818 ns
and its read registers at 2.520 ns, so the read lost 0.3 ns to the tree.

.. code-block:: text

   2.818  u_opq.u_sram.u_macro/A_CLK
   8.322  u_opq.u_sram.u_macro/A_DOUT[13]      5.504
   8.478  u_dispatch.op_data[13]$_DFF_P_/D     two inverters
   8.428  required, capture clock 2.520, setup 0.330
  -0.050  slack

Attempt 7 delayed the read registers by one buffer stage. The read then
passed (+0.066 ns), but the registers' next stage, the broadcast of
``op_data`` to the partitions, fell from +0.481 ns to -0.129 ns, the core
tree's skew rose to 0.658 ns, and the route stage's repair was taken back
(-0.124 ns, timed in full -0.195 ns). Attempt 9 changed nothing. Attempt
10 moves the SRAM's clock pin instead, past the leaf buffer that drives
it, while the pin is later than the mean of its read registers and the
net above has room under the fanout limit of 8. The queue SRAM moved once,
and its address inputs, which had +1.203 ns, keep +0.479 ns or more.

Stitching the scan chains took the scan data pin of one register off a net
that placement had buffered, and moving the SRAM's clock left its leaf
buffer without loads. Both buffers stood on open nets, which the timed
clock switch run found unannotated. The flow now removes buffers without
loads after stitching and after the SRAM clock move.

Attempt 11 showed how thin the read still was. The repairs' moves had
drawn the queue SRAM's read registers 190 to 220 um sideways and 100 um up
from the data pins, so each read crossed about 300 um through two
inverters. From placement attempt 7 on, the read registers are held where
global placement legalized them. The queue read then had +0.118 ns in
attempt 12 and the profile read +0.138 ns.

Attempt 15 held every pin of both levels at its shape in release 1.2's
abstract (run 050_grade_place, attempt 10). The partition's global route
then left one Metal2 edge at its south pin gap one track over, with free
tracks beyond the 65% kept back, and keeps back 60% since.

4. Result
=========

The table gives the flow's own figures of attempt 16 for both levels, on
extracted wires, setup and tree at the slow corner and hold at the fast
one (``10_finish.metrics``). Sign-off's figures of the same layouts are in
run 052_grade_signoff.

====================== ============ ============
Figure                 seq_plane    seq_top
====================== ============ ============
Setup slack            +0.180 ns    +0.127 ns
Hold slack             +0.076 ns    +0.109 ns
DRC markers            0            0
Antenna violations     0            0
====================== ============ ============
