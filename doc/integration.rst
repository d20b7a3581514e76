.. ==========================================================================
.. integration.rst : notes for chip integration
.. ==========================================================================

========================================
Array Operation Sequencer: Integration
========================================

1. The block
============

``seq_top`` is a hard block in IHP SG13G2 that sequences the four planes of
the NAND array. It holds four copies of the partition ``seq_plane``
(``u_plane0`` to ``u_plane3``) in a row along its north edge, and its own
logic, two SRAMs and the pass-through bus pipeline in a strip below them.
The chip places ``seq_top`` alone. The partition is delivered for reference
and for the top's timing, where its Liberty view stands for it.

The outline and placement are given below.

==================== ======================================================
Item                 Value
==================== ======================================================
Outline              3203.52 x 975.24 um, origin at the lower-left corner
Orientation          R0 (N) only, north edge towards the array
Partitions           783.36 x 653.94 um each, lower edge at y = 279.72 um
Partition west edges 4.80, 808.32, 1611.84 and 2415.36 um, plane 0 first
Routing blockage     Metal1 to TopMetal2 over the whole outline
==================== ======================================================

The abstract closes every layer over the whole outline, so the chip reaches
the block only at its pins and routes nothing across it. A mirrored or
rotated placement would reverse the north pin order of Section 3 and is not
supported.

2. Hand-off views
=================

``make handoff`` writes the views into ``build/handoff/``, and its
``README.txt`` lists every file with its size and SHA-256 digest. The views
are listed below. Each level has its own folder.

