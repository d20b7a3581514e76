.. ==========================================================================
.. 033_noticed_items.rst : items noticed in earlier runs, analysed
.. ==========================================================================

=====================================================
Run 033_noticed_items: analyses of items left open
=====================================================

This run reads the reports of run 030_fixed_mask_signoff, reruns two rules
of the kit's DRC deck on its top GDS, counts its placed cells by class and
extends the clock switch bench with resets during a switch and short
``rst_n`` pulses. No layout was made. The extended bench fails on a reset
during a switch to osc_lp (section 4), which stays in as a listed miss.

1. Clock skew figure of the top
===============================

Sign-off's report of the top holds ``"clock_skew_ns": 2.644953`` under its
clocks check, marked as not recorded. It is the spread of the late arrivals
that its timing session lists as ``sink`` lines for the main clock in
func_fast at the slow corner (``timing/func_fast/slow_1p08V_125C/sta.tsv``).
The two ends are:

.. code-block:: text

   sink	osc_fast	u_clkmux.fast_en$_DFF_N_/CLK	0.132665
   sink	osc_fast	u_regfile.g_rdata[2].captured[30]$_DFF_P_/CLK	2.777618

The early end is one of the five osc_fast flip-flops of the clock mux, which
are clocked from the port through one inverter and kept out of the tree by
design (*Array Operation Sequencer: Clock Trees*, section 3.1). The five
osc_lp flip-flops are sinks of osc_lp in this mode, at 0.135 ns. The late
end, 2.778 ns, is a read data register of the register file behind the full
tree. The 1,093 sinks of osc_fast are the top's 1,088 core registers and
the five mux flip-flops; the partitions' registers and the SRAMs are not
among them. The spread with and without the mux flip-flops is listed below.

========= ======== ===================== ================= =================
Mode      Corner   Earliest, latest (ns) Spread, all sinks Spread, mux left
                                                           out
========= ======== ===================== ================= =================
func_fast slow     0.133, 2.778          2.645 ns          0.169 ns
func_fast typical  0.085, 1.808          1.723 ns          0.171 ns
func_fast fast     0.056, 1.273          1.217 ns          0.173 ns
func_lp   slow     0.135, 2.765          2.629 ns          0.169 ns
func_lp   fast     0.057, 1.268          1.212 ns          0.173 ns
========= ======== ===================== ================= =================

Neither ``signoff/seq_top.limits.toml`` nor ``signoff/seq_plane.limits.toml``
names a skew, and sign-off's own bars hold no skew figure. The figure is
therefore not a target. The specification's core skew of 0.7 ns, over every
register and SRAM of the four partitions and the top with the mux
flip-flops left out, is measured by the flat timing script: 0.390 ns in
func_fast at the slow corner in run 030_fixed_mask_signoff. Sign-off's
check of registers on port paths, which is judged, passed at 0.044 ns from
the mean. Nothing is to be fixed.

2. M2.b and M3.d markers inside the partitions
==============================================

The top's drc check of run 030 reads its deck on a GDS in which each
partition is a black box. The deck's reports still hold nine markers, eight
of M2.b in ``back.lyrdb`` and one of M3.d in ``extra5.lyrdb``, and the
check passed because sign-off does not count them inside a signed-off
block:

.. code-block:: text

   'M2.b' seq_top edge-pair: (323.17,921.58;323.575,921.58)|(323.575,921.625;323.375,921.625)
   'M2.b' seq_top edge-pair: (527.14,292.42;527.225,292.42)|(527.225,292.465;527.14,292.465)
   'M3.d' seq_top polygon: (2802.285,932.72;2802.285,932.92;2802.805,932.92;2802.805,932.72)
   Rule M3.d: 1 error(s)

The M2.b pairs repeat at the partition pitch of 803.52 um. The deck reports
of run 023_top_decks hold the same eight and two of M3.d, the second at
(850.605, 932.72) in ``u_plane1``. The places in the partition's own
coordinates are listed below.

