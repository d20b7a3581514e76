.. ==========================================================================
.. 060_power_signoff.rst : sign-off and own checks of release 2.1
.. ==========================================================================

=====================================================
Run 060_power_signoff: release 2.1 at its power goals
=====================================================

The layouts of run 059_power_layout (attempts P2 and T11) were signed off
with ``make signoff-full SIGNOFF_RECORD=--record`` on commit 0c9f410, with
the power goals included in both configurations, and then went through
the project's own checks and ``make power-breakdown``. The record of
``runs/signoff.csv`` written by this run is part of commit 9ada497, which
release 2.1 builds from.

1. Verdicts
===========

Both configurations pass. The two runs took 35 minutes together.

.. code-block:: text

   SIGNOFF PASS seq_plane_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record
   PASS  goals        3 of 3 items passed   (each level: power_mw, bench_page_verify_cycles, die_area_um2)
   note: each seq_plane counts with the 5.891 mW of its own run

2. Power by kind
================

Sign-off's power of each level is summed below by kind from its own
instance table, before and after, in mW at the typical corner on the
workload (release 2.0 from run 055_power_breakdown). The top's rows are its
own cells, and its total adds four partitions.

=============================== ========= ========= ========= =========
Kind                            Partition Partition Top own   Top own
                                2.0       2.1       2.0       2.1
=============================== ========= ========= ========= =========
Clock tree buffers and wire     2.614     1.816     3.796     4.035
Clock gates                     0.100     0.128     0.026     0.027
Registers, clock pins included  6.162     3.600     7.093     7.073
Logic and clock path logic      0.079     0.076     0.052     0.050
Setup repair buffers            0.010     0.007     1.389     1.466
Hold and design-rule repair     0.003     0.002     0.084     0.061
Port buffers                    0.016     0.017     0.257     0.274
SRAM macros                     0.243     0.243     0.131     0.131
Leakage                         0.003     0.003     0.004     0.003
Level                           9.229     5.891     49.744    36.681
=============================== ========= ========= ========= =========

The partition saves 3.34 mW (36%), 2.56 mW in its registers and 0.80 mW
in its tree, against 2.8 mW estimated in the plan. The top's own cells
take 0.29 mW more than in release 2.0, in its tree (0.24 mW) and repair
buffers, because the top was laid out again. With its four partitions the
top saves 13.06 mW (26%). The goals are 8.30 and 44.7 mW.

The new gates' share of cycles with the clock off in the workload is
listed below. The partition's 37 gates of release 2.0 keep their figures
of run 055_power_breakdown.

====================================== ====== ======
Gate                                   Sinks  Off %
====================================== ====== ======
u_fbc.u_stage1_gate                    160    78.81
u_fbc.u_stage2_gate                    56     78.81
u_fbc.u_stage3_gate                    10     78.81
u_fbc.u_accumulate_gate                27     78.71
u_engine.u_product_gate                48     98.98
u_engine.u_level_gate                  59     99.08
u_engine.u_microcode_wdata_gate        32     99.68
u_engine.u_trim_wdata_gate             16     99.86
u_if.u_rdata_gate                      32     98.81
====================================== ====== ======

Power in func_lp is recorded with the flow's own power analysis, a cycle
at 40 ns, and is not a sign-off figure. The flow's analysis reads the
registers' clock pins lower than sign-off (run 055_power_breakdown), so
the figures compare with each other only.

=================== ========= =========
Level               2.0       2.1
=================== ========= =========
Partition           0.993 mW  0.667 mW
Top with partitions 5.497 mW  4.237 mW
=================== ========= =========

3. Timing and tree
==================

Sign-off's worst slack over the corners is given below, setup at the slow
corner and hold at the fast one.

========================== ========================== ==========================
Level, mode                Release 2.0                Release 2.1
========================== ========================== ==========================
Partition, func_fast       +0.267 / +0.075 ns         +0.316 / +0.077 ns
Partition, func_lp         +5.444 / +0.075 ns         +5.534 / +0.077 ns
Partition, scan_shift      +1.989 / +0.075 ns         +1.741 / +0.077 ns
Top, func_fast             +0.117 / +0.105 ns         +0.101 / +0.105 ns
Top, func_lp               +0.717 / +0.105 ns         +0.733 / +0.105 ns
Top, scan_shift            +0.717 / +0.109 ns         +0.733 / +0.070 ns
========================== ========================== ==========================

The gates spend no setup slack in the partition, whose worst path gains
0.049 ns. The top's worst path is the profile SRAM's read into
``u_pumparb.profile_q[4]``, 0.016 ns short of release 2.0's worst slack.
The top's RTL is unchanged, so that is a result of its new layout. Flat timing of the four
partitions and the top on sign-off's extraction (``make flat-timing``)
gives core insertion 3.071 ns slow and 1.267 ns fast, core skew 0.655 and
0.279 ns (limits 5.1 and 0.7 ns), dclk insertion 0.951 ns and skew
0.080 ns, setup +0.100 ns and hold +0.062 ns. The partition's own tree is
1.11 ns at the slow corner, 0.06 ns longer than in release 2.0.

4. Own checks
=============

Every own check passed on these layouts. Their results are listed below.

=================================== ================================================================
Check                               Result
=================================== ================================================================
Floorplan and zones                 both levels pass, utilization 0.5155 at the start of placement
                                    (sized for 0.52, at most 0.53); the zone check fails both bad
                                    placements
Scan shift                          4 chains in the partition, 8 at the top, end to end
Four-state                          no control output unknown after reset, both rates, RTL and netlist
Mutant proofs                       the top's mutant that leaves ``cfg_valid_q`` without its reset
                                    (97 in release 2.0, 98 now) proved, 145 s
Clock switch bench, ratio bench     3 of 3, 40 of 40 seeds
Drive bounds                        24.0 / 89.4 / 24.6 ns against 34 / 169 / 49 ns, self-test fails
Spare spacing                       16 spacings on the core clock, self-test fails
Clock phases                        shortest root phase 3.035 ns low (slow), worst pulse width
                                    margin 2.682 ns at 50% duty and 2.370 ns at 45/55%; the
                                    self-test fails
Timed mux cells, slow and fast      9 of 9 runs; core reset 26.482 ns (27), restart 22.428 ns
                                    (23), restart 91.1 ns, 106.8 ns after a toggle back (160);
                                    the self-test fails on a late enable
Mux flip-flops                      18.2 um (osc_fast side) and 22.4 um (osc_lp side) from their
                                    gates, cell origins in the final DEF (30 um)
Correlation                         every gap within 0.12 ns
=================================== ================================================================

5. Not met or not run
=====================

Sign-off's mutant check on the top counts 18 of 20 in its control draw
(release 2.0: 19 of 20, with the same bar of 14). The new survivor is the
start term of the accumulate gate's enable in ``u_plane0.u_fbc``, whose
only effect is to clear the unit count at a start. Run 061_mutant_start
proves it changes no output with ``scan_en`` at 0. The top's coverage misses the same five lines of
``seq_regfile.sv`` as in release 2.0.
