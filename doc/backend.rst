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
and saves as for the partition.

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

2.2 Reset synchronizer
----------------------

The two flops of ``u_rstsync`` stay in the chains. The second stage is
stitched straight after the first, so the first stage's output feeds the
second stage alone, on both D and SCD, and no chain ends on the first
stage. The net between them is marked dont-touch, so that no later repair
puts a buffer on it. The partition has no clock mux, so every flop is
scanned.

2.3 Port buffers
----------------

``scan_out`` was driven by a constant in the RTL. That constant is removed,
together with every cell that drove only it. Then every port except
``clk`` gets a ``sg13g2_buf_2`` between the pin and its logic, because
sign-off's electrical check asks for a buffer at every port that switches
(run 008_plane_port_buffers). The clock gates' test pins are already tied
to ``scan_en`` in the RTL.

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

9. Open points
==============

The following points are known and not yet resolved:

* The flow times with one set of extraction rules at both corners.
* The static drop has not been analysed by the flow.
* The top's stages after placement need settings that its settings file
  does not have yet (chains, tree, repair, routing and fill).
