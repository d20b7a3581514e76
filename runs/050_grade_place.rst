.. ==========================================================================
.. 050_grade_place.rst : both levels placed at 6.25 ns
.. ==========================================================================

==============================================
Run 050_grade_place: both levels at placement
==============================================

Both levels were synthesized at 6.25 ns and placed in the release 1.2
outlines, with scan flops, clock gates, the 5% derate and the setup
uncertainty in, at the slow corner with ideal clocks. The aim was a placed
worst slack within 5% of the period (-0.3125 ns) before the clock tree.
Each attempt below changed one cause found in the paths of an earlier one.
Figures are those of the stage's own report (``5_place.slack.rpt``) and of
``make seq_top-path-classes`` and ``make seq_plane-path-classes`` at
``5_place``.

1. Attempts
===========

The table lists the top's placed setup slack in each attempt.

=== ============================================================ ========= ============================
No. Change                                                       Top slack Worst class
=== ============================================================ ========= ============================
1   Release 1.2 flow, no setup repair before the clock tree      -1.494    SRAM reads and links
2   Setup repair on the placed wires                             -0.248    Profile and queue SRAM reads
3   Partition latency set on its clock pins                      discarded none, counted twice
4   SRAM read registers held over their pins in global placement -0.672    Bus out (dclk)
5   Attempt 4 again from a clean build                           -0.672    Bus out (dclk)
6   Repair buffers that drive cells outside their zone freed     +0.121    Queue SRAM read
7   SRAM read registers held at their pins for the whole flow    -1.033    Register file
8   Only repair buffers placed outside their zone freed          -0.731    Plane to top links
9   No cell sized down by the placement repair                   +0.172    Profile SRAM read
10  Every pin held at its shape in release 1.2's abstract        +0.123    Arbiter registers
=== ============================================================ ========= ============================

Attempt 3 was wrong in principle. With ideal clocks the timer reads the
partition's internal clock latency from its timing view on both ends of a
path, so an added latency on the pin counts it twice. It was removed
before any later attempt, and its figures were not kept.

2. Cause of the bus out miss
============================

In attempts 4 and 5 every class inside the core clock passed (profile read
+0.166 ns, queue read +0.122 ns, SRAM address +0.526 ns, pump decision
+0.162 ns, register file +0.191 ns). The one miss was
``u_buspipe.out_data[54]`` to ``bus_out_data[54]`` at -0.672 ns, a path of
3 mm with a buffer of size 2 driving 0.454 pF through 1.688 ns.

.. code-block:: text

   rebuffer6804/X (sg13g2_buf_4)      0.350 pF   0.502   2.530
   rebuffer874/X (sg13g2_buf_2)       0.454 pF   1.688   4.218
   rebuffer6805/X (sg13g2_buf_4)      0.080 pF   1.779   5.997

``rebuffer874`` sat at x = 302 um, while the pins it joins were at 2,090
and 2,625 um. Repair places a new buffer into the group of the cell beside
which it is inserted, and the legalizer then pulled 238 such buffers into
the dclk zone (x up to 304.8 um) or the register file zone. The detailed
placement after repair moved cells by up to 2,190 um and raised the wire
length by 11%, and 422 buffers ended more than 100 um outside the box of
the pins they join.

The fix, ``free_repair_buffers`` in the flow's common procedures, runs
before every legalization that follows a repair. In attempt 6 it took a
buffer, inverter or delay cell out of its group when it drove a cell of
another group or a port, and freed 239 buffers. The zones keep other cells
out, so a freed buffer that stood inside the register file zone was then
pushed out of it. Since attempt 8 a buffer leaves its group only when
repair placed it outside the zone.

3. Later attempts
=================

Attempt 6 met the aim at placement, and its routed top met 6.25 ns by
+0.006 ns only (run 051_grade_layout). The queue SRAM's read registers had
been drawn 190 to 220 um sideways and 100 um up from their data pins by
the repairs' moves along the links that they feed. Attempt 7 holds them
where global placement legalized them, for the rest of the flow. Its
routed top gained 0.11 ns, but at placement the closing pass of the setup
repair sized 2,245 cells down for area and 3,578 up, and took the repair's
own figure from +0.010 to -0.819 ns.

.. code-block:: text

        26fx |  0 |  5779 |  0 | 0 | 398 | +0.9% |  0.010 | -31.9 | 132 | u_pumparb.headroom[16]
       final |  0 |  5823 | 66 | 0 | 398 | +0.9% | -0.819 | -15.1 |  45 | u_pumparb.release_q[14]

Attempt 8 changed the freeing rule alone and placed at -0.731 ns. Attempt
9 keeps every cell at least its size during the placement repair, since
the strip's rows are about a third full and area is not short there. It
placed both levels within the aim. Attempt 10 holds every pin at its
shape in release 1.2's abstract (run 051_grade_layout), which the pin
placer had moved for the new netlist. It placed the partition at +0.310 ns
and the top at +0.123 ns, and the released layouts start from it. The
class figures below are those of attempt 9; in attempt 10 the top's worst
class is the arbiter's registers (+0.123 ns) and the partition's the
microcode read (+0.310 ns).

4. Result of attempt 9
======================

The placed slack of each class at the slow corner is given below.

========================== ========== ========================== ==========
Top class                  Slack      Partition class            Slack
========================== ========== ========================== ==========
Profile SRAM read          +0.172     Microcode SRAM read        +0.312
Queue SRAM read            +0.225     Trim SRAM read             +0.449
SRAM inputs                +0.839     SRAM inputs                +4.754
Pump decision              +0.295     Engine decode              +1.344
Register file              +0.679     Lane counting and totals   +1.178
Top to plane links         +0.933     Link inputs                +1.772
Plane to top links         +0.603     Status outputs             +1.505
Pump outputs               +1.673     Pump link outputs          +0.601
Bus out                    +3.043     Array outputs              +2.385
Mux hand-back, 1.5 ns      +0.904     Core reset                 +5.584
Worst of the level         +0.172     Worst of the level         +0.312
========================== ========== ========================== ==========

Both levels were within 5% of the period. The partition's starting
utilization is 52.10%, against 51.92% in release 1.2, in the same
outline. Hold at placement (-0.426 ns at the top, -0.494 ns in the
partition) is left to the later stages' repair, as in release 1.2.

5. Not done
===========

The detailed placement after global placement still moves a few cells by
up to 275 um, most of them beside the register file zone, whose rows keep
other cells out. The slack was positive, and the moves were not traced
further. The placement stage also moves a synchronizer's second stage
900 um to its first, as the flow has done since release 1.0.
