.. ==========================================================================
.. 057_dclk_reset_trace.rst : random start failure of the first reset
.. ==========================================================================

=================================================================
Run 057_dclk_reset_trace: random start failure of the first reset
=================================================================

Run 053_dclk_reset left open the failures of ``dclk_reset`` in Verilator
from a random start. This run traces them on the RTL and testbench of
e22f9f3 to the register, the net and the time. The cause is the
simulators' model of an asynchronous reset, not the design, so the RTL,
the testbench and the cases were not changed.

1. Failing seeds
================

The bench was built with sign-off's Verilator options (``--binary --timing
--x-initial unique --x-assign unique``), the file list of the top's design
description, the kit's cell and SRAM models and the testbench, on four
threads. It ran ``+test=dclk_reset +period_ns=6.25 +verilator+seed+N
+verilator+rand+reset+2`` for seeds 1 to 10, two at a time. Seeds 1, 2, 3,
4, 9 and 10 failed in the first reset, each on one plane, and seeds 5 to 8
passed, as in run 053_dclk_reset.

.. code-block:: text

   BENCH FAIL 300.1 ns dclk_reset: plane 0 drive not 0 in the first reset
   [678000] %Error: seq_plane_if.sv:478: Assertion failed in seq_top_tb.dut.u_plane0.u_if.a_drive_idle_clear: 'assert' failed.
   %Error: rtl/seq_plane_if.sv:478: Verilog $stop

The same ten seeds at the bench's default period of 7.142 ns failed and
passed alike. From seed 1 every one of the 12 runs failed with the same
line, because they all share the first reset of the testbench. Seed 1
passed with ``+verilator+rand+reset+0`` and ``+1``, and all 12 runs passed
at 6.25 ns with every register starting at 0, the start of sign-off's
bench.

2. Trace
========

``tests/first_reset_probe.sv`` is bound into the testbench and only reads
signals. It prints the start value of every register and net of the reset
chain, once as drawn and once settled at 10 ps, and then every change of
the reset pins, the core reset, the core clock, each plane's reset net and
drive, and every rising edge of a plane's clock, with its gate enables, and
of its group clocks, up to 420 ns. Verilator draws each start from the
scope name and the seed, and the build with the probe failed on the same
seeds with the same lines. ``tests/first_reset_trace.py`` reads the logs
and classes each plane at the check at 300.1 ns. ``make
first-reset-trace`` builds and runs both.

The timeline of seed 1, from the probe's lines, is given below.

.. code-block:: text

     0.000  plane 0: u_rstsync stage1 0, stage2 0, plane_rst_n 0
            drive 6a35e53572cb9df96fc2dd93 from g_group[0..5].bits_q, strobe_q 0
            core_rst_n 0 (u_core_rstsync held started 0), lp_en started 1
     0.600  rst_n and dclk_rst_n fall
    37.900  first osc_lp rise passes the mux, the only core clock edge before the check
            u_core_rstsync loads held from stage2, which started 1, so core_rst_n rises
            planes 1 to 3 take the edge with core_rst_n still low, plane_rst_n falls,
            and their drive clears
            plane 0's synchronizer is cleared but already 0, drive_write and
            drive_clear are 0, so its group clocks stay stopped
    57.900  lp_en falls
    77.900  lp_quiet rises, core_arst_n falls, held clears, core_rst_n falls
            plane 0's synchronizer is cleared again and plane_rst_n stays 0
   300.100  the check reads plane 0 drive 6a35e53572cb9df96fc2dd93, unchanged since 0 ns
   303.800  dclk_rst_n rises
   345.100  rst_n rises

The value that the bench sees is the random start of the six drive group
registers ``u_plane<p>.u_if.g_group[0..5].bits_q`` (drive bits 94 to 0),
which are clocked through their clock gates, and of ``strobe_q`` (bit 95).
``strobe_q`` runs on the ungated plane clock, so a stray core clock edge
in reset clears it, as at 4.425 ns in seed 9. ``dclk_rst_n`` plays no part,
since it resets only the register port and the bus control bits.

