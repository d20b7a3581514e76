.. ==========================================================================
.. 055_power_breakdown.rst : release 2.0's power at the workload by kind
.. ==========================================================================

==================================================
Run 055_power_breakdown: release 2.0's power
==================================================

Release 2.0 signed off at 9.228 mW for ``seq_plane_160`` and 49.7 mW for
``seq_top_160``, whose figure counts its four partitions at the
partition's own. This run breaks both figures down by level, unit and kind
on the clean-checkout build of run 054_release_2_0 (commit acba68e), which
was read in place and not written. All figures below come from that
build's layouts, extraction and workload activity.

``make power-breakdown POWER_BUILD=<build of run 054> POWER_SOURCE="run
054_release_2_0"`` ran on commit 6480935 (exit 0, 66 s, 4 threads per
session), then ``make power-breakdown-selftest`` (exit 0). Sign-off was
not rerun. The timing of the added cells in section 7 was measured in
scratch sessions that were not committed.

1. Method
=========

``flow/power.tcl`` reads a level's ``10_finish.odb`` with the typical
Liberty of the cells and SRAMs (``typ_1p20V_25C``) and, at the top, the
partition's typical view. It then reads the level's func_fast SDC,
sign-off's typical extraction and the activity that sign-off's workload
wrote for every pin and port. Three analyses run in one session, and each
writes every instance's internal, switching and leakage power to a table.

* The workload at func_fast.
* The clock pins alone. Every pin that is not on a clock network keeps its
  duty but does not switch, so that a register's power is what its clock
  pin costs. The register's data part is the difference.
* The workload a cycle at 40 ns. The func_lp SDC is read and every rate is
  scaled by 6.25/40 = 0.15625, the ratio of the periods of the clock with
  the most registers in the two modes. Duties are kept.

The timer gives each pin of a clock network its clock's activity instead
of the workload's (3.2e8 transitions per second at 6.25 ns against the
workload's 3.19139e8), and in func_lp it would keep ``osc_fast`` and
``dclk`` at their SDC rates. The session therefore notes the pins on the
clock networks (3,300 in the partition, 1,918 at the top) and then deletes
the clocks, so that the workload alone sets every pin. Loads, drivers and
case analysis stay as the SDC sets them. The session fails when any
connected signal pin of a cell is left without the workload's activity.
It annotated 37,651 pins in the partition and 51,030 at the top, the same
counts that sign-off's power step gives.

