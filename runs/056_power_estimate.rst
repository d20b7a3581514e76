.. ==========================================================================
.. 056_power_estimate.rst : workload power estimated at placement
.. ==========================================================================

=================================================
Run 056_power_estimate: power at placement
=================================================

The next release has to cut the power at the workload, and the clock
gates that it adds are judged on the placed layout, before the clock tree
is built. This run builds that estimate and calibrates it on release 2.0,
whose sign-off read 9.228 mW for the partition and 49.74 mW for the top
(12.83 mW of the top's own cells and 9.228 mW for each partition). The
figures are those of commit 2032120. Release 2.0's layouts were read from
a clean build of commit acba68e, and the estimate was also run on this
branch's own placement, whose DEFs are byte-identical to release 2.0's.

1. Method
=========

The simulator runs the locked testbench with ``+test=workload`` on the
RTL and writes the activity of every signal under the DUT as SAIF
(136,288.6 ns, 42,443 signals). ``flow/activity.py`` turns it into a table
for each level, of ``u_plane0`` for the partition and of the DUT for the
top. Each signal's toggle count gives its rate, and its time at 1 over its
known time gives its duty.

The partition's table is ``u_plane0``'s because sign-off's is. The four
instances see different array data: ``sense[0]`` toggles 164, 24, 158 and
668 times in ``u_plane0`` to ``u_plane3``, and sign-off's activity of
release 2.0 gives it 164. Of the 1442 flops whose counts differ between
the instances, 1441 carry ``u_plane0``'s counts in sign-off's activity.
``POWER_PLANES="0 1 2 3"`` averages the four instead.

``flow/power_estimate.tcl`` reads a stage's DEF at the typical corner with
the func_fast SDC and estimates the wires from placement. It then sets the
activity listed below, and the timer propagates the rest through the
logic.

========================= =================================================== ==============
Pins                      Taken from                                          Count
========================= =================================================== ==============
Flop outputs              The register bit that names the flop                1952 / 1311
                          (``u_engine.wait_target_q[3]$_DFF_PP0_``)
Inputs                    The port of the same name                           599 / 2176
Clock gates' outputs      The wrapper's ``gclk``                              37 / 8
Other clock cells         The wrapper's output (``u_core_testmux.clk``)       0 / 6
Clock pins below a gate   The gate's output, through buffers and inverters    1144 / 242
SRAM pins                 The wrapper's ``ce``, ``we``, ``addr``, ``wdata``,  118 / 802 with
                          ``rdata``                                           partition pins
Partition outputs         The partition instance's port                       top only
Tie cell outputs          Constant 0 or 1                                     174 / 270
========================= =================================================== ==============

Counts are those of the partition and the top. A flop, gate, clock cell,
port or SRAM pin without its signal stops the estimate, which names the
count and the signals. One flop of the partition, ``u_fbc.pass_valid_q``,
is a vector of one bit in the RTL and is found as ``pass_valid_q[0]``.

The clock tree is not built yet, so it is added as an energy for each
clock transition at a sink (section 3). The placed net from a gate or the
top's clock mux to its sinks is the one that the tree takes over, and its
switching power is taken off again. Each partition instance at the top
counts with the partition's own estimate, as sign-off counts it.

2. Causes found and fixes
=========================

The layout tool's power engine read the partition's flops at 3.31 mW
against sign-off's 6.16 mW, and the whole partition 30.3% low. The kit's
scan flop has an internal power group on ``CLK`` without a condition,
beside its conditional groups, and the two engines weigh it differently
(*Array Operation Sequencer: Tool Set-up*, section 7). The estimate runs in
OpenROAD, on the stage's DEF, and reads the flops at 6.15 mW.

The timer gives a tie cell's output its default toggle rate. Through the
tied BIST and mask pins that took the two SRAMs to 0.561 mW against
sign-off's 0.243 mW. Tie outputs are set constant, and the SRAMs read
0.244 mW.

Before the tree one cell drives every sink of a clock, at a slew of
2.6 ns in the partition and 5.8 ns at the top, and the power engine bounds
a pin's toggle rate by its slew. The top's core clock reached its flops at
201 toggles/us instead of 319, propagated through the mux's gates rather
than taken from the clock, and the top's flops read 5.01 mW against
sign-off's 7.09 mW. The clock cells now take their RTL signal's activity,
and every clock pin below them the slew of the built tree's leaves
(0.04 ns, section 3), which ideal clocks are also given. The top's flops
then read 7.01 mW.

The first run of the self-test (section 5) passed the activity file whose
gated clock was taken out: the lookup fell back from ``gclk`` to the
wrapper's input ``clk``, so the gate took the free clock. The wrapper's
output is now looked up by the cell's instance name in it (``u_icg`` is a
gate, ``u_mux`` a clock mux), and the run fails as it must.

3. Clock tree term
==================

Sign-off's tree cells are those that placement does not have and that the
tree builders named (``clkbuf_*``, ``clk_*``). Their power in sign-off's
instance table, over the sinks' clock transitions at placement, gives the
energy for each transition at a sink. A gated sink counts at its gate's
rate, so a new gate lowers the term in step with its duty. The slew is the
mean over the sinks of the routed layout at the typical corner on the
flow's extraction (``make tree-slew-<level>``).

The derivation on release 2.0 is given below.

========================= =========== ===========
Figure                    seq_plane   seq_top
========================= =========== ===========
Clock sinks               1991        1325
Free-running, gated       847, 1144   1083, 242
Sink transitions          305.9 /ns   327.2 /ns
Tree cells at sign-off    635         278
Tree power at sign-off    2.614 mW    3.771 mW
Energy a sink transition  8.54 fJ     11.53 fJ
A free sink at 160 MHz    2.73 uW     3.68 uW
Mean slew at the sinks    0.038 ns    0.043 ns
========================= =========== ===========

