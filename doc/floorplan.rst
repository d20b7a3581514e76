.. ==========================================================================
.. floorplan.rst : floorplan of the partition and the top
.. ==========================================================================

====================================
Array Operation Sequencer: Floorplan
====================================

1. The floorplan
================

The partition ``seq_plane`` is hardened once and placed four times in
``seq_top``. Both levels are laid out through placement by the same five
stages, listed below. Each saves its database and DEF under
``build/<level>/``. The stages from scan stitching to the GDS are described
in Array Operation Sequencer: Back End.

=========== =================================================================
Stage       Work
=========== =================================================================
floorplan   Outline, rows and tracks, macro placement with keep-outs
scan        Every register swapped for its scan twin
pins        Pin placement from the written pin orders
pdn         Power grid, checked for unconnected supply shapes
place       Global and detailed placement, timing at the slow corner
=========== =================================================================

The partition gives the top its abstract (LEF) and a timing view at each
corner. A stage is redone only when the content of one of its inputs changes. The
settings of each level are kept in ``flow/<level>/settings.tcl`` and are
arranged by stage. Every size below is derived from the netlist by the
floorplan stage. The figures given here are those of the layouts of run
036_top_margin (commit 44af9d9).

2. Partition
============

2.1 Core size
-------------

The core width is set by the south edge, which holds both SRAMs, their inner
halos and the gap for the link pins. A square core at 52% would be about
703 um wide and leave a gap of 29 um for 147 pins. The height then follows from the
utilization target. The derivation is given in the table below.

================================ ================== ===================================================
Quantity                         Value              Derivation
================================ ================== ===================================================
Standard cells after scan swap   179,034 um2        netlist, flops counted as their scan twins
SRAMs                            77,616 um2         416.64 x 118.78 and 236.80 x 118.78
Utilization target               52%                cells and macros over the core
Core width                       773.76 um          416.64 + 236.80 + 2 x 10 + 100, on the site grid
Core height                      638.82 um          256,650 / 0.52 / 773.76 = 637.86, rounded up to 169 rows
Utilization reached              51.92%             at the start of placement
Margins                          4.80 and 7.56 um   ten sites east and west, two rows north and south
Die                              783.36 x 653.94 um core and margins
================================ ================== ===================================================

The margins are whole sites and rows, so that the cells, the tracks and the
parent's grid share one origin.

The 160 MHz grade keeps this outline and the top's (3203.52 x 975.24 um)
as settings (``DIE_SIZE``), so that it drops into the place of release
1.2. Its pins stage places the pins by the rules below and then moves every
signal pin to its shape in release 1.2's abstract, listed in
``flow/pins/<level>_positions.txt``, which ``make release-pins`` writes
from that release's hand-off. The pin placer alone had put 146 south pins
of the partition and 171 pins of the top elsewhere for the new netlist.
The floorplan check holds both outlines exactly and the partition's
starting utilization at 53% at most. The grade's netlist gives the
utilizations below (run 050_grade_place).

=============================== ============ ============
Level                           Release 1.2  160 MHz grade
=============================== ============ ============
seq_plane, start of placement   51.92%       52.10%
seq_top, start of placement     74.83%       74.97%
=============================== ============ ============

2.2 SRAMs and keep-outs
-----------------------

Both SRAMs are flipped about the x axis (MX), so that their pin edge faces
north into the logic, and lie flush with the core edges at their corner. The
rows are cut around each SRAM, and a placement blockage tied to the instance
covers the same halo. The placement is given in the table below.

=============== ================================ ============ ============ ===========
Instance        Macro                            Corner       Side halo    Pin halo
=============== ================================ ============ ============ ===========
microcode SRAM  RM_IHPSG13_1P_256x32_c2_bm_bist  south-west   10 um east   15 um north
trim SRAM       RM_IHPSG13_1P_256x16_c2_bm_bist  south-east   10 um west   15 um north
=============== ================================ ============ ============ ===========

2.3 Pins
--------

