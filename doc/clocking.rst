.. ==========================================================================
.. clocking.rst : clock trees of the top and flat clock timing
.. ==========================================================================

========================================
Array Operation Sequencer: Clock Trees
========================================

1. Clock structure
==================

The core clock enters at ``osc_fast`` or ``osc_lp`` on the south edge and
passes the glitch-free mux ``u_clkmux``, which has one AND gate per
oscillator (``u_gate_fast``, ``u_gate_lp``) and the OR gate ``u_merge``. The
test mux ``u_core_testmux`` follows and selects ``scan_clk`` while
``test_mode`` is 1. Its output ``u_core_testmux.u_mux/X`` is the root of the
core tree, which two buffers split next to the test mux. The partition
trunk is an H of buffers that reaches the ``clk`` pin in the middle of each
partition's south edge, and each partition clocks its own registers and
SRAMs by its own tree behind that pin. The top tree passes a few delay
stages and then fans out to the top's own registers, clock gates and both
strip SRAMs. dclk enters on the west edge and passes its own test mux
``u_dclk_testmux`` into a tree that stays in the dclk zone. The mux's
flip-flops, 12 on the osc_fast side and 5 on the osc_lp side since ECO 1,
are clocked from their oscillator through an inverter or a buffer and
belong to no tree.

The trees of the final layout are listed below, with the counts of run
018_top_route.

================ =============================== ========================================== ========
Tree             Root                            Sinks                                      Count
================ =============================== ========================================== ========
Partition trunk  ``clk_part_root*`` (buffer)     ``u_plane0`` to ``u_plane3`` ``clk``       4
Partition tree   ``clk`` pin of each partition   registers and SRAMs of the partition       1,945
Top tree         ``clk_top_root*`` (buffer)      839 registers, 217 registers behind 7      1,058
                                                 clock gates, 2 SRAMs
dclk             ``u_dclk_testmux.u_mux/X``      register port dclk side, bus pipeline      202
Mux flip-flops   ``osc_fast``, ``osc_lp`` ports  12 and 5 since ECO 1, through an inverter  17
                                                 or a buffer
================ =============================== ========================================== ========

The core clock thus reaches 8,838 register and SRAM clock pins in the flat
design (run 018_top_route). In scan_shift ``scan_clk`` reaches both test
muxes and drives the core and dclk trees, while the mux flip-flops stay on
the oscillators. The trial tree of runs 011_top_clock_tree and
012_top_flat_timing had the tree builder's partition trunk and is not
described here.

2. Targets and budgets
======================

The targets are the specification's (*Array Operation Sequencer:
Specification*, section 9) and hold in func_fast and func_lp at every
corner. They are listed below.

=========================================== =========== =====================================
Figure                                      Target      Over
=========================================== =========== =====================================
Core insertion from the ``osc_fast`` port   5.1 ns      every register and SRAM of the four
                                                        partitions and the top
Core skew                                   0.7 ns      the same sinks
dclk insertion                              2.7 ns      every dclk register
dclk skew                                   0.6 ns      the same sinks
Fanout of a clock net                       8           every net from the clock ports to
                                                        the register clock pins
=========================================== =========== =====================================

The core skew is split as 0.3 ns inside a partition, 0.15 ns between the
partition pins and the top's sinks and 0.25 ns for OCV. The partition's own
tree is budgeted at 1.5 ns of insertion (design review finding R12), which
leaves 3.6 ns of the 5.1 ns to the top from the port to the partition pins.
The finished partition's tree has 1.067 ns of insertion at the slow corner
without derates (run 009_plane_route). At the top, the mux and the test mux
take about 0.50 ns at the slow corner, and the partition pins are reached
at 1.899 ns on placement estimates (run 018_top_route), so that share of
the budget holds with 1.7 ns to spare.

Insertion is the latest late arrival over the sinks. Skew is the latest late
arrival less the earliest early arrival, less the difference of late and
early arrival at the tree's root pin (``u_core_testmux.u_mux/X`` or
``u_dclk_testmux.u_mux/X``). Both figures carry the 5% derates of the
constraints, so the skew holds the OCV of every path below the root.

3. Core tree
============

The top's trees are built by ``flow/seq_top/cts.tcl``, which the cts stage
(``flow/cts.tcl``) sources after scan stitching, with the slow and fast
corners and the func_fast constraints loaded. The script ends with the
trees built, the top tree's delay chosen and the placement legal. The stage
then repairs timing (section 3.5).

3.1 Oscillator mux
------------------

The mux's flip-flops are clocked by their own oscillator, on the falling
edge through an inverter that synthesis added, or on the rising edge
through the clock buffer ``u_buf_fast`` or ``u_buf_lp``. They are kept out
of every tree and placed beside their AND gate (design review finding S1).
If they were balanced with the core tree, an enable would change about
2 ns after the falling edge at its gate and could cut the next high phase.
The tree script therefore moved each flip-flop of release 1.1 and its
inverter onto its gate and legalized, and marked the oscillator nets and
the inverter outputs dont_touch so that no later repair buffers them. The
tree builder is given only the nets behind the test muxes, so it never sees
the oscillator nets. The constraints clock the mux flip-flops by their own
oscillator in every mode, scan_shift included (*Array Operation Sequencer:
Constraints*, section 1.1).

Since ECO 1 the osc_fast side alone decides which side may run, and hands
the clock to osc_lp by a four-phase handshake. Its flip-flops are listed
below.

===================== ======== ====== ===================================================
Flip-flop             Clock    Edge   Function
===================== ======== ====== ===================================================
``fast_rst_meta``     osc_fast fall   ``rst_n``, first stage
``fast_rst_sync``     osc_fast fall   ``rst_n``, second stage
``fast_may_give``     osc_fast fall   Cleared by ``rst_n`` at once, set from
                                      ``fast_rst_sync``; a new hand-over needs it
``fast_sel_meta``     osc_fast fall   ``osc_sel_lp``, first stage
``fast_sel_seen``     osc_fast rise   ``osc_sel_lp``, second stage
``fast_lp_meta``      osc_fast fall   ``lp_en``, first stage
``fast_lp_seen``      osc_fast rise   ``lp_en``, second stage
``fast_ready_meta``   osc_fast fall   ``lp_rst_sync``, first stage
``fast_ready_seen``   osc_fast rise   ``lp_rst_sync``, second stage
``fast_give``         osc_fast fall   Hand-over to osc_lp
``fast_en``           osc_fast fall   osc_fast enable
``fast_quiet``        osc_fast fall   ``~fast_en & ~fast_en_next``
``lp_rst_meta``       osc_lp   fall   ``rst_n``, first stage
``lp_rst_sync``       osc_lp   fall   ``rst_n``, second stage
``lp_give_meta``      osc_lp   rise   ``fast_give``, first stage
``lp_en``             osc_lp   fall   ``lp_rst_sync & lp_give_meta``, the osc_lp enable
``lp_quiet``          osc_lp   rise   ``~lp_en``
===================== ======== ====== ===================================================

