.. ==========================================================================
.. 000_trial_counts.rst : cell counts of the trial netlist
.. ==========================================================================

=============================================
Run 000_trial_counts: cell counts by lanes
=============================================

Both levels were synthesized at the slow corner with the func_fast
constraints, on the RTL of commit 64fb193, to choose ``FBC_LANES`` from the
cell counts. The partition was synthesized once with the committed package
(8 lanes) and once from a build-folder copy of the package with 4 lanes. The
top was synthesized with the partition as a black box, so its count is the
top's own logic. Buffers and ties are counted apart from the logic, as the
counts report gives them.

============================= ======== ======= ======= ==== ======= ======
Netlist                       Total    Flops   Buffers Ties Logic   Macros
============================= ======== ======= ======= ==== ======= ======
seq_plane, FBC_LANES = 8      7,782    1,943   180     2    5,655   2
seq_plane, FBC_LANES = 4      6,508    1,837   242     2    4,425   2
seq_top, own logic            5,716    1,268   117     2    4,323   2
============================= ======== ======= ======= ==== ======= ======

The estimate of the specification is 16,000 cells per partition and 12,000
in the top's own logic, about 76,000 placed in all. Eight lanes come nearest
the partition's estimate, so ``FBC_LANES`` stays at 8 and a page verifies in
256 cycles. With 8 lanes the synthesized design holds 4 x 7,782 + 5,716 =
36,844 cells, under half of the estimate. The routed partition holds 11,069
placed cells with scan flops, the clock tree, repair buffers and antenna
diodes (sign-off figure placed_cells of run 016_plane_signoff). The design
was neither padded nor cut to approach the estimate. Where the difference
to the estimate lies was not analysed unit by unit.

Not run: a count at 5, 6 or 7 lanes, since the counter's slice split needs
a power of two that divides 8.