======= ================== ================= ===========================================
Rule    Partition (um)     Copies            Shapes of the partition's own wiring
======= ================== ================= ===========================================
M2.b    (318.37, 641.86)   all four          Metal2 jog at a Via1, north edge
M2.b    (522.34, 12.70)    all four          Metal2 jog at a Via1, south edge
M3.d    (386.925, 653.00)  u_plane3 (030),   Metal3 patch of 0.52 x 0.20 um at a Via2
                           also 023          and Via3 stack, north edge
M3.d    (42.285, 653.00)   u_plane1 (023)    The same
======= ================== ================= ===========================================

Every marker lies on the partition's own routing, in its top cell, and none
on the kit's SRAM layout or on a standard cell. In the GDS that sign-off
checked, the partitions' edge wiring is present as flat shapes without the
via cells (``VIA_Via1_YY``, ``VIA_Via2_YX``, ``VIA_Via3_XY``) that carry the
metal pads. Without the Via1 pad a 0.045 um notch opens between a wire end
and the next segment (M2.b), and without the Via2 and Via3 pads the Metal3
patch has 0.104 um2 (M3.d, at least 0.144 um2). In the merged top GDS the
pads close the notch, and the Metal3 polygon measures 0.1449 um2.

The kit's deck was therefore run in ``build/decks`` on copies of two GDS
files of run 030: the checked GDS and the merged top GDS
(``build/seq_top/final.gds``, which holds ``seq_plane`` with its full
layout). M2.b ran as the kit's main deck limited to its ``metaln`` table
(``-rd tables=metaln`` with FEOL, BEOL, off-grid, angle, pin and forbidden
rules switched off), which holds the 24 rules a, b, e, f, g and i of Metal2 to
Metal5. M3.d is only in the kit's maximal deck, so a copy limited to it was
cut in the build folder from that deck's header and functions, its Metal3 and
EdgeSeal layers and its M3.d rule, and run on the merged GDS in deep and flat mode. The
results are listed below.

=========================================== ====================== =========
GDS                                         ``metaln`` table       M3.d
=========================================== ====================== =========
Sign-off's checked GDS of the top (run 030) 8 markers, all M2.b    1 marker
Merged top GDS of run 030                   0 markers              0 markers
=========================================== ====================== =========

The markers come from the black-box form of the partitions and are not in
the layout that is handed off. The partition's own drc check passed on its
full layout with no marker in any report. Nothing is to be fixed.

3. Limit of the core reset delay in the clock switch bench
==========================================================

The bench of run 030 printed the largest delay from the fall of ``rst_n`` to
the core reset at osc_fast as 28.6 ns against a limit of 28.6 ns. Its limit
was four osc_fast periods (28.568 ns) with no allowance for gates. The
delay is 3T + d, where d is the time from the fall to the next falling
edge of the running oscillator (*Array Operation Sequencer: Clock Trees*,
section 7.1): two synchronizer edges, the edge that clears both enable
flip-flops and the edge that sets the quiet flip-flop, one full cycle
later. Since the bench has no delays, its largest value approaches four
periods by construction whenever ``rst_n`` falls just after a falling edge.

The interface document states the delay as four periods plus gate delays,
under 30 ns at osc_fast and 162 ns at osc_lp (*Array Operation Sequencer:
Interfaces*, section 6.1). The bench now judges these figures and prints
the delay in osc_fast periods as well. The limits before and after are
listed below.

================================================= =================== ===========
Quantity                                          Run 030             This run
================================================= =================== ===========
``rst_n`` to core reset, osc_fast                 28.568 ns (4 T)     30 ns
``rst_n`` to core reset, osc_lp                   160 ns (4 T)        162 ns
Restart after ``rst_n`` rises, osc_fast           33.139 ns           33 ns
Restart after ``rst_n`` rises, osc_lp             181 ns              181 ns
Length of a judged ``rst_n`` pulse                200 to 640 ns       240 to 640 ns
================================================= =================== ===========

The restart limit at osc_fast is now the interface figure of 33 ns, below
the 4.5 periods plus 1 ns used before. The resets of run 030 included
pulses under the 240 ns minimum, which the bench no longer judges.

4. Reset during a switch and short rst_n pulses
===============================================