The failing plane of each seed is listed below, with the start of its
reset synchronizer (``stage1``, ``stage2``) and the core clock edges and
core reset assertion of that run.

===== ===== ============== =============== ========================== ============================
Seed  Plane Synchronizer   Core clock      ``core_arst_n`` falls      Drive at 300.1 ns
            start          edges                                      
===== ===== ============== =============== ========================== ============================
1     0     0, 0           37.9 ns         77.9 ns                    6a35e53572cb9df96fc2dd93
2     3     0, 0           none            37.9 ns                    3c8a03c63d6d0abbd8a9676f
3     0     1, 0           4.425, 37.9 ns  77.9 ns                    084223cf5907ca53111eb831
4     1     0, 0           none            37.9 ns                    d6ed4b33e36bf89d51dabf14
9     2     0, 0           4.425 ns        37.9 ns                    4e113802223dcd4014a1ba3e
10    1     0, 0           none            7.55 ns                    02f1241d19678f4666f9b72a
===== ===== ============== =============== ========================== ============================

In seed 4 the bench's pin monitor then also took the low 48 bits of the
start value for the first pin event (``pin event 0 is kind 1
0xf89d51dabf14`` at 478.0 ns), which is why run 053_dclk_reset saw a pin
event failure there. The core reset asserted in every seed by 77.9 ns.

The trace's classes over all 40 planes are listed below.

.. code-block:: text

   seed  bench plane 0              plane 1              plane 2              plane 3
      1  FAIL  kept, drive on       fell 37.9            fell 37.9            fell 37.9
      2  FAIL  fell 0               fell 0               fell 0               kept, drive on
      3  FAIL  kept, drive on       fell 4.425           fell 4.425           fell 0
      4  FAIL  fell 0               kept, drive on       fell 0               fell 0
      5  PASS  fell 0.6             fell 0.6             fell 0.6             fell 0.6
      6  PASS  fell 13.8            fell 13.8            fell 0               fell 13.8
      7  PASS  fell 4.425           fell 0               fell 4.425           fell 0
      8  PASS  fell 0               fell 0               fell 0               fell 0
      9  FAIL  fell 4.425           fell 0               kept, drive on       fell 0
     10  FAIL  fell 0               kept, drive on       fell 7.55            fell 7.55
   planes: 34 fell, 0 edge, 6 kept, 0 high
   TRACE PASS every drive left on in the first reset has a reset net low from the start

A plane is *kept* when its reset net was low from the settled start to the
check, with no falling edge and no group clock edge. Each of the six is the
plane that the bench failed, and no other plane kept its drive. Of the 34
whose net fell, 17 fell at time 0. There the net's own drawn start was 1
and it settled at 0, or its synchronizer started at 1 and was cleared at
time 0 by such a fall of ``core_rst_n``. In seed 2 the reset net of plane
1 was drawn 1 over a synchronizer at 0, fell at 0 ns and cleared the drive,
while that of plane 3 was drawn 0 over the same synchronizer start and
kept it. Which planes are rescued so is a second draw of the seed.

The same build and trace on the RTL of 1d6a633, whose partition gates the
clocks of more register groups, gave the same table line for line.

3. Cause
========

A flip-flop of the kit with its reset pin low is cleared by level,
whatever it powered up in. The RTL writes its reset as ``always_ff
@(posedge clk or negedge rst_n)``, which acts only on a falling edge of the
reset or on a clock edge. From a random two-state start, a plane whose
reset synchronizer starts with ``stage2`` at 0 holds ``plane_rst_n`` at 0
from time 0. The core reset asserts later and clears the synchronizer, but
its output is already 0 and does not move. The group registers see no
clock either. At the core clock edges that the mux passed, at most two in
these runs, the probe read the gate enables ``drive_write`` and
``drive_clear`` of every plane as 0. The group registers keep their random
values through the whole reset.

The other readings were ruled out as follows.

============================== ==============================================================
Reading                        Finding
============================== ==============================================================
An initial value of the design Silicon clears the registers from any start. ``make fourstate``
                               (6 of 6 pass, seeds 1 to 3 at both rates) checks drive at 0 in
                               reset from an unknown start
