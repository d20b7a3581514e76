.. ==========================================================================
.. 025_gatesim_power_up.rst : gate-level runs from random starts
.. ==========================================================================

=============================================
Run 025_gatesim_power_up: gate-level power-up
=============================================

The whole sign-off run of the partition (build/signoff/seq_plane, after
commit 724ad9c) passed every check but gatesim and record. Every gate-level
run failed from the all-ones start and from seed 3 on the register port's
assertion ``a_ack_needs_req`` at the first dclk edge:

.. code-block:: text

   [8000] %Error: seq_regport.sv:283: Assertion failed in
          seq_top_tb.dut.u_regport.a_ack_needs_req: 'assert' failed.

The bench started both reset pins at 0, so no falling edge reached the reset
synchronizers, and the flops that had powered up released kept their state
until the first clock edge. The bench now starts both pins high and drops
them 0.5 ns later, before the first clock edge, so that the asynchronous
assertion acts on whatever state the flops powered up in. A gatesim run
alone (build/signoff/plane_gatesim) then passed from all ones and seeds 1
and 2, and failed from seed 3 only:

.. code-block:: text

   fail synth/test=workload: fails from seed3: %Error: seq_regfile.sv:440:
        Assertion failed in seq_top_tb.dut.u_regfile.a_prof_done_expected

The cause is in the design's power-up, not in the bench. The core reset is
asserted only once the oscillator mux has stopped its output for a full
cycle, so that a reset in operation never changes an SRAM input near a clock
edge (second review case S2). The mux flip-flops have no reset. From a random
start in which a side's enable and its reset synchronizer read as running,
the mux passes a few core clock edges before its synchronizer, enable and
quiet flip-flops let the core reset assert, and the core registers, whose
reset synchronizer also powered up released, run those cycles from their
random state. The assertion sees a profile answer without a request in that
window. Nothing reaches a pump output, which the raw ``rst_n`` clears at
once.

The item stays open in signoff/pending. A fix must keep S2, for example an
asynchronous preset of the mux's reset synchronizers that acts only while
the output is already low, and needs its own review row.

============================ ============ ============
Start                        Before       After
============================ ============ ============
all ones                     fail         pass
seed 1, seed 2               pass         pass
seed 3                       fail         fail
============================ ============ ============
