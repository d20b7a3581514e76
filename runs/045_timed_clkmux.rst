.. ==========================================================================
.. 045_timed_clkmux.rst : timed clock switch bench on the release layout
.. ==========================================================================

====================================================================
Run 045_timed_clkmux: timed clock switch bench on the release layout
====================================================================

Until this run the clock switch bench simulated the mux RTL without gate
delays, and the reset bounds rested on paths that the timer had measured at
the slow corner (run 041_switch_bounds). The new timed bench runs the same
kind of sequence on the mux cells cut from a routed top, with the SDF of
that layout at the slow and the fast corner (*Array Operation Sequencer:
Verification*, section 6.1). It was run on the release 1.1 layout, on which
a probe of the RTL bench had already seen both second enables of the mux
set together after a toggle-back, and it fails there as it must. The
changed mux is not yet laid out, so its RTL was run with unit delays as a
smoke test of the bench only.

1. Cut and delays
=================

The cut of the release netlist holds 76 cells, listed below by kind.

================================================ =====
Kind                                             Cells
================================================ =====
Registers of ``u_clkmux`` and ``u_core_rstsync``    13
Gates of the mux and the test mux, by name           4
First cells on the root net                          2
Tie cells                                            1
Other logic and buffers                             56
================================================ =====

The other cells are the port buffers, the repair and hold buffers on the
reset, select, ``test_mode`` and ``scan_en`` nets, the mux logic, the cell
that selects the core reset (``_04986_``) and the clock tree buffers from
the root to the synchronizer. The scan data inputs of two synchronizer
registers are fed from the ``scan_data`` port. The SDF of each corner gave
delays to 75 cells, all but the tie cell, and to 123 wires, which are every
wire of the cut.

The parasitics are the project's own extraction of the final DEF, with the
hand-off's rules. Apart from its header and its capacitance unit, that SPEF
is identical to sign-off's extraction of release 1.1, so sign-off's file
would have given the same delays. The own extraction is used because a
changed layout has no sign-off extraction when the check first runs on it.

The SDF of the whole top first wrote every register clear arc as 0.0000 ns,
because the timer leaves those arcs untimed by default. The setting that
times them is made in ``flow/timed_sdf.tcl`` before the SDF is written. Two
paths were summed by hand from the slow SDF and matched the simulation to
1 ps: ``osc_fast`` to the root, 0.4707 ns rising and 0.5630 ns falling
against 0.471 and 0.562 ns, and the synchronizer input to the core reset,
0.6443 ns against 0.645 ns.

2. Results on the release layout
================================

``make clkmux-timed`` on the release 1.1 layout and partition views
(``TIMED_LAYOUT=build/seq_top``) failed all eight runs, seeds
1 to 3 from a random start and seed 4 from an unknown one at each corner.
The first failure of each kind on slow seed 1 is listed below.

.. code-block:: text

   10 printed, first: FAIL at 819.704 ns (switch to osc_fast): low pulse of 3.480 ns at the clock root
    6 printed, first: FAIL at 131674.295 ns (switch to osc_fast): both second enable flip-flops set
   CLKMUX TIMED FAIL

Both second enables were set together on every run, 1 to 6 times, always
after a toggle back to osc_fast. This is the fault that the change to the
mux removes. At the slow corner the overlap lasted up to 14.609 ns, which
is 0.325 ns longer than the 2 T_fast that the clock tree document gives as
its longest.

Every low phase of osc_fast reached the root shorter than the 3.571 ns
limit, 3.480 ns at the slow corner and 3.530 ns at the fast corner, because
the path from the port to the root rises faster than it falls. No pulse
at a stop, a start or a change of source was shorter than 5.260 ns, so
the mux itself cuts no pulse. In this run the limit was applied to every
pulse, and the check failed on the oscillator's own phases as well. The
bench was then changed to judge the pulses that the mux shapes and to
record the oscillator's own phases against the half period (run
047_eco1_layout), because the specification states neither the
oscillators' duty cycle nor the distortion allowed to the path.

The figures of both corners are listed below, each the worst of the four
seeds.

=============================================== ========= ========= ===========
Quantity                                        Slow      Fast      Limit
=============================================== ========= ========= ===========
Minimum high / low pulse at the root (ns)       3.662 /   3.612 /   3.571
                                                3.480     3.530
