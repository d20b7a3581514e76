.. ==========================================================================
.. 059_power_layout.rst : layouts of release 2.1 with the new clock gates
.. ==========================================================================

===========================================================
Run 059_power_layout: release 2.1 from placement to routing
===========================================================

The nine clock gates of the specification's section 12 went into the
partition's RTL, and both levels were laid out again in release 2.0's
outlines with its pins held. Each attempt started from the stage whose
inputs had changed. Timing figures are the flow's own on extracted wires
(setup at the slow corner, hold at the fast one, ``10_finish.metrics``)
unless sign-off is named. Sign-off's slack check alone
(``--only slack,clocks``) was run on the top between attempts.

1. Power at placement
=====================

The flow's estimate (run 056_power_estimate) was taken on the placed
partition of attempt P2 and on the placed top of attempt T11, against the
same estimate of release 2.0's placements. The table gives it by kind, in
mW at the typical corner on the workload's activity.

============================== ========= ========= ========= =========
Kind                           Partition Partition Top       Top
                               2.0       2.1       2.0       2.1
============================== ========= ========= ========= =========
Registers                      6.150     3.627     7.013     7.016
Clock gates, tree and nets     2.706     1.702     3.809     3.780
Logic and added cells          0.174     0.161     2.367     2.381
SRAMs                          0.244     0.244     0.131     0.131
Own cells                      9.276     5.736     13.32     13.34
Level with four partitions     9.276     5.736     50.43     36.28
============================== ========= ========= ========= =========

The estimate met both goals at placement with room, so the trees were
built. Placed setup slack at the slow corner was +0.311 ns in the
partition (release 2.0: +0.310 ns) and the top's placement is release
2.0's flow on the new views. The partition's starting utilization is
51.57%, against 52.10% in release 2.0, since the hold muxes that the gates
replace are gone (7,514 synthesized cells, 7,851 before).

2. Attempts
===========

The partition took two attempts (P) and the top eleven (T). Each row gives
the change and what it led to.

==== ========================================================= ==============================================================
No.  Change                                                    Result
==== ========================================================= ==============================================================
P1   Nine clock gates in the partition's RTL                   Routed, setup +0.277 ns, hold +0.089 ns; sign-off power
                                                               6.10 mW, but its bench failed in every run (section 3)
P2   The gates stay open while the reset is asserted           Routed, setup +0.260 ns, hold +0.081 ns; sign-off passes
                                                               all but the record check (run 060_power_signoff)
T1   Release 2.0's flow, on the views of P1                    Routed, setup +0.089 ns, hold +0.106 ns (not signed off)
T2   Views of P2                                               Tree stage stopped: one partition clocked 2 ns late
T3   Partition trunk held at its places                        Tree stage stopped: a held repeater under a partial
                                                               placement blockage (DPL-0033)
T4   Held cells kept out of every blockage but soft ones       Tree stage stopped: no free place within 20 um of a
                                                               repeater in the south pin gap's mouth
T5   Trunk cells may move 40 um along the trunk                Routed, setup -0.039 ns (queue SRAM read), core skew 0.685 ns
T6   SRAM clocked no later than its earliest read register     Routed, setup -0.014 ns; sign-off -0.024 ns on a register
                                                               file link to the east partition
T7   Repair after routing allowed more area per step           No change (the repair still stopped), taken back
T8   SRAMs clocked 0.3 ns ahead of their first read register   Tree stage stopped: core skew 0.884 ns, over 0.7 ns
T9   Slew margin of 70% in every repair from the tree on       Tree stage stopped: 2,593 buffers and 9,940 cells resized,
                                                               core skew 0.816 ns; taken back
T10  Weak buffers on paths under the margin sized up after     Sign-off -0.005 ns on the queue SRAM's read
     routing (6 cells)
T11  The SRAM's new clock driver sized to 8                    Routed, setup +0.110 ns, hold +0.110 ns, core skew 0.651 ns
==== ========================================================= ==============================================================

3. Causes and fixes
===================

Gates and reset (P1). Sign-off's bench starts with the reset already low,
so an asynchronous reset gives no falling edge, and registers behind a
closed gate saw no clock edge in reset either. They kept their random
start, and the fail-bit counter's first-unit assertion failed at 398 ns
in all twelve runs::

   [398000] %Error: seq_fbc.sv:316: Assertion failed in
   seq_top_tb.dut.u_plane0.u_fbc.a_first_unit

Each new gate in front of registers with a reset now takes ``~rst_n``
into its enable, so that the reset synchronizer's clock edges reach them.
The bench then passed 15 of 15 items.

Partition trunk (T2 to T5). With the new views the top's placement
filled the strip's top row near the second partition's clock pin with
repair buffers. ``insert_buffer`` then put that leaf buffer of the
partition trunk at (1300.3, 937.4) um, north of the partitions, and the
pin took its clock 2 ns after the others (slew 0.838 ns). The trunk cells
now take the free row place nearest their point on the H and are held
there until the trees are built. The gap mouth's partial blockage covers
the trunk's row for 120 um, so a held cell may move up to 40 um and never
stands under a blockage that is not soft.

Queue SRAM read (T5 to T11). The tree stage moved the SRAM's clock pin
up while it was later than its read registers' mean. After routing it
stood 0.35 ns behind its earliest read register, and the read missed by
0.039 ns. Compared with the earliest register, the pin moved one level up.
The net it joined was driven by a size-2 buffer, whose edge reached the
macro in 0.31 ns, and sign-off read -0.005 ns. That driver is now a size-8
buffer, and the SRAM is clocked 0.1 ns earlier (2.652 ns at the tree
stage, its first read register at 2.926 ns). Two levels up (T8) cost the
core skew, since the SRAMs are among the tree's sinks.

Weak strip buffers (T6, T10). Sign-off's worst path at T6::

   u_regfile.ldd0[10]$_DFFE_PP0P_/Q
   rebuffer1734/X (sg13g2_buf_1)  163 fF  slew 1.029  0.851 ns
   rebuffer1733/X (sg13g2_buf_1)  172 fF  slew 1.082  1.169 ns
   rebuffer1736/X (sg13g2_buf_2)  372 fF  slew 1.167  1.003 ns
   rebuffer25975/X (sg13g2_buf_2) 206 fF  slew 0.662  1.339 ns
   u_plane3/cfg_wdata[10]                    slack -0.0238 ns

The flow read the same path at +0.038 ns. Of 493 size-1 and size-2
buffers and inverters with edges over 0.75 ns, 16 were on paths under the
0.3 ns route margin. The repair after routing stopped at the SRAM read it
could not mend, and more area per step (T7) did not change that. A slew
margin for every repair (T9) changed 12,000 cells and the tree's skew, so
it was taken back. After routing, such buffers on paths under the margin
now take size 4 (6 at T10, 2 at T11).

4. Not run or not judged
========================

The estimate at placement was not run on the partition of P1. Attempts
T1 and T6 were not given a full sign-off. The before-and-after table by
kind on the routed layouts is in run 060_power_signoff.
