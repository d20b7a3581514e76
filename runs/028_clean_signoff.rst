.. ==========================================================================
.. 028_clean_signoff.rst : make signoff from a clean checkout
.. ==========================================================================

===============================================
Run 028_clean_signoff: sign-off from a checkout
===============================================

``make signoff SIGNOFF_RECORD=--record`` and then ``make handoff`` ran on a
fresh clone of commit 2bacf15 with an empty build folder. They synthesized
both levels, took each through the layout flow to GDS and its views, ran the
sign-off of the partition and then of the top in all three modes, and then
the project's own checks. Both ended with exit 0 after 47 minutes in all.
The partition's routed DEF, GDS and timing views were identical, byte for
byte, to those of the earlier build, so the flow repeats exactly at its
pinned thread counts.

The partition is signed off:

.. code-block:: text

   SIGNOFF PASS seq_plane: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF OPEN seq_top (not signed off): 29 passed; open: gatesim; not applicable: frozen, rebuilt, faults, record

The top's only open item is the 'tool:' row of run 027_gatesim_fixes: 11
runs of the synthesized top from seed 3, in which the command simulates the
partitions' RTL without a power-on event. The top's drc and lvs passed in
the same run, and its levels check found the partition's run PASS. The
record check is not applicable in a run with ``--record``, which wrote
runs/signoff.csv. Excerpts of both reports are in runs/excerpts/.

The main figures are listed below.

================================== ============ ============ ==================
Figure                             seq_plane    seq_top      Limit
================================== ============ ============ ==================
Setup slack, slow corner           +0.631 ns    +0.347 ns    0
Hold slack, fast corner            +0.081 ns    +0.064 ns    0
Clock latency, own registers       1.067 ns     2.878 ns     1.5 ns (partition)
Clock skew, own registers          0.083 ns     2.776 ns     not a target
Power                              8.28 mW      44.0 mW      none
Static IR drop                     0.035%       0.042%       2.0% / 1.0%
Mutants, all / control             100 / 100%   96.7 / 95%   85 / 70%
================================== ============ ============ ==================

The top's power includes the four partitions (33.2 mW as its macro power).
Its clock skew is the latency less an earliest arrival of 0.10 ns, which
only the mux flip-flops can have, since they are clocked from the
oscillators through one inverter ahead of the tree. It is therefore not the
core skew of the specification, which flat timing measures.

The project's own checks passed in the same run: both floorplan checks,
the scan shift of both levels (4 and 8 chains), the four-state simulation
on RTL and on the synthesized netlists (3 seeds, both rates), the clock
switch bench (minimum pulse 3.571 ns, restart after a switch at most
110.0 ns against 160 ns, rst_n to core reset at most 28.3 ns fast and
132.3 ns lp) and flat timing. Flat
timing now reads the sign-off's own extraction, so its figures differ from
those of run 018_top_route, which used the flow's:

========= ====== ========= ========== ========= ========== ========= ========
Mode      Corner Core ins  Core skew  dclk ins  dclk skew  Setup     Hold
========= ====== ========= ========== ========= ========== ========= ========
func_fast slow   3.059     0.501      0.992     0.119      +0.345    +0.157
func_fast fast   1.345     0.291      0.407     0.063      +2.497    +0.064
func_lp   slow   3.062     0.501      0.992     0.119      +1.639    +0.157
func_lp   fast   1.346     0.291      0.407     0.063      +3.104    +0.064
========= ====== ========= ========== ========= ========== ========= ========

The targets are 5.1 ns and 0.7 ns for the core tree and 2.7 ns and 0.6 ns
for dclk. ``make handoff`` wrote GDS, LEF, Liberty at three corners,
netlists, SPEF and the SDC of each mode for both levels into
build/handoff/.

Not run here: CI, which runs on its own checkout.
