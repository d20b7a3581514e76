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
route           Detailed route, timing on extracted wires, one repair round below
                the hand-off margins
finish          Filler cells, final checks, ``final.def``, ``final.odb``, ``final.spef``
                and its copy for each corner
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

``make correlation`` times the final database of both levels in every mode
at the slow and fast corner and tabulates the flow's worst slack against
sign-off's in ``build/correlation.rst`` (section 7). It needs sign-off's
report of each level in ``build/signoff/<level>``.

Every stage after placement times the design at the slow and the fast
corner together. The views and the correlation are timed one corner a
session. The Liberty files and the capacitance factor of each corner are
given below.

======== ============================== ============================== ============
Corner   Standard cells                 SRAMs                          Capacitance
======== ============================== ============================== ============
slow     ``slow_1p08V_125C``            ``slow_1p08V_125C``            1.12
typ      ``typ_1p20V_25C``              ``typ_1p20V_25C``              1.00
fast     ``fast_1p32V_m40C``            ``fast_1p32V_m55C``            0.88
======== ============================== ============================== ============

Sign-off extracts with the kit's rules and scales the capacitance of the
whole extraction by corner, while the resistance stays at its nominal
value. The flow scales the wire capacitance in the same way, in its
estimates and in its extraction (section 4.1), so that repair works
against the slack that sign-off will read.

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
Manhattan distances between cell centres. The chains of the layouts of run
036_top_margin are given below.

======= ============ ============= ====== ====================
Chain   Input        Output        Flops  Wire estimate
======= ============ ============= ====== ====================
0       scan_in[0]   scan_out[0]   485    7,197 um
1       scan_in[1]   scan_out[1]   486    5,983 um
2       scan_in[2]   scan_out[2]   486    6,213 um
3       scan_in[3]   scan_out[3]   486    6,097 um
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
DEF. The top's chains of the layouts of run 036_top_margin are given below.

======= ============ ============= ========= ======= =====================
Chain   Input        Output        Clock     Flops   Wire estimate
======= ============ ============= ========= ======= =====================
0 to 3  scan_in[i]   scan_out[i]   core      --      through the partitions
4       scan_in[4]   scan_out[4]   core      363     9,088 um
5       scan_in[5]   scan_out[5]   core      362     8,305 um
6       scan_in[6]   scan_out[6]   core      363     7,773 um
7       scan_in[7]   scan_out[7]   dclk      202     5,374 um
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
clock mux stay plain. The third flip-flop of ``u_core_rstsync``, which
holds the release, is scanned like any other core flip-flop.

The place stage keeps the same nets from repair during global placement,
and moves a second stage that lies more than 50 um from its first beside
it before legalization. At the top the placer had pulled the second stage
of ``u_sync_rate`` 1.1 mm towards its loads, and timing-driven placement
had buffered the net (run 043_reset_assertion).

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
because the legalizer heeds it too. The top's port buffers are then
kept dont_touch, because a later repair took the buffer off ``dclk_rst_n``
while rebuffering the net behind it (run 019_top_signoff_timing). Every
buffer on a port's net is kept, since a port that the place stage's repair
has already buffered gets no port buffer (run 043_reset_assertion).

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
figures of the finish stage of the partition of run 036_top_margin are
given below, against the budgets of *Array Operation Sequencer:
Specification*, section 9, which the settings hold as
``TREE_INSERTION_LIMIT`` and ``TREE_SKEW_LIMIT``.

=============== ============ ============ ============
Quantity        Slow         Fast         Budget
=============== ============ ============ ============
Insertion       1.153 ns     0.467 ns     1.5 ns
Skew            0.183 ns     0.092 ns     0.3 ns
=============== ============ ============ ============

The tree has 640 buffers and inverters and 37 clock gates for 1,945 sinks
(1,943 flops and two SRAMs).

3.3 Top
-------

The top's trees are built by ``flow/seq_top/cts.tcl``, whose structure is
described in Array Operation Sequencer: Clock Trees. Four parts of it are
set by the back end and are described here.

