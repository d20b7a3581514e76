.. ==========================================================================
.. 054_release_2_0.rst : release 2.0 from a clean checkout
.. ==========================================================================

==========================================
Run 054_release_2_0: release 2.0
==========================================

A fresh clone of commit acba68e, tagged ``v2.0``, ran with an empty build
folder and 8 layout threads: ``make signoff`` (54 minutes, exit 0), ``make
handoff`` and ``make handoff-readback`` (exit 0), ``make handoff-compare``
against the hand-off of release 1.2 built from tag ``v1.2`` and ``make
handoff-compare-selftest`` (exit 0), and ``signoff run --release`` on both
configurations. The whole run took 90 minutes. ``make signoff`` built both levels from the sources to
GDS, signed off ``seq_plane_160`` and ``seq_top_160`` against the figures
recorded in run 052_grade_signoff, and ran the own checks. Each result is
given as it came.

1. Verdicts
===========

.. code-block:: text

   make signoff:
   SIGNOFF PASS seq_plane_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS seq_top_160: 30 passed; not applicable: lock, frozen, rebuilt, faults
   signoff run --release:
   SIGNOFF PASS seq_plane_160: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS seq_top_160: 30 passed; not applicable: lock, frozen, rebuilt, faults

The clone lay outside the project's work area, where sign-off finds no
lock to compare, so its lock check reads "not applicable" here; CI and the
development runs compared it and passed. Excerpts of the reports are in
``runs/excerpts/``. ``tb/pending`` is empty.

Both final DEFs are byte-identical to those of run 052_grade_signoff, and
every sign-off figure equals the recorded one.

2. Figures
==========

The main figures of sign-off are listed below. Slack is the worst over the
three corners of each mode.

============================ ============== ============== ================
Figure                       seq_plane_160  seq_top_160    Limit
============================ ============== ============== ================
Setup, func_fast             +0.267 ns      +0.117 ns      0
Setup, func_lp               +5.444 ns      +0.717 ns      0
Setup, scan_shift            +1.989 ns      +0.717 ns      0
Hold, func_fast              +0.075 ns      +0.105 ns      0
Hold, func_lp                +0.075 ns      +0.105 ns      0
Hold, scan_shift             +0.075 ns      +0.109 ns      0
Static IR drop, worse rail   0.048%         0.045%         2.0% / 1.0%
Power at the workload        9.23 mW        49.7 mW        none
Cell area                    210,580 um2    240,310 um2    none
Mutants, all / control       100 / 100%     100 / 95%      85 / 70%
Coverage, lines / branches   100 / 99.56%   99.58 / 99.13% 90 / 90%
Page verify                  256 cycles     256 cycles     256 cycles
============================ ============== ============== ================

The slack of release 1.2 by mode, for the README's comparison, was read by
``signoff run --only slack`` on the layouts rebuilt from tag ``v1.2``
(``seq_plane`` and ``seq_top_eco1``): setup +0.630, +6.402 and +3.227 ns
and hold +0.083 ns in every mode for the partition, and setup +0.603,
+0.801 and +0.801 ns and hold +0.076, +0.076 and +0.070 ns for the top, in
func_fast, func_lp and scan_shift.

3. Own checks
=============

The own checks of ``make signoff`` passed: both floorplan checks and the
zone self-test, which failed on both bad placements as it must, the scan
shift of the partition's 4 chains of 488 flip-flops and of the top's 8
chains, the mutant proofs of top mutant 97, the four-state runs (12 of 12),
the clock switch bench (3 of 3 seeds, shortest pulse 3.125 ns), the bench at
random period ratios (40 of 40 seeds), the drive bounds at 6.25 ns (24.0,
89.4 and 24.6 ns against 34, 169 and 49 ns) and their self-test, the spare
spacings on the core clock (16 of 16) and their self-test, the flat timing
with the tree targets, and the timed run of the routed mux cells (8 of 8)
and its self-test, which failed all 8 runs as it must. Flat timing on
sign-off's extraction gave the figures below.

========= ====== ========= ========== ========= ========== ========= ========
Mode      Corner Core ins  Core skew  dclk ins  dclk skew  Setup     Hold
========= ====== ========= ========== ========= ========== ========= ========
func_fast slow   3.031     0.574      0.980     0.125      +0.116    +0.220
func_fast fast   1.278     0.242      0.403     0.065      +1.196    +0.075
func_lp   slow   3.013     0.574      0.980     0.125      +0.717    +0.220
func_lp   fast   1.270     0.242      0.403     0.065      +1.196    +0.075
========= ====== ========= ========== ========= ========== ========= ========

The timed run of the routed mux cells gave the figures of *Array Operation
Sequencer: Verification*, section 6.1, and its record is identical to that
of run 052_grade_signoff.

4. Hand-off
===========

``make handoff`` wrote 41 files. The read-back found every figure of both
levels in every mode and corner within 0.1 ps of sign-off's (36 figures,
tolerance 10 ps), and every endpoint slack of the delivered SDCs within
0.05 ps of the project's own constraints. ``make handoff-compare`` against
release 1.2's hand-off gave the result below.

.. code-block:: text

   PASS  seq_plane: outline 783.36 x 653.94 um, 757 pins, 786 pin shapes
   PASS  seq_top: outline 3203.52 x 975.24 um, 2766 pins, 2812 pin shapes
   PASS  pin order seq_plane_north.txt: 608 entries
   PASS  pin order seq_top_bus.txt: 144 entries
   PASS  pin order seq_top_north.txt: 2432 entries
   PASS

5. Correlation
==============

``make signoff`` of this commit does not run ``make correlation``. It ran
on the development build of run 052_grade_signoff, whose final DEFs are
byte-identical to this run's and whose sign-off figures are equal, and
held every gap between the flow's final slack and sign-off's within its
0.12 ns tolerance in every mode and corner at both levels. The largest gap
was the top's scan shift hold at the slow corner, 0.074 ns on +0.304 ns of
slack, and the largest setup gap the partition's func_fast at the slow
corner, 0.063 ns. The own checks of later commits run it.
