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

**Status: not signed off.** Both levels reach GDS with
every timing, layout and equivalence check of the sign-off passing, but
each level's whole sign-off run still lists open items (below and in
`signoff/pending`). Figures are from the commits named in `runs/runs.csv`;
the whole sign-off runs of both levels ran on the RTL and bench of commit
724ad9c and the flow committed in 340626b (run 022_whole_signoff).

RTL freeze is declared at commit 82ee77d (run 026_rtl_freeze); later RTL
changes need a reason from a report, a review or a failing test.

## Targets and results

Each figure names the run that gave it. Runs are listed with their commit in
`runs/runs.csv` and described in `runs/*.rst`; sign-off runs are the
installed `signoff` command's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition (slow corner, 5% OCV, setup uncertainty 0.2 ns) | 7.142 ns | setup +0.631 ns, hold +0.081 ns (fast), all 60 slack items pass | run 022_whole_signoff |
| Clock, top with four partitions | 7.142 ns | setup +0.347 ns, hold +0.064 ns, all slack items pass | run 022_whole_signoff |
| Core tree insertion, all partitions and the top, both rates | 5.1 ns | 2.93 ns slow, 1.26 ns fast | flat timing (`make flat-timing`), run 018_top_route |
| Core tree skew | 0.7 ns | 0.462 ns slow, 0.216 ns fast | flat timing, run 018_top_route |
| dclk tree insertion / skew | 2.7 / 0.6 ns | 0.971 / 0.116 ns | flat timing, run 018_top_route |
| Partition tree budget | 1.5 ns | 1.067 ns, skew 0.083 ns | run 022_whole_signoff |
| Utilization at the start of placement | 52% | 52.02% | run 009_plane_route |
| Channels between partitions | 30 um | 20.16 um | run 005_top_place |
| Outline | about 3:1 | 3203.5 x 975.2 um (3.3:1) | run 022_whole_signoff |
| Static IR drop, partition / top | 2.0% / 1.0% | 0.035% / 0.042% | run 022_whole_signoff |
| Page verify | 512 cycles | 256 cycles, verdict 12 cycles after the last slice | sign-off bench, workload run |
| Request to grant | 4 cycles | 4 (grant register at edge 3), RTL assertion | bench and RTL assertion |
| Clock switch pulses | 3.571 ns | 3.571 ns minimum over 3 x 80 switches | `make clkmux` |
| Clock switch restart | 160 ns | 112.7 ns | `make clkmux` |
| Cells, partition / top's own | 16,000 / 12,000 estimated | 7,782 / 5,716 synthesized, 11,069 / 16,968 placed | runs 000_trial_counts, 022_whole_signoff |
| Mutants, all / control | 85% / 70% | partition 100% / 100%, top 96.7% / 95% | CI function checks (build/signoff/*_mut2) |
| Coverage, lines / branches | 90% / 90% | 99.3% / 99.1% (partition), 99.2% / 98.9% (top) | CI function checks (build/signoff/*_mut2) |
| DRC and LVS | clean | clean at both levels | runs 022_whole_signoff, 023_top_decks |

## Open items

* Gate-level runs from one of three random starts (partition) and two (top)
  fail on an RTL assertion in the power-up window of the ordered core
  reset (run 025_gatesim_power_up).
* The top's levels check stays open while the partition's own whole run
  lists open items; the figures record (`runs/signoff.csv`) is not written
  yet.
* `doc/clocking.rst` still describes the trial tree of run 012; the final
  tree (symmetric partition trunk, balance at the fast corner) is described
  in runs 017_top_sense_hold and 018_top_route.
* The design holds under half of the estimated 76,000 cells with
  `FBC_LANES` at 8, neither padded nor cut (run 000_trial_counts).
* Not run: a scan shift simulation of the top's stitched chains, a
  second review of the architecture changes made since the plan.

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
| `make signoff` | Every level from the sources to GDS, the sign-off of both levels, and the project's own checks (floorplan, scan shift, four-state, clock switch, flat timing) |
| `make handoff` | GDS, LEF, Liberty per corner, netlists, SPEF, SDC per mode, pin orders and the switch record in `build/handoff/` |

`.ci/run` is what CI runs on every landing, in about ten minutes: the
sign-off lock, design, bench, coverage and mutant checks of both levels, the
partition flow through placement with its floorplan and constraint checks,
the equivalence of the placed partition netlist with its RTL, the early
sign-off of both levels, and a parse of every document.
