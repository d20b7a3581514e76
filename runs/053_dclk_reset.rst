.. ==========================================================================
.. 053_dclk_reset.rst : spare spacing failure of dclk_reset at 5.714 ns
.. ==========================================================================

==========================================================
Run 053_dclk_reset: spare spacing failure at 5.714 ns
==========================================================

A probe of the RTL before the time base in eighths of a tick (e7b2add, with
``TICKS_FAST`` set to 4 and ``osc_fast`` at 5.714 ns) had failed one of the
24 spare checks of ``dclk_reset``. This run finds the cause and asks whether
it can reach the grade's period of 6.25 ns. The testbench was not changed.

1. Runs at 6.25 ns
==================

``make bench BENCH_RUNS=dclk_reset BENCH_SEED=N`` ran seeds 1 to 10 in the
simulator, each into its own ``BENCH_BUILD``. All ten passed, each with 24
spare values judged. In this bench the seed only draws the bus words and the
scan data, so all ten runs have the same core timing.

The Verilator build of ``make bench-verilator`` ran the same test with
``+verilator+seed+N +verilator+rand+reset+2`` for seeds 1 to 10. Seeds 5 to
8 passed. Seeds 1, 2, 3, 9 and 10 failed in the first reset, and seed 4 as
well, with a pin event at 478.0 ns following.

.. code-block:: text

   BENCH FAIL 300.1 ns dclk_reset: plane 0 drive not 0 in the first reset
   %Error: seq_plane_if.sv:478: Assertion failed in seq_top_tb.dut.u_plane0.u_if.a_drive_idle_clear: 'assert' failed.

Seed 1 passes with ``+verilator+rand+reset+0`` and with ``+1``, so only a
random start fails. The likely reading is that a reset net which starts at 0
gives the event-driven flops no falling edge, so the drive group flops behind
their clock gates keep their random start. That was not traced. These six
runs stop long before the spare values, so they say nothing about the
spacing check.

2. The probe repeated
=====================

A copy of e7b2add with ``TICKS_FAST = 4`` failed ``dclk_reset`` at
``BENCH_PERIOD=5.714`` on seeds 1, 2 and 3, each with the same line.

.. code-block:: text

   BENCH FAIL 110810.1 ns dclk_reset: plane 2 group 5 took 0x8006 5 cycles after the previous value, expected 6

The failure does not depend on the time base. The same copy with
``TICKS_FAST = 5`` fails identically at 5.714 ns, and so does today's RTL.

========================================== ========== ======================
RTL                                        Period     dclk_reset, seed 1
========================================== ========== ======================
e7b2add, ``TICKS_FAST = 4``                5.714 ns   FAIL at 110810.1 ns
e7b2add, ``TICKS_FAST = 5``                5.714 ns   FAIL at 110810.1 ns
e7b2add, ``TICKS_FAST = 5``                6.25 ns    PASS
e7b2add, ``TICKS_FAST = 5``                7.142 ns   PASS
1e721ce (eighths of a tick)                5.714 ns   FAIL at 110810.1 ns
1e721ce (eighths of a tick)                6.25 ns    PASS
========================================== ========== ======================

3. Cause
========

The fault is in the bench's cycle count, not in the engine. The dump of the
failing run shows plane 2 executing the spare routine of the group 2 push
with the DRV of ``0x8005`` and the DRV of ``0x8006`` on core clock edges six
``osc_fast`` periods apart, which is the designed spacing.

.. code-block:: text

   110318.6  osc_sel_lp falls, the bench's switch window opens (switch 1)
   110384.4  fast_en rises, the core runs on osc_fast from here
   110775.8  pl2_drive group 5 takes 0x8005
   110777.6  reg_ack falls after the OPHI write of the fresh push
   110778.6  the port process sees it, end_switch clears switch_active
   110810.0  pl2_drive group 5 takes 0x8006, 34.3 ns = 6 x 5.714 ns later