``fast_give`` is set with the select seen at 1, ``lp_en`` seen at 0, the
osc_lp side out of reset and ``fast_may_give`` set, at the same edge at
which ``fast_en`` clears. Outside reset it is withdrawn only with the
select seen at 0 and ``lp_en`` seen at 1, and in reset at once. ``fast_en``
is ``fast_rst_sync & ~fast_sel_seen & ~fast_give & ~fast_lp_seen``. The
core reset input is ``rst_n | ~(fast_quiet & lp_quiet & ~lp_en)``, whose
inputs never change on the same edge.

``lp_en`` can rise only within two osc_lp edges of ``fast_give`` being 1.
Outside reset ``fast_give`` falls only after ``lp_en`` has been seen set, so
``lp_en`` is then set and stays set until it falls for good, and
``fast_en`` rises only after ``lp_en`` is seen at 0 after that. In reset
``fast_give`` falls at once, and the osc_lp side's own synchronizer holds
``lp_en`` at 0 for the rest of a reset of at least six osc_lp periods. The
two enables are therefore never set together, for any ratio of the periods.

The first stages on the falling edge give their second stages half an
osc_fast period to resolve, and the osc_lp side half an osc_lp period. The
half-period paths from the second stages to ``fast_give`` and ``fast_en``
are timed. After ``lp_en`` rises, ``fast_give`` must be withdrawn before
the next rising osc_lp edge, 20 ns later, or osc_lp runs one more period.
The round trip takes at most two osc_fast periods and both crossings, each
held to 1.5 ns by the ECO's constraints, which leaves about 4.2 ns after
setup and the skew between the oscillators at 6.25 ns, with osc_lp's low
phase at 20 ns (2.4 ns at 7.142 ns). Section 8.1 gives the figure at other
low phases. The switch times with osc_fast at 6.25 ns and osc_lp at 40 ns,
before gate delays, are listed below.

=============================================== ===========================================
Sequence                                        Worst case
=============================================== ===========================================
Switch to osc_lp, restart                       2 T_fast to ``fast_give``, T_lp to its
                                                rising edge, T_lp / 2 to ``lp_en`` and
                                                T_lp / 2 to the first rise: 92.5 ns
Switch to osc_fast, restart                     2 T_fast to the withdrawal, 1.5 T_lp to the
                                                fall of ``lp_en``, 2.5 T_fast to the first
                                                rise: 88.1 ns
Select back just after the hand-over            T_fast to ``fast_give``, 1.5 T_lp to
                                                ``lp_en``, T_lp to its fall, 2.5 T_fast to
                                                the first rise: about 122 ns
``rst_n`` rise to restart, osc_fast / osc_lp    3.5 T_fast (21.9 ns) / 3.5 T_lp (140 ns)
=============================================== ===========================================

In run 018_top_route the ``osc_fast`` flip-flops were clocked 0.160 ns after
the oscillator's falling edge at the slow corner and 0.070 ns at the fast
one, and the ``osc_lp`` flip-flops 0.150 ns and 0.066 ns, against the
script's limit of 0.25 ns. The ECO stage checks every mux flip-flop's clock
and its distance from its gate, at most 30 um for the flip-flops of release
1.1, both enables among them, and 60 um for the new ones, and that the
oscillator nets drive only the gate, inverters, buffers and diodes (run
047_eco1_layout).

The gating checks on both AND gates stay timed in each functional mode,
because the constraints stop the unused oscillator at its AND gate output
and not at the enable. The flat timing reports these checks (section 5.2).

3.2 Root split and partition trunk
----------------------------------

The root net is split by two ``sg13g2_buf_8`` cells next to the test mux,
``clk_part_root`` for the four partition pins and ``clk_top_root`` for every
other core sink. The partition trunk is then built as an H in the top row of
the strip, of ``sg13g2_buf_8`` cells: one at the middle of the four ``clk``
pins, one at the middle of each pair and one below each pin, with
repeaters so that no wire is longer than 210 um. Every pin sees the same
cells and wire lengths, and the trunk's delay is mostly that of cells, so
it scales with the corner like the top tree does. The trunk's cells and
nets are kept dont_touch. The trunk has 19 buffers, ``clk_part_root``
included, and the four partition copies' flat insertion lies within
0.017 ns of each other at the slow corner and 0.008 ns at the fast one (run
018_top_route). The tree builder's trunk of the trial tree had given
``u_plane3`` its clock 0.063 ns before ``u_plane0`` (run
017_top_sense_hold).

3.3 Top and dclk trees
----------------------

The tree builder runs twice. The first pass builds the branches behind the
clock gates of the top tree and of dclk. The second builds the top tree
from ``clk_top_root`` and the dclk tree from its test mux, and counts the
time behind each gate, so that the gated registers are balanced against
the rest. Both passes cluster at most 8 sinks, and the skew bound of
0.10 ns is an option of the tree builder set in the tool set-up
(``tools/``). In run 018_top_route the first pass built eight gated
branches, seven on the top tree and one on dclk, and no clock net of the
329 from the clock ports to the register pins drove more than 8 pins.

3.4 Balance to the partition
----------------------------

The top's sinks must arrive together with the partitions' registers, that
is one partition tree after the partition pins. The script reads that
latency at each corner from the ``max_clock_tree_path`` table of that
corner's partition view, at the largest slew of the four partition pins.
The views of the finished partition gave 0.977 ns at 0.066 ns of slew at
the slow corner and 0.423 ns at 0.029 ns at the fast one (run
018_top_route). A view written before the partition has a tree gives 0,
and the budget of 1.5 ns is used instead (``PARTITION_TREE_BUDGET``).

The delay in front of ``clk_top_root`` is chosen by the array ports, whose
nets reach the partition pins through their port buffer alone. The sense
inputs change at the top's mean clock arrival (input ``-min`` 0), so they
need the top's sinks no earlier than the partitions' sense registers. The
drive outputs count from the same mean (output ``-min`` 0), so they need
the top's sinks no later than the drive registers. The window between the
two is narrowest at the fast corner. The script reads the worst sense and
drive hold slack at both corners on a trial global route, with the
constraints read again at the present tree, and adds delay cells
(``sg13g2_dlygate4sd3_1``) and then buffers (``sg13g2_buf_2``) in front of
``clk_top_root`` until the sense slack at the fast corner reaches the drive
slack. A delay cell that passes the middle of the window is taken out
again and the finer buffer goes on. The last buffer stays only if it
leaves the two slacks closer than before. Each stage is measured on a new
trial route.

The script then compares, at each corner, the mean late arrival of the
top's sinks with the mean arrival of the partition pins plus the view's
latency. It stops the stage if the two differ by more than 0.15 ns at
either corner, or if an array port is left with negative hold slack. The
tree script's figures of run 018_top_route, on trial routes, are given
below.

========================================== ================ ================
Figure (ns)                                Before the delay After the delay
========================================== ================ ================
Delay stages                               0                6
Sense hold, slow / fast                    -0.683 / -0.322  +0.322 / +0.111
Drive hold, slow / fast                    +1.456 / +0.565  +0.366 / +0.101
Top sinks after the partitions, slow       not read         0.081
Top sinks after the partitions, fast       not read         0.047
========================================== ================ ================

