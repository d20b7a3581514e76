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
*Array Operation Sequencer: Verification*. Flow runs are named by their
record.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - Op link registered at both ends: ops sent on a stale ready are lost or duplicated
     - One-cycle op_valid pushes with two credits per plane, returned by a pulse
     - Bench run ``spacing``
   * - R2
     - serious
     - Budget 100, three demands of 40 and one of 75: the 75 waits forever
     - Rotating priority with an urgent rule; a demand over the budget ends with an error
     - Bench run ``arbiter``; RTL assertion on the wait bound
   * - R3
     - serious
     - One result register per plane: slow reads mix two operations' results
     - Per-plane 18-word result buffer with a full flag; the next completion waits
     - Bench run ``readout``
   * - R4
     - serious
     - One queue: a long erase on plane 0 blocks the other planes
     - Four rings of 64, round-robin between planes
     - Bench run ``rings``
   * - R5
     - serious
     - Profile writes never land under traffic, or collide with a lookup
     - Demand kept per grant; profile writes take any cycle without a lookup
     - Bench run ``profile``; RTL assertion on the running total
   * - R6
     - serious
     - Unsynchronized select: both enables high, runt pulses of 0.3 ns
     - Cross-coupled mux, two falling-edge flops per side
     - Clock-switch bench (``make clkmux``)
   * - R7
     - serious
     - dclk reset during a core read: a new write is acknowledged and never performed
     - Busy level returned to the dclk side, whose copy resets high
     - Bench run ``dclk_reset``
   * - R8
     - serious
     - rst_n into the mux cuts a phase, or stops both clocks so the core never leaves reset
     - Falling-edge reset synchronizer per side; core reset released after the restart
     - Clock-switch bench; bench run ``reset``, ``reset_lp``
   * - R9
     - serious
     - Widths counted in cycles stretch 5.6 times in low-current mode
     - Timers count ticks of 1/700 us from the registered rate bit
     - Bench run ``switch``
   * - R10
     - serious
     - Top-side request register: grant at edge 5 or 6
     - Plane request drives the profile address; grant register at edge 3, plane at edge 4
     - RTL assertion in the arbiter; bench run ``arbiter`` at the ports
   * - R11
     - serious
     - Second bus stage at the east end: dclk insertion 3.4 to 3.6 ns
     - Both bus stages in the west dclk zone
     - Flat timing (``make flat-timing``): dclk insertion 0.887 ns at the slow corner against 2.7 ns (run 044_release_1_1); floorplan check of the dclk zone; placed timing of bus outputs
   * - R12
     - serious
     - Partition tree at 1.3 to 1.5 ns against a 1.0 ns budget: flat skew 0.85 to 1.05 ns
     - Partition budget 1.5 ns; top balanced to the partition's view; skew split 0.3/0.15/0.25
     - Flat timing over all 8,871 core sinks: skew 0.515 ns (slow) and 0.233 ns (fast) against 0.7 ns, and the partition's own tree 1.101 ns against its 1.5 ns budget (run 044_release_1_1)
   * - R13
     - minor
     - West-end register file: 3 mm links
     - Core units in the middle of the strip
     - Placed timing of the link paths
   * - R14
     - minor
     - TopMetal2 parallel to the rails: no vias
     - Vertical TopMetal1 straps in the strip
     - Flow's supply check in CI; sign-off grid check
   * - R15
     - minor
     - Rounded percentages fail an exact SDC in func_lp by 4 ps
     - Exact ratios 44.8% and 40.6% in the limits
     - Sign-off sdc check in func_lp
   * - R16
     - minor
     - Verdict latency read as page time (261)
     - Slice interval reported; latency apart
     - Bench run ``workload`` FIGURE lines
   * - R17
     - minor
     - Two planes granted one pump at different trims
     - A granted resource is shared only at the same trim
     - Bench run ``arbiter``
   * - R18
     - minor
     - Scan shift toggles pump and drive outputs
     - Outputs held at 0 while test_mode is 1
     - Bench run ``testmode``; scan shift simulation (``make scan-shift``), which fails on any array or pump output off 0 while shifting, on 4 and 8 chains (runs 015_scan_shift, 044_release_1_1)
   * - R19
     - minor
     - Budget written below the total wraps the headroom and grants anything
     - Signed headroom one bit wider; budget changes applied as a delta
     - Bench run ``arbiter``; RTL assertion
   * - R20
     - minor
     - A push to a full queue looks successful
     - Per-ring free and drop counts
     - Bench run ``rings``
   * - S1
     - serious
     - Mux enable flops balanced late with the core tree change inside the next high phase and cut a pulse; case analysis left the gating checks untimed
     - Mux flops kept out of tree balancing and placed beside their gates; each mode stops the unused oscillator at its gate output
     - Constraints of func_fast and func_lp (gating checks timed); the clock tree stage's mux checks (*Array Operation Sequencer: Clock Trees*, section 3.6; bad inputs in run 013_flat_timing_checks); gating slack +0.431 ns (slow) and +0.143 ns (fast) in flat timing (run 044_release_1_1)
   * - S2
     - serious
     - Asynchronous core reset with a running clock changes SRAM inputs near an edge and corrupts surviving contents
     - Mux stops the clock first; core reset asserted one oscillator cycle after the output stopped. The core reset synchronizer's output holds the release until the mux asserts the reset, so it never asserts at a clock edge
     - Bench run ``reset``, ``reset_lp``; clock-switch bench (no clock edge near the reset). Timing with clear arcs found the SRAM inputs changing after the next edge while the synchronizer still asserted at a clock edge, fixed in run 043_reset_assertion
   * - S3
     - serious
     - Short dclk reset in low-current mode: a stale request is executed with the new request's data, queuing an operation twice
     - Flush level through the request depth and back before new requests
     - Bench run ``dclk_reset``
   * - S4
     - serious
     - Core reset between the two halves of an operation queues a half-reset operation
     - First-half flag cleared by reset and by each push; OPHI without it sets an error
     - Bench run ``reset``, ``reset_lp``
   * - S5
     - serious
     - The pump link carries no trim, so two planes at different loop voltages share a pump
     - Trim level added to the pump link, kept with the grant and compared for sharing
     - Bench run ``arbiter`` (R17 case)

