.. ==========================================================================
.. backend.rst : scan stitching, clock tree, routing and views
.. ==========================================================================

====================================
Array Operation Sequencer: Back End
====================================

1. The back end
===============

After placement each level goes through five more stages of the layout
flow, and then to its GDS, its picture and, for the partition, the views
that the top reads. The stages are listed below. Like the stages up to
placement, each one saves its database and DEF under ``build/<level>/``
and is redone only when the content of one of its inputs changes.

=============== ==================================================================
Stage           Work
=============== ==================================================================
stitch          Scan chains in placement order, a buffer at every port
cts             Clock tree, then setup and hold repair at the slow and fast corner
global route    Input diodes, global route, repair on its wires, antenna repair
route           Detailed route, timing on extracted wires, one repair round if needed
finish          Filler cells, final checks, ``final.def``, ``final.odb``, ``final.spef``
=============== ==================================================================

The make targets are listed below. Each is named after the level, for
example ``make seq_plane-route``.

========================== ========================================================
Target                     Result
========================== ========================================================
``<level>-stitch``         ``6_stitch.odb``, the chain order in ``6_stitch.chains``
``<level>-cts``            ``7_cts.odb``
``<level>-global-route``   ``8_global_route.odb``
``<level>-route``          ``9_route.odb``
``<level>-finish``         ``10_finish.odb`` and the final database
``<level>-gds``            ``final.gds``
``<level>-final-picture``  ``final.png``
``<level>-check-scan``     the chains traced through ``final.def``
``seq_plane-abstract``     ``seq_plane.lef`` and ``seq_plane_<corner>.lib``
``<level>-layout``         GDS and picture, and for the partition its views
========================== ========================================================

Every stage after placement times the design at the slow and the fast
corner together. The views are written one corner at a time. The Liberty
files of each corner are given below.

======== ============================== ==============================
Corner   Standard cells                 SRAMs
======== ============================== ==============================
slow     ``slow_1p08V_125C``            ``slow_1p08V_125C``
typ      ``typ_1p20V_25C``              ``typ_1p20V_25C``
fast     ``fast_1p32V_m40C``            ``fast_1p32V_m55C``
======== ============================== ==============================

The extraction uses the flow platform's single set of rules, so the slow
corner is not timed with maximum RC nor the fast one with minimum RC.
Sign-off does that, which is why the flow repairs with margins.

The top runs the same stage scripts with its own settings. Its clock trees
are built by its own tree script inside the cts stage, which then repairs
and saves as for the partition. Where the top differs, each section below
ends with it.

2. Scan chains
==============

2.1 Stitching
-------------

The partition has one clock, so its four chains share every scan flop. The
flops are sorted from west to east and cut into four strips of equal count,
and the chains take the strips in the order of their ports along the south
edge. Within a strip the order starts at ``scan_in[i]`` with the nearest
flop, goes on to the nearest flop not yet taken, and is then improved by
reversing segments (2-opt) with both ports held fixed. Distances are
Manhattan distances between cell centres. The chains as stitched by run
009_plane_route are given below.

======= ============ ============= ====== ====================
Chain   Input        Output        Flops  Wire estimate
======= ============ ============= ====== ====================
0       scan_in[0]   scan_out[0]   485    6,856 um
1       scan_in[1]   scan_out[1]   486    6,066 um
2       scan_in[2]   scan_out[2]   486    6,217 um
3       scan_in[3]   scan_out[3]   486    6,238 um
======= ============ ============= ====== ====================

The order is written to ``build/seq_plane/6_stitch.chains``, one flop a
line under a heading for each chain. The file is generated and is not
committed.

The top has eight chains, and no chain mixes clock domains. Chains 4 to 6
take the core registers and chain 7 the dclk registers, stitched in the
same way. Chains 0 to 3 are wired in the RTL through the same chain of each
partition in turn. The stitch stage traces each of them from ``scan_in[i]``
through buffers to ``u_plane0`` up to ``u_plane3`` and on to
``scan_out[i]``, and ``flow/check_scan.py`` traces them again in the final
DEF. The top's chains of run 018_top_route are given below.

======= ============ ============= ========= ======= =====================
Chain   Input        Output        Clock     Flops   Wire estimate
======= ============ ============= ========= ======= =====================
0 to 3  scan_in[i]   scan_out[i]   core      --      through the partitions
4       scan_in[4]   scan_out[4]   core      352     8,147 um
5       scan_in[5]   scan_out[5]   core      352     6,747 um
6       scan_in[6]   scan_out[6]   core      352     8,450 um
7       scan_in[7]   scan_out[7]   dclk      202     5,251 um
======= ============ ============= ========= ======= =====================

