.. ==========================================================================
.. 043_reset_assertion.rst : core reset asserted through the mux alone
.. ==========================================================================

==========================================================
Run 043_reset_assertion: core reset through the mux alone
==========================================================

Since run 034_reset_release the first stage of ``u_core_rstsync`` loaded
``rst_n`` at every core clock edge, so that the core could not leave reset
while ``rst_n`` was low. A reset with the clock running then also asserted
at the second rising core clock edge after the fall, before the mux had
stopped the output. A probe of the top-level testbench in run
041_switch_bounds saw one more core clock edge pass one period later in
three of four resets. Review finding S2 requires the core reset to assert
only once the clock has stopped, so that no register that feeds an SRAM
changes near an edge.

1. Timing of the synchronous assertion
======================================

The release layout (run 037_release_1_0) was timed at the slow corner in
func_fast with the clear arcs of the flip-flops enabled
(``sta_preset_clear_arcs_enabled``), from the clock pin of
``u_core_rstsync.stage2`` to every input pin of the ten SRAMs, with the top
and all four partitions read from their final netlists and the flow's slow
extraction. The path runs through the core reset network, the partitions'
synchronizers and the clear of the registers that drive the SRAMs, and the
next core clock edge captures it. The worst slack of each group is listed
below.

====================================== ========= ========= ========= =========
SRAM                                   Address   Enable    Write     Data in
====================================== ========= ========= ========= =========
``u_pumparb.u_profile``                -3.230    -1.747    -1.901    +1.892
``u_opq.u_sram``                       -1.540    -0.533    +2.443    no path
``u_plane3/u_engine.u_microcode``      -1.239    -2.057    -1.372    -1.148
``u_plane3/u_engine.u_trim``           -0.340    -0.341    -0.982    -0.949
``u_plane0/u_engine.u_microcode``      +0.146    -0.671    +0.013    +0.237
====================================== ========= ========= ========= =========

Slack is in ns. The queue SRAM's data registers have no reset, so no
path reaches its data inputs. Where a core clock edge passes after the assertion, the
address, enable and write inputs of the SRAMs change up to 3.2 ns after it,
so a write in progress at the reset could land at a mixed address or with
mixed data, against the interface document's statement that SRAM contents
survive a core reset. The clear arcs are not timed in the flow or at
sign-off, and the RTL benches have no gate delays, so neither had seen it.

2. Fix
======

The core reset synchronizer of the top takes a flip-flop after its second
stage (``HOLD_RELEASE``). It loads its own output or the second stage, so it
takes the release one edge after the second stage and keeps it until the
mux asserts the reset through the asynchronous input, one cycle after the
output has stopped. The first stage still loads ``rst_n``, so the core
leaves reset only after ``rst_n`` rises (run 034_reset_release), now at the
third core clock edge after the restart instead of the second. The two
stages stay a plain synchronizer. The partitions' synchronizers and the
dclk synchronizer keep the parameter's default and synthesize as before.

Two other forms were tried first and left. A first stage that loaded
``rst_n`` or the second stage failed the crossing check of sign-off
(``u_core_rstsync.stage1, u_core_rstsync.stage2 feed each other, with no
first stage``). A second stage that loaded its own output or the first
stage put a gate between the stages, which the stitch stage rejects
(``first stage u_core_rstsync.stage1 feeds _09496_ besides its second
stage``). Both rules stay as they are.

3. Test
=======

The clock switch bench now also requires the synchronizer's output, and
not only its input, to fall at least 5.1 ns after the last ``clk_out``
edge. On a copy with the earlier synchronizer it failed on every seed:

.. code-block:: text

   FAIL at 3738.434 ns (reset): core reset output falls 0.00 ns after an output edge
     the same at the synchronizer output (ns)             0.00       5.10

With the fix ``make clkmux`` passed on seeds 1 to 3, with at least 7.14 ns
of quiet at the output and every release at the third core clock edge after
the restart, which the bench now requires. The top-level testbench passed all twelve runs in
the simulator. The drive outputs now reach 0 through the mux, after
23.5 ns and 27.4 ns at osc_fast and 149.4 ns twice at osc_lp, against the
bounds of 38 ns and 169 ns (12.8, 9.5 and 49.4 ns before the fix).

4. Layout
=========

The partition's synthesized netlist is unchanged, and its final DEF is
byte-identical to release 1.0. The top gains one flip-flop, and its
placement moved. The first form of the fix, laid out in full, brought out
three faults of the flow, which are mended for every later layout.

* The placer pulled ``u_sync_rate.q``, the second stage of the rate
  synchronizer, 1,129 um away from its first stage towards its loads, and
  timing-driven placement buffered the wire between them. The stitch stage
  stopped on it. The place stage now keeps each synchronizer's link from
  repair during placement and moves a second stage more than 50 um away
  beside its first before legalization. In the partition nothing moves.
* The tree stage stopped with a skew of 0.719 ns at the slow corner, over
  the 0.7 ns target. The balance had ended with the top's sinks 0.100 ns
  ahead of the partitions' registers, and the profile SRAM's clock pin, the
  earliest sink, lay 0.24 ns ahead of the top's registers. The balance now
  adds stages until the top leads by no more than 0.05 ns (0.15 ns stays
  the fault limit). One more stage took the skew to 0.620 ns there.
* Sign-off's electrical check failed on ``dclk_rst_n``, which met the
  reset synchronizer's clear with no buffer. The place stage's repair had
  buffered the port with an 8-drive buffer, the stitch stage then added no
  port buffer and kept only buffers of the port buffer's own cell, and the
  tree stage's repair took the 8-drive buffer out. Every buffer on a port's
  net is now kept.

The flow's figures of the top are listed below, for release 1.0, for the
first form of the fix and for the final one.

============================================ ============ ============ ============
Figure                                       Release 1.0  First form   Final
============================================ ============ ============ ============
Setup slack at placement, before repair      -0.161 ns    -0.472 ns    -0.164 ns
Tree skew at the tree stage, slow            0.562 ns     0.620 ns     0.569 ns
Delay stages ahead of the top trunk          3            5            6
Route stage on extracted wires, setup        -0.124 ns    +0.541 ns    +0.591 ns
Route stage on extracted wires, hold         +0.083 ns    +0.073 ns    +0.078 ns
Repair round in the route stage              75 nets      none         none
Finish, setup at the slow corner             +0.472 ns    +0.541 ns    +0.591 ns
Finish, hold at the fast corner              +0.107 ns    +0.079 ns    +0.078 ns
Finish, tree skew at the slow corner         0.443 ns     0.481 ns     0.432 ns
============================================ ============ ============ ============

The reset paths of the clock tree document's section 7.1 were timed again
on the final layout with the same script, through the new flip-flop. The
worst took 1.553 ns to the core reset and 8.159 ns to ``pl1_drive[43]`` from
the osc_fast edge, and 1.524 ns and 8.130 ns from the osc_lp edge, against
1.517, 8.606, 1.537 and 8.626 ns on the layout of release 1.0. The bounds
of 31, 38, 42, 49, 162 and 169 ns hold.

5. Not checked
==============

The timer still reports a path like that of section 1 from the new
flip-flop, since it cannot see that the flip-flop never falls at a clock
edge. That it does not is shown by the clock switch bench on the RTL alone.
No gate-level run holds it.
