.. ==========================================================================
.. checks.rst : four-state reset and scan shift simulations
.. ==========================================================================

================================================
Array Operation Sequencer: Reset and Scan Checks
================================================

1. Four-state reset simulation
==============================

The testbench ``tests/fourstate_tb.sv`` drives ``seq_top`` from power-up
with every register unknown and checks that no control output of the top is
X or Z once reset has acted. It runs on the RTL and on the synthesized
netlists of both levels (``build/synth/seq_top/synth.v`` with
``build/synth/seq_plane/synth.v``) with the kit's cell and SRAM models and
no timing. Every run is repeated at the fast rate (``osc_sel_lp`` 0) and at
the low-current rate (``osc_sel_lp`` 1).

The flip-flops of ``seq_clkmux`` have no reset and power up at random in
silicon. They are therefore run in two states, each from a random start
drawn from the run's seed, and every other part of the design stays in four
states. In the RTL the whole module is two-state. In the flat netlist its
ten flip-flops are found by name under ``u_clkmux.`` and named one by one,
and the run fails if their number is not ten.

1.1 Sequence
------------

Each run follows the steps below. The three clocks start at a random phase
of the seed, after the reset pins have fallen.

#. The reset pins start at X and fall together at 1 ns.
#. At 2 ns the outputs cleared straight from the pins are checked.
#. At 400 ns the drive outputs are checked. This is well past the 162 ns
   that the core reset may take at osc_lp (*Array Operation Sequencer:
   Interfaces*, Section 6.1).
#. ``dclk_rst_n`` rises at 2 us, and DSTAT is read while the core is still
   in reset.
#. ``rst_n`` rises, and the core idles for 400 cycles of the selected
   oscillator.
#. Sixteen registers are read, and three are written and read back.
#. After 200 more cycles the core is reset alone for 1 us, released, and
   three registers are read again.

The concurrent assertions of the RTL are switched off until 400 ns and on
from then. A unique or priority case that matches no item on known values
ends the run with an error at any time. The same case on an X selector is
not reported, so the four messages that the planes' engines give at
power-up, while their state is still unknown, do not count.

1.2 Outputs
-----------

The outputs are judged in two groups, on every change and on every rising
edge of osc_fast, osc_lp and dclk from the time given below to the end of
the run.

=========================================== ======= ===============================
Outputs                                     From    Value also checked in reset
=========================================== ======= ===============================
``reg_ack``, ``reg_rdata``, ``bus_out_ctl`` 2 ns    0 while ``dclk_rst_n`` is low
``pump_en``, ``pump_route``, ``pump_trim``  2 ns    0 within 1 ns of ``rst_n`` falling
``scan_out``                                2 ns    none
``pl0_drive`` to ``pl3_drive``              400 ns  0 while ``rst_n`` is low
=========================================== ======= ===============================

Each register read is compared with its value after reset from the register
map. ``pump_ok`` is held at 0x5A so that PUMPSTAT reads 0x5A00.

1.3 Limits of the check
-----------------------

No operation is sent and no SRAM is read, because the SRAMs power up
unknown and are loaded by software. The run therefore says nothing about
the engine, the fail-bit counter or the arbiter outside their idle and
reset states. Between 0 and 400 ns the drive outputs and the assertions are
not judged. The netlists are simulated without delays.

In the RTL an ``if`` on an unknown reset takes its else branch. A register
that has lost its reset can then be cleared by its first clock edge, and
the run misses it. The clocks start after the reset pins have fallen to
keep that case out of the reset synchronizers, and the netlist run, whose
cell models are not optimistic in this way, is the binding result.

1.4 Random two-state start
--------------------------

A flip-flop whose asynchronous reset pin is low from power-up is cleared by
level. The RTL models the reset as a falling edge, so a run that starts
every register at a random two-state value clears such a register only if
its reset net falls after the start or a clock edge reaches it. A reset
synchronizer stage that starts at 0 gives neither, and the registers behind
it keep their random values through the reset. In the four-state run the
same stage falls from X to 0, which counts as a falling edge.

``tests/reset_start_case.sv`` holds this case alone: one synchronizer stage
and a 16-bit register behind it, a clock that never runs and a reset pin
that falls at 0.5 ns. The register must read 0 after 10 ns. The run prints
``CASE PASS`` or ``CASE FAIL`` with the stage's start value. It is run once
four-state, from ten random two-state starts in the simulator, and from ten
random starts in Verilator built as sign-off builds the bench. Every
two-state run whose stage starts at 0 fails, so the target fails as long as
the simulators model the reset this way, and it is listed as an open
result in *Array Operation Sequencer: Verification*, section 10.

