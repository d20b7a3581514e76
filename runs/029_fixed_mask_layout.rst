.. ==========================================================================
.. 029_fixed_mask_layout.rst : top layout with the fixed-level mask
.. ==========================================================================

==================================================
Run 029_fixed_mask_layout: top with the fixed mask
==================================================

The fixed-level mask of the profile word (review finding L1) changes the
RTL after the freeze, for that finding. It adds 235 cells to the top's own
logic (5,951 against 5,716 synthesized). The sign-off's lock, design,
bench, coverage and mutant checks pass at both levels on this RTL (top
mutants 96.7% and 95%), and the arbiter run's new cases fail on the old
RTL. The partition's netlist is unchanged. The top's layout took the
passes of the flow listed below, each from the floorplan, to close.

The first route overflowed by one track on seven gcell edges over the east
half of the profile SRAM, where the arbiter's pump outputs cross Metal5 to
the south pin gap and the SRAM's Metal5 stripes took a fifth of the tracks.
With the stripes at a 40 um pitch that route had no overflow left, but the
stage still failed on markers that the tree stage's trial routes had left
in the database. The stage now clears them first. That layout routed with
no DRC marker, at +0.328 ns setup and +0.047 ns hold in the flow, but
sign-off read it at -0.166 ns on one path (LDD1 to the read data register,
across the strip through a chain of sg13g2_buf_1 repair buffers), and one
buf_1 at 312.8 fF against 300 fF:

.. code-block:: text

   fail setup/func_fast/slow_1p08V_125C: -0.16614 ns (at least 0), u_regfile.ldd1[2]$_DFFE_PP0P_/Q to u_regfile.acc_rdata[2]$_DFFE_PP_/D
   fail capacitance/func_fast/slow_1p08V_125C: 1 pins over; worst rebuffer9449/X 312.8 fF (at most 300)

With buf_1 barred from placement on, the arbiter moved and the band above
the profile SRAM overflowed again. Metal3 keeping back 0.05, a 400 um pin
gap and SRAMs lifted by a row each left one to four tracks over the
adjusted capacity after hold repair, and were reverted. Barred only from
repair on the routed wires, buf_1 keeps placement and the tree as they were
and removes the chains. That layout routed with no overflow and no DRC
marker, at +0.481 ns setup and +0.042 ns hold (fast) in the flow, and the
sign-off's slack and electrical checks passed on it (87 and 28 items). The
passes are listed below.

================================================ =========== ================
Pass                                             Overflow    Sign-off setup
================================================ =========== ================
RTL change alone                                 8 tracks    not run
Metal5 stripes at 40 um                          0           -0.166 ns
plus taller pin halo (reverted)                  not judged  not run
plus buf_1 barred from placement on              8 tracks    not run
plus Metal3 at 0.05                              1 track     not run
plus 400 um pin gap                              4 tracks    not run
plus SRAMs one row up                            3 tracks    not run
Metal5 at 40 um, buf_1 barred on routed wires    0           slack passes
================================================ =========== ================

The pass with the taller halo ran before the stage cleared old markers, so
its overflow was not judged. Incremental routes after repair can still
leave an earlier route's marker in the report, which fails the stage on
the safe side. The whole sign-off of this layout is run 030_fixed_mask_signoff.