Root pulses under the limit, per run            7,550 to  7,564 to  0
                                                8,657     8,668
Minimum pulse at a stop, start or change (ns)   5.260     6.256     none
``osc_fast`` port to root, rise / fall (ns)     0.471 /   0.193 /   none
                                                0.562     0.234
Times both second enables were set, per run     1 to 6    1 to 5    0
Longest time both were set (ns)                 14.609    13.686    0
Restart after a select change (ns)              126.995   126.716   160
Restart after a toggle back (ns)                99.314    99.345    160
``rst_n`` to core reset, osc_fast (ns)          30.127    29.114    31
``rst_n`` to core reset, osc_lp (ns)            161.370   160.510   162
The same during a switch, osc_fast (ns)         40.855    39.995    42
The same during a switch, osc_lp (ns)           160.105   159.245   162
Restart after ``rst_n`` rises, osc_fast (ns)    32.783    32.415    33
Restart after ``rst_n`` rises, osc_lp (ns)      179.763   179.484   181
Quiet before the core reset falls (ns)          8.041     7.487     5.1
Quiet before its input falls (ns)               7.396     7.235     5.1
Core reset released while ``rst_n`` is low      0         0         0
=============================================== ========= ========= ===========

Every reset bound holds at both corners, with 0.63 ns to spare at osc_lp
and 0.22 ns on the restart after ``rst_n`` rises at osc_fast, both at the
slow corner. The timing checks of the cell models failed only on first
synchronizer stages, 1 to 15 times a run, all of them setup checks of
``u_clkmux.fast_en_meta``, ``fast_rst_meta``, ``lp_rst_meta`` and
``u_core_rstsync.stage1``. One more kind came inside the pulses of
``rst_n`` under 240 ns, which are not judged. On slow seed 4 a pulse of
``rst_n`` ended just as the mux asserted the reset, and left a pulse of
0.326 ns on the synchronizer input, under the 0.345 ns width check of its
three registers.

.. code-block:: text

   timing checks: 8 violations; on first synchronizer stages 4 (u_clkmux.fast_en_meta$_DFF_N_ 1,
   u_clkmux.fast_rst_meta$_DFF_N_ 1, u_core_rstsync.stage1$_DFF_PP0_ 2); in unjudged windows 4; elsewhere 0

The whole target took 65 s and 76 s in two calls. Of that the cut took
about 3 s, the extraction 19 s, each corner's SDF about 13 s and its share
of the cut about 4 s, and each run 0.6 to 1.3 s.

3. Smoke test on the changed mux RTL
====================================

``make clkmux-timed-rtl`` ran the bench on the RTL of the change as its
reviewed plan stood (before the fixes of its design review) inside the
unit-delay wrapper. It is not a timed result. Seeds 1
to 3 passed, each in under 0.5 s, and the release 1.1 RTL failed in the
same wrapper as it must, with the enables set
together five times for up to 13.701 ns. The figures of the changed mux are
listed below, each the worst of the three seeds.

=============================================== ========== ===========
Quantity                                        Unit delay Limit
=============================================== ========== ===========
Minimum high / low pulse at the root (ns)       3.571      3.571
Times both second enables were set              0          0
Restart after a select change (ns)              126.625    160
Restart after a toggle back (ns)                101.173    160
``rst_n`` to core reset, osc_fast / osc_lp (ns) 28.753 /    31 / 162
                                                120.394
The same during a switch, osc_fast (ns)         38.291     42
Restart after ``rst_n`` rises, fast / lp (ns)   25.085 /   33 / 181
                                                139.947
=============================================== ========== ===========

4. Not checked
==============

* The changed mux has not run with a layout's delays. Its cut, its SDF
  and the names of its first synchronizer stages are untried until its
  layout exists.
* The pulse limit at the root fails on every layout as stated in section 2.
  It is recorded, not waived.
* The drive bounds of 38, 169 and 49 ns, the rest of the clock trees and
  the partitions are outside the cut.
* The delays carry no derate and no crosstalk, the oscillators are ideal,
  and glitches shorter than a cell's delay vanish in the simulator
  (*Array Operation Sequencer: Verification*, section 6.2).
* ``make clkmux-timed`` is not yet part of ``make signoff``, because its
  default layout does not exist yet and the pulse limit fails.