A reset edge of the design     Only the RTL's model of the reset needs the edge. The cell
                               clears by level
A clock that has not run       The stopped clock only removes the second way to clear the
                               registers in the model. In silicon the reset does not need it
The mux's flops starting       They decide how many stray core clock edges pass and when the
random                         core reset asserts, and so which planes are rescued (seed 1,
                               ``lp_en`` at 1, edge at 37.9 ns), but never clear a kept plane
The simulator's model          The cause, shown on one register in Section 4
============================== ==============================================================

Run 027_gatesim_fixes found the same fault in the top's gate-level runs,
which then simulated the partitions as RTL, and noted that the netlist
models of those runs add a power-on event for exactly this case. Run
039_partition_netlists removed it there by simulating the partitions'
netlists. The RTL bench that sign-off runs starts every register at 0 and
is not affected.

4. Smallest case
================

``tests/reset_start_case.sv`` holds one synchronizer stage and a 16-bit
register behind it, with a clock that never runs and a reset pin that falls
at 0.5 ns. ``make reset-start-case`` runs it once four-state, from ten
random two-state starts in the simulator and from ten random starts in
Verilator built with sign-off's options. Some of its lines follow.

.. code-block:: text

   simulator four-state   seed 1   CASE PASS stage started x, bits_q 0000
   simulator two-state    seed 5   CASE PASS stage started 1, bits_q 0000
   simulator two-state    seed 6   CASE FAIL stage started 0, bits_q e21a
   Verilator two-state    seed 1   CASE PASS stage started 1, bits_q 0000
   Verilator two-state    seed 2   CASE FAIL stage started 0, bits_q cc35

The results are summed up below. Every two-state run whose stage started at
0 failed and every one that started at 1 passed.

=================================== ===== ===== ==========================
Start                               Runs  Pass  Fail
=================================== ===== ===== ==========================
Simulator, four-state from X        1     1     0
Simulator, random two-state         10    8     2 (seeds 6 and 10)
Verilator, random two-state         10    3     7 (seeds 2 to 4, 6 to 8,
                                                10)
=================================== ===== ===== ==========================

The fault is therefore not Verilator's alone. Both simulators meet it from
a random two-state start, and the four-state run escapes it only because X
to 0 counts as a falling edge. The target fails as long
as the fault stands. It is listed as an open result in *Array Operation
Sequencer: Verification*, section 10, and described in *Array Operation
Sequencer: Reset and Scan Checks*, section 1.4.

5. Checks added
===============

``make first-reset-trace`` fails on any drive left on that a reset net held
low from the start does not explain, on a reset net still high at the check
and on a log without its verdict or probe lines. ``make
first-reset-trace-selftest`` passed, with the trace failing on copies of
these logs in which every reset net rises at 100 ns and falls at 150 ns,
in which it rises only, and from which the probe lines were removed.

.. code-block:: text

   FAIL  seed 1 plane 0: drive not 0 after its reset net fell
   FAIL  seed 1 plane 0: drive not 0 with its reset net fell 150
   FAIL  seed 1 plane 0: reset net high at 300.1 ns
   FAIL  seed 1 plane 0: no power-up or settled probe line

6. Not run
==========

No RTL fix was made, so the locked testbench was not run again in the
simulator, and sign-off was not run. Its lock and design checks alone
failed on this branch for two reasons outside this run. The installed lock
lists the two power limit files of run 055_power_breakdown, which e22f9f3
predates, and the build folder holds no routed partition. Only ``dclk_reset`` was traced. The
other 11 runs fail from seed 1 with the same line in the shared first
reset and were not traced. No seed above 10 was run, and the whole bench
was not run from the simulator's two-state random start.

Verilator stopped with an internal error (``V3Localize.cpp:210: AstVarRef
not under function``) when the bench was built with ``--trace-vcd``, so the
trace rests on the probe's printed lines and no waveform was taken.

In a side probe of two kit flip-flops (``sg13g2_dfrbp_1``) in Verilator
from a random start, the first kept Q at 1 after its RESET_B fell, from
seeds 2 and 3 of eight. No run of the project simulates the kit's
flip-flop models in Verilator, and it was not pursued.
