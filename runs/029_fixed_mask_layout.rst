.. ==========================================================================
.. 029_fixed_mask_layout.rst : top layout with the fixed-level mask
.. ==========================================================================

==================================================
Run 029_fixed_mask_layout: top with the fixed mask
==================================================

The fixed-level mask of the profile word (review finding L1) adds 235 cells
to the top's own logic (5,951 against 5,716 synthesized). The sign-off's
lock, design, bench, coverage and mutant checks pass at both levels on this
RTL (top mutants 96.7% and 95%), and the arbiter run's new cases fail on
the old RTL. The partition's netlist is unchanged. The top's layout was
taken through the flow several times, and has not closed.

The first route overflowed by one track on seven gcell edges over the east
half of the profile SRAM, where the arbiter's pump outputs cross Metal5 to
the south pin gap and the SRAM's Metal5 stripes took a fifth of the tracks.
With the stripes at a 40 um pitch that route had no overflow left, but the
stage still failed on markers that the tree stage's trial routes had left
in the database; the stage now clears them first. That layout routed with
no DRC marker, at +0.328 ns setup and +0.047 ns hold in the flow, but
sign-off read it at -0.166 ns on one path (LDD1 to the read data register,
across the strip through a chain of sg13g2_buf_1 repair buffers) and one
buf_1 at 312.8 fF against 300 fF.

With buf_1 barred from repair, the route overflowed again in the band above
the profile SRAM. With Metal3 keeping back 0.05 as Metal5 does, the full
route ended clean but an incremental route after hold repair left one edge
one track over its adjusted capacity, with free tracks, and hold repair in
scan_shift left -0.010 ns on a sense input.

============================================= =========== ================
Attempt                                        Overflow    Sign-off setup
============================================= =========== ================
RTL change alone                               8 tracks    not run
Metal5 stripes at 40 um                        0           -0.166 ns
plus taller pin halo (reverted)                not judged  not run
plus buf_1 barred                              8 tracks    not run
plus Metal3 at 0.05                            1 track     not run
============================================= =========== ================

The band above the profile SRAM carries the pump outputs and the links of
the eastern partitions, and it is the limit. What remains to try is to give
the arbiter rows beside the south pins (a wider pin gap or the SRAMs moved
apart), and an ECO of the last paths on the routed database. The attempt
with the taller halo ran before the stage cleared old markers, so its
overflow was not judged. Incremental routes after repair can still leave
an earlier route's marker in the report, which fails the stage safely.