The partition trunk is an H of ``sg13g2_buf_8`` cells in the top row of the
strip. One buffer sits at the middle of the four ``clk`` pins, one at the
middle of each pair and one below each pin, with repeaters so that no wire
is longer than 210 um. Every pin then sees the same cells and wire lengths,
and the trunk's delay is mostly that of cells, so it scales with the corner
like the top's own tree. The tree builder's trunk had given ``u_plane3`` its
clock 0.06 ns before ``u_plane0`` at both corners (run
017_top_sense_hold). The H has 19 buffers, and the four partitions' flat
insertion lies within 0.017 ns (run 018_top_route). Each trunk cell takes
the free row place nearest its point on the H, within 40 um and never
under a placement blockage that is not soft, and is held there until the
trees are built. Left to the legalizer, a leaf buffer whose row was full of
repair buffers landed 677 um away, north of the partitions (run
059_power_layout).

The top trunk's delay is chosen by the hold of the array ports. Their nets
reach the partition pins through the port buffer alone, and the partition
closes their hold at its own pins. The sense inputs need the top's sinks no
earlier than the partitions' registers, and the drive outputs need them no
later. Delay cells and then buffers go in front of the top trunk until the
worst sense and drive hold slacks are closest at the fast corner, where
their window is narrowest. Each stage is measured on trial global routes
with the constraints read again, since placement estimates put the top's
sinks 0.05 to 0.15 ns earlier against the partitions than extraction did.

The centre of the window is an aim, and the balance of 0.15 ns between the
top's sinks and the partitions' registers is a limit. While the top's sinks
still lead the partitions' registers by more than 0.05 ns at either corner
after the centring, one ``sg13g2_buf_2`` stage after another goes in front
of the top trunk. The closer target keeps the spread over all sinks under
the 0.7 ns of the tree limits, because the profile SRAM's clock pin, the
earliest sink, lies about 0.25 ns ahead of the top's registers (run
043_reset_assertion). The script stops the stage if 24 stages in all do not
suffice, if the top's sinks end more than 0.15 ns off the partitions'
registers at either corner, or if an array port keeps negative hold. In run
036_top_margin the top trunk took three stages, one of them for the
balance, and the top's sinks ended 0.082 ns early at the slow corner and
0.007 ns late at the fast one. The array ports' hold on the trial routes
was then +0.174 ns (sense) and +0.136 ns (drive) at the fast corner. In
run 043_reset_assertion it took six stages, one of them for the balance,
and the top's sinks ended 0.048 ns early at the slow corner and 0.006 ns
late at the fast one, with +0.178 ns (sense) and +0.128 ns (drive) of
array hold at the fast corner.

The partition pads the hold of its sense inputs in its own repair
(section 4.4), so the window that the top's balance must hit is 0.31 ns
wide at the fast corner instead of 0.23 ns.

The array nets, from each port through its buffer to the partition pin,
are kept dont_touch from then on, so that no repair pads them. Their hold
is that of the balance, which the flat timing and sign-off check.

The register file zone (*Array Operation Sequencer: Floorplan*, section
3.2) keeps every other cell out, so the tree's buffers would stand in the
rows above it and lengthen its leaf nets. Once the trees are built, every
clock buffer whose loads all lie in the zone joins the zone's group, and
the rule is applied again until no buffer joins. Left outside, these
buffers grew the zone's leaf nets by 0.3 ns from placement to global
routing, and the core skew reached 0.729 ns at the global route against
the 0.7 ns limit (run 036_top_margin). In that run 47 buffers joined.

Every stage from the tree on holds each clock of the top to its limits at
both corners (``TREE_LIMITS``), with the constraints' derates, as the flat
timing measures it. Each partition's registers are taken as its ``clk`` pin
plus the clock tree path of that corner's view at the pin's slew. The
figures of the finish stage of run 036_top_margin are given below.

=================== ========== ========== ========== ========== ============
Clock               Insertion  Skew       Insertion  Skew       Limits
                    slow       slow       fast       fast
=================== ========== ========== ========== ========== ============
osc_fast (core)     2.896 ns   0.443 ns   1.173 ns   0.179 ns   5.1 / 0.7 ns
dclk                0.850 ns   0.104 ns   0.351 ns   0.056 ns   2.7 / 0.6 ns
=================== ========== ========== ========== ========== ============

