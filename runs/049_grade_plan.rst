.. ==========================================================================
.. 049_grade_plan.rst : release 1.2 layouts timed at 6.25 ns
.. ==========================================================================

==================================================
Run 049_grade_plan: release 1.2 layouts at 6.25 ns
==================================================

The budgets of the 160 MHz grade (*Array Operation Sequencer:
Specification*, section 7.1) were set from the routed layouts of release
1.2, the partition and the top of ECO 1, timed again with the grade's
constraints: osc_fast at 6.25 ns, every port budget scaled with the period,
crossings and asynchronous inputs at 6.0 ns. The layouts were those of run
048_release_1_2, unchanged. ``make seq_plane-path-classes`` and
``make seq_top-path-classes`` with ``CLASS_STAGE=10_finish`` read each
level's slow extraction in one session with the slow corner alone. The top
was timed with the partition's release 1.2 timing view.

1. Result
=========

The partition meets 6.25 ns on its 1.2 layout with +0.252 ns. The top
misses by 0.301 ns on 75 endpoints, all on the two strip SRAMs' read paths
and on the configuration links to the planes.

========================== ========= ===========================================
Class                      Slack     Endpoint
========================== ========= ===========================================
Profile SRAM read          -0.301    ``u_pumparb.profile_q[8]``
Queue SRAM read            -0.250    ``u_dispatch.op_data[23]``
Top to plane links         -0.157    ``u_plane3/cfg_wdata[22]``
Pump decision              +0.246    ``u_pumparb.total[15]``
Register file              +0.368    ``u_regfile.acc_rdata[3]``
Plane to top links         +0.409    ``u_pumparb.release_q[15]``
SRAM inputs (top)          +0.423    ``u_pumparb.u_profile.u_macro/A_ADDR[6]``
Pump outputs               +0.664    ``pump_route[2]``
Mux hand-back, 1.5 ns      +0.797    ``u_clkmux.lp_give_meta``
Microcode SRAM read        +0.252    ``u_engine.microcode_q[25]``
Trim SRAM read             +0.385    ``u_engine.trim_q[0]``
Pump link outputs          +0.395    ``pump_trim[0]``
Lane counting and totals   +0.998    ``u_fbc.accumulator_q[13]``
Engine decode              +1.050    ``u_if.g_group[3].u_gate.u_icg/GATE``
========================== ========= ===========================================

2. Causes
=========

The profile SRAM read is 5.616 ns from its clock pin to ``A_DOUT[8]`` with
the 5% derate, then 0.312 ns through a repair buffer to a capture register
whose data slew of 0.254 ns costs 0.387 ns of setup. The SRAM's clock pin
sees the edge at 2.736 ns and the capture register at 2.492 ns, so the top's
tree clocks the SRAM 0.244 ns after its own capture register. The queue SRAM
is clocked 0.368 ns after its capture registers (2.893 against 2.525 ns).
The top balances its SRAMs with its registers to the partition pins plus the
partition's latency, which left these two SRAMs late.

The configuration link to plane 3 starts at ``u_regfile.ldd1[6]``, whose
output drives 0.091 pF at a 0.581 ns slew, and runs through six repair
buffers of size 1 and 2 and a hold delay cell (0.656 ns) before it reaches
the partition pin with a 0.968 ns slew: 5.1 ns of data path for about
3 mm.

3. What follows
===============

The plan keeps the RTL's pipeline and fixes both SRAM reads at the clock
tree and in placement: the SRAM's clock no later than its capture
registers, and the capture registers at its pin edge. The link repair is
left to the flow at the new period, with hold delay kept off the shared
trunk. Nothing was changed in this run.