2. Later changes
================

The changes made to the plan after these findings were reviewed the same way:
the trim level on the pump link, the flush after a dclk reset, the ordered
core reset with its power-up window, the band of port buffers along the
north edge of the top, and the stopped unused oscillator in each functional
mode. The flush, the buffer band and the mux gating held up under the cases
worked. The review of the power-up window judged an RTL variant in which
each unit held its assertions off until its reset had acted; the testbench
now holds the design's assertions off until the first reset has been
released, which covers the same window. The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - L1
     - serious
     - A program phase needs a stepping program pump and a fixed-level shared regulator together; one trim per request gives the regulator the pump's level, and two planes at different loop counts cannot share it
     - Profile bits 47..40 name the phase's fixed-level resources, whose effective trim is 0; sharing compares effective trims per resource
     - Bench run ``arbiter`` (two planes at different trims share a fixed-level regulator, a read waits for it, and without the mask they take it in turn); bench run ``fixed_level`` (eight cases from the model at osc_lp, run 031_owed_tests); RTL assertions ``shared_trim`` and ``fixed_trim_zero``
   * - L2
     - minor
     - An urgent request refused only on trim holds back every other plane for the holder's whole pulse
     - No change: the urgent rule bounds waiting by grants, as R2 requires; the stall is stated in the interface's grant rules
     - None (stated behaviour)
   * - L3
     - serious
     - An ``rst_n`` pulse shorter than the mux sequence (about 25 ns at osc_fast, 120 ns at osc_lp) drops the pump outputs but resets nothing, and the pump registers then leave reset straight from the pin
     - Minimum ``rst_n`` low time of 240 ns stated in the interface and integration notes
     - Clock switch bench (run 033_noticed_items), where every pulse of 240 ns or more must end with the core in reset, and 32 pulses of 1 to 239 ns per seed are recorded but not judged. Bench runs ``reset``, ``reset_lp`` and ``testmode`` hold ``rst_n`` low for 300 ns
   * - L4
     - minor
     - A reset during a switch from osc_lp to osc_fast reaches the core after up to 40 ns, against the 30 ns stated for osc_fast
     - Bound restated: one more osc_lp cycle while CLKSTAT bit 2 is set. The core reset synchronizer loads ``rst_n`` into its first stage, so the core stays in reset until ``rst_n`` rises, also when a switch to osc_lp passes clock pulses after the fall, and a flip-flop after it holds the release until the mux asserts the reset
     - Clock switch bench, which resets 40 times during switches and judges the assertion delay and the release. Closed for the release order by run 034_reset_release. The assertion delay during a switch is derived from the layout, 42 ns to the core reset and 49 ns to ``drive`` at osc_fast, and judged by both benches (run 041_switch_bounds). The top-level run ``switch`` resets twice while a switch has stopped the core clock (run 038_reset_in_switch)
   * - L5
     - minor
     - From power-up until the first core reset the drive outputs show the registers' random state
     - Stated in the interface: ``drive`` is undefined until the first core reset has acted, while the pump outputs are already 0. Clearing ``drive`` from the pin would need a new partition port and is not done
     - Four-state simulation judges ``drive`` from 400 ns into the first reset