Signal pins lie on the north and south edges only. The north order is
written by ``flow/pins.py`` from the package constants into
``flow/pins/seq_plane_north.txt``, and the pins are spread evenly over the
core width in that order. The pin sides are listed below.

=============== ====== ========================================== ===================
Pins            Edge   Place                                      Layer
=============== ====== ========================================== ===================
sense[511:0]    north  lanes 0 to 3 west, 4 to 7 east, bit order  Metal2
drive[95:0]     north  between lanes 3 and 4                      Metal2
clk             south  middle of the SRAM gap (481.44 um)         Metal2
all others      south  SRAM gap, 431.44 to 531.76 um              Metal2 and Metal4
VDD, VSS        --     TopMetal1 straps over the core             TopMetal1
=============== ====== ========================================== ===================

The 608 north pins stand 1.27 um apart. Because the trim SRAM is narrower
than the microcode SRAM, the gap and the clock pin lie 90 um east of the
middle of the south edge.

2.4 Power grid
--------------

The rails are joined to TopMetal1 straps by stacked vias, and the straps are
the partition's supply pins, which the parent reaches from TopMetal2. Metal5
stripes cross the Metal4 supply pins of both SRAMs. The grid is listed below.

================ ========== ========= ========= =========================================
Layer            Width      Pitch     Offset    Use
================ ========== ========= ========= =========================================
Metal1           0.44 um    row       --        rails
TopMetal1        3.0 um     50 um     10 um     straps over the whole core, supply pins
Metal5           2.0 um     20 um     4 um      over each SRAM, joined to Metal4 and TopMetal1
================ ========== ========= ========= =========================================

At a 20 um pitch the VDD! region of each SRAM, which is only 38.8 um tall,
is crossed by two or more VDD stripes. The static drop of this grid has not
been analysed yet.

3. Top
======

3.1 Outline
-----------

The core is the row of four partitions over the strip, with a band of rows
above the partitions for the array ports' buffers. Its size follows from
the partition's abstract, as the table below shows for the layouts of run
036_top_margin.

================================ =================== ================================================
Quantity                         Value               Derivation
================================ =================== ================================================
Partition                        783.36 x 653.94 um  abstract of the finished partition
Channel                          20.16 um            42 sites, so partitions stay on the track grid
Core width                       3193.92 um          4 x 783.36 + 3 x 20.16
Strip height                     272.16 um           72 rows
Port buffer band                 30.24 um            8 rows, over one empty row pitch of 3.78 um
Core height                      960.12 um           653.94 + 272.16 + 9 x 3.78
Die                              3203.52 x 975.24 um same margins as the partition
Aspect ratio                     3.28 : 1            die width over height
================================ =================== ================================================

The partition's width is set by its south edge (section 2.1), which makes
the outline somewhat longer than the planned 3:1.

3.2 Partitions and strip
------------------------

The partitions are placed unflipped along the north edge, ``u_plane0`` at
the west end, each with its bottom edge on the top of the strip. No rows
remain in the channels or within 10.08 um below the partitions, so the
channels stay plain. The partitions close every layer from Metal1 to
TopMetal1 over their area, so no signal of the top, the bus included, can
cross them.

Sign-off asks for a buffer at every port, and a top port buffer in the strip
would put 650 um of wire and a detour through a channel on each of the 2,432
array nets. The band of eight full-width rows over the partitions takes
these buffers instead, each a few micrometres from its port and its
partition pin. Each partition's 783 um of band hold 608 buffers, 512 input
diodes and 608 partition diodes, about 3,100 um of row, so the band is under
half full. The band starts one row pitch above the partitions, because a
rail on their edge would short to their Metal1 obstruction. A soft placement
blockage keeps global placement out of the band, and the stitch stage lifts
it before the port buffers go in.

The strip SRAMs are flipped (MX) with their pin edge facing north, either
side of a 160 um gap in the middle of the strip, and stand one row
(3.78 um) above the south edge of the core. Their keep-outs are those of
section 2.2. The placement is given in the table below.

