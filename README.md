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

**Status: the partition `seq_plane` is signed off (SIGNOFF PASS); the top
`seq_top` is open on one item of the sign-off command itself.** Both levels
were rebuilt from a clean checkout of commit d41685f by `make signoff`,
which synthesized, laid out and signed off both levels in all three modes
and ran the project's own checks (run 030_fixed_mask_signoff). The top
passes every check but gatesim, where the command simulates the partitions'
RTL from a random start without a power-on event; that item stands in
`signoff/pending` as a 'tool:' row, and the four-state simulation stands in
for it (runs 027_gatesim_fixes, 030_fixed_mask_signoff). Figures are from
the runs named below and their commits in `runs/runs.csv`. The picture is
written by `flow/picture.tcl` from the routed top of run 030.

RTL freeze is declared at commit 82ee77d (run 026_rtl_freeze); later RTL
changes need a reason from a report, a review or a failing test. One has
been made since, for review finding L1: the fixed-level mask of the profile
word in the pump arbiter (commit 3a2b606, runs 029_fixed_mask_layout and
030_fixed_mask_signoff).

## Targets and results

Each figure names the run that gave it. Runs are listed with their commit in
`runs/runs.csv` and described in `runs/*.rst`; sign-off runs are the
installed `signoff` command's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition (slow corner, 5% OCV, setup uncertainty 0.2 ns) | 7.142 ns | setup +0.631 ns, hold +0.081 ns (fast), all 60 slack items pass | run 030_fixed_mask_signoff |
| Clock, top with four partitions | 7.142 ns | setup +0.062 ns, hold +0.026 ns (fast), all slack items pass | run 030_fixed_mask_signoff |
| Core tree insertion, all partitions and the top, both rates | 5.1 ns | 2.92 ns slow, 1.34 ns fast | flat timing on the sign-off's extraction, run 030_fixed_mask_signoff |
| Core tree skew | 0.7 ns | 0.390 ns slow, 0.284 ns fast | flat timing, run 030_fixed_mask_signoff |
| dclk tree insertion / skew | 2.7 / 0.6 ns | 0.965 / 0.113 ns | flat timing, run 030_fixed_mask_signoff |
| Partition tree budget | 1.5 ns | 1.067 ns, skew 0.083 ns | run 030_fixed_mask_signoff |
| Utilization at the start of placement | 52% | 51.92% (floorplan check) | run 030_fixed_mask_signoff |
| Channels between partitions | 30 um | 20.16 um | run 005_top_place |
| Outline | about 3:1 | 3203.5 x 975.2 um (3.3:1) | run 030_fixed_mask_signoff |
| Static IR drop, partition / top | 2.0% / 1.0% | 0.035% / 0.060% | run 030_fixed_mask_signoff |
| Page verify | 512 cycles | 256 cycles, verdict 12 cycles after the last slice | sign-off bench, workload run |
| Request to grant | 4 cycles | 4 (grant register at edge 3), RTL assertion | bench and RTL assertion |
| Clock switch pulses | 3.571 ns | 3.571 ns minimum over 3 x 80 switches | `make clkmux` |
| Clock switch restart | 160 ns | 112.7 ns | `make clkmux`, run 030_fixed_mask_signoff |
| Cells, partition / top's own | 16,000 / 12,000 estimated | 7,782 / 5,951 synthesized, 11,069 / 17,744 placed | runs 000_trial_counts, 029_fixed_mask_layout, 030_fixed_mask_signoff |
| Mutants, all / control | 85% / 70% | partition 100% / 100%, top 96.7% / 95% | run 030_fixed_mask_signoff |
| Coverage, lines / branches | 90% / 90% | 99.3% / 99.1% (partition), 99.2% / 98.9% (top) | CI function checks (build/signoff/*_mut2) |
| DRC and LVS | clean | clean at both levels | run 030_fixed_mask_signoff |
| Scan shift, every chain | shifts end to end | 4 chains (partition), 8 chains (top) | run 030_fixed_mask_signoff |

## Open items

* Gate-level runs of the top from seed 3 fail, on the synthesized and the
  routed netlist, because the sign-off command simulates the partitions'
  RTL without a power-on event (pending 'tool:' row, runs 027_gatesim_fixes
  and 030_fixed_mask_signoff); the four-state simulation from X stands in.
* The top's margins are thin after the fixed-level mask: setup +0.062 ns
  and hold +0.026 ns at sign-off, flat setup +0.045 ns on the LDD1 to read
  data path across the strip (run 030_fixed_mask_signoff).
* Review findings L3 to L5 are answered in the specification (a minimum
  `rst_n` width of 240 ns, the reset delay during a clock switch, `drive`
  undefined before the first reset); L4 and the sub-minimum pulse are not
  tested. L2 (the urgent rule can hold other planes for a whole pulse) is
  stated, not changed.
* The design holds under half of the estimated 76,000 cells with
  `FBC_LANES` at 8, neither padded nor cut (run 000_trial_counts).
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
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin orders and the switch record in `build/handoff/` |

`.ci/run` is what CI runs on every landing, in about ten minutes: the
sign-off lock, design, bench, coverage and mutant checks of both levels, the
partition flow through placement with its floorplan and constraint checks,
the equivalence of the placed partition netlist with its RTL, the early
sign-off of both levels, and a parse of every document.