3. Clock mux handover (ECO 1)
=============================

ECO 1 replaces the enable logic of the oscillator mux after release 1.1
(*Array Operation Sequencer: Clock Trees*, section 3.1). Its plan was
reviewed before the RTL patch, with only the requirements, the
specification and the plan, by working the flop equations edge by edge at
the specified periods and at other period ratios: select changes at every
point of both stopped windows, bursts of changes, changes on a sampling
edge, resets before, during and after a switch with the select changed
inside and around them, scan shift with ``test_mode`` set and power-up from
a random state. The handshake kept the two second enables exclusive at every
ratio as long as ``rst_n`` stayed high. Every fault came from the reset
path, the core reset gate or the timing margins. The findings are listed
below, with the fix now in the patch and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - E1
     - serious
     - osc_lp selected, ``rst_n`` rises and the select goes back to osc_fast between the second and third osc_fast falling edges after the rise. osc_fast has handed the clock to osc_lp, which is still in its reset synchronizer, and cannot take it back before ``lp_en`` has risen: restart 167.6 to 171.5 ns against 160 ns
     - The osc_lp side's reset state (``lp_rst_sync``) is synchronized into the osc_fast side (``fast_ready_meta``, ``fast_ready_seen``), and ``fast_give`` is set only while it reads 1
     - Clock switch bench, sequence ``release_toggle`` (6 a seed, rst_n rising just after an osc_lp falling edge and the select back just after the second osc_fast falling edge), which fails on the reviewed plan's RTL on every case and passes on the patch (run 046_eco1_mux)
   * - E2
     - serious
     - Exclusion fails with a 240 ns reset when osc_lp is slow (T_lp 500 ns): a hand-over already in ``give_meta`` raises ``lp_en`` after osc_fast has left reset, both enables high for 9.9 ns, because the osc_lp side never sees the reset
     - The minimum width of ``rst_n`` is stated as the longest of 240 ns, six osc_lp periods and three osc_fast periods, which is 240 ns at the specified periods (*Array Operation Sequencer: Interfaces*, section 6.1)
     - Bench at random period ratios (``tests/clkmux_ratio_tb.sv``, 40 seeds, ratios 0.01 to 500, resets of that width), which judges the exclusion and fails on the release 1.1 mux in every seed (run 046_eco1_mux)
   * - E3
     - serious
     - In a switch to osc_fast, ``rst_n`` falls just after ``lp_en`` clears and the select returns to osc_lp 0.8 ns later. osc_fast hands the clock back in the two edges that its synchronizer takes to see the reset, osc_lp passes a pulse, and the core reset asserts 121.5 ns after the fall against 42 ns
     - ``fast_may_give``, cleared at once by ``rst_n`` and set through the osc_fast reset synchronizer, enables every new hand-over
     - Clock switch bench, sequence ``stop_edge_reset`` (6 a seed), which fails on the reviewed plan's RTL and passes on the patch; timed run of the routed cells, core reset within 42 ns during a switch (run 046_eco1_mux)
   * - E4
     - serious
     - ``lp_en`` high for one cycle falls on the same osc_lp edge as ``lp_quiet``, and the core reset gate ``fast_quiet & ~fast_en & lp_quiet & ~lp_en`` pulses for about 0.3 ns, 0.45 ns after an output edge
     - Every input of the gate changes alone: ``fast_quiet`` takes ``~fast_en & ~fast_en_next``, ``lp_quiet`` moves to the rising osc_lp edge, and the gate is ``fast_quiet & lp_quiet & ~lp_en``
     - Clock switch bench checks the core reset input for pulses of no width and that ``lp_quiet`` falls only with ``lp_en`` set; timed run of the routed cells, no core reset within 5.1 ns of a root edge (run 046_eco1_mux)
   * - E5
     - minor
     - The hand-back race (``fast_give`` withdrawn before the osc_lp rising edge after ``lp_en`` rises) has 3.7 ns of margin, which the 7.0 ns crossing budget or an osc_lp low phase of 15.2 ns would use up, and the restart after a toggle back becomes 167.5 ns
     - Both crossings of the race held to 1.5 ns by the ECO's constraints, which leaves about 2.4 ns; the osc_lp low phase needed (17 ns or more) is stated in the interface document
     - Sign-off's slack check of the ECO's constraints; clock switch bench, sequence ``give_toggle`` (select back just after the hand-over, 6 a seed); timed run of the routed cells (run 046_eco1_mux)
   * - E6
     - minor
     - The physical plan does not say how the rising-edge flip-flops are clocked, which the tree rules forbid on the oscillator nets; the osc_fast side grows past the tree stage's five flip-flops; ``lp_en_meta`` would name an osc_fast flip-flop; the flip-flop count of the plan is wrong
     - The rising-edge flip-flops take their oscillator through a clock buffer each (``u_buf_fast``, ``u_buf_lp``); every mux flip-flop is named after its side; the ECO stage checks the mux flip-flops' clocks, their distance from the gate and the oscillator nets' loads; the plan counts 10 new flip-flops and 2 buffers
     - ECO stage's mux checks; sign-off's clock, equivalence and frozen checks on the ECO (run 046_eco1_mux)
   * - E7
     - minor
     - At osc_lp the reset now takes about 2.5 to 3 periods when osc_fast runs, and the bench's worst-phase limit and the documents still say four periods
     - Bench limit set to 2.5 osc_lp periods, with the worst phase chosen so that it is reached; the interface, specification and clock tree documents restated; the 162 ns bound holds, and the osc_lp side's own synchronizer keeps it when osc_fast is stopped
     - Clock switch bench worst-phase resets; timed run of the routed cells (run 046_eco1_mux)