=============== ================================ ===================== ==========
Instance        Macro                            Lower-left corner     Side
=============== ================================ ===================== ==========
queue SRAM      RM_IHPSG13_1P_256x32_c2_bm_bist  1105.12, 11.34 um     west of the gap
profile SRAM    RM_IHPSG13_1P_256x48_c2_bm_bist  1681.76, 11.34 um     east of the gap
=============== ================================ ===================== ==========

The lift is set by the 7.2 um cells of the global router, which start at
the die's origin. The SRAM pins are 0.26 um tall at the pin edge. At the
core edge they lay between 126.08 and 126.34 um, in a row of routing cells whose vertical edges lie mostly over
the SRAM and keep one or two tracks, and the pin nets overflowed there.
One row up they lie between 129.86 and 130.12 um, so their middle is
0.39 um above the cell boundary at 129.60 um, and the pins stay on the
Metal3 tracks. A lift of 3.36 um left the middle 0.03 um under the boundary
and one marker in place (run 036_top_margin).

The dclk zone is a placement region from the west core edge to 304.80 um,
over the height of the strip. It holds both bus stages, the dclk reset
synchronizer, the dclk test mux and every register on dclk (203 cells at
the floorplan stage).

The register file zone is a second placement region, from 800 to 1500 um
of the core in x (804.80 to 1504.80 um of the die), west of and over the
queue SRAM, between the register port and the profile SRAM. It runs from
the south core edge to 254.52 um, 15.12 um under the lower edge of the
partition halo (269.64 um), which leaves the top rows of the strip to
the partition clock trunk. It holds the 276 registers of ``u_regfile``,
among them the read data registers of all four planes and the load window.
Left free, these gathered beside the arbiter at the east end of the strip,
2 mm from the register file's read data register, and each of their bits
crossed the strip twice (run 036_top_margin). The region is declared
inclusive, but the placer keeps every other cell out of it, so the clock
buffers that clock only its registers join its group once the tree is
built (*Array Operation Sequencer: Back End*, section 3.3). In the layouts
of run 036_top_margin the zone holds 449 cells, 47 of them clock buffers.

3.3 Pins
--------

Each plane's array pins stand straight above the partition's own pins, on the
same layer and track, so that the port, its buffer in the band and the
partition pin lie in one column. The partition's abstract closes Metal2 over
its pins as well, and the router reached every one of them with no marker
(run 018_top_route). Sign-off's routing check found no open (run
022_whole_signoff). The array pins' order, plane 0 at the west end, is
written by ``flow/pins.py`` from the partition's order into
``flow/pins/seq_top_north.txt``, and the floorplan check holds the placed
pins to it (run 032_handoff_readback). The bus order is written by
``flow/pins.py`` into ``flow/pins/seq_top_bus.txt``. The pin sides are
listed below.

================================ ====== ===================================== ============
Pins                             Edge   Place                                 Layer
================================ ====== ===================================== ============
pl<p>_sense, pl<p>_drive         north  over u_plane<p>'s sense and drive     Metal2
bus_in_data, bus_in_ctl          west   7.56 to 187.56 um, 2.5 um apart       Metal3
bus_out_data, bus_out_ctl        east   at the height of the same bus_in bit  Metal3
reg_*, dclk, dclk_rst_n          west   192.56 to 269.64 um                   Metal3
pump_*, osc_*, rst_n, scan, test south  SRAM gap, 1531.76 to 1671.76 um       Metal2, Metal4
VDD, VSS                         --     TopMetal2 stripes over the core       TopMetal2
================================ ====== ===================================== ============

3.4 Power grid
--------------

TopMetal2 runs horizontally like the rails, so vertical TopMetal1 straps in
the strip join the two (design review finding R14). One pair of TopMetal1
straps runs up each channel. Without it the stripes over the partitions
formed a second part of each supply net, joined to the strip only through
the parent's feed (run 002_top_grid). The grid is listed below.

