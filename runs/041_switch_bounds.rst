.. ==========================================================================
.. 041_switch_bounds.rst : toggle-backs and the core reset bounds
.. ==========================================================================

==============================================================
Run 041_switch_bounds: toggle-backs and the core reset bounds
==============================================================

The clock switch bench of the release (run 037_release_1_0) measured the
restart after a toggle-back on seed 3 only. On seeds 1 and 2 every select
that went back did so before the mux had stopped the first oscillator, and
the figure read 0 ns. The interface document gave 40 ns for the core reset
during a switch to osc_fast, which is one osc_lp period with no allowance
for gates, and the top-level testbench saw the drive outputs reach 0 at
exactly 40.0 ns (run 038_reset_in_switch). Outside a switch it gave 30 ns
and 162 ns for the core reset and said that ``drive`` reaches 0 with it.
This run adds toggle-backs inside the stopped window, derives every reset
bound from the edges and the release layout, and makes both benches judge
the derived figures.

1. Toggle-backs with the output stopped
=======================================

The bench now toggles the select back eight times per seed (four from each
oscillator) at a random point of the window in which neither side drives
the output. The window opens at the second falling edge of the old
oscillator after the select changes and closes at the second falling edge
of the new oscillator after that one, so it lasts one to two periods of the
new oscillator (*Array Operation Sequencer: Clock Trees*, section 7.4). The
bench computes both edges from the oscillator phases and counts a
toggle-back as inside when both mux enables are low at that instant. A
toggle meant for the window that misses it fails, and so does a seed on
which no toggle lands inside. The six toggles that return 5 to 60 ns after
the change are kept.

The restart after a toggle-back was taken from the last change of source
on the output. When the old oscillator comes back after a gap without the
new one having run, the source never changes and the figure stays 0 ns
although the output stopped. The bench now takes the first rising edge of
the last unbroken run of the selected oscillator, where a run breaks at a
change of source or a missing pulse, and fails a toggle-back inside the
window that shows no restart at all. The first select change of each
toggle now also marks a restart as pending, so that a new side starting
before the toggle is not reported as an edge from the wrong oscillator.

2. Core reset bounds
====================

2.1 Edges
---------

The edges are derived in *Array Operation Sequencer: Clock Trees*,
sections 7.1 and 7.2. Outside a switch the quiet flag of the running side
sets at most four periods after the fall of ``rst_n``, 28.568 ns at
osc_fast and 160 ns at osc_lp. During a switch to osc_fast, after the
osc_lp side has cleared its second enable flip-flop, the osc_lp quiet flag
comes at most one osc_lp period after the fall, 40 ns, while the osc_fast
side is quiet after at most four osc_fast periods. The gate path from the
oscillator edge that sets the last quiet flag is added to each.

2.2 Gate paths
--------------

The paths were measured on the release layout, whose netlists match the
hand-off (``seq_top.v`` SHA-256 fede05c2..., ``seq_plane.v``
f31d4a25...), with the flow's slow-corner extraction of both levels. The
design was read as the flat timing script reads it: the slow Liberty of
the cells and SRAMs, both netlists, linked at ``seq_top``, the top SPEF and
the partition SPEF under each of ``u_plane0`` to ``u_plane3``. No net was
left unannotated. The timing engine of the router then ran the following
for each quiet flag and each partition, the osc_fast flag and the switch
case in func_fast and the osc_lp flag outside a switch in func_lp.

.. code-block:: text

   read_sdc constraints/seq_top_func_fast.sdc
   set_propagated_clock [all_clocks]
   set sta_preset_clear_arcs_enabled 1
   unset_path_exceptions -from [get_clocks osc_lp] -to [get_clocks osc_fast]
   report_checks -unconstrained -path_delay max \
     -from [get_pins {u_clkmux.fast_quiet$_DFF_N_/CLK}] \
     -through [get_pins {u_core_rstsync.stage2$_DFF_PP0_/RESET_B}] \
     -through [get_pins _04996_/X] -through [get_pins u_plane3/rst_n] \
     -to [get_ports pl3_drive*] -format full_clock_expanded -fields {input_pins}