The six stages are one ``sg13g2_dlygate4sd3_1`` and five ``sg13g2_buf_2``
(run 018_top_route). The delay stages and ``clk_top_root`` are kept
dont_touch. Data arrivals that the mux enables carry into the tree are left
out of every figure.

3.5 Array nets and hold repair
------------------------------

The array nets, from each port through its buffer to the partition pin, are
kept dont_touch once the delay is set (4,864 nets in run 018_top_route), so
that no repair pads them and their hold is that of the balance. The trial
tree was balanced at the slow corner alone and left the sense inputs with
+0.011 ns of flat hold at the fast corner before repair, and the cts stage
of run 012_top_flat_timing put about 2,000 hold buffers on them (run
017_top_sense_hold). The H trunk, the delay chosen at the fast corner and
the kept array nets came out of that run.

After the script the cts stage reads the constraints again, because the
port budgets count from the mean clock arrival at the built tree, and
repairs setup and hold at both corners with the top's margins (0.4 ns for
setup, 0.1 ns for hold, the latter set for the SRAM data and address
inputs). It then reads the scan_shift constraints for a hold repair alone
and returns to func_fast. In run 018_top_route the cts stage added 170 hold
buffers in func_fast and 28 in scan_shift, and the global route stage 409
more. The final layout holds 607 hold buffers (run 018_top_route), none of
them on a sense input (run 017_top_sense_hold).

3.6 Checks
----------

The script stops the stage on any of the faults below, after writing
``7_cts.clock_groups.rpt`` with insertion and skew for each sink group at
both corners. The last column names the run in which each check was seen to
fail on a bad input.

================================================================= ============================
Fault                                                             Seen to fail (run)
================================================================= ============================
A mux flip-flop not clocked through an inverter on its port       013_flat_timing_checks
Other than five mux flip-flops on a side                          not shown
An oscillator net driving a cell other than its gate or inverters not shown
A mux flip-flop or inverter over 30 um from its gate              013_flat_timing_checks
Mux flip-flops clocked over 0.25 ns after the oscillator edge     013_flat_timing_checks
A clock net with more than 8 loads                                013_flat_timing_checks
Partition view without a clock tree path table                    013_flat_timing_checks,
                                                                  021_top_backend_checks
Array port hold off the middle of its window after 24 stages      not shown
Top sinks more than 0.15 ns off the partitions' registers         021_top_backend_checks
Array port with negative hold slack on trial routes               021_top_backend_checks
Array pin that does not reach its port through one buffer         not shown
A dclk tree cell outside the dclk zone                            not shown
================================================================= ============================

The cases of run 013_flat_timing_checks ran on the script of the trial
tree, whose mux and fanout checks are unchanged. From the cts stage on,
every stage also holds each clock to its limits at both corners
(*Array Operation Sequencer: Back End*, section 3.3).

4. dclk tree
============

The dclk tree is built in the same passes as the core tree. Its buffers,
those behind the register port's clock gate included, join the placement
group of the dclk zone, so that every later legalization keeps them in the
west zone. The script checks that the test mux and every tree cell lie in
the zone. The flat figures of run 018_top_route were the same in func_fast
and func_lp and are listed below.

=============== ============ ============ ============
Figure          Slow         Fast         Target
=============== ============ ============ ============
dclk insertion  0.971 ns     0.411 ns     2.7 ns
dclk skew       0.116 ns     0.054 ns     0.6 ns
=============== ============ ============ ============

5. Flat timing
==============

5.1 Inputs
----------

``flow/flat_timing.tcl`` links the top's netlist with the partition's
netlist under all four instances and reads the parasitics of the top and,
with ``read_spef -path``, of each partition copy. Each level is taken from
the first source below that exists.

=============================================== =================================================
Source                                          Netlist and parasitics
=============================================== =================================================
Sign-off run (``build/signoff/<level>``)        ``layout/final.v``, ``parasitics/<corner>.spef``
Finished layout                                 ``build/<level>/final.v`` and ``final.spef``,
                                                the same extraction at both corners
Latest stage database                           netlist and a SPEF estimated from placement,
                                                written by the same script
=============================================== =================================================

A placement estimate leaves out nets that are held constant, so the
estimate is made with the test inputs freed from case analysis. A net that
still has no parasitics in the flat session fails the run unless it is
constant or drives nothing.

5.2 Figures
-----------

One session runs for each mode (func_fast, func_lp) and corner (slow, fast),
with the top's constraints of that mode and propagated clocks. It writes the
figures below to ``build/flat_timing/<mode>_<corner>.txt``, with the worst
paths and the clock latencies beside them.

======================= =========================================================
Figure                  Content
======================= =========================================================
Core insertion, skew    over every register and SRAM clock pin of the core
                        clock, the mux flip-flops left out, as in section 2
Core by owner           the same for the top and for each partition copy
dclk insertion, skew    over every dclk register
Gating                  setup and hold slack of the clock-gating checks on
                        both AND gates of the mux
Setup and hold          worst and total negative slack across the hierarchy
======================= =========================================================

5.3 Judgement
-------------

``flow/flat_timing.py`` reads the four figure files and writes
``build/flat_timing/report.txt``. It fails on a missing file, a line it
cannot parse, a figure that is not a number, a clock group without sinks,
a missing gating check, an unannotated net or any figure past its target.
The make targets are listed below. ``make signoff`` runs both.

=================== ==================================================================
Target              Judges
=================== ==================================================================
``flat-timing``     clock figures, gating checks and setup and hold slack
``clock-targets``   clock figures and gating checks alone
=================== ==================================================================

``FLAT_TARGETS`` can give tighter targets (for example
``FLAT_TARGETS=core_skew_ns=0.5``) but never looser ones.

6. Measured figures
===================

The figures below come from the flat timing of the final layout of run
018_top_route, with the flow's extraction of the top and of the finished
partition under all four instances. No sign-off run of the partition
existed then, so the partition was read from its flow extraction. Every
target was met in both modes at both corners. The clock figures are given
below.

========= ======= ========= ========= ========= ========= ============
Mode      Corner  Core ins  Core skew dclk ins  dclk skew Gating slack
========= ======= ========= ========= ========= ========= ============
func_fast slow    2.929 ns  0.462 ns  0.971 ns  0.116 ns  0.451 ns
func_fast fast    1.258 ns  0.216 ns  0.411 ns  0.054 ns  0.159 ns
func_lp   slow    2.931 ns  0.462 ns  0.971 ns  0.116 ns  0.451 ns
func_lp   fast    1.258 ns  0.216 ns  0.411 ns  0.054 ns  0.159 ns
========= ======= ========= ========= ========= ========= ============

The core figures by owner in func_fast are given below (run 018_top_route).
Those of func_lp differ by less than 0.003 ns.