================ ========== ========= ========= =========================================
Layer            Width      Pitch     Offset    Use
================ ========== ========= ========= =========================================
Metal1           0.44 um    row       --        rails in the strip and the band
TopMetal1        3.0 um     50 um     10 um     straps in the strip and the band
TopMetal1        3.0 um     803.52 um mid-chan. one pair per channel, 4 um apart
TopMetal2        6.0 um     40 um     10 um     stripes over the whole core, supply pins
Metal5           2.0 um     40 um     4 um      over each strip SRAM
================ ========== ========= ========= =========================================

The Metal5 stripes over the strip SRAMs have twice the partition's pitch.
At 20 um they took a fifth of the Metal5 tracks over the profile SRAM,
which the arbiter's pump outputs cross to the south pin gap, and global
routing overflowed there (run 029_fixed_mask_layout). The partitions'
TopMetal1 pins are joined to the TopMetal2 stripes by vias alone. The band's straps meet the TopMetal2 stripe at 937.56 um, which lies
inside the band. Sign-off found a static drop of 0.04% on each supply at the
workload's 10.9 mW, fed over the 24 TopMetal2 pin shapes of each net (run
022_whole_signoff).

4. Scan flops
=============

After the floorplan every register is rebuilt as the kit's scan flop of the
same drive and outputs, keeping its name and placement group.
``sg13g2_dfrbp_1`` and ``_2`` become ``sg13g2_sdfrbp_1`` and ``_2``, and
``sg13g2_dfrbpq_1`` and ``_2``, which have Q alone, become
``sg13g2_sdfrbpq_1`` and ``_2``. SCE is tied to ``scan_en``. SCD is tied to
the flop's own Q as a placeholder until the chains are stitched by location
after global placement. The clock mux's own flops in ``u_clkmux`` stay plain.
The counts are given below.

========== ============ ==========
Level      Scan flops   Plain
========== ============ ==========
seq_plane  1,943        0
seq_top    1,290        10
========== ============ ==========

The core of section 2.1 is sized after this swap.

5. Placement
============

Placement is timing-driven with the func_fast constraints at the slow
corner (1.08 V, 125 C), with the wire capacitance that sign-off uses there
(1.12 times nominal), 5% OCV from the constraints, ideal clocks, scan flops
and clock gates. In releases 1.0 to 1.2 only the electrical repair (slew,
capacitance, fanout and wire length) ran at placement, and timing repair
started after the clock tree. The results of the layouts of run
036_top_margin are listed below. The top's figures rest on the
partition's abstract and its timing view, so they are estimates. The 160
MHz grade also repairs setup at placement (*Array Operation Sequencer:
Back End*, section 10), and placed at +0.312 ns (partition) and +0.172 ns
(top) at 6.25 ns (run 050_grade_place).

=========== ========= ========= ========== ================= ==============
Level       WNS       TNS       Hold WNS   Cell area         Utilization
=========== ========= ========= ========== ================= ==============
seq_plane   +0.797 ns 0         -0.462 ns  185,651 um2       51.92% / 53.26%
seq_top     -0.161 ns -0.161 ns -0.387 ns  168,507 um2       74.83% / 76.24%
=========== ========= ========= ========== ================= ==============

The utilization is given at the start and at the end of placement, at the
top with the partitions and SRAMs counted. The negative hold slack is that
of SRAM data inputs (0.76 ns of hold) under ideal clocks, and is left to
hold repair after the clock tree.

The top is placed at a target density of 0.35. At 0.50 the arbiter and
register file filled the strip above the profile SRAM to about half, and
global routing kept one to seven gcell edges over capacity there, whatever
the layer adjustments.

The worst paths at placement are listed below.

=========== ==================================================== ===========
Level       Path                                                 Slack
=========== ==================================================== ===========
seq_plane   ``u_if.pump_phase_q[5]`` to ``pump_phase[5]``        +0.797 ns
seq_top     ``u_buspipe.out_data[61]`` to ``bus_out_data[61]``   -0.161 ns
            (dclk)
