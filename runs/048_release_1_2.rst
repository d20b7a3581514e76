.. ==========================================================================
.. 048_release_1_2.rst : release 1.2 from a clean checkout
.. ==========================================================================

==========================================
Run 048_release_1_2: release 1.2
==========================================

A fresh clone of commit 7852b30, tagged ``v1.2``, ran with an empty build
folder: ``make signoff SIGNOFF_RECORD=--record`` (67 minutes, exit 0),
``make handoff`` (2.4 minutes, exit 0), ``make handoff-readback`` (exit 0)
and ``signoff run --release`` on the partition and on ECO 1 (both exit 0),
92 minutes in all. ``make signoff``
built the partition, the frozen release 1.1 top as the ECO's start and ECO
1 on it, signed off ``seq_plane`` and ``seq_top_eco1``, and ran the own
checks. The base configuration ``seq_top`` was not signed off in this run.
Each result is given as it came.

Verdicts
========

.. code-block:: text

   make signoff:
   SIGNOFF PASS seq_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_eco1: 31 passed; not applicable: rebuilt, faults, record
   signoff run --release:
   SIGNOFF PASS seq_plane: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seq_top_eco1: 32 passed; not applicable: rebuilt, faults

Excerpts of the reports are in ``runs/excerpts/``. ``signoff/pending`` is
empty.

Figures
=======

The main figures of sign-off are listed below. ``runs/signoff.csv`` holds
them as this run recorded them.

============================ ============ ============ ================
Figure                       seq_plane    seq_top_eco1 Limit or goal
============================ ============ ============ ================
Setup slack, slow corner     +0.630 ns    +0.603 ns    0, +0.3 ns at the
                                                       top's hand-off
Hold slack, fast corner      +0.083 ns    +0.070 ns    0, +0.05 ns
Clock latency, own registers 1.101 ns     2.803 ns     1.5 ns (partition)
Power                        8.23 mW      44.4 mW      none
Static IR drop               0.035%       0.039%       2.0% / 1.0%
Cells, synthesized           7,780        5,967        estimates
Cells, placed                10,983       18,314       estimates
Cells added / removed        --           26 / 12      30 / 20
Cells moved / resized        --           0 / 0        0 / 0
Nets rerouted                --           62           64
Page verify                  256 cycles   256 cycles   256 cycles
Mutants, all / control       100 / 100%   100 / 95%    85 / 70%
Coverage, lines / branches   99.32 /      99.58 /      90 / 90%
                             99.13%       99.13%
============================ ============ ============ ================

The partition's final DEF and the frozen top's, which this run rebuilt as
the ECO's start, are byte-identical to those of release 1.1 (run
044_release_1_1), and ECO 1's final DEF to that of run 047_eco1_layout, so
the partition's figures equal those of release 1.1. The top's hold slack is that of scan shift at the fast corner,
as in release 1.1. The only surviving mutant of the top is 97, which
``make mutant-proofs`` proves equal to the original; mutant 25 of ECO 1's
draw, 24 of release 1.1's, is caught by ``spacing``.

Own checks
==========

The project's own checks passed: both floorplan checks with the register
file zone and its self-test, the scan shift of the partition's 4 chains and
of the ECO top's 8 (chains 4 to 7 of 363, 363, 363 and 202 flip-flops,
0 bit mismatches), the mutant proofs, the four-state simulation of the
patched RTL and of its synthesis, the patched clock switch bench (3 of 3
seeds), the bench at random period ratios (40 of 40 seeds, ratios 0.02 to
352), the exclusion checks on the release 1.1 mux (which failed as they
must), the flat timing and the clock tree targets, the timed run of the
routed ECO cells (8 of 8 runs) and its self-test on the release 1.1 top
(which failed on all 8 runs as it must). Flat timing on sign-off's
extraction gave the figures below.

========= ====== ========= ========== ========= ========== ========= ========
Mode      Corner Core ins  Core skew  dclk ins  dclk skew  Setup     Hold
========= ====== ========= ========== ========= ========== ========= ========
func_fast slow   3.040     0.515      0.887     0.156      +0.594    +0.233
func_fast fast   1.268     0.233      0.375     0.080      +1.239    +0.078
func_lp   slow   3.029     0.515      0.887     0.156      +0.801    +0.233
func_lp   fast   1.263     0.233      0.375     0.080      +1.239    +0.078
========= ====== ========= ========== ========= ========== ========= ========

The timed run of the routed mux cells gave the worst figures below over
its four runs at each corner.

============================================ ========= ========= =========
Quantity                                     Slow      Fast      Limit
============================================ ========= ========= =========
Shortest pulse that a switch shapes          10.885 ns 10.885 ns 3.571 ns
osc_fast low phase at the root, recorded     3.483 ns  3.533 ns  --
Both second enables set                      never     never     never
Restart after a select change                127.0 ns  126.7 ns  160 ns
Restart after a toggle back                  106.8 ns  106.5 ns  160 ns
``rst_n`` to core reset, osc_fast            30.31 ns  29.24 ns  31 ns
``rst_n`` to core reset, osc_lp              102.4 ns  100.9 ns  162 ns
The same in a switch, osc_fast               30.06 ns  29.13 ns  42 ns
Restart after ``rst_n`` rises, osc_fast      25.67 ns  25.29 ns  33 ns
Restart after ``rst_n`` rises, osc_lp        140.6 ns  140.0 ns  181 ns
Quiet before the core reset falls            8.07 ns   7.49 ns   5.1 ns
============================================ ========= ========= =========

The clock switch bench on the patched RTL gave restarts of at most 92.8 ns,
89.1 ns and 120.5 ns after a toggle back, reset delays of 28.5 ns at
osc_fast and 99.9 ns at osc_lp, restarts after the reset of 24.9 and
138.3 ns, and no pulse under 3.571 ns. The top-level testbench measured
``drive`` at 0 after 27.4 ns at osc_fast, 89.4 ns at osc_lp and 28.4 ns in
a switch.

Hand-off
========

``make handoff`` wrote 41 files, the top's from ECO 1's database with
``constraints/eco1_mux.sdc`` in every mode's SDC, and both switch records.
``make handoff-readback`` read them back with open tools: both layouts
(757 and 2,766 pins) and all six Liberty views without a fault, and every
worst setup and hold slack of both levels in every mode and corner, 36
figures, within 0.1 ps of sign-off's.

Not run
=======

The base configuration ``seq_top`` (the frozen release 1.1 top) was not
signed off; run 044_release_1_1 signed it off on the same database.
``make mutant-proofs-selftest`` is not part of ``make signoff``. It ran
once outside this run, on the same sources in the working tree of commit
fae64c5 (10 minutes): the proof on an unmutated copy passed (273 s), and
each of the six bad inputs failed as it must.
``make correlation`` was not run.
