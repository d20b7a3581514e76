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

**Release 1.2 is commit 7852b30, tagged `v1.2`. It is ECO 1 on the routed
top of release 1.1: the clock mux's two enables are never set together.
The partition `seq_plane` and the ECO's configuration `seq_top_eco1` give
SIGNOFF PASS, also under `--release`.** The base configuration `seq_top`,
the frozen release 1.1 top, was not signed off in that run; `make
signoff-base` does so, and run 044_release_1_1 did. The figures below come
from run 048_release_1_2, made from a clean checkout of 7852b30, unless
another run is named. The picture is written by `make eco-picture` from the
routed ECO top, whose DEF is byte-identical to that of run 048; the ECO
changes only a few cells beside the mux at the south edge. The frozen
release 1.1 top that this run rebuilt as the ECO's start is byte-identical
to release 1.1's. Release 1.1 is commit 4dbc422, tagged `v1.1`, and release
1.0 is commit e72860c, tagged `v1.0`.

Release 1.1 is frozen: its RTL, scripts, constraints and sign-off
configuration stay as they are, and `make` still builds its database, on
which ECO 1 is a scripted stage (*Array Operation Sequencer:
Specification*, section 11). The RTL and test changes of ECO 1 are patches
in `eco/seq_top_eco1/`, which `make` applies to a copy of the sources.

RTL freeze is declared at commit 82ee77d (run 026_rtl_freeze); later RTL
changes need a reason from a report, a review or a failing test. Before
release 1.1 three were made: the fixed-level mask of the profile word in
the pump arbiter, for review finding L1 (commit 3a2b606, run
030_fixed_mask_signoff), the release of the core reset only after `rst_n`
rises, for a failing clock switch test of review finding L4 (commit
f98a512, run 034_reset_release), and a third flip-flop in the core reset
synchronizer that holds the release (commit 43a31ed, run
043_reset_assertion). ECO 1 changes the clock mux, for the overlap of its
enables that a probe of the clock switch bench showed (run
041_switch_bounds), after a design review of its plan (runs 046_eco1_mux
and 047_eco1_layout).

## Targets and results

Each figure names the run that gave it. Runs are listed with their commit in
`runs/runs.csv` and described in `runs/*.rst`; sign-off runs are the
installed `signoff` command's. The top's figures are those of ECO 1
(`seq_top_eco1`).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition (slow corner, 5% OCV, setup uncertainty 0.2 ns) | 7.142 ns | setup +0.630 ns, hold +0.083 ns (fast), all 60 slack items pass | run 048_release_1_2 |
| Clock, top with four partitions, every mode and corner | 7.142 ns | setup +0.603 ns, hold +0.070 ns (scan shift, fast), all 87 slack items pass | run 048_release_1_2 |
| Top margins kept at hand-off, every mode and corner | +0.3 ns setup, +0.05 ns hold | +0.603 ns, +0.070 ns | run 048_release_1_2 |
| ECO 1 goals: cells added / removed / moved / resized | 30 / 20 / 0 / 0 | 26 / 12 / 0 / 0 | sign-off frozen check, run 048_release_1_2 |
| ECO 1 goal: nets rerouted | 64 | 62, of which 8 neighbours moved by the router | sign-off frozen check, run 048_release_1_2; run 047_eco1_layout |
| Core tree insertion, all partitions and the top, both rates | 5.1 ns | 3.04 ns slow, 1.27 ns fast | flat timing on sign-off's extraction, run 048_release_1_2 |
| Core tree skew | 0.7 ns | 0.515 ns slow, 0.233 ns fast | flat timing, run 048_release_1_2 |
| dclk tree insertion / skew | 2.7 / 0.6 ns | 0.887 / 0.156 ns | flat timing, run 048_release_1_2 |
| Partition tree budget | 1.5 ns | 1.101 ns | run 048_release_1_2 |
| Utilization at the start of placement | 52% | 51.92% (floorplan check) | run 048_release_1_2 |
| Channels between partitions | 30 um | 20.16 um | floorplan check |
| Outline goal, partition / top | 512,300 / 3,124,300 um2 | 512,270 / 3,124,201 um2 (783.36 x 653.94, 3203.52 x 975.24 um) | run 048_release_1_2 |
| Static IR drop, partition / top | 2.0% / 1.0% | 0.035% / 0.039% | run 048_release_1_2 |
| Page verify goal | 256 cycles | 256 cycles, verdict 12 cycles after the last slice | sign-off bench, run 048_release_1_2 |
| Request to grant | 4 cycles | 4 (grant register at edge 3), RTL assertion | bench and RTL assertion |
| Clock switch pulses | 3.571 ns | 3.571 ns minimum over 3 seeds (RTL); 10.885 ns at a stop, start or change of source on the routed cells | `make eco-clkmux`, `make clkmux-timed`, run 048_release_1_2 |
| Mux second enables set together | never | never, 3 seeds (RTL), 40 seeds at period ratios 0.02 to 352, 8 timed runs of the routed cells | run 048_release_1_2 |
| Clock switch restart, also after a toggle-back | 160 ns | 92.8 ns, 120.5 ns after a toggle-back (RTL); 127.0 ns and 106.8 ns on the routed cells | `make eco-clkmux`, `make clkmux-timed`, run 048_release_1_2 |
| `rst_n` to core reset, osc_fast / osc_lp / in a switch | 31 / 162 / 42 ns | 30.31 / 102.4 / 30.06 ns on the routed cells at the slow corner, asserted with the clock stopped | `make clkmux-timed`, run 048_release_1_2 |
| Restart after `rst_n` rises, osc_fast / osc_lp | 33 / 181 ns | 25.7 / 140.6 ns on the routed cells | `make clkmux-timed`, run 048_release_1_2 |
| `rst_n` to `drive` at 0, osc_fast / osc_lp / in a switch | 38 / 169 / 49 ns | 27.4 / 89.4 / 28.4 ns (RTL) | top-level testbench, run 048_release_1_2 |
| Gate-level runs of the top, partitions as routed netlists | every run from every start | 24 of 24 items | run 048_release_1_2 |
| Cells, placed | estimate 16,000 a partition, 12,000 of the top's own | 10,983 a partition, 18,314 at the top, about 62,200 in all, neither padded nor cut | run 048_release_1_2 |
| Mutants, all / control | 85% / 70% | partition 100% / 100%, top 100% / 95% (mutant 97 proved equal, see below) | run 048_release_1_2 |
| Coverage, lines / branches | 90% / 90% | 99.32% / 99.13% (partition), 99.58% / 99.13% (top) | run 048_release_1_2 |
| DRC and LVS | clean | clean at both levels | run 048_release_1_2 |
| Scan shift, every chain | shifts end to end | 4 chains (partition), 8 chains (top) | run 048_release_1_2 |
| Hand-off read back against sign-off | 10 ps | under 0.1 ps, 36 figures, the top from ECO 1 | `make handoff-readback`, run 048_release_1_2 |

