# Array operation sequencer

The sequencer controls the four planes of a NAND flash die in IHP SG13G2. It
queues operations from the I/O block in one ring per plane, runs read,
incremental-step program and erase from microcode in each plane, grants the
shared charge pumps and regulators under a current budget, and counts fail
bits during verify at 512 bits a cycle. The core runs at 140 MHz on the fast
oscillator or at 25 MHz on the low-current one, switched glitch-free. The
block `seq_top` holds four copies of the hardened partition `seq_plane` in a
row along its north edge, with its own logic, two SRAMs and the pass-through
bus pipeline in a strip below them.

![Routed top with its four partitions](doc/img/seq_top_routed.png)

**Release 1.1 is commit 4dbc422, tagged `v1.1`. Both levels are signed
off: the partition `seq_plane` and the top `seq_top` give SIGNOFF PASS, also
under `--release`.** The top's gate-level runs now simulate each partition
copy as its routed netlist, which closed the last open item of release 1.0
(run 039_partition_netlists). The figures below come from run
044_release_1_1, made from a clean checkout of 4dbc422, unless another run is
named. The picture is written by `flow/picture.tcl` from the routed top of
that run's layout. Release 1.0 is commit e72860c, tagged `v1.0`.

RTL freeze is declared at commit 82ee77d (run 026_rtl_freeze); later RTL
changes need a reason from a report, a review or a failing test. Two have
been made since: the fixed-level mask of the profile word in the pump
arbiter, for review finding L1 (commit 3a2b606, run 030_fixed_mask_signoff),
the release of the core reset only after `rst_n` rises, for a failing
clock switch test of review finding L4 (commit f98a512, run
034_reset_release), and a third flip-flop in the core reset synchronizer
that holds the release, so that the reset never asserts at a core clock
edge, for timing with the clear arcs that showed SRAM inputs changing after
such an edge (commit 43a31ed, run 043_reset_assertion).

## Targets and results

Each figure names the run that gave it. Runs are listed with their commit in
`runs/runs.csv` and described in `runs/*.rst`; sign-off runs are the
installed `signoff` command's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition (slow corner, 5% OCV, setup uncertainty 0.2 ns) | 7.142 ns | setup +0.630 ns, hold +0.083 ns (fast), all 60 slack items pass | run 044_release_1_1 |
| Clock, top with four partitions, every mode and corner | 7.142 ns | setup +0.603 ns, hold +0.070 ns (scan shift, fast), all 87 slack items pass | run 044_release_1_1 |
| Top margins kept at hand-off | +0.3 ns setup, +0.05 ns hold | +0.603 ns, +0.070 ns | run 044_release_1_1 |
| Flow against sign-off, worst slack by mode and corner | stated 0.12 ns | hold within 0.025 ns, setup under 2.5 ns of slack within 0.08 ns | run 044_release_1_1 |
| Core tree insertion, all partitions and the top, both rates | 5.1 ns | 3.01 ns slow, 1.26 ns fast | flat timing on sign-off's extraction, run 044_release_1_1 |
| Core tree skew | 0.7 ns | 0.515 ns slow, 0.233 ns fast | flat timing, run 044_release_1_1 |
| dclk tree insertion / skew | 2.7 / 0.6 ns | 0.887 / 0.156 ns | flat timing, run 044_release_1_1 |
| Partition tree budget | 1.5 ns | 1.101 ns, skew 0.184 ns | run 044_release_1_1 |
| Utilization at the start of placement | 52% | 51.92% (floorplan check) | run 044_release_1_1 |
| Channels between partitions | 30 um | 20.16 um | floorplan check |
| Outline goal, partition / top | 512,300 / 3,124,300 um2 | 512,270 / 3,124,201 um2 (783.36 x 653.94, 3203.52 x 975.24 um) | run 044_release_1_1 |
| Static IR drop, partition / top | 2.0% / 1.0% | 0.035% / 0.038% | run 044_release_1_1 |
| Page verify goal | 256 cycles | 256 cycles, verdict 12 cycles after the last slice | sign-off bench, run 044_release_1_1 |
| Request to grant | 4 cycles | 4 (grant register at edge 3), RTL assertion | bench and RTL assertion |
| Clock switch pulses | 3.571 ns | 3.571 ns minimum over 3 seeds | `make clkmux`, run 044_release_1_1 |
| Clock switch restart, also after a toggle-back | 160 ns | 112.0 ns, 99.3 ns after a toggle-back | `make clkmux`, run 044_release_1_1 |
| `rst_n` to core reset, osc_fast / osc_lp / in a switch | 31 / 162 / 42 ns | 28.5 / 159.9 / 36.5 ns, asserted with the clock stopped, released only after `rst_n` rises | `make clkmux`, runs 041_switch_bounds, 043_reset_assertion, 044_release_1_1 |
| `rst_n` to `drive` at 0, osc_fast / osc_lp / in a switch | 38 / 169 / 49 ns | 27.4 / 149.4 / 40.0 ns | top-level testbench, run 044_release_1_1 |
| Gate-level runs of the top, partitions as routed netlists | every run from every start | 24 of 24 items | runs 039_partition_netlists, 044_release_1_1 |
| Cells, placed | estimate 16,000 a partition, 12,000 of the top's own | 10,983 a partition, 18,300 at the top, about 62,200 in all, neither padded nor cut | run 044_release_1_1 |
| Mutants, all / control | 85% / 70% | partition 100% / 100%, top 96.7% / 95% | run 044_release_1_1 |
| Coverage, lines / branches | 90% / 90% | 99.32% / 99.13% (partition), 99.23% / 98.90% (top) | run 044_release_1_1 |
| DRC and LVS | clean | clean at both levels | run 044_release_1_1 |
| Scan shift, every chain | shifts end to end | 4 chains (partition), 8 chains (top) | run 044_release_1_1 |
| Hand-off read back against sign-off | 10 ps | under 0.1 ps, 36 figures | `make handoff-readback`, run 044_release_1_1 |