4. Timing repair
================

4.1 Parasitics by corner
------------------------

Every session that reads the constraints sets the platform's layer and
wire values again, with each capacitance multiplied by the factor of its
corner (section 1) and set for that corner alone. A session that names no
corner takes the slow factor. The resistance is left at the platform's
value.

After detailed routing and in the finish stage, the extraction is written
at nominal capacitance as ``9_route.spef`` or ``final.spef``, and a copy
for each corner (for example ``final_slow.spef``, ``final_typ.spef`` and
``final_fast.spef``) is written beside it with the SPEF unit line changed
to the corner's factor, as sign-off writes its own (``*C_UNIT 1.12 PF`` at
the slow corner). Each corner reads its own copy. The stage stops if the
platform's file holds no capacitance, if a corner has no factor or if the
SPEF has no ``*C_UNIT 1 PF`` line. The constraints are read again once the
extraction is loaded, because the port budgets count from the tree's mean
arrival on the extracted wires.

4.2 Repair margins
------------------

Once the tree is built, the constraints are read again with
``::clock_tree_built`` set, because the port budgets count from the mean
clock arrival at the registers. Repair then runs at both corners at once,
after the tree and after global routing, with the margins below.

============== ========= ========= ===========================================================
Margin         seq_plane seq_top   Reason
============== ========= ========= ===========================================================
Setup          0.1 ns    0.4 ns    estimates on global routes differ from the extraction. At
                                   the top, weak repair cells on strip links of up to 1 mm
                                   lost 0.53 ns to sign-off (run 019_top_signoff_timing)
Hold           0.1 ns    0.1 ns    the SRAM data inputs need up to 0.76 ns of hold at the
                                   slow corner, and their hold moves most between estimate
                                   and extraction
Capacitance    none      15%       a repair buffer on a 1.8 mm net went from under the 300 fF
                                   limit to 320 fF at sign-off (run 019_top_signoff_timing)
============== ========= ========= ===========================================================

The top's setup and capacitance margins were set while the flow still
estimated and extracted at nominal capacitance. They have not been derived
again since the flow reads sign-off's capacitance.

The scan_shift constraints are read over the functional ones for a second
hold repair, since the chain links are timed only with ``scan_en`` at 1.
The mode files share one file and differ only in their values, so the
second read replaces every functional constraint. The clocks are deleted
before each read, because the timer warns of a clock defined anew and any
warning while reading stops the stage. func_lp has the same hold checks as
func_fast and is not repaired separately. The top's array nets take no
repair (section 3.3).

Repair on the global routes and after detailed routing does not use
sg13g2_buf_1 at the top. Chains of it on strip links of up to 1 mm cost
0.49 ns on one path at sign-off's capacitance, and one of them drove
312.8 fF against the 300 fF limit. Barred from placement on, it moved the
arbiter enough to overflow the band above the profile SRAM, so placement
and the tree stage keep it (run 029_fixed_mask_layout).

4.3 Repair on extracted wires
-----------------------------

Because the extraction carries sign-off's capacitance, slack on it is the
slack that sign-off will read, within the gaps of section 7. After detailed
routing the route stage reads the worst setup and hold slack at both
corners in func_fast, the worst hold in scan_shift, and every slew,
capacitance and fanout violation. It compares them with the level's
hand-off margins, listed below.

============== ========= =========
Margin         seq_plane seq_top
============== ========= =========
Setup          0.10 ns   0.30 ns
Hold           0.05 ns   0.05 ns
============== ========= =========

Slack under either margin, or any violation, gets one round of electrical
and timing repair with the margins of section 4.2, in func_fast and then
for scan_shift hold. Cells that the repair adds or moves lose the wires of
their nets, which are routed again, and the design is extracted again. In
the top's round, a buffer or inverter of size 1 or 2 whose edge is slower
than 0.75 ns (``ROUTE_SLEW_LIMIT``) on a path under the setup margin takes
size 4, since such edges read about 0.06 ns worse at sign-off than on the
flow's extraction (run 059_power_layout). The round is not repeated, and
slack that stays under the hand-off margins after it is printed but does
not stop the stage. In the layouts of run 036_top_margin
the partition read +0.544 ns setup and +0.085 ns hold and took no round.
The top read -0.124 ns setup, and its round redrew 75 nets and left
+0.472 ns setup and +0.107 ns hold. The stage loads both corners, and its
port budgets then count from a register chosen over both, which reads the
top's scan shift hold 0.024 ns higher than a session with the fast corner
alone (run 040_hold_sessions).