## Closed in this revision

* The two second enables of the clock mux are never set together, for any
  select sequence and any ratio of the oscillator periods (ECO 1, runs
  046_eco1_mux and 047_eco1_layout). Release 1.1 let them overlap for up to
  14.6 ns after a toggle back, which the new exclusion check of the clock
  switch bench and the timed run of the routed cells both fail on, as they
  must (runs 041_switch_bounds, 045_timed_clkmux, 048_release_1_2). The
  plan was reviewed before the patch, and its seven findings are in the
  design review document, section 3.
* The flow has an ECO stage: the patched RTL is synthesized, its changed
  cones are brought into the routed top, placed beside the mux with every
  other cell locked, and only the touched nets are routed, with every other
  net held (run 047_eco1_layout). ECO 1 has its own sign-off configuration
  with a frozen start, goals and the top's limits.
* A timed gate-level run of the mux, the reset synchronizers and the clock
  root, with the routed ECO top's delays at the slow and fast corners, runs
  in `make signoff`. It judges the core reset bounds, which no gate-level run
  had checked, and that the core reset falls only with the clock stopped
  (runs 045_timed_clkmux, 048_release_1_2).
* Top mutant 24 is killed by a WAIT hold check in `spacing`, and mutant 97 is
  proved equal to the original under two input conditions that the top is
  proved to meet (`make mutant-proofs`, run 048_release_1_2).

## Open items

* Sign-off's mutant check cannot decide mutant 97 and still lists it as a
  survivor; the project's proof holds `test_mode` at 0, and only the
  integration notes exclude a reset released in test mode with `scan_clk`
  stopped.
* The specification states no duty cycle for the oscillators or the core
  clock. On the routed cells every osc_fast low phase reaches the core clock
  root 0.09 ns short of half the period at the slow corner (3.483 ns). The
  timed run judges the pulses that the mux shapes and records the
  oscillators' own phases (run 045_timed_clkmux).
* The router moved the wires of 8 nets over the new cells' pins, a top-tree
  leaf net among them, because holding them shut the pins in (run
  047_eco1_layout). The new mux flip-flops lie up to 60 um from their gates,
  twice the tree stage's distance.
* A fall of `rst_n` within about 0.8 ns before a mux enable rises lets the
  core reset input pulse for a time that depends on that distance, as in
  release 1.1. Not changed.
* The drive bounds are not timed at gate level; the timed run cuts the mux
  and the core reset only.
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
| `signoff/`, `designs/` | Sign-off configurations, locked limits, open items and design files, ECO 1's among them |
| `eco/` | ECO 1: the patches to the frozen sources, their make include and the ECO stage's settings |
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
| `make clkmux-timed` | The clock-switch bench on the mux cells of a routed top (`TIMED_LAYOUT`, by default `build/seq_top_eco1`) with that layout's delays at the slow and fast corners, and its record |
| `make eco-layout` | ECO 1 on the routed release 1.1 top, from the patched and synthesized sources, to GDS |
| `make eco-clkmux`, `make eco-clkmux-ratio` | The patched clock-switch bench on the patched mux, and the mux at random period ratios |
| `make mutant-proofs` | Proofs that top mutant 97 changes no output (`mutant-proofs-selftest` fails them on bad inputs) |
| `make signoff` | Every level from the sources to GDS, ECO 1 included, the sign-off of the partition and of ECO 1, and the project's own checks (floorplan, scan shift, mutant proofs, four-state, clock switch benches, exclusion checks on the release 1.1 mux, flat timing and clock tree targets, the timed run of the routed mux cells and its self-test); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make signoff-base` | Sign-off of the frozen release 1.1 top |
| `make correlation` | The flow's final slack in every mode and corner against the last sign-off run |
| `make handoff` | GDS, LEF, netlists, Liberty and SPEF per corner, stand-alone SDC per mode and corner, pin orders and both switch records in `build/handoff/`, the top from ECO 1's database |
| `make handoff-readback` | The hand-off folder read back with open tools against sign-off |

`.ci/run` is what CI runs on every landing, in about 15 to 25 minutes: the
sign-off lock, design, bench, coverage and mutant checks of the partition,
the top and ECO 1 (on a copy of the sources with its patches applied), the
partition's layout with its floorplan checks and views, the top's placement
with its floorplan and register file zone checks and the zone's self-test,
the equivalence of the placed partition netlist with its RTL, the early
sign-off of both levels, and a parse of every document. The top's checks
need the partition's routed netlist, its model in the gate-level runs, so
they start once the partition is laid out.
