.. ==========================================================================
.. 064_regport_signoff.rst : register access once across a core reset
.. ==========================================================================

=====================================================================
Run 064_regport_signoff: register access once across a core reset
=====================================================================

Run 063_regport_reset showed that a load window commit in progress when
``rst_n`` falls could be performed before the core reset and again after
it. The register port's dclk side kept its request level through the core
reset, and the core side, cleared by the reset, captured the held request a
second time. This run records the change to the register port, the new
layout of the top and the sign-off of both configurations.

1. Change
=========

Each access now carries a tag bit, held in dclk with its address and data
and toggled at every accepted request. The core copies the tag into
``served_tag``, a register without reset, at the edge at which the access
takes effect: the start of a register access, the data load of a read, the
third edge after a plane commit leaves the register file (the SRAM write in
the partitions) and the profile SRAM's write. A request found after a core
reset with a recorded tag is acknowledged without being performed. After a
dclk reset the tags restart, so the core echoes the flush only once it is
idle and records the cleared held tag at the same edge (commit da2f318).
The arbiter's profile write strobe is a new output of ``seq_pumparb``. The
top's synthesized cells went from 6,295 to 6,320.

The sweep of run 063_regport_reset gave the results below before and after
the change, over the five sweeps of each mode.

============= ============================ ============================
Mode          Before (7e224b7, 1f13474)    After (this run)
============= ============================ ============================
fast          156 of 590 points fail       0 of 590 fail
lp            1,000 of 2,673 fail          0 of 2,673 fail
dclk_fast     157 of 1,115 fail            0 of 1,175 fail
dclk_lp       1,000 of 3,545 fail          0 of 3,945 fail
trim_fast     156 of 590 fail              0 of 590 fail
trim_lp       1,000 of 2,632 fail          0 of 2,632 fail
profile_fast  63 of 430 fail               0 of 430 fail
profile_lp    399 of 1,550 fail            0 of 1,550 fail
============= ============================ ============================

The first access after a dclk reset is acknowledged 10 ns later at
osc_fast and 80 ns later at osc_lp than before, because the flush echo now
leaves from its own register. Every failing point of run 063 now reads A:
its commit took effect before the reset and is acknowledged after it.

2. Layout
=========

The partition's layout is unchanged, with a final DEF identical to
release 2.1's. The top was laid out anew from the changed sources.

The first layout (on da2f318) closed at setup +0.140 ns and hold +0.107 ns
in the flow, but the floorplan check failed at placement:

.. code-block:: text

   FAIL  channels  widths 20.16, 20.16, 20.16 um (at most 30), 4 cells above the strip, the band included, before the port buffers

Four repair buffers of the write data net from ``u_regfile.ldd0[3]`` to
the four partitions and the profile SRAM had been legalized into the band
of port buffer rows over the partitions, whose blockage is soft. The place
stage now moves every cell above the strip's rows down to its top row at
the same x before the detailed placement (commit 2450f23). The second
layout moved those four cells and passes the floorplan check.

=============================== ============== ==============
Top, flow's final figures       Release 2.1    This run
=============================== ============== ==============
Setup, slow corner              +0.110 ns      +0.128 ns
Hold, fast corner               +0.110 ns      +0.110 ns
Cell area                       238,978 um2    233,796 um2
Start utilization               74.97%         75.02%
Placed slack before the tree    +0.172 ns      +0.173 ns
Power estimate at placement     36.28 mW       36.27 mW
=============================== ============== ==============

3. Sign-off
===========

``make signoff-full SIGNOFF_RECORD=--record`` on commit 5bce570 gave
SIGNOFF PASS for both configurations in 21 minutes, with the power goals
included. The excerpts are ``runs/excerpts/seq_*_160_regport_signoff.txt``.

.. code-block:: text

   SIGNOFF PASS seq_plane_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS seq_top_160: 30 passed; not applicable: frozen, rebuilt, faults, record