The clear arcs of the flip-flops are off by default and were turned on.
The mux crossings carry a ``set_max_delay -ignore_clock_latency``, which
would start the switch case's path at the flip-flop's clock pin, so that
exception was taken back to keep the osc_lp insertion in the path. The
core reset is the output of the test mux ``_04996_``, which feeds the
partitions' reset ports. The key lines of the worst osc_fast path are
listed below. Its launch is the osc_fast falling edge at 3.571 ns.

.. code-block:: text

      3.571    3.571   clock osc_fast' (rise edge)
      0.012    3.583 v osc_fast (in)
      0.132    3.715 ^ _09487_/Y (sg13g2_inv_1)
      0.374    4.090 ^ u_clkmux.fast_quiet$_DFF_N_/Q (sg13g2_dfrbpq_1)
      0.148    4.238 v _09462_/Y (sg13g2_nand3b_1)
      0.280    4.831 v u_core_rstsync.stage2$_DFF_PP0_/Q (sg13g2_sdfrbpq_2)
      0.257    5.088 v _04996_/X (sg13g2_mux2_2)
      0.264    8.312 v u_plane3/input1576/X (sg13g2_buf_2)
      0.254    8.567 v u_plane3/u_rstsync.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1)
      0.357   11.714 v u_plane3/u_if.g_group[2].bits_q[11]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
      0.172   12.176 v output7842/X (sg13g2_buf_2)
              12.177   data arrival time

The osc_lp path in func_lp runs through the same cells, from the osc_lp
falling edge at 20 ns to 21.537 ns at ``_04996_/X`` and 28.626 ns at
``pl3_drive[43]``. The switch case in func_fast, with its launch at
7020 ns, reaches ``_04996_/X`` at 7021.538 ns and ``pl3_drive[43]`` at
7028.625 ns. The delays after the oscillator edge are listed below.

============================== ========== ========== ========== ========== ==========
Path                           Core reset u_plane0   u_plane1   u_plane2   u_plane3
============================== ========== ========== ========== ========== ==========
osc_fast, func_fast            1.517      7.228      7.912      8.496      8.606
osc_lp, func_lp                1.537      7.248      7.933      8.516      8.626
osc_lp in a switch, func_fast  1.538      7.249      7.932      8.516      8.625
============================== ========== ========== ========== ========== ==========

2.3 Bounds
----------

Each bound is the edge figure plus the worst gate path, rounded up to a
whole nanosecond. The figures before and after this run are listed below.

================================ =================== ======== ========================
Quantity                         Before              After    Derivation (ns)
================================ =================== ======== ========================
Core reset, osc_fast             under 30 ns         31 ns    28.568 + 1.517 = 30.085
Core reset, osc_lp               162 ns              162 ns   160 + 1.537 = 161.537
Core reset in a switch, osc_fast 40 ns               42 ns    40 + 1.538 = 41.538
``drive`` at 0, osc_fast         with the core reset 38 ns    28.568 + 8.606 = 37.174
``drive`` at 0, osc_lp           with the core reset 169 ns   160 + 8.626 = 168.626
``drive`` at 0 in a switch       40 ns               49 ns    40 + 8.625 = 48.625
================================ =================== ======== ========================

The core reset bound at osc_fast was corrected from 30 ns to 31 ns. The
30 ns covered the quiet flip-flop, the clock inverter and the gate, and the
synchronizer's clear and the test mux add 0.85 ns more. The osc_lp figure
of 162 ns holds. The drive outputs follow the core reset by up to 7.1 ns,
so the interface document now states a drive bound at each rate next to the
core reset bound (section 6.1), and the clock tree document derives them
(sections 7.1 and 7.2). The clock switch bench judges the core reset bounds
at the input of the synchronizer (``RESET_DELAY_FAST`` 31 ns,
``RESET_DELAY_LP`` 162 ns, ``RESET_DELAY_SWITCH_FAST`` 42 ns) and the
top-level testbench judges the drive bounds (``DRIVE_RESET_FAST_NS`` 38 ns,
``DRIVE_RESET_LP_NS`` 169 ns, ``SWITCH_RESET_NS`` 49 ns).

3. Worst phase in the clock switch bench
========================================

