.. ==========================================================================
.. 038_reset_in_switch.rst : core reset inside a clock switch, mutant 8
.. ==========================================================================

===================================================
Run 038_reset_in_switch: core reset inside a switch
===================================================

The sign-off mutant check on the release commit left mutant 8 of the top's
draw alive:

.. code-block:: text

   survivor 8 (all): rtl/seq_clkmux.sv:67: u_clkmux.lp_en stuck at 1 in '~lp_en', in the logic of u_clkmux.lp_quiet

The mutation turns the quiet flag of the osc_lp side into
``lp_quiet <= ~lp_en_meta & 1'b0``, so the flag stays 0 and the mux never
asserts ``core_arst_n``. The core reset synchronizer loads ``rst_n`` into its
first stage (run 034_reset_release), so a reset that falls while the core
clock runs still reaches the core after two core clock edges, before the mux
stops the clock. Every reset of the bench fell while the core clock ran,
and all 12 runs passed. A reset that falls while no oscillator runs the
core reaches it only through the mux, and the bench had none.

1. Test added
=============

The ``switch`` run now starts with two core resets inside a switch, one to
osc_lp and one back to osc_fast, each with every plane busy. After the
select changes, ``rst_n`` falls 0.1 ns after the second falling edge of the
old oscillator, by which the old side has stopped the core clock and before
the new side has started it (*Array Operation Sequencer: Specification*,
section 4.1). The bench then checks what the interface document states for
a reset during a switch (*Array Operation Sequencer: Interfaces*, sections
4.2 and 6.1):

- pump outputs 0 within 0.5 ns of the fall;
- drive outputs 0 within 40 ns, polled every 0.1 ns, and 0 every 10 ns
  until ``rst_n`` rises 300 ns after the fall;
- DSTAT bit 0 set while ``rst_n`` is low;
- after the release, PLSTAT idle and ready, every ring empty, and BUDGET,
  TOTAL, ERR, LDCTL, LDADDR, LDD1 and LDD2 at 0, all of which the bench set
  or loaded before the reset;
- OPLO written before the first reset and OPHI after it set ERR bit 0 and
  push nothing.

The operations cut by the resets are optional in the cases, and the model
follows pin events from the second reset on. ``make cases`` changed only
the folder of ``switch``. The cut operations have fixed rows, so the later
28 operations keep their rows and their 84 pin events, and only their tags
moved. The four switches during program pulses follow unchanged.

2. Checks seen to fail
======================

The mutation was applied by hand to a copy of the RTL in the build folder,
and the bench was built on it as sign-off builds it, with ``BENCH_RTL``
naming the copy's files:

.. code-block:: text

   make bench-verilator BENCH_BUILD=build/mut/tb BENCH_RTL=... BENCH_RUNS=switch

The first failures of the copy are listed below.

.. code-block:: text

   BENCH FAIL 29816.4 ns switch: plane 0 drive 0x00000001800101f0000000a5 40 ns after rst_n fell in a switch
   BENCH FAIL 29898.6 ns switch: DSTAT in a reset during a switch: register 0x01 read 0x0000, expected 0x0001 (mask 0x0001)
   BENCH FAIL 40858.0 ns switch: plane 0 drive 0x00000001800101f00000005a 40 ns after rst_n fell in a switch
   BENCH FAIL 40948.6 ns switch: DSTAT in a reset during a switch: register 0x01 read 0x0000, expected 0x0001 (mask 0x0001)
   BENCH FAIL 62 errors

Both resets fail on their own. The cleared registers pass on the copy,
because the single clock edge that the new side passes before stopping
loads 0 into the synchronizer's first stage, and the synchronizer then
resets the core for one cycle after ``rst_n`` rises. The earlier bench and
cases, built on the same copy, passed ``switch``, ``reset`` and
``reset_lp``. In the four-state simulator the copy fails ``switch`` already
in the first reset, where its registers stay unknown.

The unchanged RTL passes, and the drive outputs reached 0 as listed below.

.. code-block:: text

   switch: rst_n falls 7.8 ns into a switch to osc_lp 1, 4 planes driving
   switch: drive outputs 0 after 7.1 ns
   switch: rst_n falls 59.4 ns into a switch to osc_lp 0, 4 planes driving
   switch: drive outputs 0 after 40.0 ns

The second figure is the limit itself. The osc_lp side, stopped at the edge
just before the fall, sets its quiet flag one osc_lp period later, 39.9 ns after
the fall, and the bench samples at 0.1 ns steps. This is the case for which
the interface document gives 40 ns.

3. Sign-off checks
==================

Both levels ran as below on the changed bench and cases, with ``--out
build/so_top`` and ``build/so_plane``. The partition is tested in the
top's bench, so its bench changed as well.

.. code-block:: text

   signoff run signoff/NAME.toml -j 4 --only lock,design,bench,coverage,mutants

All five checks passed at both levels. The lines of the top's report are
listed below.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 168 s
   PASS  coverage     3 of 3 items passed, 172 s
   PASS  mutants      2 of 2 items passed, 430 s
           note: survivor 24 (all): rtl/seq_engine.sv:744: bit 0 of a constant inverted in 'OP_SENSE: begin', in the logic of u_plane0.u_engine.elapsed_clear
           note: control: set aside by rule, without proof, and redrawn: 90. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
           note: survivor 97 (control): rtl/seq_plane_if.sv:86: u_plane1.u_if.cfg_valid_q is never reset

The top's mutant list gives mutant 8 as caught by ``test=switch``. The
partition caught 30 of 30 and 20 of 20, with mutants 20, 30 and 105 set
aside by the same rule and redrawn. The figures before and after the change
are listed below. The earlier figures are those of run 031_owed_tests,
except that mutant 8 survived at the release commit, whose tallies were not
read here.

================================= ================= =================
Figure                            Before            After
================================= ================= =================
``switch`` on the RTL             pass              pass
``switch`` on the mutated copy    pass              fail, 62 errors
Mutant 8 at sign-off              survived          caught
Top mutants caught, all           not read          29 of 30
Top mutants caught, control       not read          19 of 20
Top lines                         1151 of 1160      1151 of 1160
Top branches                      449 of 454        449 of 454
Partition mutants, all            30 of 30          30 of 30
Partition mutants, control        20 of 20          20 of 20
Partition lines                   578 of 582        578 of 582
Partition branches                225 of 227        225 of 227
Verilator time of all 12 runs     17.9 s            16.2 s
Sign-off bench time, top          17.6 s            16.6 s
Sign-off bench time, partition    18.0 s            17.3 s
================================= ================= =================

Every run also passed in the simulator (``make bench``), four-state. The
bench times move with the load of the machine by about 2 s between runs.

4. Not checked
==============

- The bench cannot see the mux enables, so it does not know that each fall
  lands inside the stopped window. The drive times above, one osc_fast and
  one osc_lp period, match the quiet flag of the side that stopped last,
  which is what a fall inside the window gives.
- A fall just after the new side has set its first enable flip-flop lets
  two clock edges through, and the mutant then passes that reset. Both
  resets of this run fall before it, as the failures of the copy show, but
  a change of the oscillator phases or of the traffic before the switch
  could move the fall into that case.
- The mutant check has no proof for survivors 24 and 97. They are argued in
  *Array Operation Sequencer: Verification*, section 9.