=========== ======= =========== =========== =========== ===========
Owner       Sinks   Ins slow    Skew slow   Ins fast    Skew fast
=========== ======= =========== =========== =========== ===========
top         1,058   2.929 ns    0.343 ns    1.258 ns    0.160 ns
u_plane0    1,945   2.802 ns    0.323 ns    1.191 ns    0.144 ns
u_plane1    1,945   2.806 ns    0.324 ns    1.193 ns    0.144 ns
u_plane2    1,945   2.789 ns    0.322 ns    1.185 ns    0.144 ns
u_plane3    1,945   2.790 ns    0.322 ns    1.186 ns    0.144 ns
=========== ======= =========== =========== =========== ===========

The top's insertion is 0.12 ns (slow) and 0.07 ns (fast) above that of the
partitions (run 018_top_route). The lowest gating slack is the hold check of
``u_gate_lp`` at the fast corner. The array ports keep +0.114 ns of hold at
the sense inputs and +0.096 ns at the drive outputs at the fast corner on
the partition's view, and the worst sense input keeps +0.074 ns in the flat
timing. The worst flat hold slack is +0.180 ns at the slow corner and
+0.069 ns at the fast one (both run 018_top_route).

The flow's own tree report after the route and finish stages gives a core
skew of 0.414 ns at the slow corner (run 018_top_route). It takes each
partition as its ``clk`` pin plus the view's clock tree path, so it does not
see the spread inside a partition, and the flat figure is the one that
holds the target. Sign-off's timing groups passed on the final layout, the
clocks check among them, with a worst setup slack of +0.347 ns and a worst
hold slack of +0.064 ns. Its check of registers on port paths found them
within 0.095 ns of the core clock's mean arrival in the functional modes
(run 019_top_signoff_timing).

Sign-off also reports a figure ``clock_skew_ns`` for the top, 2.645 ns in
run 030_fixed_mask_signoff. It is not the core skew of section 2 and no
limit file names it. It is the spread of late arrival over the register
clock pins of the main clock in func_fast at the slow corner. Its early end
is ``u_clkmux.fast_en`` at 0.133 ns, one of the five osc_fast flip-flops of
the mux that are clocked straight from the port (section 3.1), and its late
end is ``u_regfile.g_rdata[2].captured[30]`` at 2.778 ns. The other 1,088
registers of the top span 0.169 ns. The partitions' registers and the SRAMs
are not among its sinks (run 033_noticed_items).

7. Reset through the oscillator mux
===================================

7.1 Assertion delay
-------------------

The core reset is asserted in the order of the specification (*Array
Operation Sequencer: Specification*, section 5.1), and its delay follows
from the flip-flops of the running side. With ``rst_n`` falling at t0 and T
the period of the running oscillator, the next falling edge comes at t0 + d,
where 0 < d <= T. At osc_fast the edges that follow are listed below.

====== ============== ===========================================================
Edge   Time           Action on the osc_fast side
====== ============== ===========================================================
1      t0 + d         First reset synchronizer stage takes the low ``rst_n``
2      t0 + d + T     Second stage low
3      t0 + d + 2T    ``fast_en`` cleared, the output stops low
4      t0 + d + 3T    ``fast_quiet`` set, one full cycle after the enable fell
====== ============== ===========================================================

The side that is off has been quiet since its last switch, so the input of
the core reset synchronizer falls at edge 4, through the gate that combines
``rst_n`` with both quiet flags. The delay is 3T + d, above three periods
and at most four: 25.0 ns at osc_fast (6.25 ns). ``fast_may_give`` clears
at once and ``fast_give`` with the second stage, so no hand-over starts
after the fall.

At osc_lp the osc_fast side withdraws ``fast_give`` at its third falling
edge after the fall, at most three osc_fast periods (18.75 ns) later.
``lp_give_meta`` takes the withdrawal at the next rising osc_lp edge,
``lp_en`` clears at the falling edge after that, and ``lp_quiet`` sets at
the next rising edge. The delay is longest when the withdrawal comes just
after a rising osc_lp edge and the fall just after the osc_fast edge three
periods before it: two osc_lp and three osc_fast periods, 98.75 ns, before
gates. Three osc_fast periods are shorter than half an osc_lp period, so a
fall just after an osc_lp falling edge, the worst phase at 7.142 ns, gives
only one and a half osc_lp periods. The osc_lp side's own synchronizer
would clear ``lp_en`` at its third falling edge and set ``lp_quiet`` half a
period later, at most three and a half periods, which bounds the delay if
osc_fast does not run. Both stay inside the bound of four periods.

The gates add the path from the oscillator edge that sets the quiet flag.
It passes the clock inverter, the quiet flip-flop, the gate with ``rst_n``
and the asynchronous clear of ``u_core_rstsync`` to the core reset behind
the test mux, which is the input of the partitions' reset. From there it
passes the core reset network, the partition's reset port, the clear of the
partition's own synchronizer, its reset network and the clear of the drive
flip-flops to the ``pl*_drive`` ports. The timing engine of the router
measured both sides on the release layout at the slow corner, osc_fast
with the func_fast constraints and osc_lp with the func_lp constraints,
each with their derates (run 041_switch_bounds). The points of the worst
path are listed below, in ns after the oscillator edge.

============================================= ========== ==========
Point                                         osc_fast   osc_lp
============================================= ========== ==========
Oscillator port                               0.012      0.013
Quiet flip-flop clock pin                     0.145      0.140
Quiet flip-flop output                        0.519      0.525
Gate with ``rst_n``, core reset input         0.667      0.687
``u_core_rstsync`` second stage cleared       1.260      1.280
Core reset behind the test mux                1.517      1.537
``u_plane3`` reset port buffer                4.741      4.762
``u_plane3.u_rstsync`` second stage cleared   4.996      5.017
Drive flip-flop of ``u_plane3`` cleared       8.143      8.163
``pl3_drive[43]`` port                        8.606      8.626
============================================= ========== ==========

The worst drive port of the other partitions is reached earlier, after
7.228 ns (``u_plane0``), 7.912 ns and 8.496 ns at osc_fast and after
7.248 ns, 7.933 ns and 8.516 ns at osc_lp. The bounds are four periods
plus these paths, rounded up to whole nanoseconds. They are listed below
for osc_fast at 6.25 ns. The osc_lp rows do not depend on osc_fast.

========================= ============ ========== ========== ========
Quantity                  Four periods Gate path  Sum        Bound
========================= ============ ========== ========== ========
Core reset, osc_fast      25.000 ns    1.517 ns   26.517 ns  27 ns
``drive`` at 0, osc_fast  25.000 ns    8.606 ns   33.606 ns  34 ns
Core reset, osc_lp        160 ns       1.537 ns   161.537 ns 162 ns
``drive`` at 0, osc_lp    160 ns       8.626 ns   168.626 ns 169 ns
========================= ============ ========== ========== ========

The same paths on the layout of run 043_reset_assertion, where the core
reset leaves the synchronizer's third flip-flop, took 1.553 ns to the core
reset and 8.159 ns to the drive ports at osc_fast, and 1.524 ns and
8.130 ns at osc_lp, inside the same bounds.