4.4 Sense input hold padding
----------------------------

The top's sense ports reach the partition's sense registers through the
long clock trunk and its derates, so their hold window at the top is
0.06 ns narrower than at the partition's own pins. In scan shift, whose
port budgets follow scan_clk's mean arrival over the dclk registers too,
sign-off read -0.006 ns on them before the padding (run 036_top_margin).
The partition's hold repair in the global route stage therefore treats its
512 ``sense`` inputs as if their data came 0.08 ns before the mean clock
arrival (``INPUT_HOLD_PADDING``), in func_fast and in scan_shift, on top of
the hold margin. The padding holds for these repairs alone. It is never
written to a timing view, and the delivered constraints are unchanged. The
route stage's round of section 4.3 does not apply it. The stage stops if
the pattern matches no port.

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

The global route stage routes the whole design once and then routes
incrementally after each of its three repairs. An incremental route
reports the congestion markers of earlier routes again, also where their
overflow is gone, so the stage removes the marker category and the
congestion report before every route. The top's tree stage leaves the
markers of its trial routes in the database as well. An incremental route
reroutes only near the nets that changed, with few passes. Where overflow
remains after the last one, the repaired netlist is routed afresh. The
stage stops on any overflow marker that is left after that. In run
035_flow_correlation an earlier route's marker (capacity 27, usage 28, at
x = 1505 um, y = 180 um) had failed the top's stage, and the same netlist
routed with the category cleared reported none.

The top routes signals on Metal2 to TopMetal1, and its grid takes
TopMetal2. Its rows are far emptier than the partition's, and its links and
bus run east to west over the arbiter, so it keeps back less, as listed
below. With the partition's values, 307 gcell edges of Metal3 and Metal5
overflowed above the profile SRAM, and at 0.2 on Metal3 and 0.1 above one
to seven edges still did (run 018_top_route). The strip SRAMs stand one
row above the core edge so that their pins do not fall in a row of global
routing cells that lies mostly over the SRAM (*Array Operation Sequencer:
Floorplan*, section 3.2).

============== ==========
Layers         Kept back
============== ==========
Metal2         50%
Metal3         5%
Metal4         10%
Metal5         0%
TopMetal1      0%
============== ==========

In the 160 MHz grade each of Metal3, Metal5 and TopMetal1 overflowed by
one track within 150 um of the queue SRAM's east end, with free tracks
beyond the capacity kept back (run 051_grade_layout). Metal5 and TopMetal1
have no pins in the strip and keep nothing back, Metal3 keeps 5%, and the
cell density within 60 um of that end is capped at 50%.

The top's own abstract has the same blind spot at the partitions' pins.
Besides a diode at each input port's first load, it puts one beside every
partition input that the top drives and beside every gate that a partition
output drives, because the partition's own metal on these nets is unseen
as well. Nets kept dont_touch take their diodes too. The top of run
036_top_margin has 2,179 input diodes and 3,024 partition diodes.

6. Finish, GDS and views
========================

6.1 Finish
----------

Filler cells are ``sg13g2_fill_8``, ``_4``, ``_2`` and ``_1``. The kit's
decap cells break rule M1.b and are not used. The finish stage then checks
the placement, the supply connections, the macro clock pins and the rules
again, and writes ``final.def``, ``final.odb``, ``final.v``,
``final.spef`` and the corner copies of section 4.1. Sign-off writes its
own final netlist from the DEF.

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
partition and the copy of its extraction for the view's own corner.
``PLANE_VIEW_STAGE=5_place`` writes them from the placed partition
instead, so that the top can start early.

The flow's own extraction reads 1.7% (top) and 5.4% (partition) more net
capacitance than OpenROAD's from the same rules (run 032_handoff_readback).
The hand-off therefore carries an extraction of the final DEF by OpenROAD,
scaled by corner in the same way, as described in *Array Operation
Sequencer: Integration*, section 2.

