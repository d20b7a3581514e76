.. ==========================================================================
.. specification.rst : sequencer specification and plan
.. ==========================================================================

========================================
Array Operation Sequencer: Specification
========================================

1. The design
=============

The sequencer controls the four planes of a NAND flash die. It takes
operations from the I/O block over a register port, queues them in one ring
per plane, dispatches each to its plane, grants the shared charge pumps and
regulators by current and ramp demand, and counts fail bits during verify. It
is built in IHP SG13G2 and runs at 160 MHz (6.25 ns) on the fast oscillator,
or at 25 MHz on the low-current oscillator when the package current is capped.
This is the 160 MHz grade, release 2.1, which cuts release 2.0's power at
the workload by gating the partition's idle registers (section 12).
Releases 1.0 to 1.2 are the 140 MHz grade (7.142 ns) of the same function, with the same outline, pins and pin
order, so that either grade drops into the same place on the die.

The block has two levels. ``seq_plane`` holds one plane's microcoded engine
and fail-bit counter, and is hardened once and placed four times as
``u_plane0`` to ``u_plane3``. ``seq_top`` holds the register port, the
operation queue and dispatcher, the pump arbiter, the clock mux, the reset
synchronizers and the pass-through bus pipeline.

Every port, register, format and outcome that verification needs is given in
*Array Operation Sequencer: Interfaces*. This document gives the structure,
clocking, resets, floorplan and budgets.

2. Units
========

The units are listed below with their level and memories. Every SRAM, clock
gate, clock mux cell and synchronizer is instantiated through a wrapper.

============== ====== ===================== ===================================================
Module         Level  Memory                Function
============== ====== ===================== ===================================================
seq_engine     plane  256x32 microcode,     Steps read, incremental-step program with verify
                      256x16 trim           and erase with verify; drives 96 outputs
seq_fbc        plane  none                  Counts a 512-bit slice per cycle in FBC_LANES lanes
                                            of 64 bits, keeps 16 sector totals
seq_plane_if   plane  none                  Registers every partition port; op, status, pump
                                            and configuration links; result buffer
seq_regport    top    none                  Four-phase port on dclk, register file and load
                                            windows in the core domain
seq_opq        top    256x32                Four rings of 64 operations
seq_dispatch   top    none                  Ring heads to planes, round-robin, two credits each
seq_pumparb    top    256x48 profile        Grants pumps and regulators under the budget
seq_clkmux     top    none                  Glitch-free selection of osc_fast or osc_lp
seq_buspipe    top    none                  Two dclk stages on the 72-bit pass-through bus
============== ====== ===================== ===================================================

The sizing parameter ``FBC_LANES`` is set in ``seq_pkg`` and never overridden
at an instance, because the partition is hardened. It is 8, so a page of
256 slices verifies in 256 cycles. The value 4 halves the counter and
doubles the page time to 512 cycles.

The block was estimated at about 76,000 placed cells, with 16,000 in each
partition and 12,000 of the top's own. The layouts of release 2.1 (run
059_power_layout) hold 10,739 placed cells in the partition and 19,949 in
the top, about 62,900 with four partitions, against 11,044 and 19,845 in
release 2.0 and 10,983 and 18,300 in release 1.1. The design is neither padded nor cut to meet the
estimate. The top exceeds its share because of its antenna diodes, repair
buffers and port buffers. The placed cells of both levels are listed below
by class, as ``flow/cell_classes.py`` counts them in the final DEFs (the
method of run 033_noticed_items). Fill cells, macros and partitions are not
counted.

======================== ========= =======
Class                    seq_plane seq_top
======================== ========= =======
Logic                    5,340     3,317
Logic remapped by repair 7         2,479
Tie cells                174       269
Flip-flops               1,952     1,311
Clock tree               730       356
Repair buffers           1,184     4,264
Port buffers             752       2,753
Antenna diodes           600       5,200
Placed cells             10,739    19,949
======================== ========= =======

3. Memories
===========