The gate path above was measured on the release 1.1 layout, where the quiet
flags were falling-edge flip-flops. Since ECO 1 ``lp_quiet`` is clocked on
the rising osc_lp edge through ``u_buf_lp``, and the timed run of the
routed cells measures the whole delay at both corners (section 8). The
drive outputs follow the core reset by up to 7.1 ns. At 7.142 ns the same
sums gave 31 ns and 38 ns. The 30 ns stated at osc_fast before run
041_switch_bounds covered the quiet flip-flop, the clock inverter and the
gate but not the synchronizer and the test mux. The interface document
states these bounds (*Array Operation Sequencer: Interfaces*, section 6.1).
The clock switch bench judges the core reset bounds at the input of the
synchronizer (section 7.4). The top-level testbench is locked with the
drive bounds of 7.142 ns (38, 169 and 49 ns), so ``make drive-bounds``
judges its drive figures against 34, 169 and 49 ns (*Array Operation
Sequencer: Verification*, section 6.3).

The gate path counts from the oscillator edge, but ``rst_n`` reaches the
first synchronizer stage later than the oscillator reaches its clock pin.
A fall shortly before an osc_fast edge at the ports is therefore still
missed by that edge, and the whole delay can exceed four periods by more
than the gate path. The timed bench at 6.25 ns on the routed top of the
160 MHz grade measured 26.500 ns to the core reset at the slow corner,
1.500 ns above four periods, and on the routed release 1.2 top 26.738 ns.
Run 048_release_1_2 measured 30.310 ns at 7.142 ns. The rounding to 27 ns
leaves 0.500 ns on the grade's layout, and the drive bound of 34 ns rests
on the same rounding.

No core clock edge passes after the output has stopped, so the registers
that feed the SRAMs clear with the clock stopped. Until run
043_reset_assertion the output of ``u_core_rstsync`` was its second stage,
which loads ``rst_n`` through the first, and the reset then also asserted at
the second rising core clock edge after the fall while the output still
ran. Timed with the clear arcs at the slow corner, the SRAM inputs changed
up to 3.2 ns after the next core clock edge, which passed in about half of
such resets. The output is now a flip-flop after the second stage that
holds the release until the mux asserts the reset (section 7.2).

7.2 Reset during a switch
-------------------------

During a switch to osc_fast the osc_lp side clears ``lp_en`` at the osc_lp
falling edge after it has taken the withdrawal of ``fast_give``, which
stops the output, and sets ``lp_quiet`` half an osc_lp cycle later. Before
that edge the output still runs on osc_lp, and the bounds of osc_lp apply.
At the osc_fast rate ``rst_n`` falls at t0 after that edge, which came at
t0 - e with 0 < e < T_lp, and the delay is longest for a small e. The
edges that follow are listed below, with d and T_fast as in section 7.1.

============ =================== ==============================================================
Edge         Time                Action
============ =================== ==============================================================
osc_lp fall  t0 - e              ``lp_en`` cleared, the output stops low
osc_fast 1   t0 + d              First reset synchronizer stage low. ``fast_may_give`` is
                                 already clear, so ``fast_give`` cannot set again
osc_fast 2   t0 + d + T_fast     Second stage low. ``fast_en`` can still set, for one cycle
osc_fast 3   t0 + d + 2 T_fast   ``fast_en`` cleared
osc_fast 4   t0 + d + 3 T_fast   ``fast_quiet`` set, at most 25.0 ns after the fall
osc_lp rise  t0 - e + T_lp / 2   ``lp_quiet`` set, and the core reset asserts
============ =================== ==============================================================

osc_lp cannot start again, because ``fast_give`` is low and cannot set
after the fall, also when the select returns to osc_lp (design review
finding E3), and osc_fast is quiet after 4 T_fast at the latest, so no
other edge delays the reset. The core reset asserts at most half an osc_lp
period after the fall, or 4 T_fast, 25.0 ns. During a switch to osc_lp at
the osc_fast rate the osc_lp side is still quiet until it takes
``fast_give``, and the first assertion follows section 7.1. For falls before
the osc_lp side takes the clock, the figures derived below for release 1.1
hold.

The gates add the path of section 7.1 from the ``osc_lp`` edge through
``u_clkmux.lp_quiet``. The timing engine of the router measured it as
there, but with the func_fast constraints, because the rate is osc_fast.
The worst path of each partition ends after 7.249 ns (``u_plane0``),
7.932 ns, 8.516 ns and 8.625 ns (``u_plane3``), run 041_switch_bounds. The
points of the worst path are listed below, in ns after the ``osc_lp``
edge.

============================================= =======
Point                                         Time
============================================= =======
``osc_lp`` port                               0.014
``u_clkmux.lp_quiet`` clock pin               0.140
``u_clkmux.lp_quiet`` output                  0.525
Gate with ``rst_n``, core reset input         0.688
``u_core_rstsync`` second stage cleared       1.280
Core reset behind the test mux                1.538
``u_plane3`` reset port buffer                4.761
``u_plane3.u_rstsync`` second stage cleared   5.016
Drive flip-flop of ``u_plane3`` cleared       8.163
``pl3_drive[43]`` port                        8.625
============================================= =======

For these falls the core reset comes within 40 + 1.538 = 41.538 ns and
the drive outputs within 40 + 8.625 = 48.625 ns, at any osc_fast period.
The clock switch bench judges its falls during a switch with the osc_lp
enable low against 42 ns at the input of the core reset synchronizer, and
``make drive-bounds`` judges the drive figures of the testbench's
``switch`` run against 49 ns. These are limits of the benches for the falls
that they make, which come before the osc_lp side takes the clock, and not
bounds of the block.

During a switch to osc_lp the starting side can have set its first enable
flip-flop when ``rst_n`` falls. Its second enable flip-flop still sees the
reset synchronizer high for up to two edges, so the side starts after the
fall. Its quiet flag falls at the starting edge and releases the input of
the core reset, up to two osc_lp pulses pass, and the reset asserts again
one cycle after the side has stopped, up to 160 ns after the fall. Two
pulses would release a two-flop reset synchronizer that only waits for its
input, while ``rst_n`` is still low, against the release order of the
interface document. The first stage of the core reset synchronizer
therefore loads ``rst_n``, so that it releases only after ``rst_n`` rises,
however often its input rises before. Its output is a third flip-flop that
takes the second stage's release one edge later and keeps it until the
reset input asserts, so that a fall of ``rst_n`` reaches the core only
through the mux, after the output has stopped (run 043_reset_assertion).
The input of the synchronizer can still rise during such a reset, and the
bench records how often (6 to 12 times a seed in run 034_reset_release),
but the core stays in reset. Where the osc_lp side has taken ``fast_give``
before the fall, or sets its enable before the osc_fast side is quiet, the
core reset first asserts only after osc_lp has stopped, at its next falling
edge but one. A reset during a switch is therefore bounded as one at
osc_lp, by 162 ns to the core reset and 169 ns to ``drive`` (section 7.1),
which the interface document states (*Array Operation Sequencer:
Interfaces*, section 6.1). The timed run of the routed mux cells measured
up to 98.684 ns from the fall to the core reset's last assertion during a
switch at the slow corner (run 064_regport_signoff).

