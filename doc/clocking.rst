.. ==========================================================================
.. clocking.rst : clock trees of the top and flat clock timing
.. ==========================================================================

========================================
Array Operation Sequencer: Clock Trees
========================================

1. Clock structure
==================

The core clock enters at ``osc_fast`` or ``osc_lp`` on the south edge and
passes the glitch-free mux ``u_clkmux``: one AND gate per oscillator
(``u_gate_fast``, ``u_gate_lp``) and the OR gate ``u_merge``. The test mux
``u_core_testmux`` follows, which selects ``scan_clk`` while ``test_mode`` is
1, and its output is the root of the core tree. The root drives two trunks.
The partition trunk reaches the ``clk`` pin in the middle of each
partition's south edge. The top trunk passes a short chain of delay stages
and then fans out to the top's own registers, clock gates and both strip
SRAMs. dclk enters on the west edge and passes its own test mux
``u_dclk_testmux`` into a tree that stays in the dclk zone. The trees are
listed below.

================ =============================== ========================================== ========
Tree             Root                            Sinks                                      Count
================ =============================== ========================================== ========
Partition trunk  ``clk_part_root*`` (buffer)     ``u_plane0`` to ``u_plane3`` ``clk``       4
Top trunk        ``clk_top_root*`` (buffer)      top registers and SRAMs, 7 clock gates     1,058
dclk             ``u_dclk_testmux.u_mux/X``      register port dclk side, bus pipeline      202
Mux flip-flops   ``osc_fast``, ``osc_lp`` ports  5 per side, through one inverter each      10
================ =============================== ========================================== ========

The sink counts are those of run 011_top_clock_tree. In scan_shift
``scan_clk`` reaches both test muxes and drives the same two trees.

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
The mux and the test mux take 0.50 ns of that at the slow corner and the
partition trunk 0.61 ns (run 011_top_clock_tree), so the budget holds with
2.5 ns to spare.

Insertion is the latest late arrival over the sinks. Skew is the latest late
arrival less the earliest early arrival, less the difference of late and
early arrival at the tree's root pin (``u_core_testmux.u_mux/X`` or
``u_dclk_testmux.u_mux/X``). Both figures carry the 5% derates of the constraints,
so the skew holds the OCV of every path below the root.

3. Core tree
============

The top's tree is built by ``flow/seq_top/cts.tcl``, which the cts stage
sources after scan stitching with the func_fast constraints loaded. It ends
with the trees built and the placement legal, and the stage repairs timing
after it.

3.1 Oscillator mux
------------------

The five flip-flops of each mux side (reset synchronizer, enable pair and
quiet flag) are clocked on the falling edge of their own oscillator,
through an inverter that synthesis added. They are kept out of every tree
and placed beside their AND gate, straight on the oscillator net (design
review finding S1). If they were
balanced with the core tree, an enable would change about 2 ns after the
falling edge at its gate and could cut the next high phase. The script
therefore moves each flip-flop and its inverter onto its gate and
legalizes, and marks the oscillator nets and the inverter outputs
dont_touch so that no later repair buffers them.

The gating checks on both AND gates stay timed in each functional mode,
because the constraints stop the unused oscillator at its AND gate output
and not at the enable. The flat timing reports these checks (section 5.2).

3.2 Trunks and trees
--------------------

The root net is split by two buffers (``sg13g2_buf_8``) next to the test
mux, one for the four partition pins and one for every other core sink.
The tree builder is given only the nets behind the test muxes, so it never
sees the oscillator nets. It runs twice. The first pass builds the trees
behind the clock gates of the top trunk and of dclk. The second builds the
top trunk, the partition trunk and the dclk tree, and counts the time
behind each gate, so that the gated registers are balanced against the
rest. Both passes cluster at most 8 sinks and bound the skew at 0.10 ns.

3.3 Balance to the partition
----------------------------

The top's sinks must arrive together with the partitions' registers, that
is one partition tree after the partition pins. The script reads that
latency from the ``max_clock_tree_path`` table of the partition's slow view
at the slew of the partition pins. A view written before the partition has
a tree gives 0, and the budget of 1.5 ns is used instead
(``PARTITION_TREE_BUDGET``).