2. Scan shift simulation
========================

The testbench ``tests/scan_shift_tb.sv`` shifts patterns through every
stitched chain of a routed netlist with ``test_mode`` and ``scan_en`` at 1,
at the scan_clk period of 40 ns, with the kit's cell and SRAM models and no
timing. The expected length of each chain is the flop count of the chain
order file that the stitch stage writes. At the top, chains 0 to 3 also
pass the same chain of each of the four partitions, so their length adds
four times the partition's count.

``tests/scan_chains.py`` first checks the chain order file against the
netlist: every listed flop must be a scan flip-flop of the netlist, no scan
flip-flop may be left off a chain, and no flop may be listed twice. The
simulation runs even when this check fails, and both results count.

2.1 Pattern
-----------

Every chain of length L receives its own stream, and all chains shift at
once. The stream is listed below. ``scan_out`` is compared with the stream
delayed by exactly L cycles in every cycle from cycle L to the end.

=============== ========= ============================================
Cycles          Bits      Purpose
=============== ========= ============================================
0 to L-1        0         Flush the unknown start state
L               1         Walking one
L+1 to 2L-1     0         Gap behind the walking one
2L to 3L-1      0101...   Both values and both transitions in every flop
3L to 3L+7      11010011  Marker
from 3L+8       0         Until the longest chain has emptied
=============== ========= ============================================

The cycle in which the walking one first reaches ``scan_out``, less L, is
the measured length, and it must equal L.

2.2 Held outputs
----------------

The drive outputs of the partition, and at the top the drive outputs of all
four planes with ``pump_en``, ``pump_route`` and ``pump_trim``, must be 0 for
the whole shift (design review finding R18). They are checked at the first
clock edge and on every change.

3. Make targets
===============

The targets are given in ``tests/checks.mk``. Runs write into
``build/checks/``. The simulator's command lines are kept with the other
tool settings in ``tools/``.

======================== ===============================================================
Target                   Run
======================== ===============================================================
``fourstate``            RTL, seeds 1 to 3 (``FOURSTATE_SEEDS``), both rates
``fourstate-netlist``    Synthesized netlists of both levels, the same six runs
``scan-shift-seq_plane`` Finished partition (``build/seq_plane/final.v``)
``scan-shift-seq_top``   Finished top with the finished partition
``scan-shift``           Both levels
``reset-start-case``     Reset held from a random start, four-state once, two-state from
                         seeds 1 to 10 in the simulator and in Verilator (Section 1.4)
``checks-selftest``      Both checks on bad inputs, which must fail
======================== ===============================================================

A run passes only with exit code 0 and its own pass line in the log. A
missing input file, a simulator error, a run that stops early or a run that
reaches its time limit fails the target. ``checks-selftest`` removes the
reset of ``reg_ack`` in a copy of ``seq_regport.sv`` and leaves one flop out
of chain 2 in a copy of the partition's chain order file, and passes only
if the four-state run reports ``reg_ack`` as X and the scan shift measures
chain 2 one flop longer than the copy lists.

4. Results
==========

The results on release 2.1 are listed below (run 060_power_signoff, and
again in run 062_release_2_1). The four-state runs use the synthesized
netlists, and the scan shift runs use the final netlists of the layouts of
run 059_power_layout. The runs of release 2.0 (run 052_grade_signoff) gave
the same counts.

===================== ================================================================================================ =================
Check                 Result                                                                                           Run
===================== ================================================================================================ =================
Four-state, RTL       6 of 6 pass, seeds 1 to 3 at both rates                                                          060_power_signoff
Four-state, netlists  6 of 6 pass, seeds 1 to 3 at both rates                                                          060_power_signoff
Scan shift, partition 4 chains of 488 flops, all intact                                                                060_power_signoff
Scan shift, top       chains 0 to 3 of 1,952 flops through the four partitions, 4 to 6 of 364 and 7 of 202, all intact 060_power_signoff
Reset start case      four-state passes; fails from 2 of 10 two-state starts in the simulator and 7 of 10 in Verilator 057_dclk_reset_trace
===================== ================================================================================================ =================

The first runs of both checks were runs 014_fourstate and 015_scan_shift,
on release 1.0's design.