Timing repair at the top rebuilt some chain links shared with logic into
pairs of inverters. The chains are therefore traced through buffers, delay
cells and inverters, and a link reached through an odd number of inverters
fails.

2.2 Reset synchronizer
----------------------

The two flops of ``u_rstsync`` stay in the chains. The second stage is
stitched straight after the first, so the first stage's output feeds the
second stage alone, on both D and SCD, and no chain ends on the first
stage. The net between them is marked dont-touch, so that no later repair
puts a buffer on it. The partition has no clock mux, so every flop is
scanned. At the top, the ten synchronizers (``u_core_rstsync``,
``u_dclk_rstsync``, ``u_sync_rate``, ``u_sync_sel_lp`` and the six of
``u_regport``) are stitched in the same way, and the ten flip-flops of the
clock mux stay plain.

2.3 Port buffers
----------------

``scan_out`` was driven by a constant in the RTL. That constant is removed,
together with every cell that drove only it. Then every port except
``clk`` gets a ``sg13g2_buf_2`` between the pin and its logic, because
sign-off's electrical check asks for a buffer at every port that switches
(run 008_plane_port_buffers). The clock gates' test pins are already tied
to ``scan_en`` in the RTL.

At the top, the buffers of the 2,432 array ports go into the band of rows
over the partitions (Array Operation Sequencer: Floorplan, section 3.2). The
soft blockage that kept global placement out of the band is lifted first,
because the legalizer heeds it too. The top's 2,761 port buffers are then
kept dont_touch, because a later repair took the buffer off ``dclk_rst_n``
while rebuffering the net behind it (run 019_top_signoff_timing).

3. Clock tree
=============

3.1 Settings
------------

The tree is built with the settings below. The skew bound and the skew on
purpose are options of the tree builder itself and are set in the tool
set-up (``tools/``).

======================= ================================= ======================================
Setting                 Value                             Reason
======================= ================================= ======================================
Buffers                 ``sg13g2_buf_2``, ``_4``, ``_8``  the kit has no dedicated clock buffers
Root buffer             ``sg13g2_buf_16``                 drives the port's long wire
Sinks per leaf cluster  8                                 Liberty's fanout limit of 8
Leaf cluster diameter   50 um
Skew bound              0.15 ns                           leaves 0.15 ns of the 0.3 ns budget
Skew on purpose         none                              see below
======================= ================================= ======================================

By default the tree builder spends skew on timing. It clocked both SRAMs
0.18 ns ahead of the earliest flop, which helps the SRAM read paths but
brought the routed skew to 0.301 ns against the partition's budget of
0.3 ns (run 007_plane_tree_skew). The tree is therefore built balanced.
Every stage from the tree on holds the slow corner's insertion and skew to
the limits of section 3.2 and stops beyond them.

3.2 Results
-----------

Insertion is the latest clock arrival at a register or SRAM clock pin, and
skew is the spread of these arrivals, both without the 5% derates. The
figures of run 009_plane_route after routing are given below, against the
budgets of the architecture plan (section on clock trees), which the
settings hold as ``TREE_INSERTION_LIMIT`` and ``TREE_SKEW_LIMIT``.

=============== ============ ============ ============
Quantity        Slow         Fast         Budget
=============== ============ ============ ============
Insertion       1.067 ns     0.457 ns     1.5 ns
Skew            0.109 ns     0.053 ns     0.3 ns
Skew, flops     0.081 ns     0.042 ns
=============== ============ ============ ============

The tree has 662 buffers in up to six levels for 1,945 sinks (1,943 flops
and two SRAMs). The largest slew at a register pin is 83 ps at the slow
corner.

3.3 Top
-------

The top's trees are built by ``flow/seq_top/cts.tcl``, whose structure is
described in Array Operation Sequencer: Clock Trees. Three parts of it are
set by the back end and are described here.