The script then compares the mean late arrival of the top's sinks with the
mean arrival of the partition pins plus that latency, at the slow corner,
and adds delay in front of ``clk_top_root*``. Delay cells
(``sg13g2_dlygate4sd3_1``, about 0.57 ns) go first and buffers
(``sg13g2_buf_2``, about 0.10 ns) follow, each measured as it is added, and
a stage that overshoots by more than 0.05 ns is taken out again. Both cells
keep 0.41 to 0.44 of their slow delay at the fast corner, as the
partition's buffer tree does, so the balance holds there as well. The flat
timing checks it at both corners.

With several corners loaded the timer keeps the paths of the slow corner
only, so the script balances and reports at the slow corner. Data arrivals
that the mux enables carry into the tree are left out of every figure.

3.4 Checks
----------

The script stops the stage on any of the faults below, after writing
``7_cts.clock_groups.rpt`` with insertion and skew for each sink group.

=========================================================== ==========================
Fault                                                       Seen to fail (run)
=========================================================== ==========================
A mux flip-flop not clocked through an inverter on its port 013_flat_timing_checks
A mux flip-flop or inverter over 30 um from its gate        013_flat_timing_checks
Mux flip-flops clocked over 0.25 ns after the oscillator    013_flat_timing_checks
A clock net with more than 8 loads                          013_flat_timing_checks
Partition view without a clock tree path                    013_flat_timing_checks
A dclk tree cell outside the dclk zone                      not shown
Top sinks still early after 24 delay stages, or late        not shown
=========================================================== ==========================

4. dclk tree
============

The dclk tree is built in the same passes as the core tree. Its buffers,
those behind the register port's clock gate included, join the placement
group of the dclk zone, so that every later legalization keeps them in the
west zone. The script checks that the test mux and every tree cell lie in
the zone.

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
paths beside them.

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
The make targets are listed below.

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

The figures below come from the placed top of run 005_top_place with its
tree built by the script, the top's parasitics estimated from placement,
and the finished partition with its own extraction. Run 011_top_clock_tree
gives the tree without timing repair, and run 012_top_flat_timing the same
tree after the repair of the cts stage. The clock figures at each mode and corner are
given below (run 012_top_flat_timing).

========= ======= ========= ========= ========= ========= ============
Mode      Corner  Core ins  Core skew dclk ins  dclk skew Gating slack
========= ======= ========= ========= ========= ========= ============
func_fast slow    2.140 ns  0.306 ns  0.933 ns  0.113 ns  0.454 ns
func_fast fast    0.977 ns  0.188 ns  0.414 ns  0.060 ns  0.159 ns
func_lp   slow    2.131 ns  0.306 ns  0.933 ns  0.113 ns  0.454 ns
func_lp   fast    0.973 ns  0.188 ns  0.414 ns  0.060 ns  0.159 ns
========= ======= ========= ========= ========= ========= ============

At the slow corner the top's sinks arrive by 2.092 ns and the partitions'
registers by 2.120 to 2.140 ns, and at the fast corner by 0.939 ns and 0.953
to 0.977 ns, so the balance made at the slow corner holds at the fast one.
With sign-off's extraction of the partition in place of the flow's, the
core skew was 0.347 ns at the slow corner and 0.198 ns at the fast one.
Balanced instead to the budget of 1.5 ns, the same top's sinks came 0.57 ns
after the partitions' registers and the core skew was 0.845 ns at the slow
corner (run 011_top_clock_tree).

7. Open points
==============

* The top was placed against an earlier abstract of the partition. The
  figures above are to be taken again on a top laid out with the finished
  partition's views.
* The top's figures rest on placement estimates, not on extraction. Run
  012_top_flat_timing gave the stage setup and hold margins that the top's
  settings do not hold yet.
* The cts stage's own tree report counts the partitions' clk pins as sinks,
  which arrive one partition tree early, so its skew figure is not the
  target's. The flat timing is.
* Whether sign-off's check of registers on port paths takes the partitions'
  clk pins with or without the view's clock tree path has not been checked.
  Without it they lie about 1 ns before the mean arrival.
* The cts stage put about 2,000 hold buffers on the ``pl<p>_sense`` inputs
  (run 012_top_flat_timing), which reach the partitions' registers with an
  input delay of 0 at the mean clock arrival.
* The dclk zone check and the delay limit of section 3.4 have not been
  seen to fail on a bad input.
* ``scan_clk`` through both trees in scan_shift is not measured by the flat
  timing.
