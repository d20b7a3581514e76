.. ==========================================================================
.. 062_release_2_1.rst : release 2.1 from a clean checkout
.. ==========================================================================

==========================================
Run 062_release_2_1: release 2.1
==========================================

A fresh clone of commit 9ada497, checked out in the project's work area
so that sign-off finds its lock, ran with an empty build folder and 8
layout threads: ``make signoff`` (49 minutes, exit 0), ``make handoff``
and ``make handoff-readback`` (exit 0), ``make handoff-compare`` against
release 2.0's hand-off, built from commit acba68e in run 054_release_2_0,
and ``make handoff-compare-selftest`` (exit 0), then ``signoff run
--release`` on both configurations and ``make power-breakdown``, in 80
minutes in all. Each result is given as it came.

1. Verdicts
===========

``make signoff`` built both levels from the sources to GDS, signed off
both configurations against the figures recorded in run
060_power_signoff, and ran the project's own checks.

.. code-block:: text

   make signoff:
   SIGNOFF PASS seq_plane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seq_top_160: 31 passed; not applicable: frozen, rebuilt, faults
   PASS  lock         3 of 3 items passed       (both configurations)
   PASS  record       17 of 17 items passed     (both configurations)
   signoff run --release:
   SIGNOFF PASS seq_plane_160: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS seq_top_160: 31 passed; not applicable: frozen, rebuilt, faults

The lock check passes at both levels, because the clone stands where the
locked files are found; release 2.0's clone did not, and read it as not
applicable. Both final DEFs are byte-identical to those of run
060_power_signoff (sha256 81377ae42290d22b... for the partition and
2a14d33eaf78c42f... for the top), and every sign-off figure is equal to
run 060's but the simulators' run times.

2. Figures
==========

The main figures are those of run 060_power_signoff: power at the workload
5.891 mW a partition and 36.681 mW at the top with its four partitions
(goals 8.30 and 44.7 mW), partition setup +0.316 ns and hold +0.077 ns,
top setup +0.101 ns and hold +0.070 ns, flat core skew 0.655 ns and
insertion 3.071 ns at the slow corner. The excerpts of both release runs
are in ``runs/excerpts/seq_plane_160_r2_1_release.txt`` and
``runs/excerpts/seq_top_160_r2_1_release.txt``.

3. Own checks
=============

Every own check of ``make signoff`` passed: the floorplan and zone checks
with the zone's self-test, scan shift through 4 and 8 chains, the mutant
proof (127 s), the clock switch bench and the ratio bench (40 of 40
seeds), the drive bounds and spare spacing with their self-tests, the
four-state runs, flat timing and the clock tree targets, the clock phases
with their self-test, the timed run of the routed mux cells at both
corners with its self-test, and the correlation (every gap within
0.12 ns).

4. Hand-off
===========

The hand-off holds 41 files. Read back against sign-off, all 36 worst
slacks of both levels in every mode and corner lie within 0.1 ps. The
comparison with release 2.0's hand-off found the outline, the pins and
their shapes (757 and 2,766 pins) and all three pin orders equal.

.. code-block:: text

   PASS  seq_plane: outline 783.36 x 653.94 um, 757 pins, 786 pin shapes
   PASS  seq_top: outline 3203.52 x 975.24 um, 2766 pins, 2812 pin shapes
   PASS  pin order seq_plane_north.txt: 608 entries
   PASS  pin order seq_top_bus.txt: 144 entries
   PASS  pin order seq_top_north.txt: 2432 entries

5. Not run
==========

CI was run on a clean clone of commit 2529e4c with an empty home folder
(exit 0, 11 minutes 19 seconds); the commits after it change documents,
records and the mutant proofs only. The proof of the top's new surviving
mutant came after commit 9ada497 (run 061_mutant_start), so the release
run's ``make mutant-proofs`` ran the proof of mutant 97 alone.
