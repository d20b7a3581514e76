.. ==========================================================================
.. 001_plane_first_place.rst : first placement of the partition
.. ==========================================================================

===========================================
Run 001_plane_first_place: partition, first
===========================================

The partition was placed for the first time on a netlist of 7,436 cells
(1,864 registers), synthesized by the project's synthesis script from the
RTL of that time. The core was first sized as a square at 52%.

A square core of that area is about 694 um wide. The two SRAMs and their
inner halos take 673 um of the south edge, which leaves about 20 um for 147
link, clock and scan pins. This was found by calculation, not by a run. The
core width is therefore set by the south edge (SRAMs, halos and a 100 um pin
gap) and the height by the utilization target. The floorplan also reported
that the core's lower edge was moved from 5.04 to 7.56 um:

.. code-block:: text

   [WARNING IFP-0028] Core area lower left (4.800, 5.040) snapped to (4.800, 7.560).

The north and south margins are now two rows (7.56 um), so the core is no
longer moved and the utilization is the one computed. The figures are given
below.

======================== ================= =================
Quantity                 Square (computed) This run
======================== ================= =================
Core                     694 x 694 um      773.76 x 619.92 um
South pin gap            about 20 um       100.32 um
Utilization at start     52%               51.92%
WNS / TNS                --                +1.205 ns / 0
Hold WNS (ideal clocks)  --                -0.486 ns
Global route overflow    --                0
======================== ================= =================

The worst setup path was the microcode SRAM read (5.40 ns) into
``u_engine.microcode_q``. The worst hold paths end at the SRAM data inputs
(0.76 ns of hold) and are left to hold repair after the clock tree. The
picture showed the counter lanes along the north edge and the engine in the
middle. No detailed routing or drop analysis was run.
