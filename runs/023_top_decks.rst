.. ==========================================================================
.. 023_top_decks.rst : the top's drc and lvs with the partition signed off
.. ==========================================================================

=======================================================
Run 023_top_decks: top, drc and lvs after the partition
=======================================================

Run 022_whole_signoff judged the top's decks before the partition's own
whole run existed. It checked the partition's layout flat inside the top,
and found 3,072 markers of rule 3.1 (metal1_pin_Offgrid):

.. code-block:: text

   fail rule/metal1_pin_Offgrid: 3072 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
        (All features are on a drawing grid of 5 nm)' at (3102.55, 372.46) in seq_top, ...

The markers were traced in the GDS that sign-off checked. Each lies on a
Metal1 pin shape of the cell ``RM_IHPSG13_1P_BLDRV``, inside the trim SRAM
(``RM_IHPSG13_1P_256x16_c2_bm_bist``) of a partition, 768 in each copy. The
path of the first one is ``seq_plane`` at (2415.36, 279.72), the SRAM at
(541.76, 126.34) flipped, ``RM_IHPSG13_1P_COLCTRL2`` and the driver cell.
Its edge lies at x = 3102.551 um, 1 nm off the grid, inside the kit's own
SRAM layout. The partition's sign-off treats its SRAMs as the kit's black
boxes, and the top's sign-off did the same for the two SRAM types placed at
the top but not for the 256x16, which is placed only inside the partition.
No shape of the flow lies there.

Once the partition's own whole run had passed drc and lvs on the same GDS
(``build/signoff/seq_plane``), the top's decks and levels check were run
again on the unchanged layout of run 018_top_route (``signoff run
signoff/seq_top.toml -j 6 --only drc,lvs,levels --out
build/signoff/top_decks``, 20 minutes). The partition was then a black box
that its own run had passed, and the results are listed below.

============ ========================= ==========================================
Check        Verdict                   Items
============ ========================= ==========================================
drc          fail                      gds/wires, gds/cells and the deck pass with
                                       no marker; the pending row seq_top:drc now
                                       covers nothing and must be removed
lvs          fail                      all 12 items pass (64,261 instances, 14,642
                                       nets, 2,766 ports); the pending row
                                       seq_top:lvs covers nothing and must be
                                       removed
levels       open                      the partition's run says FAIL, with gatesim
                                       and record open
============ ========================= ==========================================

The density rules were not checked. The deck's own reports of this run hold
ten markers (eight of M2.b and two of M3.d) that lie inside the partitions,
at the same place in each copy, which sign-off does not count inside a
signed-off block. The partition's own run found none of them, and they were
not analysed further.
