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
* Trim and profile commits were not swept in this run (section 6 gives
  their later run). An OPHI across the reset (ERR bit 0) and commits to
  other planes or masks were not swept.
* ERR was not read, and LDD0 and LDD1 were not read as registers after the
  reset, only through an LDD0 read of the SRAM.
* The bench was not run in Verilator or on a netlist.
* Outcomes other than both effects (a lost commit, a wrong word, a missing
  or doubled acknowledge) did not occur, so those branches of the bench
  were not seen to fail.

6. Trim and profile commits
===========================

Commit 98ab262 added two accesses to the bench, the LDD0 write that
commits a trim word to plane 0 (``+access=trim``) and the LDD2 write that
commits a profile word (``+access=profile``), each swept at osc_fast and
osc_lp from the rise of the request. Their outcomes are given in
*Array Operation Sequencer: Verification*, section 11.1. dd79025 started
the longest sweeps first. ``make regport-reset`` was run on dd79025 in
55 jobs, with the RTL and the locked testbench unchanged. The four
microcode modes gave the same points as in section 2, and both new
accesses fail in the same way as the microcode commit. The counts and
acknowledge times of the new sweeps are listed below.

============ ===== ====== ====== ==== ==== ==== =====================
Mode         Sweep Ack ns Points A    B    Fail Failing offsets (ns)
============ ===== ====== ====== ==== ==== ==== =====================
trim_fast    0:0   109.0  110    36   43   31   43 to 73
trim_fast    1:1   119.0  120    44   45   31   45 to 75
trim_fast    2:0   119.0  120    41   48   31   48 to 78
trim_fast    3:1   119.0  120    45   44   31   44 to 74
trim_fast    4:0   119.0  120    42   46   32   46 to 77
trim_lp      0:0   529.0  530    81   249  200  249 to 448
trim_lp      1:1   519.0  521    82   239  200  239 to 438
trim_lp      2:0   549.0  550    84   266  200  266 to 465
trim_lp      3:1   499.0  501    82   219  200  219 to 418
trim_lp      4:0   529.0  530    84   246  200  246 to 445
profile_fast 0:0   79.0   80     37   30   13   30 to 42
profile_fast 1:1   89.0   90     45   33   12   33 to 44
profile_fast 2:0   89.0   90     42   35   13   35 to 47
profile_fast 3:1   79.0   80     36   31   13   31 to 43
profile_fast 4:0   89.0   90     44   34   12   34 to 45
profile_lp   0:0   289.0  290    79   130  81   130 to 210
profile_lp   1:1   319.0  320    81   158  81   158 to 238
profile_lp   2:0   309.0  310    81   148  81   148 to 228
profile_lp   3:1   339.0  340    84   181  75   181 to 255
profile_lp   4:0   289.0  290    81   128  81   128 to 208
============ ===== ====== ====== ==== ==== ==== =====================

All 5202 points of the new modes ran with one acknowledge each. Every
failing point reads the new word at the address and, after the reset,
the written value in the committing register (LDD0 for trim, LDD2 for
profile). The word was committed before the core reset and the same
write was performed again after it. LDCTL, LDADDR and ERR read 0 in every
point of the new modes, as did the LDD0 register in the A points of the trim mode and LDD1
in every profile point.

Each failing window is one unbroken run of points between the B points
before it and the A points after it. At osc_fast the trim windows and
acknowledge times equal those of the microcode commit. At osc_lp the trim
set-up has two writes fewer, the acknowledge differs from the microcode
commit's in three of the five sweeps, and the windows again hold 200
points. The profile commit is acknowledged 79 to 89 ns after the request
at osc_fast and 289 to 339 ns at osc_lp, and its windows are shorter, 12
or 13 points and 75 or 81 points. In all three
accesses the window ends 36 to 45 ns before the acknowledge at osc_fast
and 79 to 84 ns before it at osc_lp. Every failing point was
acknowledged 80 to 94 ns after ``rst_n`` rose at osc_fast and 405 to
444 ns after it at osc_lp, as were the B points. Lines of the summary at
the edges of the profile window of sweep 2:0 at osc_fast are given below.

.. code-block:: text

   POINT fast/profile phase 2 lead 0 point   34 offset   34.0 ns  B    LDADDR 0x0000 word 0xe022c0223022 LDD1 0x0000 LDD2 0xb022 acks 1 ack  419.0 ns
   POINT fast/profile phase 2 lead 0 point   35 offset   35.0 ns  FAIL LDADDR 0x0000 word 0xb02390236023 LDD1 0x0000 LDD2 0xb023 acks 1 ack  429.0 ns  both effects: word committed and LDD2 written after the reset
   POINT fast/profile phase 2 lead 0 point   47 offset   47.0 ns  FAIL LDADDR 0x0000 word 0xb02f902f602f LDD1 0x0000 LDD2 0xb02f acks 1 ack  429.0 ns  both effects: word committed and LDD2 written after the reset
   POINT fast/profile phase 2 lead 0 point   48 offset   48.0 ns  A    LDADDR 0x0000 word 0xb03090306030 LDD1 0x0000 LDD2 0x0000 acks 1 ack   89.0 ns

The job times of each mode are listed below, in s, with other sessions'
work on the machine (load 3 to 9).

============ ==== ============
Mode         Jobs Wall s
============ ==== ============
fast         5    10.1 to 17.1
lp           10   13.0 to 20.9
dclk_fast    5    21.9 to 23.7
dclk_lp      10   15.9 to 20.3
trim_fast    5    12.8 to 17.4
trim_lp      10   16.4 to 24.1
profile_fast 5    9.8 to 12.3
profile_lp   5    17.1 to 20.2
============ ==== ============

The jobs took 939 s together. ``make regport-reset`` took 240.5 s, of
which the jobs took 239.4 s, against 242.2 s on 98ab262 with the jobs in
the order of the modes. ``make regport-reset-selftest`` took about 3 s
and passed, also on its new copy with a point line that does not parse.

The new checks of the bench were seen to fail on edited copies of it,
outside the repository, each run for one to three points at osc_fast.
An ID read in place of the ERR, LDADDR or LDD1 read failed the point with
that register named, the LDD0 register forced to 0 gave "neither effect:
commit lost", a flipped bit of the trim word gave "wrong word or LDD0",
and a changed LDD1 of the microcode word that reads the LDD0 register,
or a wrong expectation of the point without a reset, failed the run
before its sweep. On the RTL no point failed in any way other than both
effects, and no ERR bit was set. The trim mode does not read LDD1 and
LDD2, the profile mode does not read the LDD0 register, and neither was
run after a dclk reset.