The energies and the slew of 0.04 ns are set in ``flow/<level>/power.tcl``,
which the layout stages do not read. The top's energy is a third above the
partition's: its die is four times as wide, and the trunk to the four
partitions takes 0.45 mW of its tree.

4. Calibration on release 2.0
=============================

``make power-estimate-seq_top STAGE=5_place ESTIMATE_LAYOUT=<release 2.0
build> ESTIMATE_SIGNOFF=<its sign-off folder>`` gave the figures below.
The clock network, the gates and the tree are compared together, because
the placed gates and clock mux drive the sinks that the tree drives later.
Logic is compared with the cells that later stages added (repair, hold and
port buffers), because they rebuffer the same nets.

=============================== ========= ========= ========= =========
Kind (mW)                       Partition Sign-off  Top own   Sign-off
=============================== ========= ========= ========= =========
Registers                       6.150     6.162     7.013     7.093
Clock network, gates and tree   2.706     2.714     3.809     3.835
Logic and later cells           0.174     0.107     2.367     1.768
SRAMs                           0.244     0.243     0.131     0.131
Leakage                         0.002     0.003     0.004     0.004
Own cells                       9.276     9.229     13.323    12.830
Four partitions                                     37.105    36.914
Total                           9.276     9.229     50.428    49.744
Error                           +0.52%              +1.37%
=============================== ========= ========= ========= =========

.. code-block:: text

   Kind                        Estimate  Sign-off Difference
   registers                     6.1503    6.1617   -0.0114
   clock network and tree        2.7059    2.7139   -0.0080
   combinational, later cells    0.1742    0.1072    0.0670
   own cells                     9.2762    9.2286    0.0476
   error_pct 0.52

The clock row agrees by construction, since its energies come from the
same layouts. The other rows do not rest on sign-off and agree within
0.08 mW, except logic. There the timer's propagation reads the
partition's cells at twice the power that sign-off gives the same cells,
most of the excess in XOR and XNOR cells. At the top the placed repair
buffers, many of size 16 where sign-off has size 2 or 4 under the same
names, read 0.60 mW above sign-off's logic and later cells together. A
design change is therefore best judged by the estimate's own change from
9.276 and 50.43 mW.

The table below gives the partition's estimate in other settings, each
with the final tree term.

================================================ ========= ======
Partition at 5_place                             mW        Error
================================================ ========= ======
Layout tool's power engine, every other fix      6.434     -30.3%
OpenROAD, tie outputs at the default rate        9.678     +4.86%
OpenROAD, average of the four instances          9.232     +0.03%
OpenROAD, after scan stitching (6_stitch)        9.290     +0.66%
OpenROAD, final                                  9.276     +0.52%
================================================ ========= ======

The average of the four instances comes closer only because its flops
read 0.10 mW low and its logic 0.13 mW high. After scan stitching the top
read 50.67 mW (+1.85%, own cells 13.51 mW). This branch's own placement
gave 9.276 and 50.428 mW, as release 2.0's.

5. Bad inputs
=============

``make power-estimate-selftest`` runs the partition's estimate on four bad
inputs, each of which must fail, name its fault and write no report. All
four failed as below.

.. code-block:: text

   Error: power_estimate.tcl, 184 1 of 1952 registers have no activity in
     build/power/selftest/register.activity: u_engine.wait_target_q[3]$_DFF_PP0_
   Error: power_estimate.tcl, 370 1 clock cells have no clock activity in
     build/power/selftest/gate.activity: u_fbc.g_total[0].u_gate.u_icg
   Error: power_estimate.tcl, 84 build/power/selftest/line.activity:10:
     unreadable line 'cfg_addr[3]  86.00'
   Error: power_estimate.tcl, 54 build/seq_plane/7_cts.def holds 635 clock tree
     cells, such as clkbuf_0__00050_, clkbuf_0__00051_, clkbuf_0__00052_; the
     estimate is made before the tree

6. Limits
=========

- The tree term is fitted to release 2.0 at each level, and no other
  release has a sign-off power figure at 160 MHz to test it on. Taken at
  the partition's energy, the top's own cells would read 12.35 mW (-3.8%)
  instead of 13.32 mW.
- A new gate's subtree is priced at the energy of release 2.0's trees. No
  layout with added gates was estimated and signed off.
- The timer keeps no activity set on an SRAM's output or a partition's
  output, nor on the pins that they drive: 96 pins in the partition and
  1881 at the top (769 cells, 0.64 mW in the estimate against 0.67 mW at
  sign-off) are left without.
- The activity is the RTL's in four states, and sign-off's that of the
  netlist in two. The flops' counts were compared with sign-off's for the
  partition only, not for the top.
- The partition's activity follows sign-off's choice of ``u_plane0`` as
  seen in release 2.0. If sign-off takes another instance, the estimate
  must follow it through ``POWER_PLANES``.
- Only func_fast at the typical corner is estimated. Glitches are in
  neither the estimate nor sign-off's figure.
- A clock gate must come from ``seq_clkgate``. A gate that synthesis
  infers has no signal in the RTL and stops the estimate.

7. Run
======

The workload run took 19 s, the tables 4 s, the partition's estimate
16 s and the top's 20 s, with 4 threads. ``make power-estimate-seq_plane``
and ``make power-estimate-seq_top`` write
``build/<level>/power_estimate.rpt``, and CI runs both with the self-test
on its placed layouts.
