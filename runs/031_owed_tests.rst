.. ==========================================================================
.. 031_owed_tests.rst : fixed-level cases and the grant request tests
.. ==========================================================================

======================================================
Run 031_owed_tests: fixed-level cases and grant checks
======================================================

In run 030_fixed_mask_signoff the fixed-level mask of review finding L1
was tested by one case in the ``arbiter`` run, no check tied a grant to a
request, and two mutants of the top survived. This run added the
missing tests at commit 655e689 and ran the sign-off bench, coverage and
mutant checks of both levels on them.

Tests added
===========

- A twelfth bench run, ``fixed_level``, runs eight cases of the mask at
  osc_lp, all taken from the model: a fixed holder against stepping
  requests at trim 0, a phase with both regulators fixed, the mask cleared
  and set while a plane holds the resource, the fixed pair of ``arbiter``,
  and the distinct-trim and same-trim checks on a phase with a fixed bit.
  Each case pushes its holders, waits until they hold the resource and
  then pushes its requests. The cases are listed in *Array Operation
  Sequencer: Verification*, section 3. The trim and profile writes of
  ``arbiter`` now come from the model as well.
- The RTL assertion ``grant_needs_request`` in ``seq_pumparb`` checks that
  every grant decision goes to a plane whose request is high. The bench's
  grant request check sees the same at the pins: a plane gains its first
  route bit only while its marker group shows 0x0001, which the case
  microcode writes before every PUMP.
- ``tests/arbiter_selftest.py`` breaks one line of a copy of
  ``seq_pumparb.sv`` at a time and runs ``arbiter`` in the simulator on
  it. It passes only when the run fails with the expected lines, and takes
  about two minutes.

Checks seen to fail
===================

Every new check was run once on a bad input. The first failures are listed
below.

=============================== ================================================ ===================
Check                           Bad input                                        First failure
=============================== ================================================ ===================
Fixed-level case, sharing       Case 0 with planes 1 and 2 swapped in the        ``fixed_level``,
                                case file                                        90.2 us
Fixed-level case, trim          Case 4 with trim 0 in the case file              ``fixed_level``,
                                                                                 case 4
Fixed-level case, RTL           A fixed holder and a stepping request at trim 0  ``fixed_level``,
                                taken as a conflict (``arbiter`` passes)         case 0
Grant request                   ``eligible`` without ``pending``                 ``arbiter``, 36.9 us
``grant_needs_request``         The same copy                                    ``arbiter``, 0.38 us
``holder_not_fresh``            ``looked_up`` forgets a plane after one cycle    ``arbiter``, 32.8 us
``arbiter_selftest.py``         Its first case with the line left unbroken       run passes, script
                                                                                 fails
=============================== ================================================ ===================

The RTL copy that treats a fixed holder as a conflict passes ``arbiter``
and fails ``fixed_level``, so the new run sees a fault that the earlier
cases missed.

Sign-off checks
===============

The sign-off checks ran on both levels as below, with ``--out
build/so_top`` and ``build/so_plane``:

.. code-block:: text

   signoff run signoff/NAME.toml -j 4 --only lock,design,bench,coverage,mutants

All five checks passed at both levels, and the command reported each
level as not signed off, since the other checks were not run. Lines of the
top's report are given below.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 163 s
   PASS  coverage     3 of 3 items passed, 169 s
   PASS  mutants      2 of 2 items passed, 437 s
           note: survivor 24 (all): rtl/seq_engine.sv:744: bit 0 of a constant inverted in 'OP_SENSE: begin', in the logic of u_plane0.u_engine.elapsed_clear
           note: survivor 97 (control): rtl/seq_plane_if.sv:86: u_plane1.u_if.cfg_valid_q is never reset

The figures are listed below against run 030_fixed_mask_signoff.

============================== ============ ============ ============ ============ ==========
Figure                         seq_top,     seq_top,     seq_plane,   seq_plane,   Limit
                               run 030      this run     run 030      this run
============================== ============ ============ ============ ============ ==========
Bench runs                     11           12           11           12           -
Mutants caught, all            29 of 30     29 of 30     30 of 30     30 of 30     26 of 30
Mutants caught, control        19 of 20     19 of 20     20 of 20     20 of 20     14 of 20
Lines                          99.2%        1151 of 1160 99.3%        578 of 582   90%
Branches                       98.9%        449 of 454   99.1%        225 of 227   90%
Sign-off bench time            not read     17.6 s       not read     18.0 s       40 s
============================== ============ ============ ============ ============ ==========

The bench time is sign-off's ``rtl_simulation_s``. Line and branch
coverage did not change. ``make bench-verilator`` ran all 12 runs in
17.9 s, one run at a time. In ``fixed_level`` all eight cases
gave the model's outcome, and in case 5 the read waited 229 osc_lp cycles
for the fixed pair.

Surviving mutants
=================

The two survivors of ``seq_top`` are those of run 030, numbers 24 and 97
of the draw. Neither changes an output of ``seq_top`` under any input that
the interface document allows, as argued from the RTL in *Array Operation
Sequencer: Verification*, section 9. In short:

- Mutant 24 (``seq_engine.sv`` line 744, plane 0) inverts bit 0 of the
  item label OP_SENSE, so that the item serves OP_LOOP and a SENSE that
  leaves S_OPERAND sets ``elapsed_clear``. OP_LOOP reads no trim and never
  enters S_OPERAND. ``elapsed_q`` is read only in S_WAIT_SETUP, and a SENSE
  leaves S_SENSE_WAIT only on ``fbc_done``, which clears the count in both
  versions, so every WAIT finds the same count. A copy of the RTL with
  ``elapsed_clear`` set in that item passed all 12 runs in Verilator.
- Mutant 97 (``seq_plane_if.sv`` line 86, plane 1) leaves ``cfg_valid_q``
  without reset. It is 0 when the partition leaves reset after any
  ``rst_n`` pulse of the 240 ns minimum, and only a pulse under one
  scan_clk cycle in test mode can carry a 1 through the reset, whose
  answer the register file then drops in S_IDLE. A copy with
  ``cfg_valid_q`` unreset in all four planes passed all 12 runs in
  Verilator from an all-ones start. A copy in which it keeps its value
  through the reset failed every run at the assertion ``a_done_expected``.

Not done
========

- Neither survivor is proved equivalent. The argument is read from the RTL
  and backed by the two passing copies only, and the sign-off mutant check
  keeps listing both.
- ``seq_engine.sv`` lines 687 to 690, a WAIT with an immediate count, are
  never reached, because no case routine uses one, so its 6-cycle hold is
  not measured. These lines are listed in *Array Operation Sequencer:
  Verification*, section 10. No document itemizes the other unreached
  lines and branches of either level.
- The mutant check set some drawn mutants aside by its own rule, without
  proof, and drew others in their place: one in the top's control draw
  (90) and three in the partition's draws (20 and 30 of all, 105 of
  control). Its note says that each changes only an SRAM's idle pins,
  unused reads, the order of words or scan mode. These were not examined.
- No layout was made, and the clock switch bench and CI were not run in
  this run.