The review also noted, and the patch does not change, that a fall of
``rst_n`` within about 0.8 ns before an enable rises lets the core reset
input pulse for a time that depends on that distance. Release 1.1 shares
it. It is listed in the clock tree document, section 8.

4. The 160 MHz grade
====================

The plan of the 160 MHz grade (*Array Operation Sequencer: Specification*,
sections 7.1 and 7.2) was reviewed before its RTL and flow changes, with
only the requirements, the specification and the other plan documents, by
recomputing the budget table at 6.25 ns, working the time base cycle by
cycle at both rates and across a switch, and working a reset during a pulse
and during a switch, scan shift, the mux hand-back race and the outline.
The review stopped at five serious faults. The findings are listed below
with the fix now in the plan and what covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - G1
     - serious
     - The strip SRAM reads do not close with the figures given: the profile row's parts sum to -0.51 ns, removing the buffer and the skew leaves +0.04 ns before 0.13 ns of tree OCV, and moving the SRAM clock 0.58 ns earlier to reach +0.25 ns leaves the address path at -0.157 ns. Registers at the pin edge move the read's wire into the decision
     - The address, the read and the decision are budgeted as one chain over two cycles; the read registers are held over the SRAM's data pins through global placement, and the placer draws the decision logic to them; setup is repaired at placement. The SRAM clock may be moved earlier only by the address path's slack
     - Path classes at placement of run 050_grade_place: address +0.526, profile read +0.166, queue read +0.122, decision +0.162 ns; sign-off's slack check on the routed top
   * - G2
     - serious
     - Across a switch the time base is off by more than the 47.25 ticks stated: ``rate_lp`` reaches the engine one cycle after the top, the stopped clock counts nothing, and a hold that spans a switch to osc_fast ends up to 78.1 ns early, one that spans a switch to osc_lp up to 144.4 ns late (110.6 ns at the ramp timer)
     - The time base is kept, as in the 140 MHz grade. The bounds across a switch are derived from the edge sequence and stated once, and "never short" is stated for holds without a switch
     - The testbench's ``switch`` run, which judges every pulse that spans a switch against its switch tolerance of 273.7 ns
   * - G3
     - serious
     - The reset, restart and switch figures are those of 7.142 ns: four periods are 25.0 ns, so the core reset bound is 27 ns and not 31 ns, ``drive`` 34 ns and not 38 ns, the restart after reset 23 ns and not 33 ns, and the timed bench judges pulses against 3.571 ns
     - Every bound derived again at 6.25 ns in the interface and clock tree documents (27, 162, 42 ns to the core reset; 34, 169, 49 ns to ``drive``; restart 23 and 181 ns), and the benches judge them
     - Clock switch bench at 6.25 ns, ``make drive-bounds`` on the testbench's figures, and the timed run of the routed mux cells at both corners (runs 052_grade_signoff and 054_release_2_0, whose record gives the figures)
   * - G4
     - serious
     - The constraints document still works every budget at 7.142 ns and names a 7.0 ns crossing bound, against the 6.0 ns of the requirement; the pump request's 80% no longer adds up with the document's own figures
     - The SDCs set 6.25 ns and 6.0 ns; the constraints document derives every budget again at 6.25 ns, the pump request's share from the measured paths of both levels
     - Sign-off's constrained, exceptions and slack checks; path classes of both levels (runs 049_grade_plan, 050_grade_place)
   * - G5
     - serious
     - The floorplan stage sizes the core for 52% and rounds up to whole rows, so a netlist 0.21% larger gives 170 rows and an outline 3.78 um taller, and the grade no longer drops into the place of release 1.2
     - Both levels take the release 1.2 outline as a setting; the floorplan check holds it exactly and records the utilization
     - Floorplan check in CI; the hand-off's comparison of both releases' abstracts and pin orders
   * - G6
     - minor
     - Tree OCV between the top and a partition is charged at 0.13 ns, but the root splits at the test mux, so the unshared branches of 0.5 to 2.8 ns cost about 0.24 ns
     - 0.24 ns stated for paths between the levels and 0.13 ns for paths inside one
     - Sign-off's slack check, which times every path with the derates
   * - G7
     - minor
     - The top-to-plane row gives 39.8% of the period over 3.2 mm, while the link budget gives the top 60.2%
     - The row states the top's 60.2% (3.76 ns) over up to about 3 mm
     - Path classes (top to plane links)
   * - G8
     - minor
     - The error bound of a hold leaves out the shortest hold: a WAIT of one tick is held 6 cycles, 37.5 ns at osc_fast
     - The bound is stated as at least W ticks, and at most the longer of W ticks plus one cycle and the shortest hold
     - The testbench's ``spacing`` run, which judges the shortest holds and the WAIT holds
   * - G9
     - minor
     - osc_fast's low phase reaches the root 0.091 ns short of half the period, under the 3.125 ns promised for pulses
     - Not changed: the specification states no duty cycle for the oscillators, and the pulses that the mux shapes are judged. Listed as open
     - Timed run of the routed mux cells records the oscillators' phases at the root
   * - G10
     - minor
     - The plan does not take up the ``dclk_reset`` failure seen with an integer time base at 5.714 ns, a 5-cycle hold under the 6-cycle minimum
     - Diagnosed after the time base change: the engine kept its six core cycles, and the bench counted a spacing that began inside its own switch window on the oscillator it expected. It passes at 6.25 ns and fails at 5.50 to 5.85 ns, with any time base. The bench is locked, so the weakness is listed as open
     - Run 053_dclk_reset; ``dclk_reset`` in sign-off's bench at 6.25 ns; ``make spare-clock``, which counts the spacings on the core clock