================================ ====================== ======================
Figure                           Release 2.1 (run 060)  This run
================================ ====================== ======================
Partition power, setup, hold     5.891 mW, +0.316 ns,   the same
                                 +0.077 ns
Top power with four partitions   36.681 mW              36.296 mW
Top setup, func_fast / func_lp / +0.101 / +0.733 /      +0.117 / +0.721 /
scan_shift                       +0.733 ns              +0.721 ns
Top hold, func_fast / func_lp /  +0.105 / +0.105 /      +0.110 / +0.110 /
scan_shift                       +0.070 ns              +0.102 ns
Top placed cells                 19,949                 19,313
Top static drop                  0.069%                 0.067%
Top coverage, lines / branches   99.58% / 99.13%        99.59% / 98.94%
Top mutants, control             18 of 20               17 of 20
================================ ====================== ======================

The top's worst setup path is still the profile SRAM's read into
``u_pumparb.profile_q``. The top's coverage misses the four branches of
release 2.1 (run 065's rebuild of it) and one more, the flush waiting in
``F_BUSY`` for the busy level (``seq_regport.sv`` line 139). The core now
echoes the flush only once it is idle, when its busy level has already
fallen, so the wait is left to the one-cycle spread of two synchronizers.

The top's control draw has three survivors:

* 94, bit 1 of the plane access age stuck at 1 at its start, so that a
  commit is recorded as taken two edges early. The locked testbench never
  resets the core inside a commit. ``make regport-reset-mutant`` kills it:
  the sweep loses the commit at 13 of 110 points.
* 98, ``u_plane1.u_if.cfg_valid_q`` without its reset, proved by ``make
  mutant-proofs`` as in release 2.1.
* 102, the start term of the accumulate gate's enable in
  ``u_plane0.u_fbc`` (101 in release 2.1), proved by ``make
  mutant-proofs``.

4. Own checks
=============

Every own check passed on these layouts (``make own-checks`` from commit
d18df44, the timed mux run and the correlation again after cf28433).

=================================== ================================================================
Check                               Result
=================================== ================================================================
Floorplan and zones                 both levels pass; the zone check fails both bad placements
Scan shift                          4 chains in the partition, 8 at the top, end to end
Mutant proofs                       98 and 102 proved
Register port reset sweep           55 jobs, 13,585 points, none failing, 230 s; the self-test and
                                    the kill of mutant 94 pass
Four-state                          no control output unknown after reset, both rates, RTL and netlist
Clock switch bench, ratio bench     3 of 3, 40 of 40 seeds
Drive bounds                        24.0 / 89.4 / 24.6 ns against 34 / 169 / 49 ns, self-test fails
Spare spacing                       on the core clock, self-test fails
Flat timing                         core insertion 3.049 / 1.271 ns, core skew 0.600 / 0.231 ns,
                                    dclk 0.923 / 0.119 ns, setup +0.116 ns, hold +0.078 ns
Clock phases                        pulse width margin 2.655 ns at 50% duty, 2.342 ns at 45/55%
Timed mux cells, slow and fast      8 of 8 runs and the self-test; slow corner: core reset 26.512 ns
                                    (27), 99.486 ns at osc_lp (162), 26.264 ns in a switch to its
                                    first assertion and 98.684 ns to its last, restart after rst_n
                                    22.217 / 140.589 ns (23 / 181), switch restart 91.1 ns and
                                    106.8 ns after a toggle back (160)
Mux flip-flops                      19.6 um from their gates on both sides, cell origins in the
                                    final DEF (30 um)
Correlation                         every gap within 0.12 ns
=================================== ================================================================

The first timed run failed every run with 365 checks: synthesis of the
changed top put the inversion of the core reset after its test mux, in two
inverters, and the timed bench's cut took the mux output as the active-low
core reset. The cut now follows the reset to the inverter that drives most
of the core's clears (commit cf28433).

5. Not run
==========

The hand-off of this revision and its comparison with release 2.1's were
built after this record (run 065_regport_handoff). The flow's func_lp power and the
power breakdown were not run again. The sweep bench runs in the simulator
on the RTL only.