The bench now holds the core reset synchronizer ``seq_rstsync`` beside the
mux, so that ``tests/bench.mk`` lists ``rtl/seq_rstsync.sv`` among the
bench's files. It adds 40 resets that fall 0 to 130 ns after a select
change, each way in turn, 16 pulses of 240 to 250 ns at both rates and 32
pulses under 240 ns. It judges that the core reset asserts within the
limits of the interface document (40 ns during a switch at the osc_fast
rate), that a pulse of 240 ns or more ends with the core in reset and that
the core reset is released only after ``rst_n`` rises, at the second core
clock edge. ``make clkmux CLKMUX_BUILD=build/clkmux`` ran seeds 1 to 3 and
ended with exit 2. Every failure is of one kind:

.. code-block:: text

   FAIL at 84587.655 ns (reset during a switch to osc_lp): core reset released 77.1 ns after rst_n fell, rst_n still low
   CLKMUX FAIL 7 errors

The figures of the three seeds are listed below.

============================================== ========== ========== ========== =========
Quantity                                       Seed 1     Seed 2     Seed 3     Limit
============================================== ========== ========== ========== =========
Resets with a switch in progress, fast / lp    19 / 18    15 / 20    12 / 26    -
``rst_n`` to core reset, osc_fast (ns)         27.724     28.245     28.559     30
The same in osc_fast periods                   3.882      3.955      3.999      -
``rst_n`` to core reset, osc_lp (ns)           157.378    158.370    159.690    162
In a switch, osc_fast rate (ns)                35.930     37.626     35.967     40
In a switch, osc_lp rate (ns)                  155.663    157.298    157.075    162
In a switch, fast, to the last assertion (ns)  148.810    159.513    154.660    -
Pulses of 240 ns or more ending out of reset   0          0          0          0
Core reset released while ``rst_n`` is low     7          5          6          0
Core reset input released while ``rst_n`` low  11         12         6          -
Clock edges after the reset, ``rst_n`` low     18         17         12         -
Minimum high and low pulse (ns)                3.571      3.571      3.571      3.571
Restart after ``rst_n`` rises, fast (ns)       31.827     31.995     32.067     33
============================================== ========== ========== ========== =========

Each failure is a reset during a switch to osc_lp. The osc_lp side takes the
synchronized reset into both enable flip-flops, one edge apart. When
``rst_n`` falls after its first enable flip-flop has risen and the
synchronizer is still high at the next edges, the side starts after the
fall. Its quiet flag falls at the starting edge, which releases
``core_arst_n`` while ``rst_n`` is low, and up to two osc_lp pulses pass
before the side stops and the core reset asserts again, up to 160 ns after
the fall. Two pulses release the two-flop core reset synchronizer, so the
core leaves reset while ``rst_n`` is low. A sweep of the fall in 0.33 ns
steps over the first 132 ns of a switch to osc_lp, at one phase of the
oscillators, released the core in 119 of 400 cases, for 60 ns at most
(build folder, not kept). The first
assertion stays within 40 ns, and the last one always comes before a
240 ns pulse ends. The quiet time of at least 7.14 ns before every
assertion holds, so the SRAM inputs still do not change near a clock edge.
The RTL was not changed in this run. The fix, in which the core reset
synchronizer releases only while ``rst_n`` is high, and the passing bench
that followed are in run 034_reset_release.

For pulses under 240 ns the interface document promises nothing, so they
are recorded without judgement. Their figures are listed below.

============================================== ========== ========== ==========
Quantity (32 pulses of 1 to 239 ns per seed)   Seed 1     Seed 2     Seed 3
============================================== ========== ========== ==========
Pulses that asserted the core reset            20         22         19
Shortest pulse that asserted it (ns)           28.5       76.0       34.8
Longest pulse that did not (ns)                128.2      95.0       122.2
Shortest pulse at the core reset input (ns)    5.000      8.829      1.207
Minimum output pulse (ns)                      3.571      3.571      3.571
Notes                                          0          0          0
============================================== ========== ========== ==========

A short pulse can therefore leave the core out of reset, or end a few
nanoseconds after the core reset asserted and release it again at once.
The judged reset and switch after each half of the short pulses passed.

