.. ==========================================================================
.. design_review.rst : findings of the plan reviews
.. ==========================================================================

============================================
Array Operation Sequencer: Design Review
============================================

1. Findings
===========

The plan was reviewed before design work by working concrete cases through
it. Each finding below gives the failing case, its severity, the fix now in
the specification, and the bench run, assertion or flow run that covers it.
Run names are those of the top-level testbench (``+test=NAME``), described in
*Array Operation Sequencer: Verification*. A row whose cover is not built yet
says so.

==== ======== ============================================ ============================================ ============================================
ID   Severity Failing case                                 Fix                                          Covered by
==== ======== ============================================ ============================================ ============================================
R1   serious  Op link registered at both ends: ops sent on One-cycle op_valid pushes with two credits    Bench run ``credits``
              a stale ready are lost or duplicated         per plane, returned by a pulse
R2   serious  Budget 100, three demands of 40 and one of   Rotating priority with an urgent rule; a     Bench run ``arbiter``; RTL assertion on
              75: the 75 waits forever                     demand over the budget ends with an error    the wait bound
R3   serious  One result register per plane: slow reads    Per-plane 18-word result buffer with a full  Bench run ``results``
              mix two operations' results                  flag; the next completion waits
R4   serious  One queue: a long erase on plane 0 blocks    Four rings of 64, round-robin between planes Bench run ``rings``
              the other planes
R5   serious  Profile writes never land under traffic, or  Demand kept per grant; profile writes take   Bench run ``profile``; RTL assertion on
              collide with a lookup                        any cycle without a lookup                   the running total
R6   serious  Unsynchronized select: both enables high,    Cross-coupled mux, two falling-edge flops    Clock-switch bench (``make clkmux``)
              runt pulses of 0.3 ns                        per side
R7   serious  dclk reset during a core read: a new write   Busy level returned to the dclk side, whose  Bench run ``dclk_reset``
              is acknowledged and never performed          copy resets high
R8   serious  rst_n into the mux cuts a phase, or stops    Falling-edge reset synchronizer per side;    Clock-switch bench; bench run ``core_reset``
              both clocks so the core never leaves reset   core reset released after the restart
R9   serious  Widths counted in cycles stretch 5.6 times   Timers count ticks of 1/700 us from the      Bench run ``clock_switch``
              in low-current mode                          registered rate bit
R10  serious  Top-side request register: grant at edge 5  Plane request drives the profile address;   RTL assertion in the arbiter; bench run
              or 6                                         grant register at edge 3, plane at edge 4    ``arbiter`` at the ports
R11  serious  Second bus stage at the east end: dclk       Both bus stages in the west dclk zone        Flat timing script after the first tree (not
              insertion 3.4 to 3.6 ns                                                                   built yet); placed timing of bus outputs
R12  serious  Partition tree at 1.3 to 1.5 ns against a    Partition budget 1.5 ns; top balanced to the Flat timing script (not built yet)
              1.0 ns budget: flat skew 0.85 to 1.05 ns     partition's view; skew split 0.3/0.15/0.25
R13  minor    West-end register file: 3 mm links           Core units in the middle of the strip        Placed timing of the link paths
R14  minor    TopMetal2 parallel to the rails: no vias     Vertical TopMetal1 straps in the strip       Flow's supply check in CI; sign-off grid check
R15  minor    Rounded percentages fail an exact SDC in     Exact ratios 44.8% and 40.6% in the limits   Sign-off sdc check in func_lp
              func_lp by 4 ps
R16  minor    Verdict latency read as page time (261)      Slice interval reported; latency apart       Bench run ``workload`` FIGURE lines
R17  minor    Two planes granted one pump at different     A granted resource is shared only at the     Bench run ``arbiter``
              trims                                        same trim
R18  minor    Scan shift toggles pump and drive outputs    Outputs held at 0 while test_mode is 1       Bench run ``test_mode``; scan shift simulation
                                                                                                        (not built yet)
R19  minor    Budget written below the total wraps the     Signed headroom one bit wider; budget        Bench run ``arbiter``; RTL assertion
              headroom and grants anything                 changes applied as a delta
R20  minor    A push to a full queue looks successful      Per-ring free and drop counts                Bench run ``rings``
S1   serious  Mux enable flops balanced late with the      Mux flops kept out of tree balancing and     Constraints of func_fast and func_lp (gating
              core tree change inside the next high        placed beside their gates; each mode stops   checks timed); clock tree stage (not built
              phase and cut a pulse; case analysis left    the unused oscillator at its gate output     yet)
              the gating checks untimed
S2   serious  Asynchronous core reset with a running       Mux stops the clock first; core reset        Bench run ``core_reset``; clock-switch bench
              clock changes SRAM inputs near an edge and   asserted one oscillator cycle after the      (no clock edge near the reset)
              corrupts surviving contents                  output stopped
S3   serious  Short dclk reset in low-current mode: a      Flush level through the request depth and    Bench run ``dclk_reset``
              stale request is executed with the new       back before new requests
              request's data, queuing an operation twice
S4   serious  Core reset between the two halves of an      First-half flag cleared by reset and by each Bench run ``half_op``
              operation queues a half-reset operation      push; OPHI without it sets an error
S5   serious  The pump link carries no trim, so two planes Trim level added to the pump link, kept with Bench run ``arbiter`` (R17 case)
              at different loop voltages share a pump      the grant and compared for sharing
==== ======== ============================================ ============================================ ============================================
