.. ==========================================================================
.. 058_clock_phase.rst : core clock phases and pulse widths of release 2.0
.. ==========================================================================

======================================================================
Run 058_clock_phase: core clock phases and pulse widths of release 2.0
======================================================================

The specification stated no duty cycle for the oscillators, and the timed
bench had seen every low phase of osc_fast reach the core clock root at
3.037 ns at the slow corner (run 052_grade_signoff). The new check ``make
clock-phase`` (*Array Operation Sequencer: Clock Trees*, section 8.6) times
the routed top flat with its four partition copies, derives the phases at
the root and at every core sink from the rise and fall arrivals, runs the
timer's pulse width checks against the kit's Liberty, and moves the
oscillators' falling edges by 5% of their periods to check a duty cycle of
45/55%. It ran on the databases of release 2.0, the build folder of run
054_release_2_0, read in place, with 2 threads.

1. Commands
===========

The check and its self-test ran with the flow's extraction, and the check
once more with sign-off's, as below.

.. code-block:: text

   make clock-phase clock-phase-selftest PHASE_LAYOUT=<release 2.0 build folder>
   make clock-phase PHASE_LAYOUT=<release 2.0 build folder> PHASE_PARASITICS=signoff \
     PHASE_BUILD=build/clock_phase_signoff

Both ended with ``clock phase: PASS``, the first in 98 s and the second
in 78 s, of which each timing session took 18 to 29 s. The netlists
written from both ``final.odb`` equal the ``final.v`` beside them.

2. Figures
==========

The phases without derates, with the flow's extraction, are listed below.

========= ======= ============ ============ ============ ============
Clock     Corner  Mux output,  Root, high / Sinks, high  Largest sink
                  low (ns)     low (ns)     / low (ns)   slew (ns)
========= ======= ============ ============ ============ ============
osc_fast  slow    3.087        3.212 /      3.142 /      0.202
                               3.038        2.995
osc_fast  fast    3.108        3.163 /      3.137 /      0.087
                               3.087        3.065
osc_lp    slow    19.961       20.087 /     20.017 /     0.171
                               19.913       19.870
osc_lp    fast    19.984       20.037 /     20.011 /     0.066
                               19.963       19.940
========= ======= ============ ============ ============ ============

The root figures match the timed bench to 2 ps. The stages from the port
to the root and from the root to the shortest sinks, with each cell's rise
and fall delay, are derived in the clock tree document, section 8.2. The
timer's pulse width check found no violation among 18,560 checks in each
mode and corner. Its worst lines at the slow corner in func_fast were
these.

.. code-block:: text

   u_regfile.g_rdata[3].u_cg_rdata.u_icg/CLK (low)    0.3202    2.9956    2.6754 (MET)
   u_clkmux.fast_rst_sync$_DFF_N_/CLK (low)    0.4487    3.1459    2.6972 (MET)
   u_clkmux.fast_sel_meta$_DFF_N_/CLK (low)    0.4487    3.1459    2.6972 (MET)

The duty cycle variants gave the worst slacks below, in func_fast.

=============== ============ ============ ============ ============
Variant         Pulse width, Half-cycle,  Pulse width, Half-cycle,
                slow (ns)    slow (ns)    fast (ns)    fast (ns)
=============== ============ ============ ============ ============
50%             2.675        1.997        2.934        2.564
45% high phase  2.385        1.685        2.631        2.252
55% high phase  2.363        1.988        2.621        2.360
=============== ============ ============ ============ ============

The tightest half-cycle path ends at ``u_clkmux.fast_en`` in each case
but the 55% high phase, where it ends at ``fast_ready_seen`` (slow) and at
the gating check of ``u_gate_fast`` (fast). The osc_lp half-cycle paths
keep 16.278 ns or more. Sign-off's extraction moved the phases by at most
4 ps and made the tightest pulse width margin 2.627 ns instead of
2.675 ns, on the same clock gate, whose slew it makes larger.

The figures before and after this run are compared below.

============================================ ==================== =====================
Quantity                                     Before               Run 058_clock_phase
============================================ ==================== =====================
Oscillator duty cycle                        not stated           50% timed, 45 to 55%
                                                                  specified
Low phase at the root, slow / fast           3.037 / 3.089 ns     3.038 / 3.087 ns
                                             (timed bench)
Shortest low phase at a core sink, slow      not measured         2.995 ns
Pulse width checks against the Liberty       not read             18,560 a session, none
                                                                  violated, 2.675 ns
                                                                  least margin
============================================ ==================== =====================

3. Self-test
============

``make clock-phase-selftest`` judged copies of the four figure files. The
plain copy passed, and each bad copy failed as below.

.. code-block:: text

   FAIL  build/clock_phase/selftest/missing/func_lp_fast.txt is missing
   FAIL  build/clock_phase/selftest/unread/func_fast_slow.txt line 45: cannot read 'phase top x1101 ...': 'x1101' is not a number
   FAIL  func_fast fast: RM_IHPSG13_1P_256x16_c2_bm_bist high pulse 3.1605 ns, minimum 0.1200 ns, slack -0.0100 ns at u_plane1/u_engine.u_trim.u_macro/A_CLK

The session's own reader of the pulse width report was run once by hand
in a Tcl shell on the report of func_fast at the slow corner, on a missing
file and on a copy with one line changed. It read 18,560 rows from the
report and stopped with an error on the other two.

.. code-block:: text

   error: couldn't open "build/clock_phase/tcl_selftest/missing.rpt": no such file or directory
   error: build/clock_phase/tcl_selftest/bad.rpt: cannot read 'u_clkmux.fast_rst_sync$_DFF_N_/CLK (low)    0.4487    3.1459    2.6972 (MET?)'

4. Not checked
==============

* The check reads the databases and extractions of release 2.0 only. The
  layout with the partition's new clock gates has not been checked.
* The timing session itself was not run on a database without parasitics
  or with a missing sink group, so those faults are not seen to fail.
* No bench varies the oscillators' duty cycle. The tolerance rests on the
  timer with ideal edges, without jitter or crosstalk, and dclk and
  ``scan_clk`` stay at 50%.
* Release 2.0 holds no lockup latch and no sg13g2_lgcp_1, so their margins
  in the clock tree document are estimates from the Liberty.
* scan_shift was not timed by the check.