5. The power recovery of release 2.1
====================================

The plan of release 2.1 (*Array Operation Sequencer: Specification*,
section 12) was reviewed before its layout, with only the requirements, the
specification, the interface and the clock documents, by working a pass of
the fail-bit counter with single and back-to-back slices, a start during a
pass, a page's last unit, configuration writes and reads, a core reset in
mid-pass, scan shift and capture, the low-current rate, the enable paths at
both corners, the tree budget and the estimates. It found no serious
fault. The findings are listed below with the fix now in the plan and what
covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 8 30 30 27

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - P1
     - minor
     - 1,440 flip-flops clocked every cycle at 6.6 uW each would take 9.5 mW, more than the 6.16 mW of all flip-flops, so the per-flop figure or the count is wrong and the saving may be overstated by 1.6 times
     - The count was wrong: 808 flip-flops are clocked every cycle and take 5.33 mW, 6.6 uW each in sign-off's per-instance figures. Each group's saving is its own per-instance power times the closed share of its gate
     - Run 055_power_breakdown, which adds the parts up to sign-off's figure; sign-off's power check on the routed partition
   * - P2
     - minor
     - At placement the clocks are ideal, so the flow's power figure has no tree and reads low whether or not the estimate is right
     - The placed estimate is judged against the same analysis of release 2.0's placed database with the same activity; the goals are judged by sign-off on the routed database
     - Run 056_power_estimate (calibration on release 2.0's placement); sign-off's power check
   * - P3
     - minor
     - The counter's first two stages span all eight lanes, so their gates lead the registers by most of the tree, not one level; the partition's insertion grows and the top must balance to new views
     - The lead and the gate's delay are stated; the top is laid out again on the views of release 2.1 and its own power measured again
     - Tree stage figures of the partition (insertion against the 1.5 ns budget); flat timing with the tree targets in both rates; sign-off's slack check on both levels
   * - P4
     - minor
     - Two reasons for leaving candidates out are unsound: a clock gate takes one enable, not one in front of 34 bits, and the pump arbiter's registers could take a coarse enable from pending requests
     - Both reasons restated: the candidates are left out because the goals are met without them
     - No test: the candidates are not built
   * - P5
     - minor
     - Removing about 440 hold muxes at the fixed outline lowers the starting utilization below the 52% that sized the outline, and the plan does not say how it is judged
     - The expected figure (about 51.6%) is stated, and the floorplan check holds the utilization at no more than 53% of the fixed outline
     - Floorplan check in CI and on the final layout

