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

**Release 1.0 is commit e72860c, tagged `v1.0`. The partition `seq_plane`
is signed off (SIGNOFF PASS, also under `--release`); the top `seq_top` is
not signed off.** Every check of the top passes but gatesim, where the
sign-off command simulates the partitions' RTL from a random start with no
power-on event. That item stands in `signoff/pending` as a 'tool:' row, so
the top's run gives SIGNOFF OPEN and its release run FAIL on that row
alone, and the four-state simulation stands in for it (runs
027_gatesim_fixes, 037_release_1_0). The figures below come from run
037_release_1_0, made from a clean checkout of e72860c, unless another run
is named. The picture is written by `flow/picture.tcl` from the routed top
of that run's layout.

RTL freeze is declared at commit 82ee77d (run 026_rtl_freeze); later RTL
changes need a reason from a report, a review or a failing test. Two have
been made since: the fixed-level mask of the profile word in the pump
arbiter, for review finding L1 (commit 3a2b606, run 030_fixed_mask_signoff),
and the release of the core reset only after `rst_n` rises, for a failing
clock switch test of review finding L4 (commit f98a512, run
034_reset_release).

## Targets and results

Each figure names the run that gave it. Runs are listed with their commit in
`runs/runs.csv` and described in `runs/*.rst`; sign-off runs are the
installed `signoff` command's.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition (slow corner, 5% OCV, setup uncertainty 0.2 ns) | 7.142 ns | setup +0.630 ns, hold +0.083 ns (fast), all 60 slack items pass | run 037_release_1_0 |
| Clock, top with four partitions, every mode and corner | 7.142 ns | setup +0.441 ns, hold +0.096 ns (fast), all 87 slack items pass | run 037_release_1_0 |
| Top margins kept at hand-off | +0.3 ns setup, +0.05 ns hold | +0.441 ns, +0.096 ns | runs 036_top_margin, 037_release_1_0 |
| Flow against sign-off, worst slack by mode and corner | stated 0.12 ns | hold within 0.02 ns, setup under 2 ns of slack within 0.07 ns, all within 0.115 ns | runs 035_flow_correlation, 037_release_1_0 |
| Core tree insertion, all partitions and the top, both rates | 5.1 ns | 2.99 ns slow, 1.25 ns fast | flat timing on sign-off's extraction, run 037_release_1_0 |
| Core tree skew | 0.7 ns | 0.511 ns slow, 0.224 ns fast | flat timing, run 037_release_1_0 |
| dclk tree insertion / skew | 2.7 / 0.6 ns | 0.855 / 0.111 ns | flat timing, run 037_release_1_0 |
| Partition tree budget | 1.5 ns | 1.101 ns, skew 0.184 ns | run 037_release_1_0 |
| Utilization at the start of placement | 52% | 51.92% (floorplan check) | run 037_release_1_0 |
| Channels between partitions | 30 um | 20.16 um | floorplan check |
| Outline goal, partition / top | 512,300 / 3,124,300 um2 | 512,270 / 3,124,201 um2 (783.36 x 653.94, 3203.52 x 975.24 um) | run 037_release_1_0 |
| Static IR drop, partition / top | 2.0% / 1.0% | 0.035% / 0.055% | run 037_release_1_0 |
| Page verify goal | 256 cycles | 256 cycles, verdict 12 cycles after the last slice | sign-off bench, run 037_release_1_0 |
| Request to grant | 4 cycles | 4 (grant register at edge 3), RTL assertion | bench and RTL assertion |
| Clock switch pulses | 3.571 ns | 3.571 ns minimum over 3 seeds | `make clkmux`, run 037_release_1_0 |
| Clock switch restart | 160 ns | 111.3 ns | `make clkmux`, run 037_release_1_0 |
| `rst_n` to core reset, osc_fast / osc_lp | 30 / 162 ns | 28.6 / 159.7 ns, released only after `rst_n` rises | `make clkmux`, runs 034_reset_release, 037_release_1_0 |
| Cells, placed | estimate 16,000 a partition, 12,000 of the top's own | 10,983 a partition, 18,673 at the top, about 62,600 in all, neither padded nor cut | run 037_release_1_0 |
| Mutants, all / control | 85% / 70% | partition 100% / 100%, top 93.3% / 95% in release 1.0; 96.7% / 95% with the test of run 038 | runs 037_release_1_0, 038_reset_in_switch |
| Coverage, lines / branches | 90% / 90% | 99.31% / 99.12% (partition), 99.22% / 98.90% (top) | run 031_owed_tests |
| DRC and LVS | clean | clean at both levels | run 037_release_1_0 |
| Scan shift, every chain | shifts end to end | 4 chains (partition), 8 chains (top) | run 037_release_1_0 |
| Hand-off read back against sign-off | 10 ps | 0.1 ps at most, 36 figures | `make handoff-readback`, run 037_release_1_0 |

## Closed in this revision

* The flow times, repairs and reports at sign-off's capacitance by corner,
  and agrees with sign-off within the stated 0.12 ns (run
  035_flow_correlation).
* The top's margins are recovered at their causes: the register file's
  registers in a zone over the queue SRAM, the strip SRAMs lifted one row to
  the global routing grid, and the partition's sense inputs padded for
  hold (run 036_top_margin).
* Review finding L4: the core reset is released only after `rst_n` rises
  (run 034_reset_release). L3 is tested by the clock switch bench.
* The fixed-level mask cases, a grant without a request and the assertion
  `holder_not_fresh` are tested (run 031_owed_tests).
* The noticed items of run 030 have a cause (run 033_noticed_items).
* The hand-off views stand alone and read back within 10 ps of sign-off
  (run 032_handoff_readback).

## Open items

* Gate-level runs of the top from seed 3 fail, on the synthesized and the
  routed netlist, because the sign-off command simulates the partitions'
  RTL without a power-on event (pending 'tool:' row); the four-state
  simulation from X stands in. The top is not signed off while it stands.
* Two top mutants survive: 24 (`elapsed_clear` on `OP_SENSE`) and 97
  (`cfg_valid_q` without reset), argued to change no output, not proved
  (run 031_owed_tests). In release 1.0 a third, 8 (`lp_en` stuck at 1 in
  the logic of `lp_quiet`), survived, since no run of the top-level bench
  reset while the core clock was stopped (run 037_release_1_0). The run
  `switch` now does so and catches it, after the release (run
  038_reset_in_switch).
* Review finding L2 (the urgent rule can hold other planes for a whole
  pulse) is stated, not changed.
* The hand-off requires revision 0.1.3 of the kit's cell Liberty, which the
  flow and sign-off use; revision 0.1.4 reads the top 8 ps short of setup
  (run 032_handoff_readback).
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
partition flow through placement with its floorplan and constraint checks,
the equivalence of the placed partition netlist with its RTL, the early
sign-off of both levels, and a parse of every document.