7. Results
==========

The layouts of both levels of release 2.0 (run 054_release_2_0, commit
acba68e) are summarized below. The flow's slack is its final timing on its
own extraction, scaled by corner, one corner a session as ``make
correlation`` reads it. Sign-off's slack is that of the release's sign-off
run on the same layouts. The top's figures rest on the finished
partition's views.

================================== =========== ===========
Quantity                           seq_plane   seq_top
================================== =========== ===========
Setup, slow corner, flow           +0.203 ns   +0.127 ns
Setup, slow corner, sign-off       +0.267 ns   +0.117 ns
Hold, fast corner, flow            +0.076 ns   +0.110 ns
Hold, fast corner, sign-off        +0.075 ns   +0.105 ns
Scan shift hold, fast, flow        +0.076 ns   +0.079 ns
Scan shift hold, fast, sign-off    +0.075 ns   +0.109 ns
TNS                                0           0
Standard cells, sign-off           210,580 um2 240,310 um2
Placed cells                       10,978      19,732
Global route overflow              0           0
Router markers, antenna violations 0, 0        0, 0
================================== =========== ===========

Setup and hold are those of func_fast unless the row names scan shift.
``make correlation`` holds every figure of the flow to sign-off's within
0.12 ns. On these layouts the largest gaps were the top's scan shift hold
at the slow corner (0.074 ns, with 0.3 ns of slack) and the partition's
func_fast setup at the slow corner (0.063 ns), where the flow reads low on
the pump output ports as in earlier releases (run 035_flow_correlation).

Flat timing of the four partition copies and the top on sign-off's
extraction gave +0.116 ns of setup at the slow corner and +0.075 ns of hold
at the fast one, and a core skew of 0.574 ns (run 054_release_2_0). Release
1.1's layouts had +0.594 ns and a skew of 0.515 ns at 7.142 ns (run
044_release_1_1).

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
Top sinks still ahead of the        cts stage (tree script)            no
partitions' registers after 24
delay stages
Register file zone pattern that     floorplan stage                    no
matches no cell
=================================== ================================== ============

The capacitance scale, the sense input padding and the correlation add the
checks listed below.

=================================== ================================== ============
Fault                               Where it is found                  Seen to fail
=================================== ================================== ============
Corner without a capacitance        every stage that reads the         no
factor, or no capacitance in the    constraints
platform's wire values
Extraction without a                route and finish stages            no
``*C_UNIT 1 PF`` line
Hold padding pattern that matches   global route stage (partition)     no
no port
Gap over 0.12 ns between the        ``make correlation``               yes, on the
flow's final slack and sign-off's                                      layout of run
in any mode and corner                                                 030 (run 035)
Missing layout or sign-off report,  ``make correlation``               no
missing figure, unreadable line
=================================== ================================== ============

9. ECO stage
============

