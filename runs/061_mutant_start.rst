.. ==========================================================================
.. 061_mutant_start.rst : proof of the top's mutant 101 of release 2.1
.. ==========================================================================

=====================================================================
Run 061_mutant_start: stuck start term of the accumulate gate
=====================================================================

Sign-off's mutant check on the release 2.1 top (``seq_top_160``) left a new
survivor in its control draw. It is the first survivor in the clock gates
that release 2.1 added to the fail-bit counter. The line of the mutant
table is given below.

.. code-block:: text

   101,control,survived,,"rtl/seq_fbc.sv:237: u_plane0.u_fbc.start_q stuck at 0 in 'start_q | valid3_q', in the logic of u_plane0.u_fbc.u_accumulate_gate.en"

The gate clocks ``unit_q``, ``first_unit_q``, ``accumulator_q`` and
``sector_q``. With the start term at 0 a start no longer clocks them, so
``unit_q`` is not cleared and ``first_unit_q`` is not set at a start. This
run shows that both already hold those values at every start the
partition can reach in the functional modes, and proves the mutant equal
to the original there. The RTL, the testbench and the draw were not
changed.

1. Can a start find the count off zero
======================================

The engine and the counter were read for every way in which a page might
end early. ``S_SENSE_RUN`` issues a strobe in each of its 256 cycles (one
pass a slice) and leaves only after the last one. The instructions that
could move the state on, ``exec_plain`` and ``exec_operand``, need
``S_EXEC``, ``S_OPERAND`` or ``S_WAIT_RUN``, and a pump denial needs
``S_PUMP_WAIT``, so nothing else leaves the state.
``S_SENSE_WAIT`` leaves only on ``fbc_done``, which comes two cycles after
the last unit. The 8-bit ``unit_q`` then has wrapped to 0, and the last
unit of the sector has set ``first_unit_q``. The causes that were read are
listed below.

=============================== ==================================================
Cause                           Effect on the count
=============================== ==================================================
Reset of the partition          The engine and the counter share
                                ``plane_rst_n``, and ``unit_q`` and
                                ``first_unit_q`` are cleared asynchronously
``test_mode``                   Selects the reset source of the whole partition
Clear of the counter            ``op_begin`` in ``S_IDLE`` reaches ``reset_q``
                                only
Failed page, END, pump denial   Act only outside the sense states
Change of ``rate_lp``           Changes the tick of the time base only
``scan_en`` at 1                Opens the gate, and ``unit_q`` counts at every
                                edge without a unit
=============================== ==================================================

Only ``scan_en`` leaves the count off zero. *Array Operation Sequencer:
Integration* holds it at 0 in both functional modes (section 5.1) and
requires both resets to be asserted before test mode ends (section 6.4).
No testbench run can therefore show the mutant within the documents' rules,
and a proof was written instead of a test.

2. Proof
========

``tests/formal/fbc_start_gate.sby`` is built like the proof of mutant 97
(*Array Operation Sequencer: Mutant Proofs*, section 6). It compares the
partition with a copy whose gate enable reads ``1'b0 | valid3_q | ~rst_n``.
The miter compares every port, every SRAM pin, and every register and gate
latch but the changed gate's latch, ``unit_q`` and ``first_unit_q``
included. The inputs are free but for ``scan_en`` at 0 and ``rst_n`` low at
the first step. Lemmas on the engine state, ``slice_q``, the seven
pipeline stages from the strobe to the count, ``unit_q``,
``sector_done_q`` and ``done_q`` make it close by k-induction of depth 4.

The results of ``make mutant-proofs`` and ``make mutant-proofs-selftest``,
run side by side on the sources of release 2.1, are listed below. The
mutant 97 tasks were run again because their register list moved from
``plane_cut.ys`` into ``mutant97.sby``.

============== ============ ============================= ========
Proof          Task         Result                        Time
============== ============ ============================= ========
fbc_start_gate start_gate   PASS, k-induction, depth 4    181 s
fbc_start_gate original     PASS, k-induction, depth 4    124 s
mutant97       mutant       PASS, k-induction, depth 4    148 s
mutant97       original     PASS, k-induction, depth 4    109 s
mutant97_top   top          PASS, PDR                     1 s
============== ============ ============================= ========

``make mutant-proofs`` took 332 s in all, and ``make
mutant-proofs-selftest`` 1,993 s.

3. Checks that must fail
========================

Each of the checks below ended with a counterexample, as it must. Both use
the stuck start term with ``scan_en`` free, as bounded checks of 32 steps.

============ ======================================= ==================================== ======
Task         Input                                   First failure                        Time
============ ======================================= ==================================== ======
scan_lemmas  Lemmas on                               Lemma ``unit_q == 0`` between pages, 9 s
                                                     step 2
scan_shift   No lemmas, clock edge every second step Miter, step 22: ``unit_q`` 7 in the  1078 s
                                                     mutant, 0 in the original
============ ======================================= ==================================== ======

In the trace of ``scan_shift`` the partition leaves reset in test mode,
takes an operation with ``scan_en`` at 1 on most edges, and runs a SENSE
from free microcode. At ``start_q`` the original clears ``unit_q`` and the
mutant keeps it. The variant writer was also given a copy of
``seq_fbc.sv`` without the enable line and one with it twice, and stopped
on both.

.. code-block:: text

   variant.py: '.en     (start_q | valid3_q | ~rst_n),' found 0 times in /tmp/seq_fbc.sv
   variant.py: '.en     (start_q | valid3_q | ~rst_n),' found 2 times in /tmp/dup/seq_fbc.sv

A first form of ``scan_shift`` with a free clock had reached step 17 after
17 minutes and was stopped. The regular clock only narrows the search.

4. Equivalence check
====================

The partition's equivalence job, with ``test_mode`` and ``scan_en`` held
at 0, was run on a netlist synthesized from the mutated copy. It reported
a difference at the input of ``u_fbc.u_accumulate_gate`` in 26 s, and
EQUIVALENT in 7 s on a netlist of the unmutated sources. The checker
leaves the registers free, so it also compares states in which
``start_q`` is 1 and ``unit_q`` is not 0, which no reset reaches. Its lines are
quoted in *Array Operation Sequencer: Tool Set-up*, section 6.

5. Not checked
==============

* The proof holds ``scan_en`` at 0. A shift that no reset follows, or
  ``scan_en`` at 1 in a functional mode, makes the mutant differ. That
  such a start would file the page's units under the wrong sectors and
  raise ``done`` early was read from the RTL and not simulated.
* That ``seq_top`` gives ``u_plane0`` the core reset and its own
  ``scan_en`` port directly was read from the RTL, not proven.
* Sign-off's mutant check cannot decide the mutant and still lists it as a
  survivor, so the top's control figure of release 2.1 is unchanged.
* The survivor notes of *Array Operation Sequencer: Verification* and the
  README's mutant row still name mutant 97 alone. They were not changed in
  this run.