A reset that falls just after a falling edge of the running oscillator
waits almost a full period for the next one and comes closest to four
periods. The random resets reach that phase only by chance. When the
toggle-backs of section 1 moved the random draws, the largest osc_lp delay
of seed 3 fell from 159.690 ns to 150.338 ns. The bench now ends with eight
resets at the worst phase, four at each rate, falling 1 to 500 ps after a
falling edge of the running oscillator, and fails a seed whose largest
delay outside a switch is more than 1 ns short of four periods at either
rate. They come after all other stimulus, so the earlier draws of each seed
are unchanged.

4. Drive check in the top-level testbench
=========================================

The ``reset`` and ``reset_lp`` runs dropped ``rst_n`` twice in mid-traffic
and looked at the drive outputs once, at 29 ns or 160 ns. That check is
kept. The task now also watches the drive outputs every 0.1 ns up to the
drive bound of the rate, fails if any is not 0 there, prints the time from
which they stay 0, and fails a reset at which no plane drives an output.
The watch runs beside the rest of the run, so the timing of the runs is
unchanged. ``rings`` and ``testmode`` use the same task.

The four resets of the two runs showed the drive outputs at 0 after 12.8 ns
and 9.5 ns at osc_fast and 49.4 ns twice at osc_lp, with all four planes
driving. These are well below four periods, because ``u_core_rstsync``
loads ``rst_n`` into its first stage (run 034_reset_release) and so asserts
the core reset at the second rising core clock edge after the fall while
the output still runs. A probe that printed the core reset and the core
clock in a copy of the bench saw the core reset at 12.773 ns and 9.483 ns
at osc_fast and 49.300 ns at osc_lp, and in three of the four resets one
more core clock edge one period later, before the mux stopped the output.
Run 043_reset_assertion found the SRAM inputs changing after that edge and
took the synchronous assertion out of ``u_core_rstsync``.

5. Checks seen to fail
======================

Each check was run on a copy of the bench in the build folder with one
change, through ``make clkmux`` with ``CLKMUX_FILES`` and ``CLKMUX_BUILD``
naming the copy, or ``make bench`` with ``BENCH_FILES`` and
``BENCH_BUILD``. The results are listed below.

==================================================== ================================ =================================================================================
Change                                               Seeds failed                     First failure
==================================================== ================================ =================================================================================
No toggle-backs in the window                        1 and 2 (seed 3 has one landing  ``a measurement never ran``
                                                     from the six earlier toggles)
Window closed one new period late                    1, 2 and 3                       ``toggle back 12.282 ns after the stop edge missed the window``
Restart limit 90 ns                                  1, 2 and 3                       ``final restart 96.5 ns after toggling back``
Restart from the last change of source, as before    1, 2 and 3                       ``no restart seen after toggling back with the output stopped``
``RESET_DELAY_SWITCH_FAST`` 35 ns                    1, 2 and 3                       ``core reset 35.930 ns after rst_n fell at osc_fast during a switch``
``RESET_DELAY_FAST`` 28.5 ns                         2 and 3 (seed 1 peaks at         ``core reset 28.553 ns after rst_n fell at osc_fast, limit 28.5 ns``
                                                     28.475 ns)
No worst-phase resets                                1, 2 and 3                       ``largest osc_lp reset delay 157.378 ns, more than 1.0 ns short of four periods``
Worst-phase resets 2.0 to 2.5 ns after the edge      1, 2 and 3                       ``largest osc_lp reset delay 157.986 ns, more than 1.0 ns short of four periods``
``SWITCH_RESET_NS`` 35 ns, ``switch`` run            failed                           ``plane 0 drive ... 35 ns after rst_n fell in a switch``
``DRIVE_RESET_FAST_NS`` 10 ns, ``reset`` run         failed (first reset, 12.8 ns)    ``plane 0 drive 0x00000001400200000000b040 10 ns after rst_n fell at osc_fast``
``DRIVE_RESET_LP_NS`` 45 ns, ``reset_lp`` run        failed (both resets, 49.4 ns)    ``plane 0 drive 0x800000000000000000001e38 45 ns after rst_n fell at osc_lp``
No-drive check at fewer than five planes, ``reset``  failed (both resets)             ``no plane drives an output when rst_n falls; the drive check is void``
==================================================== ================================ =================================================================================

