.. ==========================================================================
.. 035_flow_correlation.rst : layout flow timed at sign-off's parasitics
.. ==========================================================================

=====================================================
Run 035_flow_correlation: flow against sign-off
=====================================================

In run 030_fixed_mask_signoff the layout flow read the top's setup slack as
+0.481 ns and sign-off read +0.062 ns on the same layout. The flow now
times, repairs and reports at the parasitic corners that sign-off uses, and
its final slack in every mode and corner is held against sign-off's.

Cause
=====

Sign-off extracts with the kit's rules and scales the capacitance of the
whole extraction by corner in the SPEF unit line (``*C_UNIT 1.12 PF`` at
slow, 1 at typical, 0.88 at fast). Resistance is not scaled. The flow
extracted with the same rules at nominal capacitance for both corners, and
estimated with the platform's nominal layer values. The earlier records
called this 1.12 times R and C, but only C is scaled. On the top's worst
path of run 030, where ``u_regfile.ldd1[2]`` reached ``acc_rdata[2]``
through buf_1 and inv_1 repair cells on 2 mm of wire, that alone took
0.42 ns.

Fix
===

- Estimates scale each layer's capacitance by the corner's factor
  (``set_layer_rc -corner``), and the extraction is written at nominal
  capacitance with a copy for each corner in sign-off's unit, read with
  ``read_spef -corner``. The partition's timing views are written from the
  copy of their own corner.
- The port budgets follow the tree's mean arrival, so the constraints are
  read again once the extraction is loaded.
- After detailed routing, slack under the level's hand-off margins (setup
  0.10 ns in the partition and 0.30 ns at the top, hold 0.05 ns at both),
  in func_fast or in scan shift hold, or a broken slew or capacitance
  limit, gets one round of repair.
- ``make correlation`` times each level's final database one corner a
  session, as sign-off does, in all three modes, and tabulates the flow's
  worst slack against sign-off's (``flow/correlation.tcl``,
  ``flow/correlation.py``). It fails on a gap over 0.12 ns, and was seen to
  fail on the layout of run 030.

Before
======

The databases of run 030, timed with their nominal extraction at both
corners as the flow then timed them, against sign-off of run 030, are
listed below for every level, mode and corner.

========= ========== ====== ===== ========= ============= ===========
Level     Mode       Corner Check Flow (ns) Sign-off (ns) Gap (ns)
========= ========== ====== ===== ========= ============= ===========
seq_plane func_fast  slow   setup +0.582    +0.631        -0.049
seq_plane func_fast  slow   hold  +0.218    +0.221        -0.003
seq_plane func_lp    slow   setup +6.354    +6.403        -0.049
seq_plane func_lp    slow   hold  +0.218    +0.221        -0.003
seq_plane scan_shift slow   setup +2.492    +2.440        +0.052
seq_plane scan_shift slow   hold  +0.218    +0.221        -0.003
seq_plane func_fast  fast   setup +0.957    +0.993        -0.035
seq_plane func_fast  fast   hold  +0.087    +0.081        +0.005
seq_plane func_lp    fast   setup +6.729    +6.764        -0.035
seq_plane func_lp    fast   hold  +0.087    +0.081        +0.005
seq_plane scan_shift fast   setup +5.144    +5.192        -0.048
seq_plane scan_shift fast   hold  +0.087    +0.081        +0.005
seq_top   func_fast  slow   setup +0.481    +0.062        +0.420
seq_top   func_fast  slow   hold  +0.077    +0.134        -0.058
seq_top   func_lp    slow   setup +1.948    +1.850        +0.097
seq_top   func_lp    slow   hold  +0.077    +0.134        -0.058
seq_top   scan_shift slow   setup +1.075    +0.993        +0.082
seq_top   scan_shift slow   hold  +0.077    +0.134        -0.058
seq_top   func_fast  fast   setup +2.421    +2.458        -0.038
seq_top   func_fast  fast   hold  +0.042    +0.025        +0.017
seq_top   func_lp    fast   setup +3.112    +3.118        -0.006
seq_top   func_lp    fast   hold  +0.042    +0.025        +0.017
seq_top   scan_shift fast   setup +3.112    +3.118        -0.006
seq_top   scan_shift fast   hold  +0.040    +0.025        +0.014
========= ========== ====== ===== ========= ============= ===========

After
=====

The layouts of this session's last runs (partition and top at commit
44af9d9), timed by ``make correlation`` against ``signoff run --only
slack`` on the same layouts, are listed below.

