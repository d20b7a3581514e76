.. ==========================================================================
.. 009_plane_route.rst : partition from placement to GDS
.. ==========================================================================

======================================
Run 009_plane_route: partition to GDS
======================================

The partition was taken from its placement to ``final.gds`` and its three
timing views by the stages stitch, cts, global route, route and finish, on
the netlist synthesized from commit 64fb193 (1,943 flops). Every stage
passed its own checks, the scan check traced all four chains through the
final DEF, and the GDS script found a layout for every cell and shapes for
every via. The whole flow from the floorplan took 80 to 95 s with six
threads. The flow's own timing of each stage is given below, in func_fast
with the flow's single set of extraction rules.

=============== =========== =========== =========== =========== =========== ===========
Stage           Setup slow  Hold slow   Setup fast  Hold fast   Insertion   Skew
=============== =========== =========== =========== =========== =========== ===========
place (ideal)   +0.791 ns   -0.476 ns   --          --          --          --
cts             +0.564 ns   +0.249 ns   +0.956 ns   +0.100 ns   1.149 ns    0.115 ns
global route    +0.541 ns   +0.241 ns   +0.948 ns   +0.100 ns   1.125 ns    0.110 ns
route           +0.554 ns   +0.218 ns   +0.955 ns   +0.084 ns   1.067 ns    0.109 ns
=============== =========== =========== =========== =========== =========== ===========

Insertion and skew are those of the slow corner, over register and SRAM
clock pins without derates. TNS was 0 at every stage. The worst setup path
after routing is an output, with 80% of the period outside:

.. code-block:: text

   Startpoint: u_if.pump_phase_q[7]$_DFFE_PP0P_
   Endpoint: pump_phase[7] (output port clocked by core_clk)
      1.095    1.095   clock network delay (propagated)
      0.419    1.514 v u_if.pump_phase_q[7]$_DFFE_PP0P_/Q (sg13g2_sdfrbpq_2)
      0.150    1.663 v output2148/X (sg13g2_buf_8)
     -5.714    2.218   output external delay
                0.554   slack (MET)

The tree has 662 buffers. Repair added 231 hold buffers after the tree and
60 after global routing, and the route stage's repair round was not needed
(worst slack on the extracted wires +0.084 ns). Global routing ended with
no overflow, and its tightest area, at the south pin gap, was at 86% of
what detailed routing can fill. The other figures are listed below.

=================================== ==========================================
Quantity                            Value
=================================== ==========================================
Scan chains                         485, 486, 486 and 486 flops
Standard cells, place to finish     185,533 to 205,900 um2
Input diodes                        600 cells, 3,266 um2
Utilization at the end              58.0%
Wire length, vias                   422,063 um, 75,553
Router markers, antenna violations  0, 0
=================================== ==========================================

A first run of the same flow ended with one gcell edge of Metal2 over its
adjusted capacity, at the north sense pins, before the ports had buffers.
It reported free tracks there and was not changed. No overflow was left
once the port buffers were in (run 008_plane_port_buffers). The whole
sign-off run on this layout is run 016_plane_signoff. The top was not
taken past placement, and neither flat timing nor the static drop was
measured by the flow.