The partition trunk is an H of ``sg13g2_buf_8`` cells in the top row of the
strip. One buffer sits at the middle of the four ``clk`` pins, one at the
middle of each pair and one below each pin, with repeaters so that no wire
is longer than 210 um. Every pin then sees the same cells and wire lengths,
and the trunk's delay is mostly that of cells, so it scales with the corner
like the top's own tree. The tree builder's trunk had given ``u_plane3`` its
clock 0.06 ns before ``u_plane0`` at both corners (run
017_top_sense_hold). The H has 19 buffers, and the four partitions' flat
insertion lies within 0.017 ns (run 018_top_route).

The top trunk's delay is chosen by the hold of the array ports. Their nets
reach the partition pins through the port buffer alone, and the partition
closed their hold at its own pins with 0.09 ns (sense) and 0.13 ns (drive)
to spare at the fast corner. The sense inputs need the top's sinks no
earlier than the partitions' registers, and the drive outputs need them no
later. Delay cells and buffers go in front of the top trunk until the worst
sense and drive hold slacks are closest at the fast corner, where their
window is narrowest. Each stage is measured on trial global routes with the
constraints read again, since placement estimates put the top's sinks 0.05
to 0.15 ns earlier against the partitions than extraction did. The script
stops the stage if the top's sinks end more than 0.15 ns off the partitions'
registers at either corner, or if an array port keeps negative hold.

The array nets, from each port through its buffer to the partition pin,
are kept dont_touch from then on, so that no repair pads them. Their hold
is that of the balance, which the flat timing and sign-off check.

Every stage from the tree on holds each clock of the top to its limits at
both corners (``TREE_LIMITS``), with the constraints' derates, as the flat
timing measures it. Each partition's registers are taken as its ``clk`` pin
plus the clock tree path of that corner's view at the pin's slew. The
figures of run 018_top_route after the finish stage are given below.

=================== ========== ========== ========== ========== ============
Clock               Insertion  Skew       Insertion  Skew       Limits
                    slow       slow       fast       fast
=================== ========== ========== ========== ========== ============
osc_fast (core)     2.929 ns   0.414 ns   1.257 ns   0.194 ns   5.1 / 0.7 ns
dclk                0.971 ns   0.116 ns   0.412 ns   0.054 ns   2.7 / 0.6 ns
=================== ========== ========== ========== ========== ============

4. Timing repair
================

Once the tree is built, the constraints are read again with
``::clock_tree_built`` set, because the port budgets count from the mean
clock arrival at the registers. Repair then runs at both corners at once,
after the tree, after global routing and, if any corner misses, once on the
extracted wires after detailed routing. The margins are listed below.

============== ========= ===========================================================
Margin         Value     Reason
============== ========= ===========================================================
Setup          0.1 ns    estimates differ from extraction at sign-off
Hold           0.1 ns    the SRAM data inputs need up to 0.76 ns of hold at the slow
                         corner, and their hold moves most between estimate and
                         extraction
============== ========= ===========================================================

The scan_shift constraints are read over the functional ones for a second
hold repair, since the chain links are timed only with ``scan_en`` at 1.
The mode files share one file and differ only in their values, so the
second read replaces every functional constraint. The clocks are deleted
before each read, because the timer warns of a clock defined anew and any
warning while reading stops the stage. func_lp has the same hold checks as
func_fast and is not repaired separately.

The top repairs with the margins below. The array nets take no repair
(section 3.3).

================== ========= ===========================================================
Margin             Value     Reason
================== ========= ===========================================================
Setup              0.4 ns    sign-off times the slow corner with 1.12 times the flow's
                             wire R and C, which took 0.53 ns from a link whose weak
                             repair cells drive up to 1 mm (run 019_top_signoff_timing)
Hold               0.1 ns    as in the partition, for the inputs of both strip SRAMs
Capacitance        15%       the same maximum RC took a repair buffer on a 1.8 mm net
                             from under the 300 fF limit to 320 fF
================== ========= ===========================================================

Repair on the global routes and after detailed routing does not use
sg13g2_buf_1 at the top. Chains of it on strip links of up to 1 mm cost
0.49 ns on one path at sign-off's wire RC, and one of them drove 312.8 fF
against the 300 fF limit. Barred from placement on, it moved the arbiter
enough to overflow the band above the profile SRAM, so placement and the
tree stage keep it (run 029_fixed_mask_layout).

5. Routing
==========

Signals are routed on Metal2 to Metal5. The partition's grid is on Metal5
and TopMetal1. The global router keeps back part of each layer, as listed
below, because the rows' pin access crowds Metal2 and Metal3.