7.3 Width of rst_n
------------------

``rst_n`` must stay low for at least 240 ns, which covers the 160 ns of the
slowest sequence with a margin of two osc_lp periods. For a shorter pulse
the interface document promises nothing. The bench applies 32 such pulses,
of 1 to 239 ns at both rates, and records without judgement how many
asserted the core reset, the shortest that did, the longest that did not
and the shortest pulse at the core reset's input.

7.4 Bench limits
----------------

The clock switch bench holds ``seq_clkmux`` and the core reset synchronizer
``seq_rstsync``, clocked by the mux output. The rate and whether a switch is
in progress are taken at the fall of ``rst_n``: the rate from the osc_lp
enable of the mux, and the switch from the select against the oscillator
that the output last ran on, until two cycles of the new clock after its
restart (the window of CLKSTAT bit 2). The bench sees the input of the
synchronizer without gate delays and judges it against the limits below,
those of sections 7.1 and 7.2 with osc_fast at 6.25 ns. The limit during a
switch at the osc_fast rate holds for falls before the osc_lp side takes
the clock.

============================================== =================================
Quantity                                       Limit
============================================== =================================
``rst_n`` fall to core reset, osc_fast         27 ns
``rst_n`` fall to core reset, osc_lp           162 ns
The same during a switch, osc_fast             42 ns
The same during a switch, osc_lp               162 ns
Largest delay of a seed outside a switch       within 1 ns of four periods at
                                               osc_fast, and within 2.25 ns of
                                               2 T_lp + 3 T_fast (98.75 ns) at
                                               osc_lp
Second enables ``fast_en`` and ``lp_en``       never set together
Core reset input pulse                         none of no width
Core reset release                             only after ``rst_n`` rises, at
                                               the third core clock edge after
                                               the restart
Restart after ``rst_n`` rises                  23 ns at osc_fast, 181 ns at
                                               osc_lp
``rst_n`` pulse of 240 ns or more              core in reset when it ends
``clk_out`` edge before the core reset asserts none within 5.1 ns, at the input and
                                               at the output of the synchronizer
``rst_n`` pulse under 240 ns                   recorded, not judged
============================================== =================================

Every judged reset is between 240 and 640 ns long: 24 at random phase after
switches, 16 of 240 to 250 ns at both rates, 40 during switches (each way in
turn, falling 0 to 130 ns after the select changes), two after the short
pulses and eight at the worst phase, four at each rate. These fall 1 to
500 ps after an osc_fast falling edge, so that the next edge is almost a
full period away. At osc_fast the delay then comes within 0.5 ns of four
periods on every seed. At osc_lp the bench takes the osc_fast edge, of the
next 64, whose third successor, where ``fast_give`` is withdrawn, follows a
rising osc_lp edge most closely but by at least 50 ps. At 6.25 and 40 ns
the phases of the two oscillators repeat every five osc_lp periods in steps
of 1.25 ns, the largest common divisor of the periods, so that edge comes
up to 1.25 ns after the rise and the limit allows that step beside the
1 ns. A fall on an edge itself would race the synchronizer's sample and is
not used. Since ECO 1 six more resets a seed fall just after ``lp_en``
clears, with the select back to osc_lp just after the fall (design review
finding E3).

The select is also toggled back before a switch completes. Six toggles
return 5 to 60 ns after the change, and eight more (four from each
oscillator) return while the output is stopped. That window opens at the
second falling edge of the old oscillator after the change, where its
enable clears. It closes where the new side's enable sets: at the second
osc_fast falling edge after that one, or at the osc_lp falling edge that
follows the first rising osc_lp edge, one and a half osc_lp periods after
the last rising edge before the opening. A new edge at the same instant as
the opening edge still sees the old enable set and does not count. The
window lasts 20 to 60 ns towards osc_lp and 6.25 to 12.5 ns towards
osc_fast. Since ECO 1 six more toggles a seed return 0 to 7 ns after
``fast_give`` rises, and six more selects return to osc_fast just after a
reset at osc_lp (design review findings E5 and E1). The bench returns the select at a random point
inside it and counts a toggle as inside when both enables of the mux are
low at that instant. The restart runs from the toggle to the first rising
edge of the last unbroken run of the selected oscillator, and is judged
against the 160 ns of a switch. A seed fails if no toggle lands inside the
window.

8. Duty cycle and clock phases
==============================

8.1 Oscillator duty cycle
-------------------------

The constraints create ``osc_fast`` and ``osc_lp`` without a waveform, so
each rises at 0 and falls at half its period, and every timing figure of
this document assumes a duty cycle of 50%. The block keeps its timing for a
duty cycle of 45 to 55% at both oscillators, as section 8.5 shows. A duty
error moves only the falling edge. It therefore acts on the half-cycle
paths of the mux flip-flops, on the gating checks of the mux's AND gates
and on every pulse width, while a path between two rising edges keeps its
slack. The assumptions are listed below.

========== ======== ============== ========== ============= =============
Clock      Period   Constraints,   Tolerance  Phase lost at Shortest
                    rise / fall                45/55%        low phase
========== ======== ============== ========== ============= =============
osc_fast   6.25 ns  0 / 3.125 ns   45 to 55%  0.3125 ns     2.8125 ns
osc_lp     40 ns    0 / 20 ns      45 to 55%  2.0 ns        18.0 ns
========== ======== ============== ========== ============= =============

osc_lp must also keep the low phase of at least 17 ns that the interface
document asks for (*Array Operation Sequencer: Interfaces*, section 9).
After ``lp_en`` rises, the hand-back of section 3.1 takes two osc_fast
periods and two crossings of 1.5 ns, 15.5 ns of the osc_lp low phase. That
leaves about 4.2 ns at a low phase of 20 ns once setup and the skew
between the oscillators are taken off, 2.2 ns at 45% and 1.2 ns at 17 ns.

8.2 Distortion on the clock path
--------------------------------

Each cell on the clock path delays the rising and the falling edge by
different amounts, and the difference widens one phase and narrows the
other. From its port the oscillator passes its AND gate, the OR gate
``u_merge`` and the test mux to the root. The AND gate falls faster than
it rises and lengthens the low phase, while the OR gate and the test mux
fall more slowly than they rise and shorten it. The delays on the routed
release 2.0 top without derates, with the flow's extraction, are listed
below for osc_fast (run 058_clock_phase). The low phase changes by the
rise delay less the fall delay.

===================================== ============== ======= ============== =======
Stage                                 Slow, rise /   Low     Fast, rise /   Low
                                      fall (ns)      (ns)    fall (ns)      (ns)
