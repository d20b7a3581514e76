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
Each attempt below changed one cause found in the paths of the one before.
Figures are those of the stage's own report (``5_place.slack.rpt``) and of
``make seq_top-path-classes`` and ``make seq_plane-path-classes`` at
``5_place``.

1. Attempts
===========

The table lists the top's placed setup slack in each attempt.

=== ================================================================= ========= ===================================
No. Change                                                            Top slack Worst class
=== ================================================================= ========= ===================================
1   Release 1.2 flow, no setup repair before the clock tree           -1.494    SRAM reads and links
2   Setup repair on the placed wires (``repair_timing -setup``)        -0.248    Profile and queue SRAM reads
3   Partition latency added to its clock pins by ``set_clock_latency`` discarded  none (the timer already takes it)
4   SRAM read registers held over the SRAMs' data pins through        -0.672    Bus out (dclk)
    global placement
5   Attempt 4 again from a clean build                                -0.672    Bus out (dclk)
6   Repair buffers freed from the dclk and register file zones        +0.121    Queue SRAM read
=== ================================================================= ========= ===================================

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

The fix, ``free_repair_buffers`` in the flow's common procedures, takes a
buffer, inverter or delay cell out of its group when it drives a cell of
another group or a port, and runs before every legalization that follows a
repair. Attempt 6 freed 239 buffers. The placer's own clock buffers that
feed only the register file zone keep their group.

3. Result of attempt 6
======================

The placed slack of each class at the slow corner is given below.

========================== ========== ========================== ==========
Top class                  Slack      Partition class            Slack
========================== ========== ========================== ==========
Profile SRAM read          +0.166     Microcode SRAM read        +0.312
Queue SRAM read            +0.121     Trim SRAM read             +0.449
SRAM inputs                +0.588     SRAM inputs                +4.753
Pump decision              +0.164     Engine decode              +1.349
Register file              +0.251     Lane counting and totals   +1.289
Top to plane links         +1.155     Link inputs                +1.772
Plane to top links         +0.588     Status outputs             +1.505
Pump outputs               +1.430     Pump link outputs          +0.601
Bus out                    +1.737     Array outputs              +2.385
Mux hand-back, 1.5 ns      +0.824     Core reset                 +5.395
Worst of the level         +0.121     Worst of the level         +0.312
========================== ========== ========================== ==========

Both levels were within 5% of the period, so the clock tree and routing
started from this placement (run 051_grade_layout). The partition's
starting utilization is 52.10%, against 51.92% in release 1.2, in the same
outline. Hold at placement (-0.486 ns at the top, -0.494 ns in the
partition) is left to the later stages' repair, as in release 1.2.

4. Not done
===========

The detailed placement of attempt 6 still moved one cell by 515 um and
raised the wire length by 8%. Its slack was positive, and the cause was
not traced.