============== ==========
Layers         Kept back
============== ==========
Metal2         65%
Metal3         50%
Metal4, Metal5 15%
============== ==========

The parent's wires end on the partition's pins, and the abstract that the
parent routes against states no gate area. Its antenna check can therefore
not see them. Before global routing, every input with a load gets an
``sg13g2_antennanp`` beside its first load, which is its port buffer. After
global routing ``repair_antennas`` runs with a ratio margin of 20%. The
route stage stops if the router's rule check finds any marker or the
antenna check any violation.

The top routes signals on Metal2 to TopMetal1, and its grid takes
TopMetal2. Its rows are far emptier than the partition's, and its links and
bus run east to west over the arbiter, so it keeps back less, as listed
below. With the partition's values, 307 gcell edges of Metal3 and Metal5
overflowed above the profile SRAM, and at 0.2 on Metal3 and 0.1 above one
to seven edges still did (run 018_top_route).

============== ==========
Layers         Kept back
============== ==========
Metal2         50%
Metal3         10%
Metal4         10%
Metal5         5%
TopMetal1      15%
============== ==========

The top's own abstract has the same blind spot at the partitions' pins.
Besides a diode at each input port's first load, it puts one beside every
partition input that the top drives and beside every gate that a partition
output drives, because the partition's own metal on these nets is unseen
as well. Nets kept dont_touch take their diodes too. Run
018_top_route has 2,179 input diodes and 3,028 partition diodes.

6. Finish, GDS and views
========================

6.1 Finish
----------

Filler cells are ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``. The kit's
decap cells break rule M1.b and are not used. The finish stage then checks
the placement, the supply connections, the macro clock pins and the rules
again, and writes ``final.def``, ``final.odb``, ``final.v`` and
``final.spef``. Sign-off writes its own final netlist from the DEF.

6.2 GDS
-------

``flow/gds.py`` streams ``final.gds`` with KLayout. The DEF is read with
the technology, cell and SRAM LEFs given by absolute path and the kit's
layer map. The layouts of the cells and SRAMs then replace their LEF
views, and library cells that the design does not use are removed. The
script stops if a placed cell has no layout, if a cell is empty (the four
``RM_IHPSG13_1P_BITKIT_16x2`` cells of the SRAM layouts aside, which the
kit ships empty) or if a via that the wiring uses has no shapes. The last
check catches a LEF that was not found, which KLayout reports only as a
warning. Pin shapes are on the kit's pin datatype 2 with labels on 25, as
the layer map gives them, and are not copied. The picture ``final.png`` is
drawn from the final DEF.

6.3 Views
---------

The top reads the partition's abstract and its timing views. The abstract
closes every layer that the partition uses over the whole die, so that the
top routes around it. A Liberty view is written for each corner in a
session of its own, because with several corners loaded each view would get
the slow corner's clock to output. The views are written from copies of
the SDC files without their ``set_driving_cell`` lines, since a driver on
the clock port would be folded into every arc. They come from the finished
partition and its extracted parasitics. ``PLANE_VIEW_STAGE=5_place`` writes
them from the placed partition instead, so that the top can start early.

7. Results
==========

The partition on the netlist of run 009_plane_route is summarized below.
Slack is that of the flow's own timing, on the flow's extraction, in
func_fast.

=================================== ==================== ====================
Quantity                            Slow                 Fast
=================================== ==================== ====================
Setup WNS                           +0.554 ns            +0.955 ns
Hold WNS                            +0.218 ns            +0.084 ns
TNS                                 0                    0
=================================== ==================== ====================

The other figures of the same run are listed below.

=================================== ==========================================
Quantity                            Value
=================================== ==========================================
Standard cells after finish         205,900 um2, 10,469 cells
Input diodes                        600 cells, 3,266 um2
Utilization at the end              58.0% (cells, diodes and SRAMs)
Global route overflow               0
Router markers, antenna violations  0, 0
Wire length, vias                   422,063 um, 75,553
=================================== ==========================================

Sign-off's own figures are in runs 008_plane_port_buffers and
016_plane_signoff.

The top of run 018_top_route is summarized below, on the finished
partition's views, with the flow's own timing and extraction in func_fast.

=================================== ==================== ====================
Quantity                            Slow                 Fast
=================================== ==================== ====================
Setup WNS                           +0.728 ns            +2.549 ns
Hold WNS                            +0.180 ns            +0.074 ns
TNS                                 0                    0
Array inputs (sense), worst hold    +0.339 ns            +0.114 ns
Array outputs (drive), worst hold   +0.341 ns            +0.096 ns
=================================== ==================== ====================