===================================== ============== ======= ============== =======
Port net to ``u_gate_fast``           0.024 / 0.021  +0.003  0.010 / 0.009  +0.001
``u_gate_fast.u_and``, sg13g2_and2_2  0.161 / 0.131  +0.031  0.066 / 0.053  +0.013
``u_merge.u_or``, sg13g2_or2_2        0.129 / 0.201  -0.072  0.052 / 0.083  -0.031
``u_core_testmux.u_mux``,             0.177 / 0.225  -0.048  0.072 / 0.094  -0.021
sg13g2_mux2_2
Port to the root                      0.491 / 0.578  -0.087  0.200 / 0.239  -0.038
===================================== ============== ======= ============== =======

The osc_lp path has its own AND gate and enters the OR gate at its other
input, and loses 0.087 ns of its low phase at the slow corner and 0.037 ns
at the fast one. Behind the root the large buffers of the trunk and the
trees change a phase by a few picoseconds each. The delay cell in front of
``clk_top_root`` (sg13g2_dlygate4sd3_1) and the three buffers after it take
a further 0.047 ns off the low phase of the top's sinks at the slow corner.
A clock gate (sg13g2_slgcp_1) takes 0.032 to 0.038 ns off the high phase
of its branch, and each sg13g2_buf_4 behind it up to 0.029 ns. The
shortest low phase is therefore found at the top's clock gates and the
shortest high phase at registers behind a clock gate.
``build/clock_phase/<mode>_<corner>.chains.rpt`` lists every stage to both
pins.

8.3 Shortest phases
-------------------

The shortest phases at the root and over every register, clock gate and
SRAM clock pin of the core, without derates, are listed below (run
058_clock_phase). The last column takes off the phase lost at a duty
cycle of 45/55%.

========= ======= ================ ================ ================
Clock     Corner  Root, high /     Sinks, high /    Sinks at 45/55%,
                  low (ns)         low (ns)         high / low (ns)
========= ======= ================ ================ ================
osc_fast  slow    3.212 / 3.038    3.142 / 2.995    2.829 / 2.683
osc_fast  fast    3.163 / 3.087    3.137 / 3.065    2.824 / 2.752
osc_lp    slow    20.087 / 19.913  20.017 / 19.870  18.017 / 17.870
osc_lp    fast    20.037 / 19.963  20.011 / 19.940  18.011 / 17.940
========= ======= ================ ================ ================

The timed bench measured the low phase at the root as 3.037 ns at the
slow corner and 3.089 ns at the fast one (run 052_grade_signoff), within
2 ps of these figures. Sign-off's extraction gives 3.037 ns and 3.087 ns
at the root and 2.992 ns and 3.063 ns at the sinks. At the output of the
mux (``u_merge``) the low phase is 3.087 ns at the slow corner and
3.108 ns at the fast one. The interface document's 3.125 ns for every
pulse at the mux output thus holds for the pulses that the mux shapes at a
stop, a start or a change of source, which the timed bench judges, but not
for the oscillator's own phases, even at 50%.

8.4 Minimum pulse widths
------------------------

The kit's Liberty gives the clock pin of each register, latch, clock gate
and SRAM a minimum pulse width, for the cells as a table over the pin's
slew and for the SRAMs as one figure for the high phase. No cell has a
minimum period. The timer checks every clock pin against the table at the
pin's own slew, with the derates of the constraints and without the
pessimism common to both edges. The cells and their tightest checks in
func_fast are listed below (run 058_clock_phase). The Liberty columns give
the width at the table's smallest slew (0.0186 ns) from
sg13g2_stdcell_slow_1p08V_125C and sg13g2_stdcell_fast_1p32V_m40C,
revision 0.1.4 of the kit, whose tables for these cells equal those of
revision 0.1.3 that the flow reads. The SRAM figures come from
RM_IHPSG13_1P_256x16_c2_bm_bist and RM_IHPSG13_1P_256x32_c2_bm_bist,
revision 1.0.0, and RM_IHPSG13_1P_256x48_c2_bm_bist, revision 1.0.4, at
slow_1p08V_125C and fast_1p32V_m55C.

================================ ===== ============== ======== ======== ======== ========
Cell                             Side  Liberty,       Slow,    Slow,    Slow     Fast
                                       slow / fast    required actual   margin   margin
                                       (ns)           (ns)     (ns)     (ns)     (ns)
================================ ===== ============== ======== ======== ======== ========
sg13g2_sdfrbpq_1                 high  0.121 / 0.054  0.215    3.179    2.964    3.070
sg13g2_sdfrbpq_1                 low   0.208 / 0.086  0.293    3.025    2.732    2.959
sg13g2_sdfrbpq_2                 high  0.147 / 0.064  0.221    3.174    2.954    3.068
sg13g2_sdfrbpq_2                 low   0.208 / 0.083  0.286    3.020    2.735    2.963
sg13g2_dfrbpq_1 (mux)            high  0.144 / 0.064  0.327    3.102    2.775    2.980
sg13g2_dfrbpq_1 (mux)            low   0.214 / 0.086  0.449    3.146    2.697    2.944
sg13g2_dfrbpq_2 (mux)            high  0.144 / 0.061  0.194    3.115    2.921    3.055
sg13g2_dfrbpq_2 (mux)            low   0.214 / 0.086  0.273    3.134    2.861    3.029
sg13g2_slgcp_1                   high  0.362 / 0.150  0.464    3.241    2.778    2.957
sg13g2_slgcp_1                   low   0.160 / 0.067  0.320    2.996    2.675    2.934
RM_IHPSG13_1P_256x32_c2_bm_bist  high  0.400 / 0.120  0.400    3.211    2.811    3.042
RM_IHPSG13_1P_256x16_c2_bm_bist  high  0.400 / 0.120  0.400    3.180    2.780    3.041
RM_IHPSG13_1P_256x48_c2_bm_bist  high  0.400 / 0.120  0.400    3.187    2.787    3.033
================================ ===== ============== ======== ======== ======== ========

The tightest margin is 2.675 ns, on the low phase of the clock gate
``u_regfile.g_rdata[3].u_cg_rdata.u_icg`` at the slow corner, whose clock
arrives with 0.134 ns of slew. With sign-off's extraction that pin's slew
is larger and the margin is 2.627 ns. The timer found no violation among
the 18,560 checks of each mode and corner. In func_lp the core's checks
have about 19.5 ns of margin, and the tightest are those of the osc_fast
mux flip-flops, as in func_fast, and of dclk.

Release 2.0 holds no lockup latch (sg13g2_dllrq_1) and no clock gate
without a test input (sg13g2_lgcp_1). Their Liberty widths and their
margins against the shortest phase of any sink, taken at the largest slew
of any sink (0.202 ns slow, 0.087 ns fast), are listed below.

=============== ========== ============ ============ ============ ============
Cell            Side       Liberty,     At the slew, Slow margin  Fast margin
                           slow / fast  slow / fast  (ns)         (ns)
                           (ns)         (ns)
=============== ========== ============ ============ ============ ============
sg13g2_dllrq_1  low        0.166 /      0.418 /      2.577        2.888
                (GATE_N)   0.070        0.177
