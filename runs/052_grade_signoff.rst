.. ==========================================================================
.. 052_grade_signoff.rst : sign-off of the 160 MHz grade
.. ==========================================================================

==============================================
Run 052_grade_signoff: the 160 MHz grade
==============================================

The layouts of commit a5dfb36 (run 051_grade_layout, attempt 14, with the
pins held at release 1.2's shapes) were signed off with ``signoff run
signoff/seq_plane_160.toml --record`` and then ``signoff run
signoff/seq_top_160.toml --record``, 8 jobs each, one after the other. The
figures were committed as the record in ``runs/signoff.csv`` (commit
acba68e). The project's own checks ran on the same layouts.

1. Verdicts
===========

.. code-block:: text

   SIGNOFF PASS seq_plane_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record

2. Figures
==========

The main figures of both reports are listed below.

============================ ============== ============== ================
Figure                       seq_plane_160  seq_top_160    Limit
============================ ============== ============== ================
Setup slack, slow corner     +0.267 ns      +0.117 ns      0
Hold slack, fast corner      +0.075 ns      +0.105 ns      0
Static IR drop, VDD / VSS    0.048 / 0.031% 0.037 / 0.045% 2.0% / 1.0%
Power at the workload        9.23 mW        49.7 mW        none
Cell area                    210,580 um2    240,310 um2    none
Cells, synthesized           7,851          6,295          estimates
Mutants, all / control       100 / 100%     100 / 95%      85 / 70%
Coverage, lines / branches   100 / 99.56%   99.58 / 99.13% 90 / 90%
Page verify                  256 cycles     256 cycles     256 cycles
Exceptions                   6              26             none
``max_delays_ns``            6              7.5            none
============================ ============== ============== ================

The top's control mutant 97 survives as in release 1.2, and ``make
mutant-proofs`` proves it changes no output under the conditions that the
top is proved to meet.

3. The figure ``max_delays_ns``
===============================

The top's constraints set two values of ``set_max_delay``, 6.0 ns on every
crossing and asynchronous input and 1.5 ns on the two hand-back crossings
of the mux. The partition sets only 6.0 ns and reads 6. The top reads 7.5,
the sum of its two distinct values and not the longest one, just as the
ECO configuration of release 1.2 read 8.5 with 7.0 and 1.5 ns. No path or
exception of 7.5 ns exists. A scratch copy of the project with the two
hand-back bounds set to 1.4 ns, checked on the same layout with ``signoff
run --only exceptions,constrained``, read ``max_delays_ns=7.4``, which
confirms the reading. The copy was not committed. The limit
``max_delay_ns`` of 6.0 ns, which the sdc check judges against the longest
``set_max_delay``, passes at both levels.

4. Own checks
=============

The own checks of ``make signoff`` ran on the same layouts, each as listed
below, and all passed.

* Floorplan checks of both levels, with both outlines kept exactly and the
  partition's starting utilization at 52.10%, and the zone self-test.
* Scan shift through every chain of both levels (section 4 of *Array
  Operation Sequencer: Reset and Scan Checks*).
* Four-state runs of the RTL and the netlists, 12 of 12.
* Mutant proofs of top mutant 97.
* Clock switch bench, 3 seeds, and the random period-ratio bench, 40 of 40
  seeds.
* Drive bounds at 6.25 ns and their self-test, and the spare spacing on the
  core clock and its self-test.
* Timed clock switch bench on the routed top at both corners, 8 of 8, and
  its self-test, which failed all 8 runs as it must.
* Flat timing of the four partitions and the top in func_fast and func_lp
  at both corners, with the tree targets.
* ``make handoff-compare`` against release 1.2's hand-off: outline, 757
  and 2,766 pins with their shapes, and the three pin order files equal.