seq_top     queue SRAM read to ``u_dispatch.op_data[10]``        +0.075 ns
seq_top     profile SRAM read to ``u_pumparb.profile_q[11]``     +0.127 ns
=========== ==================================================== ===========

The top's worst path is a bus output, whose 3 mm run from the west dclk
zone to the east edge the electrical repair drives through a chain of
sg13g2_buf_1 cells. It is repaired with the other setup paths after the
tree, and the finished top has +0.472 ns of setup slack in the flow's own
timing (run 035_flow_correlation).

6. Checks
=========

The flow stops on any of the faults listed below.

=================================== ==========================================================
Fault                               Where it is found
=================================== ==========================================================
Unconstrained endpoint              floorplan and place stages, by the timer's setup check;
                                    an endpoint bounded only by set_max_delay counts as timed
Constraint that matches nothing     any warning while the constraints are read
Illegal macro placement             floorplan and place stages: outside the core, off the
                                    manufacturing grid, overlapping, or not fixed
Unconnected supply                  pdn stage (floorplan check) and place stage (all cells)
Illegal cell placement              place stage
=================================== ==========================================================

The settings may list endpoints that are known to be untimed, each with its
reason. A listed endpoint that becomes timed also stops the flow. Neither
level lists one, since the finished partition's chains reach its
``scan_out`` and the top's ``scan_out[3:0]`` through its timing view.

``flow/check_floorplan.py`` then holds the placed DEF of each level and the
flow's settings to the floorplan and scan targets. Its checks are listed
below.

=================== ======================================================================
Check               Rule
=================== ======================================================================
utilization         at most 53% at the start of placement, in the kept outline (partition)
keep-outs           blockage tied to each SRAM, no row and no cell in its halo
macros              orientation MX, fixed, on the manufacturing grid, at their corner or gap,
                    the strip SRAMs lifted by ``SRAM_LIFT`` (top)
pins                every signal pin on its edge and in its span, orders as written, the
                    top's array pins in the order of ``flow/pins/seq_top_north.txt``
clock pin           in the middle of the SRAM gap (partition)
sense lanes         each lane's sense flops under its pins, within 60 um of the north edge
partitions          fixed, unflipped, in order along the north edge (top)
channels            20.16 to 30 um wide, no cell above the strip before the port buffers (top)
band rows           eight full-width rows one row pitch over the partitions, no other
                    row above the strip's partition halo (top)
dclk zone           bus, dclk reset and test mux cells inside the zone (top)
register file zone  every ``u_regfile`` cell inside the zone and no other synthesized cell
                    in it, buffers that the flow adds later allowed (top)
scan                no plain register but the clock mux's, SCE on scan_en, SCD tied
routing layers      signal layers end at the specification's top layer, supply pins on
                    its supply layer
=================== ======================================================================

``make zone-selftest`` runs the check on two copies of the top's placement,
one with a register file cell moved west of the zone and one with an
arbiter register moved into it, and passes only if the register file zone
fails on both (run 042_zone_check). CI places the top on the placed
partition's views and runs the floorplan check and this self-test.

7. Open points
==============

The following points are known and not yet resolved:

* The static drop has been analysed by sign-off at the top only, with the
  partitions' current taken from their Liberty views.
* At the top, 65 vias between TopMetal1 and TopMetal2 are not made, 64
  where the strip's straps end under the partitions' halo and one at the
  gap under the band (run 018_top_route). The grid passes its connection
  check without them.
* The band rows over the partitions are checked at placement, when they
  must be empty, and not again once the port buffers and diodes are in.
* The register file zone is held at placement, where the repair buffers
  of the place stage (143 in the release layout) already stand in it. The
  check does not read the final layout, in which the clock buffers and
  hold cells of its nets also stand in it.
* The SRAM lift rests on the global router's 7.2 um cells. A change of
  the cell size or of the SRAMs' height needs the lift derived again.