A change to a frozen release is made on its routed database by the ECO
stage (``flow/eco.tcl``), which ``make eco-layout`` runs for ECO 1 on the
top. ``make`` first applies the patches of ``eco/seq_top_eco1/`` to a copy
of the sources and synthesizes the top from it. ``flow/eco_cone.py`` then
reads three netlists: the frozen synthesis, the new synthesis and the
routed netlist of the release. It finds the endpoints whose fan-in cone
differs (every input pin of the mux's registers and named cells, and every
pin that the mux's cells reach through gates), compares the cones with
buffers and inverter pairs seen through, and writes the changes against
the routed netlist. Registers and named cells keep their names, and the
new gates are named after the new netlist's with the prefix ``eco1_``. The
old cone's gates and the removed registers go, as far as nothing else reads
them. A port is met where the frozen layout's mux read it, behind its input
buffer. A cell of the layout that has the same function and inputs is used
again, the oscillators' clock inverters and a tie cell among them, as long
as its net stays within the fanout limit of 8. Synthesis maps logic
outside the mux a little differently too (851 endpoints of ECO 1). That
logic stays as it is in the layout, and sign-off's equivalence check
proves the routed netlist equal to the new synthesis.

The stage itself runs on the release's finished database with both corners
and its settings (``eco/seq_top_eco1/settings.tcl``). It takes these steps:

1. Remove the old cells and their nets, create the new cells and nets, and
   connect them, with the dont_touch flag of a kept net lifted only while
   a pin is connected.
2. Place the new cells at the mux: a new flip-flop of a side at that side's
   gate, every other new cell at the centre of the mux's cells. Fill is
   lifted from a window around the mux that grows until it frees twice the
   new cells' area, every other cell is locked, and only the new cells are
   legalized, with two free sites on each side. Fill that no new cell covers
   is put back as it was, name and all, so that no cell of the release
   moves. The stage stops if one did.
3. Check the mux flip-flops: each is clocked by its oscillator through an
   inverter or a buffer on the port and lies within 30 um of its gate (60 um
   for a new one), and the oscillator nets drive nothing else but the gates,
   inverters, buffers and diodes.
4. Destroy the wires of every net whose pins changed, and route them
   incrementally on the global router.
5. Hold every other net during the detailed route. The router moves wires
   of other nets to make way for new ones, whatever their dont_touch flag or
   wire type (run 047_eco1_layout). Each held net's wire is detached and
   drawn again as special wires, which the router only routes around, and
   attached again after the route. A signal net whose wire on Metal1 or
   Metal2 lies within 1 um of a new cell is left free, because it can shut
   in the cell's pins.
6. Fill the gaps, check the placement, the power grid, the router's rules
   and the antennas, extract, and report timing at both corners with the
   ECO's constraints, then write the final database, DEF, netlist and
   parasitics. The GDS follows from the final DEF as for every level.

``flow/eco_compare.py`` lists what changed against the release's DEF: cells
added, removed and moved, nets added and removed, nets whose pins changed
and other nets whose wires changed. Sign-off's frozen check counts the same
figures, and the ECO's goals bound them (*Array Operation Sequencer:
Specification*, section 11). The stage takes about 40 s on 8 threads.

10. The 160 MHz grade
=====================

The grade runs the same stages at 6.25 ns in the outlines of release 1.2.
It added the steps below to the flow, each for a cause recorded in runs
050_grade_place and 051_grade_layout.

* Placement repairs setup on the placed wires with ideal clocks, and sizes
  no cell down, so that placement is judged on the paths the tree starts
  from.
* The SRAM read registers of the top (``SRAM_CAPTURE_AT_PINS``) are placed
  in the first row above their SRAM's data pins and held there for the
  whole flow.
* Repair puts a new buffer into the group of the cell beside which it is
  inserted. A buffer, inverter or delay cell that repair placed outside its
  group's zone leaves the group before each legalization, so that it is
  not dragged into the zone.
* The mux flip-flops and their clock inverters take the free row slots
  nearest their gates in the top's tree script. The other cells make room,
  and the tree stage fails a mux cell further than 30 um from its gate.
* After the trees are built, the top moves an SRAM's clock pin past the
  buffer that drives it while the SRAM is clocked later than the earliest
  of its read registers at the slow corner and the net above has room under
  the fanout limit, and the driver of the net that the pin joins becomes a
  size-8 buffer (run 059_power_layout). The queue SRAM moves once. Two
  levels up, both SRAMs took the core skew over its limit.
* Buffers left without loads by stitching or by the SRAM clock move are
  removed.
* The clock tree report leaves the mux flip-flops out of the core tree's
  sinks (``TREE_EXCLUDE``), since the raw oscillators clock them.

11. Power estimate
==================

The power at the workload is estimated on a placed level, before the clock
tree, so that a change such as a new clock gate can be judged at
placement. The estimate reads the stage's DEF at the typical corner with
the func_fast SDC and wires estimated from placement, in OpenROAD, whose
power engine reads the kit's flops as sign-off's does. Its activity comes
from the RTL run of the locked testbench with ``+test=workload``, and for
the partition from ``u_plane0``, as sign-off's does. Each flop's output
takes the activity of the register bit that names it, each input port
that of its port, and each SRAM pin that of its wrapper's signal. Every
clock gate and every other clock cell that the RTL places takes its
wrapper output's activity, which is carried down to the clock pins of its
sinks. The timer propagates the rest. A flop, gate, clock cell, port or
SRAM pin without its signal, a layout that already has a tree, and an
unreadable line of the activity stop the estimate. The targets are listed
below.