All ten SRAMs are the kit's single-port macros with a one-cycle read. The read
access is about 5.3 ns at the slow corner, so every SRAM output goes straight
into a flip-flop, and logic that uses the word runs in the next cycle. The
inputs need about 0.85 ns of hold at the fast corner, so hold buffers on SRAM
inputs are expected. A_DLY is tied high and the BIST inputs are tied off.

================================== ===== ============ ============================
Macro                              Count Size (um)    Use
================================== ===== ============ ============================
RM_IHPSG13_1P_256x32_c2_bm_bist    4     416.6x118.8  Microcode, one per plane
RM_IHPSG13_1P_256x16_c2_bm_bist    4     236.8x118.8  Trim, one per plane
RM_IHPSG13_1P_256x32_c2_bm_bist    1     416.6x118.8  Operation queue
RM_IHPSG13_1P_256x48_c2_bm_bist    1     596.5x118.8  Pump profile
================================== ===== ============ ============================

4. Clocks and modes
===================

4.1 Clocks
----------

The clocks are listed below. Port names equal SDC clock names. The partition's
clock port is ``clk`` and its SDC clock is ``core_clk``.

========= ====== ===================== =============== ===============
Clock     Edge   Frequency             Setup uncert.   Hold uncert.
========= ====== ===================== =============== ===============
osc_fast  south  160 MHz               0.2 ns          0.05 ns
osc_lp    south  25 MHz, asynchronous  1.0 ns          0.05 ns
dclk      west   100 MHz, asynchronous 0.3 ns          0.05 ns
scan_clk  south  25 MHz, shift only    1.0 ns          0.05 ns
========= ====== ===================== =============== ===============

Both oscillators are timed at a duty cycle of 50% and may run at 45 to 55%
(*Array Operation Sequencer: Clock Trees*, section 8).

osc_fast and osc_lp meet in ``seq_clkmux``. The osc_fast side alone decides
which side may run and hands the clock to osc_lp by a four-phase handshake
(ECO 1, section 11). It synchronizes the select, the osc_lp enable and the
osc_lp side's reset state, each through a first stage on the falling edge
and a second on the rising edge. It raises ``fast_give`` only with its own
enable off, the osc_lp enable seen off and osc_lp out of reset, and
withdraws it, outside reset, only after it has seen the osc_lp enable set.
The osc_lp side takes ``fast_give`` on its rising edge and loads its enable
on the next falling edge. osc_fast starts again only once the osc_lp enable
is seen off after the withdrawal. The two enables are therefore never set
together, for any ratio of the two periods, and each changes only on the
falling edge of its own oscillator. The output is the OR of each oscillator
ANDed with its enable, built from kit cells behind wrappers so that
synthesis keeps the structure, and it changes only while both clocks are
low. A switch takes at most about 95 ns and a switch that the select
reverses before it completes about 127 ns, inside four osc_lp cycles (160
ns). Behind the mux a test mux selects scan_clk when ``test_mode`` is 1,
and its output is the root of the core tree. dclk has its own test mux at
the west edge.

The mux flip-flops are clocked by the raw oscillators, are not scanned and
are kept out of tree balancing. They are placed beside their gates. A
late-balanced enable flop would change its enable inside the next high phase
of its gate and cut a pulse, which no functional mode would time if the
enables were held by case analysis. Each functional mode therefore selects
its rate by stopping the unused oscillator at the output of its AND gate, and
the clock-gating checks on both AND gates stay timed.

Widths and waits are programmed in ticks of 1/700 us. The engine's timers
and the arbiter's ramp timer count them in eighths of a tick (1/5600 us), so
that both clocks advance the time base by a whole number each cycle: 35 per
osc_fast cycle of 6.25 ns and 224 per osc_lp cycle of 40 ns, chosen by the
registered rate bit ``rate_lp``. Section 7.2 derives it. A width held in trim
keeps its duration across a switch.

4.2 Modes
---------

Three modes are timed on one routed database. Their names are used in every
SDC and sign-off configuration.

========== =========================== ====================================== ===============================
Mode       Core clock                  Held                                   Port delays
========== =========================== ====================================== ===============================
func_fast  osc_fast through the mux    test_mode 0, scan_en 0, osc_lp stopped as specified
func_lp    osc_lp through the mux      test_mode 0, scan_en 0, osc_fast       north and south scaled to 40 ns
                                       stopped