The switch window of the bench stays open until ``end_switch`` is called,
which happens only after the fresh push has been acknowledged. Until then
``array_lp`` is still 1 and ``core_sample`` follows ``osc_lp``. So the
``osc_fast`` edge at 110775.8 ns, on which ``0x8005`` appeared, was not
counted, and no ``osc_lp`` edge fell before 110778.6 ns. ``spare_step``
stamps ``0x8005`` with a ``switch_count`` that ``begin_switch`` has already
raised, so when ``0x8006`` comes after the window the guard
``spare_switch[p] == switch_count && !switch_active`` lets the check run on a
count that started inside the switch. *Array Operation Sequencer:
Verification*, section 4, states that spare spacings falling in the switch
window are not judged, and this one was.

The clock ratio only decides whether a spacing straddles the close of the
window. The engine's progress is in core cycles, and the close of the window
is set by the register port in ``dclk`` cycles. A sweep of ``+period_ns``
from 5.50 to 7.30 ns in steps of 0.05 ns on 1e721ce, seed 1, failed at 5.50,
5.55, 5.65 and 5.85 ns and passed at every other period, all four failures
on the first spacing of that group 2 push.

.. code-block:: text

   5.50  BENCH FAIL 110796.1 ns dclk_reset: plane 2 group 5 took 0x8006 4 cycles after the previous value, expected 6
   5.55  BENCH FAIL 110798.8 ns dclk_reset: plane 2 group 5 took 0x8006 5 cycles after the previous value, expected 6
   5.65  BENCH FAIL 110806.4 ns dclk_reset: plane 2 group 5 took 0x8006 4 cycles after the previous value, expected 6
   5.85  BENCH FAIL 110820.9 ns dclk_reset: plane 2 group 5 took 0x8006 5 cycles after the previous value, expected 6

4. At 6.25 ns
=============

The same cause does not act at 6.25 ns in today's bench and cases. The
dump at 6.25 ns shows the OPHI acknowledge falling at 110787.6 ns, the
window closing at 110788.6 ns, and ``0x8005`` following at 110816.9 ns,
28.3 ns (4.5 core cycles) after the close. The group 2 push is the only
spare routine that runs on ``osc_fast`` near a switch. The others run on
``osc_lp`` from 136.7 us on, far from both switches. The margin is a
property of one deterministic schedule, though. Any change that moves that
routine about 28 ns earlier against the register port, in the engine's
latency, the dispatch or the bench's delays, would bring the failure back
at the grade's period.

The locked bench would be corrected by stamping a value seen inside a
switch so that it can never match, for instance with
``spare_switch[p] = switch_active ? -1 : switch_count``. The turn-on check
(``last_turn_on_switch``) and the pulse check (``pulse_switch``) stamp in
the same way. They were read and not probed.

5. Spacing on the core clock
============================

``tests/spare_clock_tb.sv`` holds the locked bench as ``u_bench`` and counts
the edges of ``dut.core_clk`` between spare values, which stays exact across
a switch because the mux passes no glitch. It ends with a ``SPARE PASS`` or
``SPARE FAIL`` line, and a wrong spacing raises ``$error``. It ran with the
bench's file list from ``make bench`` plus this file, on the ``bench_sim``
command line of the simulator with top ``spare_clock_tb``, seed 1.

=================================== ============ ==================================
Period and input                    Locked bench Core clock count
=================================== ============ ==================================
6.25 ns                             PASS         PASS, 16 spacings, 0 from a switch
5.714 ns                            FAIL         PASS, 16 spacings, 1 from a switch
5.50 ns                             FAIL         PASS, 16 spacings, 1 from a switch
5.85 ns                             FAIL         PASS, 16 spacings, 1 from a switch
6.25 ns, ``+spare_second_cycles=7`` PASS         FAIL, 8 of 16, exit 1
=================================== ============ ==================================

At 5.714 ns it printed the spacing that the locked bench failed, counted
on the core clock.

.. code-block:: text

   SPARE NOTE 110810.1 ns plane 2 0x8006 after 6 core clock cycles, previous value seen inside switch 1

6. Not run
==========

The new check did not run in Verilator. No other test of ``make bench`` was
run in this record. The random start failures of section 1 remain open and
untraced.