================================================ =================================================
Target                                           Result
================================================ =================================================
``make power-estimate-seq_plane STAGE=5_place``  ``build/seq_plane/power_estimate.rpt``
``make power-estimate-seq_top STAGE=5_place``    the partition's report, then
                                                 ``build/seq_top/power_estimate.rpt``
``make power-estimate-selftest``                 the partition's estimate on four bad inputs,
                                                 each of which must fail
``make tree-slew-<level>``                       mean slew at the sinks of the finished level
================================================ =================================================

``ESTIMATE_LAYOUT`` names another build folder to read, such as a
release's, and ``ESTIMATE_SIGNOFF`` a folder of sign-off results of the
same layouts, beside which the report then sets its figures. The top
counts each partition instance with the partition's estimate.

The tree is added as an energy for each clock transition at a sink, so a
gated sink counts at its gate's rate. The switching power of the placed
net from a gate or clock mux to its sinks, which the tree takes over, is
taken off. The energies, and the slew that every clock pin is given in
place of the placed net's, are set in ``flow/<level>/power.tcl`` from
release 2.0, as listed below (run 056_power_estimate).

===================================== =========== ===========
Figure                                seq_plane   seq_top
===================================== =========== ===========
Energy for each transition at a sink  8.54 fJ     11.53 fJ
Slew at the sinks                     0.04 ns     0.04 ns
Estimate of release 2.0 at placement  9.276 mW    50.43 mW
Sign-off of release 2.0               9.229 mW    49.74 mW
===================================== =========== ===========

The estimate's error on release 2.0 is +0.52% for the partition and
+1.37% for the top, and most of it lies in the logic, whose propagated
activity is high. A design change is best judged by the estimate's change
from its figure of release 2.0. The estimate's limits are listed in run
056_power_estimate.

12. Open points
===============

The following points are known and not yet resolved:

* The top's repair margins on estimates (setup 0.4 ns, capacitance 15%)
  were derived from one path and one net of run 019_top_signoff_timing,
  while the flow still timed at nominal capacitance, and have not been
  derived again.
* The flow's extraction reads 1.7% (top) and 5.4% (partition) more net
  capacitance than OpenROAD's from the same rules (run
  032_handoff_readback). The cause has not been traced.
* The route stage repairs once. Slack that stays under the hand-off
  margins after that round is printed and does not stop the stage, so a
  miss there shows only in ``make correlation`` and sign-off.
* The sense input padding applies to the global route stage's repairs
  only, not to the round on extracted wires.
* The largest correlation gap of the current layouts, 0.115 ns, lies close
  to the 0.12 ns tolerance, at a figure with 2.4 ns of slack.
* The partition's timing views omit its wire from each input pin to the
  first cell, which cost a few picoseconds on top nets that end on
  partition pins (run 035_flow_correlation).
* The static drop has not been analysed by the flow.
* The hold of the array ports rests on the balance of the trees and the
  partition's sense padding, with +0.100 ns on the sense ports in scan
  shift at sign-off (run 036_top_margin). Sign-off checks it only among
  all hold paths.
* The array ports' diodes and the partition diodes beside the partition
  pins have not been checked by the kit's antenna deck with the partition's
  own metal counted.
* The cts stage's balance rests on trial global routes inside the tree
  script. These are not kept, and the global route stage routes afresh.
* Flat timing has not been run on the layouts of commit 44af9d9.
* The route stage's hold repair counts the port budgets from a register
  chosen over both corners, where sign-off and ``make correlation`` choose
  it at one corner. At the top this reads scan shift hold 0.024 ns higher
  than ``make correlation`` and 0.006 ns higher than sign-off (run
  040_hold_sessions). The flow's sessions also count the SRAM clock pins
  among the tree's registers. With the fast corner alone they choose the
  profile SRAM's pin, where sign-off's constraints name
  ``u_opq.drop_count[39]``, the next in that ranking, and that puts
  ``make correlation`` 0.018 ns under sign-off there.