scan_shift scan_clk on both trees      test_mode 1, scan_en 1                 scan ports only
========== =========================== ====================================== ===============================

Asynchronous clock groups are not used. Every crossing keeps a
``set_max_delay -ignore_clock_latency`` of at most 6.0 ns with a false hold
path. The crossings are the register port (dclk to core and back, a
four-phase level handshake with held data, and the flush level of Section
5.2), the mux select, the hand-over between the mux sides (the osc_lp
enable, the osc_lp side's reset state and ``fast_give``), the rate bit, and
the two reset inputs. The two crossings of the mux hand-over are held to
1.5 ns (section 11).

5. Resets
=========

5.1 Core reset
--------------

``rst_n`` resets the core domain, the clock mux and every plane. An
asynchronous reset that reached the core registers while the clock still ran
could change an SRAM's address, data or enable inside its setup or hold window
and corrupt a word that is promised to survive. The reset is therefore
ordered:

1. ``rst_n`` clears the pump output registers at once.
2. Each side of the clock mux sees ``rst_n`` through its own two-flop
   falling-edge synchronizer and drops its enable, so the output stops low and
   no phase is cut. The osc_fast side also withdraws ``fast_give`` and starts
   no new hand-over from the fall of ``rst_n`` on, so a running osc_lp side
   stops at its next falling edge but one.
3. A *quiet* flag on each side is set once its enable has fallen, by when the
   last pulse has left a tree of 5.1 ns: one full cycle later on osc_fast
   and half a cycle later on osc_lp, at its rising edge. A side that was
   already off is already quiet. Each input of the gate that combines the
   flags changes alone, so its output has no glitch.
4. With ``rst_n`` low and both sides quiet, the core reset is asserted
   asynchronously. No clock edge reaches the core while it asserts.

Release runs the other way. ``rst_n`` rising releases the core reset's
asynchronous input at once while the clock is still stopped. The mux enables
the selected oscillator once its side has left reset, and the core reset
synchronizer, clocked by the mux output, releases three core cycles later.
Each plane resynchronizes the core reset at its own port and releases two
cycles after that. The first stage of the core reset synchronizer loads
``rst_n`` itself, so the core leaves reset only after ``rst_n`` has risen,
even where a switch to osc_lp passes clock pulses after the fall. A
flip-flop after its second stage holds the release until the mux asserts
the reset again, so that a fall of ``rst_n`` never asserts the core reset at
a clock edge.

A register access in progress at the core reset must take effect once.
Each access carries a tag bit, held in dclk with its address and data,
which alternates from one access to the next. The core copies the tag in
a register without reset at the edge at which the access takes effect
(*Array Operation Sequencer: Interfaces*, section 6.1). For a plane commit
the register file counts that edge as the third after the request leaves
for the planes, where the partitions' SRAMs take the word, and for a
profile commit it takes the arbiter's write strobe. All that an access
changes before that edge is cleared by the core reset.
The dclk side still holds the request after the reset, and the core
acknowledges a request whose tag it holds without performing it again.

The oscillator that runs must keep running for the four cycles of this
sequence. The drive outputs reach 0 after the plane's reset, within the
bounds of *Array Operation Sequencer: Interfaces*, section 6.1.

5.2 dclk reset
--------------

``dclk_rst_n`` resets the register port's dclk side and the bus control bits.
A reset shorter than the synchronizer depth could leave a request in the
core's first synchronizer stage, which the core would act on after the dclk
side had seen busy low and raised a new request. The dclk side therefore
starts a flush when its reset ends: a level that crosses through the same
synchronizer depth as the request and is echoed back. New requests are
accepted only once the echo has risen, the flush has been withdrawn, the echo
has fallen and the core's busy level reads 0. A request already seen by the
core completes once with the held data and its result is discarded. The
dclk reset clears the held tag, so the core echoes the flush only once it
has no access in progress, and copies the cleared tag as the last one that
took effect at the same edge. No access still running can then copy an
older tag after it.

5.3 Half operations
-------------------

An operation is written as two register writes. The first half is kept with a
flag that a core reset and every push clear. A second half without the flag
pushes nothing and sets an error bit, so a core reset between the halves
never queues an operation built from a reset value.

6. Pump arbitration
===================

The arbiter reads a phase's demand, resources and ramp time from the profile
SRAM, and grants at most one request per cycle under the rules of the
interface document. The grant path is pipelined as follows, with edge 0 the
edge at which the plane's request flip-flop rises.

====== ====================================================================
Edge   Action
====== ====================================================================
0      Plane request rises; a rotating four-way select drives the SRAM address
1      Profile SRAM captures the address
2      Profile word registered, straight from the SRAM output
3      One-cycle decision writes the grant register
4      The plane's grant flip-flop captures it
====== ====================================================================

The decision compares each pending demand with a registered signed headroom,
one bit wider than the budget, checks ramp overlap and resource sharing,
selects by rotating priority with an urgent rule that bounds every wait, and
updates the headroom with one subtraction after the select. Releases and
budget writes are applied as deltas one cycle later. The pump link carries
the trim level that the phase needs, because incremental-step program raises
it every loop and two planes in the same phase can need different levels.
The arbiter keeps it with the grant, compares it for sharing and drives
``pump_trim`` from it.

7. Timing plan
==============

The pipeline is set by the paths below.

================== ==================================================================
Path               Plan
================== ==================================================================
SRAM read          Address registered, SRAM, output flip-flop, logic in the next cycle
Pump grant         Section 6
Lane counting      Pipelined 64-bit adder tree per lane, lane sum, sector accumulate
Top to plane links Registered at the plane's pins and at the top's logic, up to about
                   1.8 mm of wire in one cycle
Bus pipeline       Both stages at the west edge; the run to the east ports has about
                   5 ns of the 10 ns period
================== ==================================================================

Port budgets of both levels, their derivation and the drivers and loads of
every port are given in *Array Operation Sequencer: Constraints*. Long paths
are fixed in the RTL until placed slack at the slow corner, with scan
flip-flops, clock gates, OCV and uncertainty, is within about 5% of the
period.

7.1 Budgets at 6.25 ns
----------------------

The grade keeps the outline, the pins, the floorplan, the cycle counts at the
ports and the pipeline of the 140 MHz grade. Its budgets were set from the
routed layouts of release 1.2, timed again with the 6.25 ns constraints at
the slow corner with 5% OCV, 0.2 ns of setup uncertainty and the extracted
wires (run 049_grade_plan). The port budgets are fractions of the period, so
every port path keeps its share. The worst path of each class on that layout
is listed below with the budget of the grade and the fix planned for it.

========================== =========== ============ ==================================================
Path class                 Level       1.2 layout   Budget and fix at 6.25 ns
                                       at 6.25 ns
========================== =========== ============ ==================================================
Profile SRAM read          top         -0.301 ns    Clock to data out 5.62 ns with OCV at the 1.2
                                                    load, 0.39 ns setup at a 0.25 ns slew, 0.31 ns of
                                                    buffer between, and the SRAM clocked 0.24 ns after
                                                    its capture registers: 6.25 - 0.2 - 5.62 - 0.31 -
                                                    0.39 - 0.24 + 0.22 of common path = -0.30 ns. With
                                                    the registers at the pin edge (5.30 ns at a 5 fF
                                                    load with OCV, 0.30 ns setup) the read has +0.53
                                                    ns before skew. Address, read and decision are
                                                    budgeted as one chain of two cycles, below
Queue SRAM read            top         -0.250 ns    Clocked 0.37 ns after its capture registers.
                                                    Registers at the pin edge, as the profile SRAM
Profile SRAM address       top         +0.423 ns    Plane request through the rotating select, first
                                                    link of the chain
Pump decision              top         +0.246 ns    One cycle from the profile word to the grant
                                                    register, last link of the chain; registers at
                                                    the pin edge move the read's wire into it
Top to plane links         top         -0.157 ns    60.2% of the period (3.76 ns) for the top's side,
                                                    up to about 3 mm to four planes. Repair with
                                                    buffers sized for the distance; hold delay only
                                                    on the branch to the pin that needs it, never on
                                                    the shared trunk
Plane to top links         top         +0.409 ns    Placement only
Array, pump, register and  top         +0.664 ns    Fractions of the period or fixed budgets in ns;
bus ports                              or more      placement only
Crossings, 6.0 ns          top         +3.6 ns      No change
Mux hand-back, 1.5 ns      top         +0.797 ns    No change; mux flip-flops beside their gates
Microcode SRAM read        partition   +0.252 ns    Capture registers at the pin edge, as now
Trim SRAM read             partition   +0.385 ns    As the microcode SRAM
Engine decode              partition   +1.049 ns    No change
Lane counting and sector   partition   +0.998 ns    No change
totals
Pump link outputs (80%)    partition   +0.395 ns    No change
Array ports                partition   +1.998 ns    No change
Core reset from the pin,   top         +2.789 ns    No change
6.0 ns                     partition   +5.588 ns
Reset recovery from the    top         +1.00 ns     No change
synchronizers              partition   +1.96 ns
========================== =========== ============ ==================================================

Clock tree OCV is charged on the branches that launch and capture do not
share. The core root splits at the test mux into the partition trunk and
the top trunk, so a path between the top and a partition shares nothing
below the root: branches of 0.5 to 2.8 ns on each side cost up to about
0.24 ns at 5%. A path inside one level shares its trunk, and its branches
of about 1.3 ns cost about 0.13 ns. The figures above hold both, since they
are timed with the derates on the 1.2 trees.

The profile SRAM's address, read and the pump decision form one chain over
two cycles, from the plane's request at edge 0 to the grant register at
edge 3 (section 6). Its register at the pin edge takes the read's wire off
the SRAM and puts it on the decision, and the SRAM's clock pin may be
moved earlier than its capture registers by the tree stage, taking slack
from the address and giving it to the read. The chain closes when the sum
of the three slacks is positive and each is at least zero after the move.
At placement of run 050_grade_place, with the registers at the pin edge
and ideal clocks, the three read +0.955 (address), -0.248 (read) and
+0.163 ns (decision), so the SRAM clock is moved about 0.4 ns earlier than
its capture registers. The queue SRAM's read (-0.188 ns) and its address
path are handled the same way.
Placement is judged with the same constraints. The grade goes on to the
clock tree only when placed slack at the slow corner, with scan flip-flops,
clock gates, OCV and uncertainty in, is within 5% of the period (-0.31 ns),
and each class above is worked at its cause: RTL, floorplan, placement or
the clock tree, in that order of preference.

7.2 Time base
-------------

Widths and waits are given in ticks of 1/700 us, as in the 140 MHz grade. A
cycle of 6.25 ns is 4.375 ticks, so a whole number of ticks a cycle cannot be
exact, and the 140 MHz value of 5 would shorten every width by 12.5%. The
timers therefore count eighths of a tick:

================= =========== ================== ===========================
Clock             Period      Ticks a cycle      Eighths a cycle
================= =========== ================== ===========================
osc_fast, 160 MHz 6.25 ns     4.375              35
osc_lp, 25 MHz    40 ns       28                 224
osc_fast, 140 MHz 7.142 ns    5                  40
================= =========== ================== ===========================

A programmed width or wait of W ticks is loaded as 8W eighths, a shift by
three bits, and each cycle takes the eighths of the clock that ran it. The
timer ends at the first core edge at which the eighths counted since the
start reach 8W, as the tick count did before. Without a switch a hold is
therefore never shorter than W ticks, and at most the longer of W ticks plus
one core cycle (6.25 ns at osc_fast, 40 ns at osc_lp) and the shortest hold
of the interface document (6 cycles with an immediate count, 10 from trim).

Across a switch the error is larger, as it was in the 140 MHz grade. The
clock stops for the switch, and each cycle is counted at the rate that
``rate_lp`` gives, which follows the mux through the rate synchronizer and
reaches the engine one cycle later through the partition's input register.
The bounds across a switch are worked edge by edge from the mux sequence
and stated in *Array Operation Sequencer: Interfaces*, section 9.

The programming model is unchanged: the register map, the microcode and
trim formats and every value in ticks stay as they are. The counters grow
by three bits (the engine's elapsed count and wait target, and the
arbiter's ramp timer), and the eighths a cycle are a constant of
``seq_pkg``.

8. Floorplan
============

The outline is a rectangle of about 3:1, long east to west. The four
partitions sit in a row along the north edge, plane p under its own plane of
the array, with 20 um channels between them. A strip south of them holds the
top's logic, its two SRAMs, the bus pipeline, the clock spine and the links.
Each partition's core is sized so that standard cells and macros fill 52% of
it at the start of placement. The derived sizes are given in *Array Operation
Sequencer: Floorplan*.

Inside a partition the sense flip-flops line the north edge in lane order and
each lane's counter lies under its 64 pins. The 96 drive pins sit in the
middle of the north edge between lanes 3 and 4. The microcode SRAM sits in the
south-west corner and the trim SRAM in the south-east corner, both flipped so
that their pin edge faces north into the logic. The link, clock and scan pins
sit on the south edge between them.

In the strip, the dclk zone at the west end holds the register port's dclk
side, both bus stages and the dclk test mux, so the dclk tree stays small. The
bus runs east along the strip with no further register and never crosses a
partition. The core-domain units sit in the middle of the strip, where every
partition's link pins are within about 1.8 mm. The register file is held in
a zone over the queue SRAM. The strip SRAMs sit one row above the south edge
of the core, either side of the south pin gap, with their pin edge facing
north.

Partitions route signals on Metal1 to Metal5 and carry their grid on Metal5
and TopMetal1, with Metal5 stripes across every SRAM's Metal4 supply pins. The
top routes signals up to TopMetal1, and TopMetal2 carries its power, joined to
the rows by vertical TopMetal1 straps in the strip. The static drop limit of
3% per rail is shared as 2.0% inside the partition and 1.0% at the top.

9. Clock trees
==============

The core tree starts at the osc_fast port, passes the mux and the test mux,
and runs as a balanced spine along the strip with one tap to each partition's
``clk`` pin at the middle of its south edge. Its insertion is at most 5.1 ns
and its skew at most 0.7 ns over every register and SRAM of all four
partitions and the top, in both rate modes. The budget is split as below.

========================================= =========
Part                                      Budget
========================================= =========
Partition's own tree, insertion           1.5 ns
Skew inside a partition                   0.3 ns
Skew between partition pins and top sinks 0.15 ns
OCV                                       0.25 ns
========================================= =========

The top balances its own registers and SRAMs to the partition pin arrival plus
the partition's latency from its timing view at each corner. The dclk tree
stays in the west zone, with at most 2.7 ns of insertion and 0.6 ns of skew.

10. Test
========

Every register is scanned except the clock mux's own flip-flops, which lie
upstream of the test mux. Each partition has four chains and the top eight.
Chains 0 to 3 pass through one chain of every plane in turn, chains 4 to 6
hold the top's core registers and chain 7 its dclk registers. No chain mixes
clock domains or ends on a synchronizer's first stage. Clock gates are the
kit's integrated gates, open in shift. While ``test_mode`` is 1 the pump and
drive outputs are 0, so shifting never reaches the pumps or the array.

11. Changes after release
=========================

A release is frozen: its RTL, scripts, constraints and sign-off
configuration stay as they are, so that ``make`` rebuilds its database
from the release's commit. A later change to the function of a release is
made either as a new layout of the changed level from the changed sources,
or as an ECO on the release's database. In an ECO, every RTL or test change is a patch in
``eco/NAME/``, which ``make ECO=NAME`` applies in order to a copy of the
sources, and the ECO is a scripted stage of the flow on the routed
database. It synthesizes the patched RTL, brings the changed registers'
fan-in cones into the database with the registers' names, places the new
cells beside the logic they replace with every other cell locked, redraws
only the nets whose pins change and writes the final database, GDS and
views. The ECO has its own sign-off configuration, ``signoff/NAME.toml``,
with the level's limits, the resynthesized netlist as its synthesis
netlist and a ``[frozen]`` table whose start is the routed release. Its
goals bound the cells added, removed, moved and resized and the nets
redrawn, and its timing keeps the level's hand-off margins.

The ECOs made so far are listed below.

====== ======= ================================================ ============
ECO    Level   Change                                           Release
====== ======= ================================================ ============
ECO 1  top     The clock mux hands the clock to osc_lp by a     1.2
               handshake, so its two enables are never set
               together
====== ======= ================================================ ============

Release 2.0 starts from the function of release 1.2. ECO 1's RTL and test
patches are part of its sources, and the constraints that ECO 1 added are
part of the top's SDC: the two crossings of the hand-back race held to
1.5 ns, and the osc_lp quiet flag's clear path out of the removal check in
func_lp, each with its reason.

After release 2.1 the register port was changed so that an access in
progress at a core reset takes effect once (section 5.1). The top was laid
out anew from the changed sources, because its layout closes in minutes
from the sources, and the partition's layout did not change. The ECO stage
(``eco/eco.mk``, ``flow/eco.tcl``, ``flow/eco_cone.py`` and
``flow/eco_compare.py``) is therefore no longer part of the build or of
CI. It is kept in the tree and runs at commit 2d4a02b, on release 2.1's
routed top.

12. Power at the workload
=========================

12.1 Where the power goes
-------------------------

Power is measured at the typical corner on the testbench's workload, with
the final netlist and its extracted parasitics. Release 2.0 reads 9.23 mW a
partition and 49.7 mW at the top with its four partitions (run
054_release_2_0). Its per-instance figures are grouped below by kind.

==================================== ========= ==============
Kind                                 seq_plane seq_top (own)
==================================== ========= ==============
Flip-flops, clock pins included      6.16 mW   7.09 mW
Clock tree buffers and their wires   2.61 mW   3.77 mW
Repair buffers                       0.01 mW   1.40 mW
SRAMs                                0.24 mW   0.13 mW
Clock gates                          0.10 mW   0.03 mW
Logic, port buffers and the rest     0.10 mW   0.41 mW
Total                                9.23 mW   12.83 mW
==================================== ========= ==============

Two thirds of the partition's power is in its flip-flops, and most of that
is drawn by their clock pins. In the workload, 808 of the partition's 1,952
flip-flops are clocked every cycle. They take 5.33 mW together, 6.6 uW
each at 160 MHz whatever their data does, while one behind a closed clock
gate takes almost nothing. Many of them hold their value for hundreds of
cycles. The tree's leaf buffers that feed them toggle every cycle too.

12.2 Clock gates of release 2.1
-------------------------------

Release 2.1 gates the partition's largest groups of registers that the
workload leaves idle. Each gate is a ``seq_clkgate`` instance, whose
``scan_en`` opens it in shift, so that the gated registers stay on their
chains. The enable of each gate is a register output or a few gates from
registers, so that it settles early in the cycle. A gated register keeps
its asynchronous reset, and its D input loses the hold mux that the enable
replaces. The registers behind each gate and the enable's duty in the
workload are listed below. The saving of each group is its flip-flops'
power in release 2.0's per-instance figures, times the share of cycles in
which its gate is closed.

===================== ========================== ====== ================================== ====== ========
Gate                  Registers                  Flops  Enable                             Duty   Saving
===================== ========================== ====== ================================== ====== ========
u_fbc stage 1         group_count_q              160    pass_valid_q                       21%    0.87 mW
u_fbc stage 2         lane_count_q               56     valid1_q                           21%    0.30 mW
u_fbc stage 3         pass_count_q               10     valid2_q                           21%    0.05 mW
u_fbc accumulate      unit_q, first_unit_q,      27     start_q or valid3_q                21%    0.14 mW
                      accumulator_q, sector_q
u_engine product      product_sum_q,             48     operand_stage_q[1], or             0.9%   0.32 mW
                      product_carry_q                   operand_stage_q[2] of a pair
u_engine level        base_q, level_*_q          59     base arrival                       0.9%   0.37 mW
u_engine microcode    microcode_wdata_q          32     microcode write                    0.3%   0.21 mW
write data
u_engine trim write   trim_wdata_q               16     trim write                         0.1%   0.11 mW
data
u_if read data        cfg_rdata_q                32     stage_valid_q[2]                   1.2%   0.21 mW
===================== ========================== ====== ================================== ====== ========

The flip-flops save about 2.6 mW. The leaf buffers behind the new gates,
about a fifth of the partition's leaves, save roughly 0.3 mW more, and the
nine gates add about 0.03 mW. The partition is then estimated at 6.4 mW,
and the top at 12.8 + 4 x 6.4 = 38.4 mW, against 8.30 mW and 44.7 mW. Before
the trees are built the clocks are ideal, so the flow's power analysis at
placement is judged against the same analysis of release 2.0's placed
database, with the same activity, and the goals are judged on the routed
database by sign-off. Should sign-off read more than estimated, the port
registers of section 12.3 are the reserve.

A gate sits near the root of the subtree that it feeds. The fail-bit
counter's first two stages span all eight lanes, so their gates lead their
registers by most of the partition's tree, about 0.7 ns at the slow corner,
and the gate adds its own delay of about 0.3 ns to those branches. Every
enable path still keeps about 4 ns of the 6.25 ns period, so the gates
cost no setup slack. Removing the hold muxes shortens the D paths of the
gated registers. The tree builder balances each gated branch against the
free ones, so that the partition's insertion stays within its budget of
section 9. The partition's timing views change with its tree, so the top
is laid out again and balances its tree to the views of release 2.1.

The hold muxes that the gates replace take about 2,600 um2 of cells. The
outline of release 2.0 is kept, so the starting utilization of the
partition falls from 52.1% to about 51.6%. The floorplan check holds it
at no more than 53%.

12.3 Candidates left out
------------------------

The candidates below were judged from the same figures and are not taken
in release 2.1, because both goals are met without them. Each would also
spend timing margin or change a path that the flow holds.

================================== ========= ==================================================
Candidate                          Estimate  Reason left out
================================== ========= ==================================================
Top: pump arbiter's held demand,   2.0 mW    An enable from the one-cycle grant decision
ramp, trim and route registers               would miss, and a coarse enable from the
                                             pending requests needs a review of its own
Top: queue's drop counters,        0.8 mW    Enables from the dispatch decision, in the same
head, tail and free counts                   cycle as the ring's SRAM access
Top: register file                 0.5 mW    Its zone and timing were fixed in release 2.0;
                                             its write enables would need a review of their own
Partition: port registers of the   0.4 mW    The enables are input ports, so the gates would
op and configuration links                   spend the port budgets of section 7.1
Partition: wait target register    0.2 mW    Its load decision is the engine's execute state,
                                             whose paths are the partition's closest
Partition: SRAM output registers   0.3 mW    The flow holds them at the SRAM data pins, and
                                             their read paths set the partition's slack
Smaller leaf buffers in the trees  unknown   The tree targets of section 9 are met with the
                                             tree builder's own choice of buffers
Top: setup repair buffers          1.4 mW    The flow adds them where setup needs them, and
                                             run 055_power_breakdown gives their slack
================================== ========= ==================================================

Power in the low-current mode is recorded with the flow's power analysis
and the workload's activity a cycle at 40 ns, before and after the change.
Sign-off does not measure it.

12.4 Result
-----------

The routed layouts of release 2.1 give the power below at the workload
(run 060_power_signoff), against the plan's estimate and the goals.

=================== ========= ========= ========= =========
Level               2.0       Estimate  2.1       Goal
=================== ========= ========= ========= =========
Partition           9.23 mW   6.4 mW    5.89 mW   8.30 mW
Top with partitions 49.7 mW   38.4 mW   36.7 mW   44.7 mW
=================== ========= ========= ========= =========

The partition's registers save 2.56 mW and its tree 0.80 mW. The top's own
cells take 0.29 mW more than in release 2.0, in its new tree and repair
buffers.