=================================== ============================================================
File                                Content
=================================== ============================================================
``<level>.gds``                     Layout, with the partitions and SRAMs merged into the top
``<level>.lef``                     Abstract with outline, pins, obstructions and supply pins
``<level>.v``                       Routed netlist
``<level>_<corner>.lib``            Timing view at the slow, typ or fast corner
``<level>_<corner>.spef``           Parasitics at that corner
``<level>_<mode>_<corner>.sdc``     Constraints of one mode with that corner's clock arrivals
``pins/*.txt``                      Pin orders of Section 3
``clock_switch_record.txt``         Clock switch bench record of every seed
``clock_switch_timed_record.txt``   Timed gate-level clock switch record, slow and fast corners
=================================== ============================================================

Since release 1.2 the top's views are written from the database of ECO 1
(``build/seq_top_eco1``), and its SDC of each mode holds the ECO's own
constraints after the mode's. The partition's views are unchanged.

The corners are listed below. The SPEF of each corner is one extraction
with its capacitance scaled in the ``*C_UNIT`` line, and resistance is not
scaled. The block was laid out and signed off with revision 0.1.3 of the
kit's standard cell Liberty, and the chip must time it with that revision
(Section 8).

====== ================ ================ ==================
Corner Cells            SRAMs            SPEF capacitance
====== ================ ================ ==================
slow   slow_1p08V_125C  slow_1p08V_125C  x1.12
typ    typ_1p20V_25C    typ_1p20V_25C    x1.00
fast   fast_1p32V_m40C  fast_1p32V_m55C  x0.88
====== ================ ================ ==================

``make handoff-readback`` reads the folder back with open tools and the
kit's cell and SRAM Liberty only. It compares the top's LEF and GDS in
outline, pin names and pin shapes, loads every Liberty view, times both
levels in every mode at every corner from the delivered netlist, SPEF,
Liberty and SDC, and compares the worst setup and hold slack with
sign-off's within 10 ps. The results of the read-back are given in
Section 9.

3. Pins and pin orders
======================

The pin edges of the top are listed below.

===================================== ====== ========================================== =========
Pins                                  Edge   Place                                      Layer
===================================== ====== ========================================== =========
``pl<p>_sense``, ``pl<p>_drive``      north  over ``u_plane<p>``, in the north order    Metal2
``bus_in_data``, ``bus_in_ctl``       west   y = 8.82 to 186.48 um, in the bus order    Metal3
``bus_out_data``, ``bus_out_ctl``     east   at the height of the same ``bus_in`` bit   Metal3
``reg_*``, ``dclk``, ``dclk_rst_n``   west   above the bus, y = 192.78 um and up        Metal3
pumps, oscillators, resets, test      south  gap between the strip SRAMs, x = 1531.76   Metal2,
                                             to 1671.76 um                              Metal4
``VDD``, ``VSS``                      --     TopMetal2 stripes over the core            TopMetal2
===================================== ====== ========================================== =========

Each array pin is 0.20 x 0.72 um and stands on the north edge straight above
the partition's own pin, on the same track. The pins lie 0.96 or 1.44 um
apart (1.27 um on average), and each plane's 96 drive pins sit in the middle
of its group, between sense lanes 3 and 4.

The pin orders are written from the RTL by ``flow/pins.py``, and the
floorplan check holds the placed pins to them. They are listed below.

======================== ======================================================================
File                     Order
======================== ======================================================================
``seq_top_north.txt``    North edge of the top, west to east: plane 0's group, then planes 1,
                         2 and 3. Each group is ``sense[0:255]``, ``drive[0:95]``,
                         ``sense[256:511]``
``seq_top_bus.txt``      West and east bus pins, south to north, the same bit at the same
                         height on both edges
``seq_plane_north.txt``  North edge of the partition, west to east, in the same order
======================== ======================================================================

The wiring of each array plane must follow ``seq_top_north.txt``, so that
sense line and drive line k of plane p meet pin k of that plane's group
without crossing. The I/O block and the column data path must follow
``seq_top_bus.txt``. The partition's own order is given for reference.

The x ranges of each plane's group are listed below.

===== ======================== ========================
Plane Group                    Drive pins
===== ======================== ========================
0     10.08 to 782.88 um       336.00 to 456.96 um
1     813.60 to 1586.40 um     1139.52 to 1260.48 um
2     1617.12 to 2389.92 um    1943.04 to 2064.00 um
3     2420.64 to 3193.44 um    2746.56 to 2867.52 um
===== ======================== ========================

4. Power
========

``VDD`` and ``VSS`` are the block's supply pins. Each is 24 horizontal
TopMetal2 stripes, 6.0 um wide at a pitch of 40 um, across the core from
x = 4.80 to 3198.72 um. The abstract blocks every layer elsewhere over the
outline, so the chip's grid must connect on the stripes' own shapes.
Signals of the block stay at or below TopMetal1.

The specification's static drop limit of 3% per rail is given in full to
the block, as 2.0% inside each partition and 1.0% at the top, both measured
from the TopMetal2 pins. No share of it is left to the chip's grid, whose
drop to the pins adds to the block's. The figures are given below, the
worse rail of each level (run 060_power_signoff, at the workload's power
of release 2.1).

============ ========= ===========
Level        Limit     Static drop
============ ========= ===========
seq_plane    2.0%      0.037%
seq_top      1.0%      0.069%
============ ========= ===========

The top's figure takes the partitions' current from their Liberty views, and
the sources are the block pins, not the chip's pads.

5. Clocks and constraints
=========================

5.1 Clocks and modes
--------------------

The clocks are listed below. Each is created on the port of its own name.

========== ====== ========= =============== ==================================
Clock      Edge   Period    Uncertainty     Use
========== ====== ========= =============== ==================================
osc_fast   south  6.25 ns   0.2 / 0.05 ns   Core clock in func_fast
osc_lp     south  40 ns     1.0 / 0.05 ns   Core clock in func_lp
dclk       west   10 ns     0.3 / 0.05 ns   Register port and bus, asynchronous
scan_clk   south  40 ns     1.0 / 0.05 ns   Both trees in scan_shift
========== ====== ========= =============== ==================================

The uncertainty is given as setup and hold. Both oscillators are timed as
running in every mode, because the clock mux keeps its own flip-flops on
them.

Each mode has one SDC per corner. The modes are listed below.

============ ============================ =============================================
Mode         Files                        Held
============ ============================ =============================================
func_fast    ``seq_top_func_fast_*.sdc``  test_mode 0, scan_en 0, osc_lp stopped at its
                                          mux gate
func_lp      ``seq_top_func_lp_*.sdc``    test_mode 0, scan_en 0, osc_fast stopped at
                                          its mux gate
scan_shift   ``seq_top_scan_shift_*.sdc`` test_mode 1, scan_en 1
============ ============================ =============================================

Every SDC stands alone. It holds the clocks as propagated, the 5% derates
early and late on cells and nets, the case analysis, the drivers and loads,
the port delays as numbers, and every exception with its reason as a
comment. Crossings and the asynchronous inputs ``rst_n``, ``dclk_rst_n`` and
``osc_sel_lp`` are bounded by ``set_max_delay 6.0 -ignore_clock_latency``
with no hold check, and the two crossings of the mux hand-back by 1.5 ns. Sign-off times recovery, removal and clock gating checks
besides setup and hold, with on-chip variation, and a timer that reads the
SDC must enable them to reproduce its figures.

5.2 Port budgets
----------------

The port budgets of the top are listed below. North and south budgets are
fractions of the core period, and every ``-min`` delay is 0.

===================================== ===== ======== ========== ========== ==========
Ports                                 Dir   Budget   func_fast  func_lp    scan_shift
===================================== ===== ======== ========== ========== ==========
``pl<p>_sense``                       in    44.8%    2.800 ns   17.920 ns  17.920 ns
``pl<p>_drive``                       out   40.6%    2.538 ns   16.240 ns  16.240 ns
``pump_ramp``, ``pump_ok``            in    44.8%    2.800 ns   17.920 ns  17.920 ns
``pump_en``, ``pump_route``,          out   44.8%    2.800 ns   17.920 ns  17.920 ns
``pump_trim``
``reg_req``, ``reg_we``,              in    4.5 ns   4.500 ns   4.500 ns   4.500 ns
``reg_addr``, ``reg_wdata``
``reg_ack``, ``reg_rdata``            out   4.5 ns   4.500 ns   4.500 ns   4.500 ns
``bus_in_data``, ``bus_in_ctl``       in    5.0 ns   5.000 ns   5.000 ns   5.000 ns
``bus_out_data``, ``bus_out_ctl``     out   4.0 ns   4.000 ns   4.000 ns   4.000 ns
``scan_in[6:0]``, ``scan_out[6:0]``   both  50%      3.125 ns   20.000 ns  20.000 ns
``scan_in[7]``, ``scan_out[7]``       both  50%      5.000 ns   5.000 ns   20.000 ns
===================================== ===== ======== ========== ========== ==========

North and south ports are on the core clock of the mode, the register port,
the bus and chain 7 on dclk, and in scan_shift every port is on scan_clk.

Every budget counts from the mean clock arrival at the top's own registers,
without the partitions' registers, the SRAMs and the clock gates. The SDC
of each corner adds that arrival to every input delay and takes it from
every output delay, the late arrival in ``-max`` delays and the early one in
``-min`` delays, and lists the register whose arrival it uses. The arrivals
are given below as early / late (run 054_release_2_0).

======== ================ ================ ================
Clock    slow             typ              fast
======== ================ ================ ================
osc_fast 2.540 / 2.814 ns 1.604 / 1.779 ns 1.085 / 1.201 ns
osc_lp   2.538 / 2.813 ns 1.603 / 1.778 ns 1.084 / 1.201 ns
dclk     0.864 / 0.962 ns 0.533 / 0.597 ns 0.344 / 0.384 ns
scan_clk 2.668 / 2.954 ns 1.651 / 1.831 ns 1.095 / 1.213 ns
======== ================ ================ ================

A sense bit presented at the port 2.8 ns after the osc_fast edge as the
registers see it is therefore given as an input delay of 5.614 ns at the
slow corner. The partition's SDCs count from the arrival at its own
registers behind its ``clk`` pin in the same way.

6. Sequences
============

6.1 Power-on
------------

The block needs the steps below at power-up, in this order.

==== ======================================================== ==========================
Step Condition                                                Minimum
==== ======================================================== ==========================
1    ``rst_n`` and ``dclk_rst_n`` low as the supply comes up  --
2    osc_fast and osc_lp running with ``rst_n`` low           4 cycles of each, 160 ns
3    ``rst_n`` low in all                                     240 ns
4    Core reset asserted after the fall of ``rst_n``          up to 160 ns, also at osc_fast
5    ``rst_n`` and ``dclk_rst_n`` released                    after steps 2 to 4
==== ======================================================== ==========================

The mux flip-flops have no reset of their own and settle only from the
running oscillators. Until the first core reset has acted, the core and
partition registers hold their power-up state and ``drive`` is undefined.
The pump outputs are 0 from the fall of ``rst_n``. The SRAM contents are
undefined until the I/O block loads the microcode, trim and profile tables.
They survive every later reset.

6.2 Reset
---------

The bounds of the reset times are given once, in *Array Operation
Sequencer: Interfaces*, section 6.1: the shortest ``rst_n`` pulse, the delay
from the fall of ``rst_n`` to the core reset and to ``drive`` at 0 at each
rate and during a switch, and the restart after ``rst_n`` rises. *Array
Operation Sequencer: Clock Trees*, sections 7.1 and 7.2, derives them with
the gate paths of the layout.

The oscillator that runs must keep running until the core reset has
asserted. The core reset is released three core cycles after the first edge,
and each partition two cycles later, when PLSTAT bits 11 to 8 rise. While
the core is in reset the register port acknowledges only DSTAT.

``dclk_rst_n`` may be asserted at any time. The register port then flushes
the core side, and ``reg_req`` may be raised in the first dclk cycle after
the release. The access is acknowledged once the flush is complete.
``bus_out_ctl`` is 0 from the assertion of ``dclk_rst_n`` until four dclk
edges after its release.

6.3 Clock switch
----------------

``osc_sel_lp`` may change at any time. Both oscillators must run until the
switch is complete, which CLKSTAT bit 2 shows, and osc_lp's low phase must
last at least 17 ns. The shortest pulse at the mux output, the restart
after a change of ``osc_sel_lp``, also one that reverses a switch in
progress, the delay of ``rate_lp`` and the error of the time base across a
switch are given in *Array Operation Sequencer: Interfaces*, section 9.
The two enables of the mux are never set together.

6.4 Test mode
-------------

Scan shift runs on ``scan_clk`` at 40 ns with ``test_mode`` and ``scan_en``
held at 1. The core and dclk trees then run on ``scan_clk``, while the clock
mux stays on the oscillators. While ``test_mode`` is 1 the drive and pump
outputs are 0. The test muxes are not glitch-free,
so the registers hold no defined state once test mode has been entered.
Both resets must be asserted while ``test_mode`` is still 1 and released
after it has fallen, with ``rst_n`` low for at least 240 ns and the
selected oscillator running, as in Section 6.2.

The top's chains are listed below.

========= ============================================ =========
Chain     Registers                                    Domain
========= ============================================ =========
0 to 3    chain n of each partition in turn            core
4 to 6    the top's core registers                     core
7         the top's dclk registers                     dclk
========= ============================================ =========

7. Changes after release 2.1
============================

This revision changes the register port so that a register access in
progress when ``rst_n`` falls takes effect once (*Array Operation
Sequencer: Interfaces*, section 6.1), and lays the top out anew. The
partition, the programming model, the clocks, the constraints and every
port budget are those of release 2.1. The changes for the integrator are
listed below.

=========================== ==========================================================
Item                        Change against release 2.1
=========================== ==========================================================
Register access in a core   Performed once, before the core reset or after it on the
reset                       cleared registers, where release 2.1 could perform a load
                            window commit both before and after it
First access after a dclk   Acknowledged about one dclk cycle later at osc_fast and
reset                       two osc_lp cycles later at osc_lp (10 and 80 ns, run
                            064_regport_signoff), because the flush echo waits until
                            the core has no access in progress
Timing views of the top     New Liberty views, SPEF, netlist and stand-alone SDCs of
                            ``seq_top``; the partition's views are unchanged
Slack                       Top setup +0.117 ns, hold +0.102 ns (scan_shift); flat
                            core skew 0.600 ns against 0.7 ns (run
                            064_regport_signoff)
Power at the workload       36.3 mW at the top with its partitions instead of
                            36.7 mW (run 064_regport_signoff)
Outline, pins, pin order    Unchanged, compared by script on both hand-offs' LEFs and
                            pin orders (section 9.1, run 065_regport_handoff)
=========================== ==========================================================

8. Changes in release 2.1
=========================

Release 2.1 is the 160 MHz grade of release 2.0 at less power. Nine clock
gates in the partition stop the clocks of register groups that the
workload leaves idle (*Array Operation Sequencer: Specification*, section
12), and both levels are laid out anew from the RTL in release 2.0's
outlines with its pins held. The function, the programming model, the
clocks, the constraints and every port budget are those of release 2.0.
The changes for the integrator are listed below.

=========================== ==========================================================
Item                        Change against release 2.0
=========================== ==========================================================
Power at the workload       5.89 mW a partition instead of 9.23 mW, 36.7 mW at the top
                            with its partitions instead of 49.7 mW (typical corner,
                            the testbench's workload; run 060_power_signoff)
Power in func_lp            0.67 mW a partition and 4.24 mW at the top, against 0.99
                            and 5.50 mW, by the flow's power analysis a cycle at
                            40 ns; not a sign-off figure
Timing views                New Liberty views of both levels at every corner, new
                            SPEF, netlists and stand-alone SDCs per mode and corner;
                            the partition's clock latency is 1.11 ns at the slow
                            corner instead of 1.05 ns, and the top's tree is
                            balanced to it
Slack                       Partition setup +0.316 ns, hold +0.077 ns; top setup
                            +0.101 ns, hold +0.070 ns (scan_shift); flat core skew
                            0.655 ns against 0.7 ns
Outline, pins, pin order    Unchanged, compared by script on both releases' LEFs and
                            pin orders (section 9.1)
Cell count and area         See the README's table of both releases
Scan                        The same four chains in each partition and eight at the
                            top; the new gates are open while ``scan_en`` is 1
=========================== ==========================================================

The partition's registers behind a new gate hold their value while the
gate is closed, where release 2.0 loaded the same value again. Nothing at
the ports changes, and the equivalence check proves each level's netlist
equal to its RTL. Each new gate is open while the partition's reset is
asserted, so that the registers behind it are cleared by the clock edges
of the reset synchronizer as the others are.

9. Changes in release 2.0
=========================

Release 2.0 is the 160 MHz grade of the same function, laid out anew from
the RTL, with ECO 1 folded into the sources. It drops into the place of
release 1.2. The changes for the integrator are listed below.

=========================== ==========================================================
Item                        Change against release 1.2
=========================== ==========================================================
osc_fast                    6.25 ns (160 MHz) instead of 7.142 ns, uncertainties
                            unchanged; osc_lp, dclk and scan_clk unchanged
Port budgets                North and south budgets stay fractions of the core period
                            and shrink with it; west budgets unchanged (section 5.2)
Crossings                   Bounded by 6.0 ns instead of 7.0 ns, the hand-back
                            crossings by 1.5 ns as in ECO 1
Time base                   The engine and the arbiter's ramp timer count eighths of
                            a tick, exact at both rates; the programming model and
                            every pulse width in ticks are unchanged (*Array
                            Operation Sequencer: Specification*, section 7.2)
Reset and switch bounds     Derived again for 6.25 ns: core reset within 27 ns at
                            osc_fast, ``drive`` at 0 within 34 ns, restart after
                            ``rst_n`` within 23 ns (*Array Operation Sequencer:
                            Interfaces*, section 6.1)
Timing views                New Liberty views of both levels at every corner, new
                            SPEF, netlists and stand-alone SDCs per mode and corner
Outline, pins, pin order    Unchanged, compared by script on both releases' LEFs and
                            pin orders (section 9.1)
Cell count and area         See the README's table of both releases
=========================== ==========================================================

9.1 Outline and pins against release 1.2
----------------------------------------

``make handoff-compare RELEASE_HANDOFF=<folder>`` compares the abstracts
and pin orders of this hand-off with those of an earlier release's, as
``make handoff`` wrote them from that release's tag. It checks the outline
of each level's abstract, the set of pins, each pin's direction, use and
shapes (layer and rectangle), and every pin order file, and fails on any
difference. Antenna figures and obstructions are not compared, since they
follow the layout inside the block. ``make handoff-compare-selftest``
fails it on a copy with one pin shape moved and on a cut abstract.

9.2 Changes in release 1.2
--------------------------

Release 1.2 is ECO 1 on the routed top of release 1.1. It changes only cells
and nets inside the top, beside the oscillator mux at the south edge, and
none at the ports. The outline, the pins and their order, the partitions,
every placed cell of release 1.1 but the removed ones and the clock trees
are those of release 1.1. The changes are listed below (run
047_eco1_layout).

=========================== ==========================================================
Item                        Change
=========================== ==========================================================
Cells removed               9 gates of the old enable and core reset logic, and the
                            flip-flops ``u_clkmux.fast_en_meta``, ``u_clkmux.lp_en_meta``
                            and the falling-edge ``u_clkmux.lp_quiet``
Cells added                 12 gates, 10 flip-flops (``u_clkmux.fast_*`` and
                            ``u_clkmux.lp_give_meta``, ``u_clkmux.lp_quiet``) and the
                            clock buffers ``u_clkmux.u_buf_fast.u_buf`` and
                            ``u_clkmux.u_buf_lp.u_buf``
Nets                        The new cells' nets and those whose pins changed are
                            routed again; a few neighbours over the new cells' pins
                            moved
Ports, pins, pin order      None
Constraints                 ``eco1_mux.sdc`` read after every mode's constraints
Behaviour at the ports      The clock switch and reset figures of the interface
                            document, sections 6.1 and 9; the minimum width of
                            ``rst_n`` is stated for other oscillator periods
=========================== ==========================================================

10. Estimates and open items
============================

The following figures rest on an estimate:

* The top's sign-off timing takes each partition as its Liberty view, so
  its slack leaves out the paths inside the partitions, which the
  partition's own sign-off covers. Flat timing of the four copies and the
  top on sign-off's extraction gave a setup slack of +0.116 ns at the slow
  corner against +0.117 ns from the views, and a hold slack of +0.078 ns
  at the fast corner, against +0.077 ns in the partition's own sign-off
  and +0.110 ns at the top in func_fast (run 064_regport_signoff). A view
  carries only the first cell's capacitance behind each input pin, not the
  partition's wire to it (run 035_flow_correlation).
* The top's static drop and power take the partitions' current from their
  Liberty views.

Every SRAM has slow, typical and fast views, so no figure rests on a
typical-only view.

The block meets its timing with revision 0.1.3 of the kit's standard cell
Liberty only. Timed with revision 0.1.4, whose input capacitances differ,
on sign-off's extraction, the top's worst slacks are listed below (run
032_handoff_readback, on the layout of run 030_fixed_mask_signoff; not
repeated on the release).

====================== ============ ============ ==============================================
Check                  Rev. 0.1.3   Rev. 0.1.4   Worst path with revision 0.1.4
====================== ============ ============ ==============================================
Setup, slow corner     +0.062 ns    -0.008 ns    ``u_regfile.ldd1[2]`` to ``acc_rdata[2]``
Hold, fast corner      +0.026 ns    -0.040 ns    scan data input of
                                                 ``u_regfile.g_rdata[2].captured[30]``
====================== ============ ============ ==============================================

The partition keeps positive slack with revision 0.1.4 (+0.613 ns setup,
+0.072 ns hold), but its timing views were written with revision 0.1.3.

Both levels of this revision are signed off (run 064_regport_signoff),
and those of release 2.1 also under ``--release`` (run 062_release_2_1),
as were those of release 2.0 (run 054_release_2_0). In the top's gate-level runs each partition copy is
simulated as its routed netlist, the model named in the partition's macro
entry, so that the top's runs see the power-on behaviour of the cells and
not the partition's RTL (run 039_partition_netlists). The top's bench,
coverage and mutants still run the partition's RTL. The project's list of
open items, ``tb/pending``, is empty.

11. Read-back
=============

The read-back of this revision's hand-off (run 065_regport_handoff) found
the 41 files as listed, the LEF and GDS of both levels in agreement (757
and 2,766 pins) and all 36 worst slacks of both levels in every mode and
corner within 0.1 ps of sign-off's. The read-back of release 2.1 (run
062_release_2_1) found the 41 files as
listed, the LEF and GDS of both levels in agreement (757 and 2,766 pins),
every Liberty view loadable, and every delivered SDC free of warnings. Timed
on the same parasitics, every endpoint slack under the delivered SDC lies
within 0.05 ps of the project's own constraints, and all 36 worst slacks of
both levels in every mode and corner agree with sign-off's within 0.1 ps,
against a tolerance of 10 ps. The read-backs of release 2.0 (run
054_release_2_0) and release 1.1 (run 044_release_1_1) had found the same
agreement. The delivered SPEF is OpenROAD's extraction
of the final DEF with sign-off's rules and scale by corner. The layout
flow's own extraction reads 1.7% (top) to 5.4% (partition) more wire
capacitance, and gave gaps of up to 47.7 ps (run 032_handoff_readback).
