.. ==========================================================================
.. 002_top_grid.rst : split supply nets of the top's grid
.. ==========================================================================

==============================================
Run 002_top_grid: top supply nets in two parts
==============================================

The first grid of the top had TopMetal1 straps in the strip and TopMetal2
stripes over the whole core, joined to the partitions' TopMetal1 pins by
vias. The pdn stage stopped at its supply check:

.. code-block:: text

   [WARNING PSM-9098] Cut off from the main part of net VDD: 1 part(s) with 0 cell and 4 block pins.
   The largest: (4.800, 279.720) - (3198.720, 914.760) um, 0 cell and 4 block pins (first u_plane0/VDD), with a port.
   [ERROR PSM-0069] Check connectivity failed on VDD.

The partitions close TopMetal1 over their whole area, so the strip's straps
end below them, and the stripes over the partitions touch no strap of the
strip. Each supply net thus fell into two parts, the strip and the row of
partitions, joined only through the parent's feed on the TopMetal2 pins.

One pair of TopMetal1 straps now runs up the middle of each 20.16 um
channel, 4 um apart, and crosses every TopMetal2 stripe. The results are
given below.

======================== ================ ================
Quantity                 Before           After
======================== ================ ================
Parts of VDD             2                1
Parts of VSS             2                1
check_power_grid         fails            passes
Vias not made (PDN-0110) 64               64
======================== ================ ================

The 64 vias that are not made lie where the strip's straps end in the
10.08 um halo under the partitions. They remain open (the floorplan's
section on open points). The static drop was not analysed.