``flow/power_breakdown.py`` sorts the cells by the classes of
``flow/cell_classes.py`` (clock tracing from the clock ports, Liberty and
LEF classes, and the layout flow's name prefixes). A cell named by
synthesis alone (``_05851_``) or by repair takes the unit of the cells
that its output reaches, or of its drivers where it reaches only ports.
Such a cell is ``(shared)`` if it reaches several units. The top counts
each partition at the partition's own figure from the same analysis.

2. Power by level
=================

The figures of both levels, at func_fast unless the column names func_lp,
are listed below. The parts of sections 3 and 4 add up to this analysis'
figure of each level exactly.

========= =========== ========== =========== =========== ========= ========= ============
Level     Own cells   Partitions Level       Sign-off    Gap       func_lp   func_lp
                                             power_mw              own cells level
========= =========== ========== =========== =========== ========= ========= ============
seq_plane 6.337 mW    none       6.337 mW    9.229 mW    2.892 mW  0.993 mW  0.993 mW
seq_top   9.754 mW    4          35.101 mW   49.744 mW   14.643 mW 1.527 mW  5.497 mW
========= =========== ========== =========== =========== ========= ========= ============

The gap is 31.3% of sign-off's figure at the partition and 29.4% at the
top. Of the top's gap, 4 x 2.892 mW comes from its partitions and
3.076 mW from its own cells.

3. The gap to sign-off
======================

The same kinds summed from sign-off's own instance table
(``power/instances.tsv``) add up to its ``power_mw`` of both levels and
are listed below in mW against this analysis.

============================ =========== =========== =========== ===========
Kind                         Partition,  Partition,  Top, this   Top,
                             this        sign-off                sign-off
============================ =========== =========== =========== ===========
Clock tree buffers and wire  2.614       2.614       3.796       3.796
Clock gates                  0.100       0.100       0.025       0.026
Clock path logic (mux)       0           0           0.023       0.023
Registers                    3.271       6.162       4.016       7.093
Combinational logic          0.078       0.079       0.029       0.029
Repair buffers, all          0.012       0.012       1.473       1.473
Port buffers                 0.016       0.016       0.257       0.257
SRAM macros                  0.243       0.243       0.131       0.131
Leakage                      0.003       0.003       0.003       0.003
Partitions                   none        none        25.349      36.915
Sum (mW)                     6.337       9.229       35.101      49.744
============================ =========== =========== =========== ===========

Every kind but the registers agrees within 0.7 uW. The registers carry
2.891 of the partition's 2.892 mW, and 3.077 mW at the top, whose own
cells differ by 3.076 mW in all. The difference of 1.7 uW is the
switching of the top's wires driven by the partitions' outputs, which
this analysis charges to the partition instances and sign-off's table
does not. Sign-off's table gives the free-running flop
``u_fbc.group_count_q[0]$_DFF_P_`` (``sg13g2_sdfrbpq_1``) 6.908 uW of
internal power. This analysis gives it 3.589 uW, 3.405 uW of which with
the clock pin alone, at the same 5.93e-8 W of switching and the same
leakage.

The Liberty gives the flop's clock pin seven conditional internal power
tables and one without a condition. In the functional states with D equal
to Q, rise and fall each cost 0.0107 to 0.0111 pJ at the smallest slew,
so one clock cycle costs about 0.022 pJ, which is 3.5 uW at the
workload's 1.596e8 cycles per second. A scratch session of OpenROAD, the
timer that sign-off runs, read the partition's final DEF with the typical
Liberty, sign-off's typical extraction and the workload's activity, and
no SDC. It gave the flop 6.908 uW and the partition 9.23 mW, as sign-off
does. With a scratch copy of the Liberty from which only the
unconditional table of this cell's clock pin was taken out, it gave the
flop 3.450 uW and the partition 6.08 mW. Sign-off's timer therefore
counts the unconditional table of the clock pin in addition to the
conditional ones, and this analysis does not. The rest of
the gap at the partition (6.08 against 6.34 mW) was not traced. No
sign-off figure was changed.

4. Power by kind
================

Each kind below is its cells' internal and switching power. Leakage is a
row of its own, and the partitions count at four times the partition's
sum, leakage included. Figures are in mW.

============================ ========= ======= ========= =======
Kind                         seq_plane Share   seq_top   Share
============================ ========= ======= ========= =======
Clock tree buffers and wire  2.614     41.2%   3.796     10.8%
Clock gates                  0.100     1.6%    0.025     0.1%
Clock path logic (mux)       0         0       0.023     0.1%
Registers, clock pins        3.131     49.4%   3.460     9.9%
Registers, data              0.140     2.2%    0.555     1.6%
Combinational logic          0.078     1.2%    0.029     0.1%
Setup repair buffers         0.010     0.1%    1.389     4.0%
Design-rule repair buffers   0.002     0.0%    0.016     0.0%
Hold repair buffers          0.001     0.0%    0.068     0.2%
Port buffers                 0.016     0.3%    0.257     0.7%
SRAM macros                  0.243     3.8%    0.131     0.4%
Partitions                   none              25.349    72.2%
Remainder (ties, diodes)     0         0       0         0
Leakage                      0.003     0.0%    0.003     0.0%
Sum                          6.337             35.101
============================ ========= ======= ========= =======

The clock tree and its wires (2.61 mW) and the registers' clock pins
(3.13 mW) take 91% of the partition's power, against 0.14 mW of register
data and 0.08 mW of logic. 808 of the partition's 1,952 flops and
887 of the top's 1,311 run on the free clock, at 3.41 and 3.42 uW each for
their clock pins (about twice that in sign-off's table).

Of the top's 1.389 mW of setup repair buffers, 1.345 mW is in the 280
buffers and inverters that carry ``u_buspipe.out_data`` and ``out_ctl`` to
the output ports, whose bits toggle in 0.09 and 0.15 of the cycles on
average. The other 2,866 take 0.045 mW.

5. Power by unit
================

Each unit below holds its named cells and the cells traced to it, with
leakage. Figures are in mW.

==================== ====== ========= =====  ===================== ====== ========= =====
Partition unit       Cells  Registers Total  Top unit              Cells  Registers Total
==================== ====== ========= =====  ===================== ====== ========= =====
(clock tree)         635    0         2.614  u_plane0 .. u_plane3  4      0         6.337
u_engine             2,789  1.271     1.553  (clock tree)          282    0         3.787
u_fbc                3,670  1.014     1.099  u_buspipe             548    0.825     2.251
u_if                 2,071  0.981     1.045  u_pumparb             6,657  1.762     1.846
(port buffers)       752    0         0.017  u_opq                 1,204  0.536     0.603
u_rstsync            2      0.007     0.007  u_regfile             1,891  0.535     0.587
(shared)             499    0         0.003  (port buffers)        2,753  0         0.257
(output ports)       28     0         0      u_regport             383    0.133     0.151
(antenna diodes)     600    0         0      u_dispatch            258    0.087     0.092
                                             u_clkmux              40     0.054     0.072
                                             (top level)           35     0.055     0.055
                                             others (11 groups)    5,796  0.030     0.052
==================== ====== ========= =====  ===================== ====== ========= =====

Each partition counts at 6.337 to 6.338 mW, its own figure and the
switching of the top's wires that it drives. At the top, ``(top level)``
holds the flops named at the top itself (``pump_ok_q``,
``pump_ramp_q``), and the eleven other groups are the
synchronizers, test muxes, 518 shared cells, the cells that feed or are
fed by the partitions and 5,204 antenna diodes.

6. Registers and clock gates
============================

The register groups of highest power, free-running unless marked, are
listed below. Toggles are those of Q per cycle of the 6.25 ns clock.

=========================== ===== ======== ======== ======= ========
Register group              Flops Clock    Q        Clock   Total
                                           toggles  pins mW mW
=========================== ===== ======== ======== ======= ========
u_fbc.group_count_q         160   free     0.0041   0.545   0.559
u_if.g_sense.captured_q     512   gated    0.0036   0.369   0.408
u_fbc.lane_count_q          56    free     0.0065   0.191   0.198
u_engine.wait_target_q      34    free     0.0016   0.116   0.117
u_engine.microcode_q        32    free     0.0032   0.109   0.113
u_if.op_data_q              32    free     0.0004   0.110   0.110
u_engine.microcode_wdata_q  32    free     0.0003   0.109   0.110
u_if.cfg_wdata_q            32    free     0.0004   0.109   0.109
u_if.cfg_rdata_q            32    free     0.0001   0.109   0.109
u_engine.product_sum_q      24    free     0.0001   0.082   0.082
u_engine.product_carry_q    24    free     0.0000   0.082   0.082
u_buspipe.out_data (top)    64    gated    0.1564   0.138   0.397
u_buspipe.stage1_data (top) 64    gated    0.1564   0.138   0.345
u_pumparb.held_ramp (top)   64    free     0.0000   0.218   0.219
u_pumparb.held_demand (top) 64    free     0.0000   0.218   0.218
u_pumparb.pump_trim_q (top) 64    free     0.0001   0.217   0.217
u_opq.drop_count (top)      64    free     0.0000   0.217   0.217
u_pumparb.profile_q (top)   48    free     0.0002   0.163   0.164
=========================== ===== ======== ======== ======= ========

The free-running groups of the partition with fewer than 0.01 toggles per
cycle, among them ``u_fbc.group_count_q``, ``u_fbc.lane_count_q``,
``u_engine.product_*_q``, ``u_engine.base_q``, ``trim_q``,
``trim_wdata_q``, ``microcode_wdata_q`` and ``u_if.cfg_rdata_q``, spend
almost all of their power on their clock pins. The top's
``u_pumparb.held_*``, ``pump_trim_q`` and ``u_opq.drop_count`` are alike.

Each clock gate's share of cycles with its clock off is 1 less the ratio
of GCLK to CLK transitions in the workload. The gates are listed below,
those of one generate loop in one row.

========================================= ===== ====== ================ ================
Clock gate                                Gates Sinks  Off share        mW each
                                                each
========================================= ===== ====== ================ ================
u_fbc.g_total[0..15].u_gate               16    14     99.79%           0.0024
u_if.g_group[0..5].u_gate                 6     16     99.82 to 99.94%  0.0024
u_if.g_sense[0..7].u_gate                 8     64     78.81%           0.0037 to 0.0038
u_if.g_totals[0..3].u_gate                4     56     99.96%           0.0024
u_if.u_header_gate                        1     24     99.96%           0.0024
u_if.u_slot0_gate, u_slot1_gate           2     32     99.96%           0.0024
u_dispatch.u_cg_data (top)                1     32     99.83%           0.0024
u_opq.u_cg_write (top)                    1     32     99.83%           0.0024
u_regfile.g_rdata[0..3].u_cg_rdata (top)  4     32     91.86 to 91.92%  0.0031 to 0.0040
u_regport.u_cg_capture (top)              1     25     95.47%           0.0033
u_regport.u_cg_held (top)                 1     25     92.77%           0.0024
========================================= ===== ====== ================ ================

7. Cells added after synthesis
==============================

Synthesis gave 7,851 cells of the partition and 6,295 of the top, and the
final DEFs of release 2.0 place 11,044 and 19,845, the counts of sign-off's
``placed_cells``. The cells that the layout flow added are listed below by
kind, with their area and power, fill cells apart.

=========================== ====== ========== ======== ====== ========== ========
Added kind                  Plane  Area um2   mW       Top    Area um2   mW
=========================== ====== ========== ======== ====== ========== ========
Port buffers                752    10,106     0.017    2,753  24,975     0.257
Clock tree                  635    8,335      2.614    281    5,966      3.780
Setup repair (rebuffer)     946    6,499      0.010    3,146  27,602     1.390
Hold repair (hold)          215    2,411      0.001    330    4,140      0.068
Design-rule repair          65     503        0.002    386    4,215      0.016
Antenna diodes              600    3,266      0        5,204  28,326     0
Ties                        172    1,248      0        268    1,945      0
Scan                        0      0          0        0      0          0
Logic remapped by repair    4      40         0.000    2,782  28,140     0.008
Other                       0      0          0        0      0          0
Added                       3,389  32,409     2.643    15,150 125,310    5.519
Synthesized cells removed   -196                       -1,600
Fill (apart)                17,739 192,003             43,020 514,684
=========================== ====== ========== ======== ====== ========== ========

Scan adds no cell: 1,934 flops of the partition and 1,044 of the top were
swapped for scan flops in place, for 28,072 and 15,154 um2 more. Another
16 and 365 kept cells were resized. The removed cells are synthesized
buffers and the logic that repair replaced by ``remap`` cells.

The timing need of the repair cells was measured in scratch sessions of
the layout tool on the routed ``10_finish.odb``, in func_fast.

* Slack through each cell: the setup and hold slack of its output pin,
  with sign-off's slow and fast extractions in one session of both
  corners. This session read +0.192 and +0.075 ns at the partition and
  +0.116 and +0.048 ns at the top.
* Removal: ``remove_buffers`` on a list of cells, with the timing before
  and after read on wires estimated from the placement at one corner
  (slow for setup, fast for hold). The command removes buffers only and
  refused the inverters and delay cells of the lists, so the removed count
  is given. The unchanged layouts read setup +0.217 ns and hold +0.086 ns
  at the partition, and setup -0.364 ns (3 endpoints) and hold +0.111 ns
  at the top, on these estimates.

In the partition, 488 of the 946 ``rebuffer`` cells lie on nets that
func_fast does not time, 365 of them on the ``scan_en`` and
``test_mode`` trees. The other 458 lie on paths with 1.19 ns or more of
setup slack (49 under 2 ns, 377 from 2 to 4 ns, 32 above). Every one of
the 215 hold cells lies on a path with less than 0.25 ns of hold slack
(0.075 ns least). At the top, 397 of the 3,146 ``rebuffer`` cells are
untimed and the rest lie on paths of +0.17 ns or more of setup slack (172
under 0.5 ns, 557 from 0.5 to 1 ns, 2,020 above). Of the 330 hold cells,
250 lie on paths with less than 1 ns of hold slack and 80 on untimed ones.
The removals are listed below.

========= ================================= ====== ======= ============= ============== ============
Level     Cells listed                      Listed Removed Worst slack   Failing        Slew / cap
                                                           after (ns)    endpoints      violations
========= ================================= ====== ======= ============= ============== ============
seq_plane rebuffer, timed (all over 1 ns)   458    363     setup -15.664 1,212          687 / 7
seq_plane rebuffer, untimed                 488    329     setup +0.217  0              0 / 0
seq_plane hold                              215    215     hold -0.220   69             0 / 0
seq_plane design-rule repair                65     65      setup +0.217  0              0 / 0
seq_top   rebuffer, all                     3,146  2,049   setup -5.899  273            824 / 146
seq_top   rebuffer, timed over 1 ns         2,020  1,504   setup -3.641  265            638 / 127
seq_top   rebuffer on the bus to ports      280    108     setup -0.364  3 (as before)  57 / 19
seq_top   rebuffer, untimed                 397    290     setup -0.364  3 (as before)  0 / 0
seq_top   hold                              330    310     hold -0.097   9              0 / 0
seq_top   design-rule repair                387    386     setup -1.586  11             77 / 5
========= ================================= ====== ======= ============= ============== ============

Timing needs the timed setup repair cells of both levels, although every
path through them keeps 1.19 ns (partition) or 0.17 ns (top) of slack.
Their removal left hundreds of slew violations (687 in the partition),
so they split loads and long wires rather than speed a long path. Timing also needs the hold cells of both levels and the top's
design-rule cells. The bus buffers at the top cost no slack when removed
but leave 57 slew and 19 capacitance violations, so the limits need them.
The untimed rebuffers change no func_fast slack, but the limits need
them. In a session that lifted the case analysis on ``scan_en`` and
``test_mode`` before timing, the unchanged layouts had no slew or
capacitance violation, and without the untimed rebuffers the partition
had 12 capacitance violations and the top 389 slew and 5 capacitance
violations. The partition's 65 design-rule cells changed nothing when
removed at this estimate.

8. Checks of the breakdown
==========================

``make power-breakdown`` tests every input before a session and fails
loudly on a missing one. Run without ``POWER_BUILD`` in this worktree's
empty build folder it stopped at once (exit 2).

.. code-block:: text

   power: build/seq_plane/10_finish.odb is missing or empty

``make power-breakdown-selftest`` copies the tables, cuts the partition's
func_fast table inside a line and removes the top's activity table, and
the breakdown must fail on both with the expected message. Both failed.

.. code-block:: text

   power_breakdown.py: Fault: build/power/selftest/cut/seq_plane/func_fast.tsv:1235: cannot read '_07178_	sg13g2_'
   power_breakdown.py: Fault: build/power/selftest/missing/seq_top/activity.tsv is missing
   power-breakdown-selftest: the breakdown failed on both bad inputs

``flow/power.tcl`` run by hand with a copy of the partition's activity
cut after 20,000 of its 38,412 lines stopped with ``18400 pins without
the workload's activity, first _11637_/B1`` (exit 1). That copy lay
outside the repository and was not kept.

``runs/runs.csv`` has no row for this run. Its columns hold a layout
stage's timing, overflow, rule markers and cell area, and this run made
no layout and has no figure for them.

9. Not run or unchecked
=======================

* The rest of the gap at the partition, 0.26 mW between sign-off's timer
  without the unconditional clock table of one cell type and this
  analysis, was not traced. Only ``sg13g2_sdfrbpq_1``'s clock pin was
  tried, and the other flop types and the data pins were not.
* The func_lp figures scale the func_fast workload, ``dclk`` included,
  which the func_lp SDC keeps at 10 ns. No workload was simulated at
  40 ns.
* The removals of section 7 used placement estimates at one corner each
  and func_fast only, removed no inverter or delay cell, and placed and
  repaired nothing afterwards. scan_shift and func_lp were not timed. The
  timing need of port buffers, clock tree cells, ties and antenna diodes
  was not measured.
* The power of the scan swap was not separated from the flops' own.
* Units come from tracing connections, and 499 cells of the partition and
  518 of the top reach several units.
* *Array Operation Sequencer: Specification*, section 2 (citing run
  051_grade_layout), and *Array Operation Sequencer: Back End*, section 7
  (citing release 2.0), give 10,978 and 19,732 placed cells. Release 2.0's
  final DEFs place 11,044 and 19,845, as sign-off counts them. The
  documents were not changed here.
