.. ==========================================================================
.. 017_top_sense_hold.rst : hold of the array inputs at the top
.. ==========================================================================

=============================================
Run 017_top_sense_hold: top, array input hold
=============================================

The cts stage of run 012_top_flat_timing put about 2,000 hold buffers on the
``pl<p>_sense`` inputs. These inputs change at the top's mean clock arrival
(input ``-min`` 0) and reach the partitions' sense registers through the
partition's own input cell alone. The top was placed and stitched on the
finished partition's views, without port buffers on the array ports at that
point, and its trees were built by the tree script as it then stood
(builder's partition trunk, balance at the slow corner). The hold of every
sense input was then read before any repair, once on the partition's timing
view and once flat, with the finished partition's netlist and extraction
under all four instances.

The view reads the partition's tree correctly. Its hold arc at ``sense``
is 0.44 to 0.55 ns after the ``clk`` pin at the slow corner, with the
partition's own tree in it, and the timer adds only the top's path to the
``clk`` pin. The two readings agreed within 0.03 ns, the rest being the
reference of the input delay: the top's 1,058 registers on the view, and all
8,838 core registers in the flat session. The hold is real and thin at the
fast corner:

.. code-block:: text

   Startpoint: pl0_sense[79] (input port clocked by osc_fast)
   Endpoint: u_plane0/u_if.g_sense[1].captured_q[15]$_DFF_P_
                            0.892    0.892   clock network delay (propagated)
                            0.000    0.892 v input external delay
     0.101    0.996 v u_plane0/input1985/X (sg13g2_dlygate4sd1_1)
                            1.031    1.031   clock network delay (propagated)
                           -0.096    0.985   library hold time
                                     0.011   slack (MET)

The partition closed the same path with +0.089 ns at its own mean arrival
(run 009_plane_route, +0.088 ns at sign-off in run 016_plane_signoff). At the
top it lost that margin for four reasons, each measured flat:

* The top trunk was balanced at the slow corner only. The mean clock arrival
  of the top's registers was 2.039 ns against 1.992 to 2.055 ns for the
  partitions' registers at the slow corner, but 0.904 ns against 0.909 to
  0.968 ns at the fast corner.
* The tree builder's partition trunk gave ``u_plane3`` its clock 0.063 ns
  (slow) and 0.059 ns (fast) before ``u_plane0``. Its leaf buffers stood
  62 um from one ``clk`` pin and 212 um from another, and the chain to
  ``u_plane0`` ran 684 um from its branch. Because the spread is of wire, it
  does not scale with the corner.
* The 5% derates act on about 0.8 ns of the top's own clock paths at the fast
  corner, on both the reference and the capture side, which costs some
  0.08 ns that the partition's margin had to absorb.
* The stage repairs hold to a margin of 0.1 ns on placement estimates, under
  which every sense input lay. That margin is set for the SRAM inputs.

The drive outputs mirror the sense inputs: they count from the same mean
arrival with an output ``-min`` of 0, and the partition closed them with
0.13 ns at the fast corner. A later top helps the sense inputs and hurts the
drive outputs, so the two share one window of about 0.2 ns at the fast
corner. The limit stays as written (input ``-min`` 0.0).

The fixes went into run 018_top_route. The partition trunk is an H of
buffers with equal cells and wires to every ``clk`` pin. The top trunk's
delay is chosen by the worst sense and drive hold at the fast corner,
measured on trial global routes. The array nets, from each port through its
buffer to the partition pin, are kept from repair, and their hold is
checked by the tree script, the flat timing and sign-off. The array ports
also got port buffers in a band of rows over the partitions, for sign-off's
electrical check (run 019_top_signoff_timing). The figures before and after
are compared below.

=================================== ====================== ======================
Figure                              Trial tree, no repair  018_top_route, final
=================================== ====================== ======================
Sense hold, fast, on the view       -0.004 ns              +0.114 ns
Sense hold, fast, flat              +0.011 ns              +0.074 ns
Drive hold, fast, on the view       not read               +0.096 ns
Partitions' insertion spread, slow  0.067 ns               0.017 ns
Partitions' insertion spread, fast  0.061 ns               0.008 ns
Hold buffers on sense inputs        about 2,000 (run 012)  0
=================================== ====================== ======================

Before the array nets were kept from repair, run 018_top_route's own cts and
global route stages still put 1,996 buffers in front of the sense ports'
buffers, with 1,347 more behind those, because the sense slack read 0.06 ns
on placement estimates at the fast corner against 0.095 ns on trial routes.
All hold buffers of the top then came to 4,600, against 607 in the final
layout. The figures of the trial tree come from sessions outside the flow
that loaded the stitched database and sourced the tree script as the cts
stage does.