## Closed in this revision

* The top is signed off. Its gate-level runs simulate each partition copy
  as its routed netlist, named as the partition's model, and pass from
  every start on both netlists, so the pending row is removed (run
  039_partition_netlists).
* The core reset no longer asserts at a core clock edge while the clock
  runs, which timing with the clear arcs showed could change SRAM inputs
  after that edge. A third flip-flop in the core reset synchronizer holds
  the release, and the clock switch bench checks the synchronizer's output
  (run 043_reset_assertion).
* The reset bounds are derived from the layout's gate paths, 31, 162 and
  42 ns to the core reset and 38, 169 and 49 ns to `drive`, and both
  benches judge them. The clock switch bench toggles back inside the
  stopped window and resets at the worst phase on every seed (run
  041_switch_bounds).
* The register file zone is held by the floorplan check, which CI runs on
  a top placed on the finished partition's views, and its self-test fails
  on both bad placements (run 042_zone_check).
* The route stage's two-corner hold is traced to the choice of the port
  budgets' reference register over both corners (run 040_hold_sessions).
* The review rows R11, R12, R18 and S1 name the runs that cover them.
* The flow keeps synchronizer stages side by side through placement, keeps
  every buffer on a port's net, and balances the top's sinks to within
  0.05 ns of the partitions' registers (run 043_reset_assertion).

## Open items

* Two top mutants survive: 24 (`elapsed_clear` on `OP_SENSE`) and 97
  (`cfg_valid_q` without reset), argued to change no output, not proved
  (run 031_owed_tests).
* A toggle-back after the new side has set its first enable flip-flop can
  leave both second enable flip-flops of the clock mux high for up to
  13.5 ns. The output stays clean only because that is shorter than the
  20 ns low phase of osc_lp; the bench judges the output, not the overlap
  (run 041_switch_bounds).
* The reset bounds rest on paths measured at the slow corner; no
  gate-level run checks them, nor that the core reset now falls only with
  the clock stopped (run 043_reset_assertion).
* The route stage's hold repair counts the port budgets from a register
  chosen over both corners, and the flow's sessions count the SRAM clock
  pins among the tree's registers (run 040_hold_sessions).
* Review finding L2 (the urgent rule can hold other planes for a whole
  pulse) is stated, not changed.
* The hand-off requires revision 0.1.3 of the kit's cell Liberty, which the
  flow and sign-off use; revision 0.1.4 read the top of run 030 8 ps short
  of setup (run 032_handoff_readback), not repeated on this release.
* Not measured: IR drop at the real pads (the sources are the block pins).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/`, `model/` | Testbench, clock-switch, four-state and scan shift benches, test cases and the Python reference model |
| `constraints/` | SDC of each level and mode |
| `flow/` | Floorplan, pin, grid, scan, placement, clock tree, routing and finishing stages, the flat timing check and the floorplan and scan checks |
| `signoff/`, `designs/` | Sign-off configurations, locked limits, open items and design files |
| `doc/` | Specification, interfaces, constraints, floorplan, back end, clocking, verification, checks, review and integration notes |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The project needs the installed sign-off command `signoff`, which is the
sign-off, and the tools listed in `tools/README.rst` with the step that each
runs. `$PDK_ROOT` must hold ihp-sg13g2 and `$FLOW_HOME` the flow's platform
folder. `make help` lists the targets:

| Target | Work |
|---|---|
| `make synth` | Synthesis of both levels |
| `make layout` | Both levels from the floorplan to GDS, the partition first |
| `make bench`, `make clkmux` | Testbench runs and the clock-switch bench with its record |
| `make signoff` | Every level from the sources to GDS, the sign-off of both levels, and the project's own checks (floorplan, scan shift, four-state, clock switch, flat timing and clock tree targets); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make correlation` | The flow's final slack in every mode and corner against the last sign-off run |
| `make handoff` | GDS, LEF, netlists, Liberty and SPEF per corner, stand-alone SDC per mode and corner, pin orders and the switch record in `build/handoff/` |
| `make handoff-readback` | The hand-off folder read back with open tools against sign-off |

`.ci/run` is what CI runs on every landing, in about ten minutes: the
sign-off lock, design, bench, coverage and mutant checks of both levels, the
partition's layout with its floorplan checks and views, the top's placement
with its floorplan and register file zone checks and the zone's self-test,
the equivalence of the placed partition netlist with its RTL, the early
sign-off of both levels, and a parse of every document. The top's checks
need the partition's routed netlist, its model in the gate-level runs, so
they start once the partition is laid out.