========= ========== ====== ===== ========= ============= ===========
Level     Mode       Corner Check Flow (ns) Sign-off (ns) Gap (ns)
========= ========== ====== ===== ========= ============= ===========
seq_plane func_fast  slow   setup +0.567    +0.630        -0.064
seq_plane func_fast  slow   hold  +0.241    +0.233        +0.008
seq_plane func_lp    slow   setup +6.338    +6.402        -0.064
seq_plane func_lp    slow   hold  +0.241    +0.233        +0.008
seq_plane scan_shift slow   setup +3.187    +3.227        -0.040
seq_plane scan_shift slow   hold  +0.241    +0.233        +0.008
seq_plane func_fast  fast   setup +0.969    +0.998        -0.029
seq_plane func_fast  fast   hold  +0.085    +0.083        +0.002
seq_plane func_lp    fast   setup +6.740    +6.770        -0.029
seq_plane func_lp    fast   hold  +0.085    +0.083        +0.002
seq_plane scan_shift fast   setup +5.505    +5.509        -0.004
seq_plane scan_shift fast   hold  +0.085    +0.083        +0.002
seq_top   func_fast  slow   setup +0.472    +0.441        +0.032
seq_top   func_fast  slow   hold  +0.346    +0.336        +0.009
seq_top   func_lp    slow   setup +1.724    +1.760        -0.036
seq_top   func_lp    slow   hold  +0.346    +0.336        +0.010
seq_top   scan_shift slow   setup +1.217    +1.249        -0.032
seq_top   scan_shift slow   hold  +0.281    +0.277        +0.004
seq_top   func_fast  fast   setup +2.428    +2.543        -0.115
seq_top   func_fast  fast   hold  +0.109    +0.096        +0.013
seq_top   func_lp    fast   setup +3.104    +3.105        -0.001
seq_top   func_lp    fast   hold  +0.109    +0.096        +0.013
seq_top   scan_shift fast   setup +3.104    +3.105        -0.001
seq_top   scan_shift fast   hold  +0.083    +0.100        -0.018
========= ========== ====== ===== ========= ============= ===========

Every hold figure now agrees within 0.02 ns, and every setup figure under
2 ns of slack within 0.07 ns. The one gap over 0.1 ns is setup at the fast
corner with 2.4 ns of slack. The partition's setup reads 0.06 ns low in
the flow, on its pump output ports. Their budget counts from the register
nearest the mean clock arrival, which sign-off's session finds at
``u_if.g_group[3].bits_q[4]`` (1.151 ns) and the flow's at
``u_engine.level_low_q[0]`` (1.053 ns). The layout flow's own extraction
also reads 1.7% (top) and 5.4% (partition) more net capacitance than
OpenROAD's from the same rules (run 032_handoff_readback). The route stage's two-corner session read
the top's hold in scan shift as +0.107 ns after its repair, the one-corner
session of ``make correlation`` +0.083 ns and sign-off +0.100 ns on the same
layout. The port budgets count from the register nearest the mean arrival
over the corners loaded, which differs between the sessions. Run
040_hold_sessions traced the whole 0.024 ns to that choice of register. The full table is written to ``build/correlation.rst``.

Flat timing against sign-off
============================

In run 030 flat timing read the top's worst setup path as +0.045 ns and
sign-off as +0.062 ns. It is the same path, ``u_regfile.ldd1[2]`` to
``u_regfile.acc_rdata[2]``, on the same extraction. The data arrives
0.014 ns later in flat timing, because three of its nets end on partition
pins (``cfg_wdata[18]`` of planes 0 to 2). In flat timing these nets go on
into the partition, through its wire to the first cell, while the
partition's Liberty view carries only that cell's pin capacitance.
``rebuffer8386`` drives 0.237 pF in flat timing against 0.234 pF, and the
nets from ``rebuffer1710`` to ``rebuffer8386`` gain 1 to 7 ps each. Clock
reconvergence pessimism is 0.005 ns smaller (0.169 against 0.174 ns), and
the launch clock 0.004 ns earlier. The views therefore omit the wire
inside the partition behind each input pin, which costs a few picoseconds
on nets that end on partition pins.

Congestion markers of earlier routes
====================================

An incremental global route reports the markers of earlier routes again,
also where their overflow is gone. The stage now removes the marker
category before each route. On the top with the register file zone of
run 036_top_margin, the stage failed on one marker (capacity 27, usage 28,
at x = 1505 um, y = 180 um) that an earlier route had left. Rerun with the
category cleared, the same netlist reported none. Where an incremental
route still leaves overflow, the repaired netlist is now routed afresh.
