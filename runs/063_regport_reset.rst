.. ==========================================================================
.. 063_regport_reset.rst : core reset swept across a load window commit
.. ==========================================================================

=====================================================================
Run 063_regport_reset: core reset across a load window commit
=====================================================================

*Array Operation Sequencer: Interfaces*, section 6.1, states that a dclk
access in progress when ``rst_n`` falls either completes before the core
reset or waits and is performed after it, on the cleared registers, and
that it completes once. This run is the first ``make regport-reset`` on
7e224b7, which added the sweep bench (*Array Operation Sequencer:
Verification*, section 11). The RTL and the locked testbench were not
changed. The sweep fails in every mode with the same fault.

1. Runs
=======

The bench was run in the simulator, four-state, with two threads a job and
four jobs at a time, in 30 jobs. Each of the four modes was swept at five
grid phases with ``rst_n`` falling at every nanosecond from the start (the
rise of the request, or the release of ``dclk_rst_n``) to the acknowledge.
The acknowledge times that each sweep measured without a reset are listed
below, in ns.

========= ===== ===== ===== ===== =====
Mode      0:0   1:1   2:0   3:1   4:0
========= ===== ===== ===== ===== =====
fast      109.0 119.0 119.0 119.0 119.0
lp        569.0 519.0 509.0 499.0 569.0
dclk_fast 225.9 215.9 225.9 225.9 215.9
dclk_lp   695.9 725.9 715.9 705.9 695.9
========= ===== ===== ===== ===== =====

The column heads are the grid phase and the count of ID reads before the
set-up (``PHASE:LEAD``). The dclk modes count from the release of
``dclk_rst_n``, so their times include the flush and the 6.9 ns to the
request.

2. Results
==========

All 7923 points were run and each had exactly one acknowledge. Every
failing point shows the new word at the address and LDADDR at 1, which
requires both a commit before the core reset and a second commit after
it. Outcome A is completion before the reset, and B performance after it
with an empty plane mask. The counts of each sweep are listed below.

========= ===== ====== ==== ==== ==== =====================
Mode      Sweep Points A    B    Fail Failing offsets (ns)
========= ===== ====== ==== ==== ==== =====================
fast      0:0   110    36   43   31   43 to 73
fast      1:1   120    44   45   31   45 to 75
fast      2:0   120    41   48   31   48 to 78
fast      3:1   120    45   44   31   44 to 74
fast      4:0   120    42   46   32   46 to 77
lp        0:0   571    85   286  200  286 to 485
lp        1:1   520    81   239  200  239 to 438
lp        2:0   511    82   229  200  229 to 428
lp        3:1   500    81   219  200  219 to 418
lp        4:0   571    81   290  200  290 to 489
dclk_fast 0:0   227    42   153  32   153 to 184
dclk_fast 1:1   217    42   143  32   143 to 174
dclk_fast 2:0   227    44   152  31   152 to 182
dclk_fast 3:1   227    41   155  31   155 to 185
dclk_fast 4:0   217    41   145  31   145 to 175
dclk_lp   0:0   697    81   416  200  416 to 615
dclk_lp   1:1   727    84   443  200  443 to 642
dclk_lp   2:0   717    84   433  200  433 to 632
dclk_lp   3:1   707    84   423  200  423 to 622
dclk_lp   4:0   697    84   413  200  413 to 612
========= ===== ====== ==== ==== ==== =====================

Each failing window is one unbroken run of points, between the B points
before it and the A points after it. It holds 31 or 32 points at
osc_fast and 200 points, five osc_lp periods, at osc_lp. In every failing
point the single acknowledge came after ``rst_n`` had risen, 80 to 94 ns
after the rise at osc_fast and 405 to 444 ns at osc_lp, as in the B points
next to the window. Lines of the summary around the fast window of sweep
2:0 are given below.

.. code-block:: text

   POINT fast    phase 2 lead 0 point   47 offset   47.0 ns  B    LDADDR 0x0001 word 0xc02f302f acks 1 ack  429.0 ns
   POINT fast    phase 2 lead 0 point   48 offset   48.0 ns  FAIL LDADDR 0x0001 word 0x90306030 acks 1 ack  439.0 ns  both effects: word committed and LDADDR stepped after the reset
   POINT fast    phase 2 lead 0 point   78 offset   78.0 ns  FAIL LDADDR 0x0001 word 0x904e604e acks 1 ack  459.0 ns  both effects: word committed and LDADDR stepped after the reset
   POINT fast    phase 2 lead 0 point   79 offset   79.0 ns  A    LDADDR 0x0000 word 0x904f604f acks 1 ack  119.0 ns

The seven jobs that hold no failing point passed: the first parts of lp
0:0 and 4:0 and of all five dclk_lp sweeps, which end before the window.

3. Times
========

The jobs took 10.5 to 28.4 s each (fast 10.5 to 16.6 s, lp 11.8 to
21.1 s, dclk_fast 23.3 to 28.4 s, dclk_lp 17.1 to 22.9 s), with other
sessions' work on the machine (load about 7). ``make regport-reset`` took
143.0 s, of which the jobs took 142.2 s. The file list is built once, and
every job compiles the design and bench itself, which takes under 0.3 s
(a run with no point in its range ended in 0.25 s). ``make regport-reset-selftest`` took about 2 s and
passed.

4. Earlier form of the bench
============================

The first form ran the points one after the other without a reset of both
domains between them. Its outcome depended on the point before. At osc_lp,
phase 0, the point at 245 ns read B when it came first after the
measurement of the acknowledge and failed when it followed the point at
244 ns. From 426 to 459 ns the points passed and failed by turns, and
the points at 428 and 429 ns each failed when run alone and passed when
they followed a failing point. Every point now starts with a reset of both
domains and a fixed count of accesses, so a point's outcome no longer
depends on the split into jobs. Outcomes that depend on the history of the
port are therefore not swept, and the lead of one ID read is the only
history that the sweeps vary.

5. Not checked
==============

* The acknowledge time of an A outcome is not judged, because the pins do
  not show when the core reset asserts. A B outcome must be acknowledged
  after ``rst_n`` rises, which is weaker than after the release of the
  core reset.
* Trim and profile commits, an OPHI across the reset (ERR bit 0) and
  commits to other planes or masks were not swept.
* ERR was not read, and LDD0 and LDD1 were not read as registers after the
  reset, only through an LDD0 read of the SRAM.
* The bench was not run in Verilator or on a netlist.
* Outcomes other than both effects (a lost commit, a wrong word, a missing
  or doubled acknowledge) did not occur, so those branches of the bench
  were not seen to fail.
