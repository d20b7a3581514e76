.. ==========================================================================
.. 066_urgency_order.rst : urgency counted from a request's pending state
.. ==========================================================================

=====================================================================
Run 066_urgency_order: grants counted since a request became pending
=====================================================================

*Array Operation Sequencer: Interfaces*, section 7.2, makes a pending
request urgent once it has seen two other requests granted since it
became pending. A copy of ``rtl/seq_pumparb.sv`` with line 339 changed as
below passed every run of the bench on 68bda8d.

.. code-block:: text

   old: if (!pending[plane] || grant_now[plane] || deny_now[plane]) begin
   new: if (!pending[plane] && grant_now[plane] || deny_now[plane]) begin

Since a grant goes only to a pending plane, the new condition is
``deny_now[plane]`` alone. Each plane's wait count then also counts the
grants it sees while idle or after its own grant, and stays at 2 until a
denial, so a new request is urgent as soon as it is pending. The runs
never had a request that is urgent in this way and cannot be granted meet
a later one in rotating order that fits, which is where the two differ:
the copy holds the later request back, the original grants it. The erase
of the arbiter run waits 1149 cycles on both, within its bound of 2280.
This run adds that case on 6d0715a. The RTL was not changed.

1. The check
============

The arbiter run ends with three new groups at BUDGET 100. Plane 0's hold
takes 60 units on resource 6 (group 12). Forty dclk cycles after the grant
shows on ``pump_route``, plane 1 asks for its hold, 60 units on the same
resource at the same trim, which does not fit (group 13). Four dclk cycles
after plane 1's pump marker, with plane 1 still waiting and plane 0 still
holding, plane 2 asks for a 40-unit program on resources 0 and 1 (group
14), after plane 1 in rotating order from plane 0. The bench fails when
plane 2's first route bit comes after plane 1's or after plane 0's
release. Each plane has seen other grants while idle earlier in the run,
so on the copy every plane's count stands at 2.

The case generator runs the model's arbiter on the same pattern and stops
unless it grants plane 2 at once with plane 1 still waiting
(``urgency_check`` in ``model/gen_cases.py``). ``make cases`` regenerated
the arbiter case files; the other runs' files are unchanged.

2. Results
==========

============================================== ==================================================
Run                                            Result
============================================== ==================================================
``arbiter``, Verilator, RTL                    PASS; program granted 13 cycles after its marker
                                               with plane 0 holding and plane 1 waiting
``arbiter``, simulator, RTL                    PASS
``arbiter``, Verilator, the copy               FAIL at 250,635.7 ns: plane 0 released, plane 1
                                               granted, plane 2 still waiting
``tests/arbiter_selftest.py``                  3 of 3 copies caught, the new one at 250,635.7 ns
                                               in the simulator; 68 s
``urgency_check`` on a model whose requests    Stops the generator: no grant, holders [0]
start with two grants seen
============================================== ==================================================

The 13 cycles are one more than the 12 of the read phases of planes 0 and
3 without contention earlier in the run; the extra cycle was not traced.
The figure is printed and not judged.

CI (``.ci/run``) on a clean clone of 6d0715a with an empty HOME exited 0
in 840 s. Its sign-off bench ran the new check at both levels and printed
the same 13 cycles. The sign-off figures of its bench, coverage and mutant
checks are listed below; they equal those of run 064_regport_signoff. The
clone lies outside the work area, so the lock check reads not applicable
there.

========== ============ ============ ============== ========================
Level      Mutants, all Control      Lines          Branches
========== ============ ============ ============== ========================
seq_top    30 of 30     17 of 20     99.59%         98.94%
seq_plane  30 of 30     20 of 20     100%           99.56%
========== ============ ============ ============== ========================

The top's survivors are again 94, 98 and 102, with the dispositions of
run 064_regport_signoff. No layout, full sign-off or own check beyond the
above was run: the change touches the bench, the model's cases and a
self-test only.

3. What stays open
==================

* The bench compares each plane's pin events on their own. Grant order
  across planes is judged only here, in the erase's wait bound and in the
  sharing and waiting of the fixed-level cases, so other orders that the urgency rule sets are not
  compared with the model.
* The check uses one pattern: one urgent-capable request held back by the
  headroom, and one later request that fits. A request held back by a
  ramp or by a trim is not part of it.
