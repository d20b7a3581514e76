.. ==========================================================================
.. 067_urgency_bench.rst : urgency counted from a request's pending state
.. ==========================================================================

=====================================================================
Run 067_urgency_bench: grants counted since a request became pending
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
the copy holds the later request back, the original grants it. This run
adds that case on 0d26fe0. The RTL was not changed.

1. The check
============

The bench ``tb/seq_top_tb.sv`` and its cases in ``tests/cases/`` are
locked, so the check stands in a bench of its own,
``tests/seq_urgency_tb.sv`` (module ``seq_urgency_tb``, one run,
``+test=urgency``). ``tests/gen_urgency_tb.py`` writes it from the locked
bench: the arbiter run, reading ``tests/cases/urgency``, with three groups
added before its end at BUDGET 100. Plane 0's hold takes 60 units on
resource 6 (group 12). Forty dclk cycles after the grant shows on
``pump_route``, plane 1 asks for its hold, 60 units on the same resource
at the same trim, which does not fit (group 13). Four dclk cycles after
plane 1's pump marker, with plane 1 still waiting and plane 0 still
holding, plane 2 asks for a 40-unit program on resources 0 and 1 (group
14), after plane 1 in rotating order from plane 0. The run fails when
plane 2's first route bit comes after plane 1's or after plane 0's
release. Each plane has seen other grants while idle earlier in the run,
so on the copy every plane's count stands at 2.

The urgency cases are the arbiter run's with the three groups added
(``run_arbiter("urgency", urgency=True)`` in ``model/gen_cases.py``). The
generator runs the model's arbiter on the same pattern and stops unless it
grants plane 2 at once with plane 1 still waiting (``urgency_check``).
``make cases`` wrote ``tests/cases/urgency`` and left every locked case
file as it was; the sign-off lock check passes (below).

``make urgency-tb-check`` fails when the committed bench is not what the
generator writes, and CI runs it with its self-test and the run itself in
the simulator. The top's sign-off configuration adds the bench as
``[[extra_bench]]``; sign-off then runs it in the coverage and mutant
checks but not in its bench check, and not at a release.

2. Results
==========

============================================== ==================================================
Run                                            Result
============================================== ==================================================
``make urgency-verilator``, RTL                PASS in 2.33 s; program granted 13 cycles after its
                                               marker with plane 0 holding and plane 1 waiting
``make urgency``, simulator, RTL               PASS, the same 13 cycles
``make bench-verilator BENCH_RUNS=arbiter``    PASS in 2.16 s on the locked bench and cases
``tests/arbiter_selftest.py``                  3 of 3 copies caught in 63 s; the new one fails the
                                               urgency run at 250,635.7 ns in the simulator:
                                               plane 2's program waited for plane 1
``urgency_check`` on a model whose requests    Stops the generator: no grant, holders [0]
start with two grants seen
``make urgency-tb-check``                      PASS on 0d26fe0
``make urgency-tb-selftest``                   The check fails on a copy with one line changed,
                                               the generator stops on a bench without the arbiter
                                               run's end and writes nothing
============================================== ==================================================

The 13 cycles are one more than the 12 of the read phases of planes 0 and
3 without contention earlier in the run; the extra cycle was not traced.
The figure is printed and not judged.

``signoff run signoff/NAME.toml -j 4 --only lock,design,bench,coverage,mutants``
with ``--out build/signoff/urg_top`` and ``urg_plane``, on the partition
laid out anew from 0d26fe0's sources (the RTL of 5bce570), gave SIGNOFF PARTIAL with every check
that ran passing, the lock check among them (0 of 115 locked files
changed). The urgency run passed in the top's coverage and mutant checks,
with the same 13 cycles. The figures equal those of run
064_regport_signoff; the top's draw has no mutant on line 339 of
``seq_pumparb.sv`` that the urgency run alone catches.

========== ============ ============ ============== ============== ============
Level      Mutants, all Control      Lines          Branches       Check time
========== ============ ============ ============== ============== ============
seq_top    30 of 30     17 of 20     99.59%         98.94%         9 min 49 s
seq_plane  30 of 30     20 of 20     100%           99.56%         7 min 11 s
========== ============ ============ ============== ============== ============

The top's survivors are 94, 98 and 102, as in run 064_regport_signoff.

3. Not run
==========

No layout of the top, full sign-off or other own check was rerun, since
the RTL did not change; the sign-off figures stay those of run
064_regport_signoff on 5bce570's sources. The check covers a request held
back by headroom, not one held back by a ramp or a trim.