sg13g2_lgcp_1   high       0.362 /      0.542 /      2.600        2.891
                           0.150        0.246
sg13g2_lgcp_1   low        0.160 /      0.414 /      2.581        2.890
                           0.067        0.174
=============== ========== ============ ============ ============ ============

8.5 Duty cycle tolerance
------------------------

The check moves the falling edge of both oscillators by 5% of each period
as source latency, once earlier and once later, and reads the worst pulse
width slack and the worst slack of the paths from one edge of an
oscillator to its other edge. The figures in func_fast are listed below
(run 058_clock_phase). func_lp gives the same half-cycle figures, because
they lie in the mux, and pulse width slacks no smaller.

========= ======= ============ ============== ==============
Corner    High    Pulse width  osc_fast, rise osc_lp, rise
          phase   slack (ns)   to fall / fall to fall / fall
                               to rise (ns)   to rise (ns)
========= ======= ============ ============== ==============
slow      50%     2.675        1.997 / 2.301  18.278 / 18.316
slow      45%     2.385        1.685 / 2.613  16.278 / 20.316
slow      55%     2.363        2.310 / 1.988  20.278 / 16.316
fast      50%     2.934        2.564 / 2.673  18.711 / 18.730
fast      45%     2.631        2.252 / 2.985  16.711 / 20.730
fast      55%     2.621        2.877 / 2.360  20.711 / 16.730
========= ======= ============ ============== ==============

The tightest half-cycle path runs from the second synchronizer stages on
the rising edge to ``fast_en`` on the falling edge, with 1.685 ns left at a
high phase of 45%. From the osc_fast falling edge to the rising edge the
tightest are ``fast_ready_seen`` and the gating check of ``u_gate_fast``.

8.6 Check
---------

``make clock-phase`` writes the netlists of the routed databases
``seq_top/final.odb`` and ``seq_plane/final.odb`` below ``PHASE_LAYOUT``
(``build`` by default) and times the top flat with all four partition
copies, one session for each mode (func_fast, func_lp) and corner (slow,
fast). Each session reads the flow's extraction of each corner beside the
databases, or sign-off's with ``PHASE_PARASITICS=signoff``, and writes its
figures, its pulse width report and the stages to its shortest sinks into
``build/clock_phase/``. ``flow/clock_phase.py`` judges the four figure
files and writes ``report.txt``. The check fails on a missing figure file,
a line that it cannot read, a pulse width report line that the session
cannot read, a net without parasitics, a partition or the top without
sinks, a missing half-cycle path, and any negative pulse width or
half-cycle slack at 50% or at either end of the tolerance, whose lower end
is ``PHASE_DUTY`` (45). ``make clock-phase-selftest`` takes out one figure
file, spoils one line and puts a negative pulse width slack into a third,
and fails unless the judgement fails on each. ``make signoff`` runs both.

9. Not measured
===============

The following is not measured or not yet shown:

* ``scan_clk`` through both trees in scan_shift is not timed by the flat
  timing. Sign-off found the dclk registers 0.84 ns before the mean of
  ``scan_clk`` at the slow corner, within the 1.2 ns it allows (run
  019_top_signoff_timing).
* The figures of section 6 rest on the flow's extraction, with one set of
  rules at both corners, for the top and the partition. The flat timing on
  sign-off's extraction is recorded for run 030_fixed_mask_signoff only.
* Sign-off times the partition by its views, so the core targets over all
  8,838 sinks are measured by the flat timing alone.
* The tree script balances and checks under the func_fast constraints only.
  func_lp is measured by the flat timing.
* The balance rests on trial global routes inside the tree script. These
  are not kept, and the global route stage routes afresh.
* The hold of the array ports rests on the balance alone, with about
  0.1 ns to spare at the fast corner (run 018_top_route). Sign-off does not list it on its own
  (run 019_top_signoff_timing).
* Which pins sign-off takes for the partitions' registers in its figure of
  registers on port paths has not been read from its report.
* The distance of each mux flip-flop from its gate is checked but not
  written to the report. In release 1.2 the mux flip-flops that ECO 1 added
  lay up to 60 um from their gate. In the 160 MHz grade every mux cell takes
  the free row slot nearest its gate, and the tree stage holds each within
  30 um.
* The checks of section 3.6 marked "not shown" have not been seen to fail
  on a bad input.
* The RTL benches have no gate delays. The timed bench (*Array Operation
  Sequencer: Verification*, section 6.1) runs the routed cells of the mux
  with the layout's delays to the core reset behind the test mux, in
  ``make signoff`` on the routed top, and judges the core reset bounds
  there, at 6.25 ns on the grade's layout (run 052_grade_signoff). The
  drive bounds are not timed by any gate-level run, because the cut leaves
  out the reset network and the partitions.
* The overlap of the two second enables of release 1.1 (runs
  041_switch_bounds and 045_timed_clkmux) is removed by ECO 1 (runs
  046_eco1_mux and 047_eco1_layout). It reached 14.609 ns at the slow
  corner on the routed cells, 0.325 ns longer than the 2 T_fast that this
  document gave as its longest.
* The oscillator's own low phase reaches the core clock root 0.087 ns
  short of half the period at the slow corner and 0.038 ns at the fast
  one (section 8.3), and 0.091 ns on release 1.1. The timed bench judges
  the pulses that the mux shapes against half the osc_fast period and
  records the oscillator's own phases (run 045_timed_clkmux). The
  interface document's 3.125 ns for every pulse at the mux output is not
  held by the oscillator's own phases, whose low phase leaves the mux at
  3.087 ns at the slow corner with a duty cycle of 50%.
* A fall of ``rst_n`` within about 0.8 ns before an enable rises lets the
  core reset input pulse for a time that depends on that distance, which
  can be shorter than the clear pulse width of the synchronizer's
  flip-flops. Release 1.1 had it too, and the bench's short ``rst_n`` pulses
  showed one such pulse of 0.326 ns (run 045_timed_clkmux). It is not
  changed.
* The hand-back race of section 3.1 keeps about 4.2 ns when osc_lp's low
  phase is 20 ns and 1.2 ns at the 17 ns of the interface document. These
  are sums over the constraints' bounds (section 8.1), not a measurement.
  No bench varies the oscillators' duty cycle, and the timed bench runs
  both at 50%.
* The duty cycle tolerance of section 8.5 is checked by the timer alone,
  with ideal oscillator edges. Jitter, crosstalk and a duty error of dclk
  or ``scan_clk`` are not included, and scan_shift is not timed by the
  clock phase check.
* The phases of section 8.3 carry no derate, and the pulse width checks of
  section 8.4 carry the constraints' 5% derates. Both rest on the flow's
  extraction, and sign-off's was read once for comparison (run
  058_clock_phase).
* The margins of the lockup latch and of sg13g2_lgcp_1 in section 8.4 are
  estimates from the Liberty at the largest slew of any sink, because
  release 2.0 holds neither cell.
* The reset release during a switch to osc_lp (section 7.2) is seen in the
  bench only. It has not been simulated in the top-level testbench or on a
  netlist.
