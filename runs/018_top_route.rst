.. ==========================================================================
.. 018_top_route.rst : top from the floorplan to GDS
.. ==========================================================================

=============================
Run 018_top_route: top to GDS
=============================

The top was rebuilt from the floorplan to ``final.gds`` on the finished
partition's abstract and views (the layout of run 009_plane_route) and the
top netlist synthesized from commit 64fb193, by ``make -f flow/flow.mk
LAYOUT_THREADS=8 seq_top-layout``. Every stage passed its own checks, the
scan check traced all eight chains through the final DEF, the floorplan
check passed, and the GDS script found a layout for every cell. Each pass
from the floorplan to the GDS took two to three minutes. The flow's own
timing of each stage is given below, in func_fast with the flow's single set
of extraction rules and the partition by its views.

=============== =========== =========== =========== =========== =========== =========== ==========
Stage           Setup slow  Hold slow   Setup fast  Hold fast   Insertion   Skew        Overflow
=============== =========== =========== =========== =========== =========== =========== ==========
place (ideal)   +0.241 ns   -0.680 ns   --          --          --          --          1 (trial)
cts             +0.755 ns   +0.189 ns   +2.304 ns   +0.061 ns   2.900 ns    0.322 ns    --
global route    +0.741 ns   +0.169 ns   +2.582 ns   +0.092 ns   3.089 ns    0.545 ns    0
route           +0.728 ns   +0.180 ns   +2.549 ns   +0.074 ns   2.929 ns    0.414 ns    --
=============== =========== =========== =========== =========== =========== =========== ==========

Insertion and skew are those of the core clock at the slow corner, with the
derates, over every register and SRAM clock pin of the top and each
partition's registers by its view. The trial overflow at placement is that
of a global route without the stages' layer adjustments. TNS was 0 at every
stage. The detailed router finished in four seconds with no marker and no
antenna violation, over 1,456,582 um of wire and 97,490 vias. The cell area
after the finish stage is 207,593 um2, and cells, partitions and SRAMs fill
77.5% of the core.

The layout came out of the following changes, each justified by the run
before it.

* The top's settings got the late stages: chains 4 to 7, the chains through
  the partitions, port buffers, tree limits by clock, repair margins,
  routing adjustments, diodes and fill cells.
* The tree builder's partition trunk and a balance made at the slow corner
  left the sense inputs with 0 to 0.04 ns of hold at the fast corner (run
  017_top_sense_hold). The partition trunk became an H, the top trunk's
  delay is chosen by the hold of the array ports on trial routes, and the
  array nets are kept from repair.
* With the partition's layer adjustments, global routing left 448 tracks
  over capacity on 370 gcell edges, almost all Metal3 and Metal5 above the
  profile SRAM. The trials are compared in the table below. Routability
  driven placement made it worse and was dropped.
* Sign-off failed the 2,432 array ports for want of a buffer (run
  019_top_signoff_timing). The floorplan got eight rows over the
  partitions for their buffers and diodes, which raised the die to
  975.24 um and brought 2,432 more partition diodes.
* With the band and its diodes the overflow came back on six edges above
  the profile SRAM, where the arbiter and register file filled the strip to
  about half. The target density went from 0.50 to 0.35.
* Sign-off's maximum RC took 0.53 ns from a link on which repair had left
  an ``sg13g2_inv_1`` driving 1 mm (run 019_top_signoff_timing). The
  top's setup margin went to 0.4 ns and its repair keeps 15% of each
  capacitance limit.

=============== =============== =============== =============== ===========
Metal2          Metal3          Metal4, Metal5  Density         Markers
=============== =============== =============== =============== ===========
0.65            0.5             0.15            0.50            307
0.65            0.3             0.15            0.50            7
0.65            0.3             0.15            0.40            9
0.65            0.2             0.15            0.50            1
0.5             0.2             0.15            0.50            1
0.5             0.2             0.1             0.50            1
0.5             0.15            0.1, 0.05       0.50            0
0.5             0.1             0.1, 0.05       0.50            0
0.5 (band)      0.1             0.1, 0.05       0.50            6
0.5 (band)      0.1             0.1, 0.05       0.35            0
=============== =============== =============== =============== ===========

Markers are gcell edges over capacity after the global route stage's last
incremental route. The last two rows have the band over the partitions.
The design's netlist and the tree were the same in every row, but the tree
script's delay stages followed each placement.

The flat timing of this layout (``make -f flow/timing.mk FLAT_THREADS=8
flat-timing``) passed every target in both modes at both corners:

.. code-block:: text

        Mode  Corner  Core ins  Core skew  dclk ins  dclk skew  Gating  Setup WNS  Setup TNS  Hold WNS  Hold TNS
   func_fast    slow     2.929      0.462     0.971      0.116   0.451      0.728      0.000     0.180     0.000
   func_fast    fast     1.258      0.216     0.411      0.054   0.159      2.441      0.000     0.069     0.000
     func_lp    slow     2.931      0.462     0.971      0.116   0.451      1.736      0.000     0.180     0.000
     func_lp    fast     1.258      0.216     0.411      0.054   0.159      3.098      0.000     0.069     0.000
   FLAT TIMING PASS

The four partition copies' insertion lay within 0.017 ns of each other at
the slow corner and 0.008 ns at the fast one, and the top's own registers
0.12 ns (slow) and 0.07 ns (fast) after them. The worst flat hold path at
the fast corner is a bus input, and the worst sense input follows at
+0.074 ns. The partition was read from its flow extraction, since no
sign-off run of it lies under ``build/signoff/seq_plane``.

A second pass from the floorplan, after a change of comments in the top's
settings, gave byte-identical DEF files at every stage and the same GDS,
netlist and extraction. The strict antenna deck of the hardened block's
nets and a run of the stages with another thread count were not done. The picture
``build/seq_top/final.png`` was drawn from the final DEF.