With no worst-phase resets the osc_fast figure of seed 1 stayed 0.844 ns
short of four periods and passed, and the osc_lp figures failed on every
seed, 2.622 ns, 1.630 ns and 9.662 ns short. The bounds of 10 ns and 45 ns
lie below the zero-delay figures that the runs print.

6. Results
==========

``make clkmux`` passed on all three seeds. The figures by seed are listed
below, each with the limit it was judged against.

============================================== ============ ============ ============ ==============
Quantity                                       Seed 1       Seed 2       Seed 3       Limit
============================================== ============ ============ ============ ==============
Toggled back with the output stopped, after    8            8            9            at least 1
Restart after a toggle-back, before (ns)       0.0          0.0          92.5         160
Restart after a toggle-back, after (ns)        96.9         99.8         97.0         160
``rst_n`` to core reset, osc_fast, before (ns) 27.724       28.245       28.559       30
``rst_n`` to core reset, osc_fast, after (ns)  28.475       28.553       28.559       31
The same short of four periods (ns)            0.093        0.015        0.009        1
``rst_n`` to core reset, osc_lp, before (ns)   157.378      158.370      159.690      162
``rst_n`` to core reset, osc_lp, after (ns)    159.986      159.907      159.773      162
The same short of four periods (ns)            0.014        0.093        0.227        1
In a switch, osc_fast rate, before (ns)        35.930       37.626       35.967       40
In a switch, osc_fast rate, after (ns)         35.930       37.626       35.967       42
In a switch, osc_lp rate (ns)                  155.663      157.298      157.075      162
Resets at the worst phase                      8            8            8            -
============================================== ============ ============ ============ ==============

The osc_fast figure of seed 3 still comes from a random reset. The other
figures of the record are those of the toggle-back change, whose draws
moved the later figures of each seed: the osc_fast reset delay of seed 2
rose from 28.245 ns to 28.268 ns before the worst-phase resets, and the
unjudged figures of the short pulses changed on every seed.

The ``reset``, ``reset_lp`` and ``switch`` runs of the top-level testbench
passed in the simulator, four-state, with ``BENCH_RUNS`` naming them, and
so did ``rings`` and ``testmode``. All twelve runs then passed in the
simulator (``make bench``, seed 1) and in Verilator as sign-off builds it
(``make bench-verilator``, 24.0 s in all), with the same drive figures,
which are listed below.

=============== ============ ========================== ==========
Run             Rate         Drive outputs 0 after      Bound
=============== ============ ========================== ==========
``reset``       osc_fast     12.8 ns, 9.5 ns            38 ns
``reset_lp``    osc_lp       49.4 ns, 49.4 ns           169 ns
``switch``      both         7.1 ns, 40.0 ns            49 ns
=============== ============ ========================== ==========

7. Open points
==============

- The bounds were measured with the flow's extraction, at the slow corner,
  the osc_fast path in func_fast only and the osc_lp path in func_lp and
  func_fast. Sign-off's extraction in the work area predates the release
  netlists and was not used.
- Both benches simulate the RTL without gate delays. No gate-level run
  checks the bounds, and the top-level testbench's zero-delay figures come
  from the synchronous path of section 4, not from the quiet flags.
- The bounds take the oscillator periods as exact, with no tolerance of
  the oscillators.
- Outside a switch the core reset asserts at a core clock edge while the
  output still runs, and one more core clock edge can pass one period
  later. At osc_fast the reset takes about 6.6 ns at the slow corner from
  the core reset net to the drive flip-flops of ``u_plane3``, so registers
  that feed SRAMs can clear close to that edge. The interface document
  describes the assertion as one full cycle after the output has stopped.
  This was found by reasoning and the probe of section 4, and it is listed
  in the clock tree document (section 8). It is not timed and has not been
  examined at gate level.
- A toggle-back after the new side has set its first enable flip-flop
  lets both second enable flip-flops be high together until the old side
  sees the new enable. A probe of the clock switch bench saw two such
  overlaps per seed, 13.512 ns, 10.785 ns and 11.834 ns at the longest on
  seeds 1 to 3, all on toggles back to osc_fast. The output stays clean
  because the overlap lasts at most 2 T_fast (14.284 ns), less than the
  20 ns low phase of osc_lp after its enable rises. The bench judges the
  output pulses, not the overlap. This is listed in the clock tree
  document (section 8).
- The run table does not list this run yet.