The other figures of the same run are listed below.

=================================== ==========================================
Quantity                            Value
=================================== ==========================================
Standard cells after finish         207,593 um2
Port buffers                        2,761, of them 2,432 in the band
Diodes                              2,179 at input ports, 3,028 at partitions
Hold buffers                        607 (198 after the tree, 409 after global
                                    route)
Utilization at the end              77.5% (cells, partitions and SRAMs)
Global route overflow               0
Router markers, antenna violations  0, 0
Wire length, vias                   1,456,582 um, 97,490
=================================== ==========================================

The flat timing of the same layout with the finished partition under all
four instances (``make flat-timing``) is given below. It passed every
target.

========= ======= ========= ========= ========= ========= ======== ========= =========
Mode      Corner  Core ins  Core skew dclk ins  dclk skew Gating   Setup WNS Hold WNS
========= ======= ========= ========= ========= ========= ======== ========= =========
func_fast slow    2.929 ns  0.462 ns  0.971 ns  0.116 ns  0.451 ns +0.728 ns +0.180 ns
func_fast fast    1.258 ns  0.216 ns  0.411 ns  0.054 ns  0.159 ns +2.441 ns +0.069 ns
func_lp   slow    2.931 ns  0.462 ns  0.971 ns  0.116 ns  0.451 ns +1.736 ns +0.180 ns
func_lp   fast    1.258 ns  0.216 ns  0.411 ns  0.054 ns  0.159 ns +3.098 ns +0.069 ns
========= ======= ========= ========= ========= ========= ======== ========= =========

Sign-off's own figures of the top are in runs 019_top_signoff_timing and
022_whole_signoff.

8. Checks
=========

Besides the checks up to placement, the flow stops on any of the faults
listed below. The last column names whether the check was seen to fail on a
bad input in run 010_backend_checks.

=================================== ================================== ============
Fault                               Where it is found                  Seen to fail
=================================== ================================== ============
Scan flop on no chain's clock       stitch stage                       no
Synchronizer first stage with a     stitch stage                       yes
second load
Flop whose SCD is driven by neither stitch stage                       no
a port nor another flop
Chain open, forked, unbalanced or   ``flow/check_scan.py`` after the   yes
not as written                      stitch and finish stages
SRAM clock pin off the tree         cts and finish stages              yes
Tree beyond its insertion or skew   cts, global route, route and       yes
limit                               finish stages
Global route overflow               global route stage                 yes
Router marker                       route and finish stages            count only
Antenna violation                   global route, route and finish     no
                                    stages
Missing or empty layout, lost vias  ``flow/gds.py``                    yes
Timing view missing                 the views' make rule               no
=================================== ================================== ============

The top adds the checks listed below. They were seen to fail on a bad input
in run 021_top_backend_checks, except where the last column says no.

=================================== ================================== ============
Fault                               Where it is found                  Seen to fail
=================================== ================================== ============
Chain that does not pass the        stitch stage and                   yes
partitions in turn                  ``flow/check_scan.py``
Chain link through an odd number    ``flow/check_scan.py``             yes
of inverters
Band rows missing or not full width ``flow/check_floorplan.py``        yes
Clock beyond its insertion or skew  cts, global route, route and       yes
limit at either corner              finish stages
Top sinks more than 0.15 ns off the cts stage (tree script)            yes
partitions' registers
Array port with negative hold on    cts stage (tree script)            yes
trial routes
Array pin that does not reach its   cts stage (tree script)            no
port through one buffer
=================================== ================================== ============

9. Open points
==============

The following points are known and not yet resolved:

* The flow times with one set of extraction rules at both corners. At the
  top this is covered by a setup margin of 0.4 ns and a capacitance margin
  of 15%, derived from one path and one net of run 019_top_signoff_timing.
* The static drop has not been analysed by the flow.
* The hold of the array ports rests on the balance of the trees alone, with
  about 0.1 ns to spare at the fast corner on the flow's extraction. Sign-off
  checks it only among all hold paths.
* The array ports' diodes and the partition diodes beside the partition
  pins have not been checked by the kit's antenna deck with the partition's
  own metal counted.
* The cts stage's balance rests on trial global routes inside the tree
  script. These are not kept, and the global route stage routes afresh.
