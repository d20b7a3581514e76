.. ==========================================================================
.. 014_fourstate.rst : four-state reset simulation of the top
.. ==========================================================================

=========================================
Run 014_fourstate: four-state reset check
=========================================

``make fourstate`` and ``make fourstate-netlist`` were run on the RTL of the
checkout (commit 64fb193) and on the synthesized netlists in
``build/synth/``, whose recorded RTL inputs matched the checkout file for
file. Seeds 1 to 3 ran at both rates, six runs for each. All twelve passed
with no unknown output, no failed assertion and no case violation after
reset. The RTL runs took 8 s in all and the netlist runs 3 minutes, on two
threads.

The time at which the drive outputs became known is given below, counted
from the fall of both reset pins. The outputs cleared by the pins were known
at once in every run.

==== ======================= ======================= ======================= =======================
Seed RTL, fast               RTL, lp                 Netlist, fast           Netlist, lp
==== ======================= ======================= ======================= =======================
1    62.7 ns                 62.7 ns                 0 ns                    0 ns
2    45.6 ns                 45.6 ns                 45.6 ns                 45.6 ns
3    104.3 ns                104.3 ns                104.3 ns                144.3 ns
==== ======================= ======================= ======================= =======================

These delays are those of power-up, where both sides of the clock mux must
settle before the core reset is asserted, so even the fast runs wait for
osc_lp edges. The longest, 144.3 ns, is inside the 162 ns of the interface.
The netlist draws a different random start for the mux flops than the RTL
does from the same seed. With seed 1 both of its quiet flops started at 1,
so the core reset followed ``rst_n`` at once.

In a run of the RTL with case violations reported as warnings, the planes'
engines gave four ``unique case: no item matches`` messages at
``seq_engine.sv`` line 581, all before 400 ns, while ``state_q`` was still
unknown. None came after reset.

1. Bad inputs
=============

A copy of ``seq_regport.sv`` without the reset of ``reg_ack`` was run through
the check. The first form of the testbench held both reset pins at 0 from
time 0 and started the clocks at time 0 too. The RTL run then passed,
because the first dclk edge found the reset synchronizer of the dclk side
still at X, the ``if`` on that reset took its else branch, and the idle state
of the unknown state register cleared ``reg_ack``. A netlist synthesized from
the same copy failed. With the present testbench it printed:

.. code-block:: text

   FOURSTATE FAIL 2.000 ns: in reset: reg_ack = x
   FOURSTATE FAIL 2.000 ns: pin resets acted: reg_ack = x
   FOURSTATE FAIL 587 errors

The testbench now starts the reset pins at X, drops them at 1 ns and starts
each clock after that, so the reset synchronizers are cleared before any
clock edge. The results on the broken copy are compared below.

====================================== ======================== ===========================
Testbench                              RTL                      Netlist, seed 1, fast rate
====================================== ======================== ===========================
Reset pins 0 and clocks from 0         passed (seed 1, fast)    failed
Reset pins fall at 1 ns, then clocks   failed in 6 of 6 runs    failed, 587 errors
====================================== ======================== ===========================

``make checks-selftest`` repeats the RTL case and passes only if
``reg_ack`` is reported as X. A netlist path that does not exist failed
``fourstate-netlist`` at once with make's ``No rule to make target``. The
netlist of the broken copy was synthesized in the build folder for this run
only, with a copy of the project's synthesis script set to two threads.

2. Not checked
==============

No operation was sent and no SRAM was read, so the engine, the fail-bit
counter and the arbiter were seen only idle and in reset. The drive
outputs and the assertions were not judged before 400 ns. A reset of the
dclk domain alone, a clock switch and test mode were not part of the run.
The netlists were simulated without delays, and the routed netlists were
not run.