The checks were seen to fail on bad inputs in the build folder, not kept: a
mux whose quiet flags take three more cycles gave 79 failures, among them
the delay limits and pulses of 240 ns that ended out of reset, and a core
reset synchronizer with a third stage gave 82 failures of the release edge.

5. Placed cells by class
========================

``flow/cell_classes.py`` reads a level's final DEF with the LEF and Liberty
views, traces the clocks from the given ports through every combinational
cell and clock gate to the register and macro pins, and sorts the placed
cells into classes. Repair and port buffers are told by the instance-name
prefixes that the layout flow gives (``rebuffer``, ``hold``, ``fanout``,
``load_slew``, ``max_cap``, ``max_length``, ``input``, ``output``), and
cells named ``remap`` by the timing repair are kept apart from the
synthesized logic. It fails on a component that it cannot read, an unplaced
component, a cell without a view and a cell that fits no class. It ran on
the final DEFs of run 030:

.. code-block:: text

   python3 flow/cell_classes.py \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x16_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
     --lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef \
     --lef build/seq_plane/seq_plane.lef \
     --liberty $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
     --level seq_plane build/seq_plane/final.def clk \
     --level seq_top build/seq_top/final.def osc_fast,osc_lp,dclk,scan_clk \
     --estimate seq_plane=16000 --estimate seq_top=12000 --estimate-total 76000

The classes of both levels are listed below. The placed totals equal
sign-off's ``placed_cells`` of run 030 (11,069 and 17,744).

========================== ============ ============
Class                      seq_plane    seq_top
========================== ============ ============
Logic                      5,584        4,042
Logic remapped by repair   10           664
Tie cells                  173          269
Flip-flops                 1,943        1,300
Clock tree                 699          388
Repair buffers             1,308        3,121
Port buffers               752          2,753
Antenna diodes             600          5,207
Placed cells               11,069       17,744
Fill (apart)               18,013       47,168
Decap and tap (apart)      0            0
SRAM macros                2            2
Partitions                 0            4
========================== ============ ============

The flip-flops of the top include the ten mux flip-flops. Its clock tree
holds the tree buffers and inverters, the eight clock gates, the two mux
gates and merge gate, both test muxes, the two clock inverters of the mux
flip-flops, the port buffer of ``scan_clk`` and one repair buffer on a
clock net. Of the top's antenna diodes, 3,026 sit at the partition pins and
2,179 at the ports. The comparison with the estimate is listed below.

================ ======= ========= ========== =======
Level            Copies  Placed    Estimate   Ratio
================ ======= ========= ========== =======
seq_plane        4       11,069    16,000     0.69
seq_top          1       17,744    12,000     1.48
Total                    62,020    76,000     0.82
================ ======= ========= ========== =======

The partition is under its estimate and the top over it. Without diodes,
port buffers and repair buffers the top has 6,663 cells and the partition
8,409. The counts are estimates, and no cell was added or removed for
them.

The script was seen to fail on three copies of the partition's DEF made
with ``sed``: one with an instance renamed ``split05911`` (``split05911
(sg13g2_nand2_1) fits no class``), one with the cell name of ``_05911_``
removed (``cannot read component _05911_, it names no cell``) and one with
its placement removed (``component _05911_ (sg13g2_nand2_1) is
UNPLACED``). Each ended with exit 1.

6. Not run or unchecked
=======================

* Only the ``metaln`` table of the main deck and the M3.d rule of the
  maximal deck were rerun on the merged top GDS. No other rule and no
  density rule was run on it.
* The clock switch bench runs the RTL without delays and was not run on a
  netlist. The top-level testbench has no reset during a switch.
* ``make clkmux`` now fails, so ``make signoff`` and ``make handoff`` stop
  at it until the RTL is changed or the miss is listed. The description of
  the bench in *Array Operation Sequencer: Verification*, section 6, and the
  cover of review findings L3 and L4 have not been updated by this run.
* The clock tracing of ``flow/cell_classes.py`` passes through any
  combinational cell. Cells other than buffers and inverters on a clock
  are listed by cell in its output (the mux gates, test muxes and clock
  gates here), but a clock used as data would also be counted as clock
  tree.
