# Array operation sequencer

The sequencer controls the four planes of a NAND flash die in IHP SG13G2. It
queues operations from the I/O block in one ring per plane, runs read,
incremental-step program and erase from microcode in each plane, grants the
shared charge pumps and regulators under a current budget, and counts fail
bits during verify at 512 bits a cycle. The core runs at 160 MHz on the fast
oscillator or at 25 MHz on the low-current one, switched glitch-free. The
block `seq_top` holds four copies of the hardened partition `seq_plane` in a
row along its north edge, with its own logic, two SRAMs and the pass-through
bus pipeline in a strip below them.

![Routed top with its four partitions](doc/img/seq_top_routed.png)

**Release 2.0 is the 160 MHz grade (osc_fast at 6.25 ns), commit acba68e,
tagged `v2.0`. Both configurations, `seq_plane_160` and `seq_top_160`, give
SIGNOFF PASS, also under `--release`, in the outline, pins and pin order of
release 1.2.** The figures below come from run 054_release_2_0, made from a clean
checkout of acba68e, unless another run is named. Release 2.0 starts from
release 1.2's function with ECO 1 folded into the sources, and is a new
layout from the RTL.

Releases 1.0 to 1.2 are the 140 MHz grade (7.142 ns). Release 1.2 is commit
7852b30, tagged `v1.2` (ECO 1 on the routed top of release 1.1), release 1.1
is commit 4dbc422, tagged `v1.1`, and release 1.0 is commit e72860c, tagged
`v1.0`. Their limits stay in `signoff/` (`seq_plane.limits.toml`,
`seq_top.limits.toml`) beside those of the 160 MHz grade.

## Release 1.2 against release 2.0

Each figure of release 2.0 comes from run 054_release_2_0 and each of
release 1.2 from run 048_release_1_2 (the top of 1.2 is ECO 1,
`seq_top_eco1`), except that the slack of release 1.2 by mode was read by
sign-off's slack check on the layouts rebuilt from tag `v1.2` in run
054_release_2_0. Slack is sign-off's worst over the corners, setup at the
slow corner and hold at the fast one; the tree figures are those of the
flat timing of the four partitions and the top on sign-off's extraction.

| Figure | Release 1.2 (7.142 ns) | Release 2.0 (6.25 ns) |
|---|---|---|
| Setup slack, partition, func_fast / func_lp / scan_shift | +0.630 / +6.402 / +3.227 ns | +0.267 / +5.444 / +1.989 ns |
| Hold slack, partition, func_fast / func_lp / scan_shift | +0.083 / +0.083 / +0.083 ns | +0.075 / +0.075 / +0.075 ns |
| Setup slack, top, func_fast / func_lp / scan_shift | +0.603 / +0.801 / +0.801 ns | +0.117 / +0.717 / +0.717 ns |
| Hold slack, top, func_fast / func_lp / scan_shift | +0.076 / +0.076 / +0.070 ns | +0.105 / +0.105 / +0.109 ns |
| Core tree insertion, slow / fast | 3.04 / 1.27 ns | 3.03 / 1.28 ns |
| Core tree skew, slow / fast | 0.515 / 0.233 ns | 0.574 / 0.242 ns |
| dclk tree insertion / skew | 0.887 / 0.156 ns | 0.980 / 0.125 ns |
| Placed cells, partition / top | 10,983 / 18,314 | 10,978 / 19,732 |
| Cell area, partition / top | 209,681 / 224,501 um2 | 210,580 / 240,310 um2 |
| Power at the workload, partition / top | 8.23 / 44.4 mW | 9.23 / 49.7 mW |
| Utilization at the start of placement, partition / top | 51.92% / 74.83% | 52.10% / 74.97% |
| Outline, partition / top | 783.36 x 653.94 / 3203.52 x 975.24 um | the same |
| Pins and pin order | | the same, compared on both releases' LEFs and pin orders |

## Targets and results of release 2.0

| Target | Limit | Measured | Run |
|---|---|---|---|
| Clock, partition (slow corner, 5% OCV, setup uncertainty 0.2 ns) | 6.25 ns | setup +0.267 ns, hold +0.075 ns (fast), all 60 slack items pass | 054_release_2_0 |
| Clock, top with four partitions, every mode and corner | 6.25 ns | setup +0.117 ns, hold +0.105 ns, all 87 slack items pass | 054_release_2_0 |
| Crossings and asynchronous inputs | 6.0 ns | bounded by `set_max_delay 6.0`, the mux hand-back by 1.5 ns | constraints |
| Placed slack within 5% of the period before the tree | -0.3125 ns | +0.310 ns (partition), +0.123 ns (top) | 050_grade_place |
| Core tree insertion, all partitions and the top, both rates | 5.1 ns | 3.03 ns slow, 1.28 ns fast | flat timing, 054_release_2_0 |
| Core tree skew | 0.7 ns | 0.574 ns slow, 0.242 ns fast | flat timing, 054_release_2_0 |
| Clock pulse widths at an oscillator duty cycle of 45 to 55% | the cells' Liberty widths | 2.675 ns margin at 50%, 2.363 ns at 45/55%, slow corner | `make clock-phase`, 058_clock_phase |
| dclk tree insertion / skew | 2.7 / 0.6 ns | 0.980 / 0.125 ns | flat timing, 054_release_2_0 |
| Outline, pins, pin order of release 1.2 | unchanged | unchanged, `make handoff-compare` PASS | 054_release_2_0 |
| Utilization at the start of placement | recorded beside 51.92% | 52.10% (partition) | 050_grade_place |
| Static IR drop, partition / top | 2.0% / 1.0% | 0.048% / 0.045% | 054_release_2_0 |
| Page verify | 256 cycles | 256 cycles | sign-off bench, 054_release_2_0 |
| Request to grant | 4 cycles | 4, RTL assertion | bench and RTL assertion |
| Clock switch pulses, RTL and routed cells | 3.125 ns | no shaped pulse under 9.6 ns on the routed cells; 3.125 ns minimum in the RTL bench | `make clkmux`, `make clkmux-timed`, 054_release_2_0 |
| Clock switch restart, also after a toggle-back | 160 ns | 91.1 ns, 106.8 ns after a toggle-back, on the routed cells | `make clkmux-timed`, 054_release_2_0 |
| `rst_n` to core reset, osc_fast / osc_lp / in a switch | 27 / 162 / 42 ns | 26.500 / 99.458 / 26.302 ns on the routed cells, slow corner | `make clkmux-timed`, 054_release_2_0 |
| Restart after `rst_n` rises, osc_fast / osc_lp | 23 / 181 ns | 22.432 / 140.593 ns on the routed cells | `make clkmux-timed`, 054_release_2_0 |
| `rst_n` to `drive` at 0, osc_fast / osc_lp / in a switch | 34 / 169 / 49 ns | 24.0 / 89.4 / 24.6 ns (RTL) | `make drive-bounds`, 054_release_2_0 |
| Mux flip-flops beside their gates | 30 um | 17.7 um (osc_fast side), 29.6 um (osc_lp side, whose cells take their slots after the osc_fast side's) | tree stage check, final DEF of 054_release_2_0 |
| Cells, placed | estimate 16,000 a partition, 12,000 of the top's own | 10,978 a partition, 19,732 at the top, about 63,600 in all, neither padded nor cut | 051_grade_layout |
| Mutants, all / control | 85% / 70% | partition 100% / 100%, top 100% / 95% (mutant 97 proved equal, see below) | 054_release_2_0 |
| Coverage, lines / branches | 90% / 90% | 100% / 99.56% (partition), 99.58% / 99.13% (top) | 054_release_2_0 |
| DRC and LVS | clean | clean at both levels | 054_release_2_0 |
| Scan shift, every chain | shifts end to end | 4 chains (partition), 8 chains (top) | 054_release_2_0 |
| Flow against sign-off, every mode and corner | 0.12 ns | largest gap 0.074 ns (top, scan shift hold) | `make correlation`, on the layouts of 052_grade_signoff, byte-identical to 054_release_2_0 |
| Hand-off read back against sign-off | 10 ps | within 0.1 ps, 36 figures of both levels in every mode and corner | `make handoff-readback`, 054_release_2_0 |

## Closed in this revision

* osc_fast runs at 6.25 ns. Both levels were laid out anew from the RTL in
  the outlines of release 1.2, placed within 5% of the period before the
  clock tree (run 050_grade_place, ten attempts) and routed to SIGNOFF PASS
  in every mode and corner (runs 051_grade_layout, 052_grade_signoff,
  054_release_2_0).
* The engine and the arbiter's ramp timer count time in eighths of a tick
  of 1/700 us, exact at 160 MHz (35 eighths a cycle) and at 25 MHz (224),
  with the programming model unchanged (*Array Operation Sequencer:
  Specification*, section 7.2).
* The pins of both levels are held at their shapes in release 1.2's
  abstracts, and `make handoff-compare` finds the outline, every pin shape
  and the pin orders of both levels equal to release 1.2's.
* ECO 1 is folded into the sources and the top's SDC. The ECO stage stays
  in the flow for the next ECO (`make ECO=NAME eco-layout`).
* The reset bounds are derived again for 6.25 ns and judged in the RTL
  bench, by `make drive-bounds` and in the timed run of the routed mux
  cells at both corners, whose self-test fails it on a late enable.
* The mux flip-flops take the free row slots nearest their gates and lie
  within 29.6 um of them (release 1.2 let them lie up to 60 um away).
* `dclk_reset` failure of the 5.714 ns probe: the bench's cycle count, not
  the design. The locked testbench counts a spare spacing that starts inside
  its own switch window on the oscillator it expected, and the engine kept
  its six core cycles (run 053_dclk_reset). It does not fail at 6.25 ns.
  `make spare-clock` counts the same spacings on the core clock.
* Sign-off's figure `max_delays_ns` is the sum of the distinct
  `set_max_delay` values, 6.0 + 1.5 = 7.5 ns at the top (8.5 ns in the ECO
  configuration of release 1.2, from 7.0 + 1.5 ns); no path or exception
  of that length exists, and a scratch copy with the hand-back bounds at
  1.4 ns read 7.4 (run 052_grade_signoff).

## Open items

* The locked testbench's spare spacing check can miscount a spacing that
  begins inside its switch window. At 6.25 ns the schedule keeps 28.3 ns
  clear of it, but it fails at 5.50, 5.55, 5.65 and 5.85 ns (run
  053_dclk_reset). The bench is locked, so the item is listed here, and
  `make spare-clock` judges the spacings on the core clock.
* In Verilator with a random start (`+verilator+rand+reset+2`) six of ten
  seeds of `dclk_reset` fail in the first reset with `drive` not 0, and
  every run shares that reset. In each, one plane's reset synchronizer
  started at 0, so its reset net never fell, and the drive group registers
  behind their stopped clock gates kept their random start (run
  057_dclk_reset_trace, `make first-reset-trace`). Silicon and the
  four-state runs clear them by level, so the design is not changed.
  `make reset-start-case` shows the fault on one register, in Verilator and
  in the simulator's two-state random start, and fails while it stands.
* The osc_lp side's mux flip-flops lie up to 29.6 um from their gate,
  close to the 30 um rule, because the tree stage gives the osc_fast
  side's cells the nearest slots first.
* The timed bench holds the core reset at osc_fast by 0.500 ns and the
  restart after `rst_n` by 0.568 ns at the slow corner (bounds 27 and
  23 ns).
* Sign-off's mutant check cannot decide mutant 97 and still lists it as a
  survivor; the project's proof holds `test_mode` at 0, and only the
  integration notes exclude a reset released in test mode with `scan_clk`
  stopped.
* The specification states no duty cycle for the oscillators or the core
  clock. On the routed cells every osc_fast low phase reaches the core clock
  root at 3.037 ns, 0.088 ns short of half the period, at the slow corner.
  The timed run judges the pulses that the mux shapes and records the
  oscillators' own phases.
* A hold that spans a clock switch is off by up to 78.1 ns early (to
  osc_fast) or 144.4 ns late (to osc_lp), as stated in the interface
  document, section 9; the time base is exact only between switches.
* The test cases keep the 140 MHz ratio of five ticks a cycle in one bound
  of their generator (R2), which the locked cases hold.
* The detailed placement after global placement moves a few cells by up to
  275 um beside the register file zone, and the placement stage moves a
  synchronizer's second stage 900 um to its first (run 050_grade_place).
* A fall of `rst_n` within about 0.8 ns before a mux enable rises lets the
  core reset input pulse for a time that depends on that distance, as in
  release 1.1. Not changed.
* The drive bounds are not timed at gate level; the timed run cuts the mux
  and the core reset only.
* Review finding L2 (the urgent rule can hold other planes for a whole
  pulse) is stated, not changed.
* The hand-off requires revision 0.1.3 of the kit's cell Liberty, which the
  flow and sign-off use.
* Not measured: IR drop at the real pads (the sources are the block pins).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/`, `model/` | Testbench (locked) and its open items (`tb/pending`), clock-switch, spare spacing, four-state, scan shift and reset start benches, the first reset probe, test cases and the Python reference model |
| `constraints/` | SDC of each level and mode |
| `flow/` | Floorplan, pin, grid, scan, placement, clock tree, routing and finishing stages, the released pin shapes, the flat timing check, the power estimate at placement and the floorplan, scan and release comparison checks |
| `signoff/`, `designs/` | Sign-off configurations and locked limits of both grades, and the design files |
| `eco/` | The ECO stage's make include; an ECO adds its patches and settings under `eco/NAME/` |
| `doc/` | Specification, interfaces, constraints, floorplan, back end, clocking, verification, checks, review and integration notes |
| `runs/` | Run table, sign-off record, report excerpts and run records |
| `tools/` | Everything that names the team's synthesis, layout, simulation and equivalence tools, with their versions |

## Building

The project needs the installed sign-off command `signoff`, which is the
sign-off, and the tools listed in `tools/README.rst` with the step that each
runs. `$PDK_ROOT` must hold ihp-sg13g2 and `$FLOW_HOME` the flow's platform
folder. `make help` lists the targets:

| Target | Work |
|---|---|
| `make synth`, `make place` | Synthesis of both levels, and both levels through placement |
| `make layout` | Both levels from the floorplan to GDS, the partition first |
| `make bench`, `make clkmux`, `make clkmux-ratio` | Testbench runs, the clock-switch bench with its record, and the mux at random period ratios |
| `make drive-bounds`, `make spare-clock` | The drive figures against the grade's bounds, and the spare spacings counted on the core clock, each with a self-test |
| `make clkmux-timed` | The clock-switch bench on the mux cells of the routed top (`TIMED_LAYOUT`) with its delays at the slow and fast corners, and its record |
| `make mutant-proofs` | Proofs that top mutant 97 changes no output (`mutant-proofs-selftest` fails them on bad inputs) |
| `make signoff` | Both levels from the sources to GDS, the sign-off of `seq_plane_160` and `seq_top_160`, and the project's own checks (floorplan, scan shift, mutant proofs, four-state, clock switch benches, drive bounds, spare spacing, flat timing and clock tree targets, clock phases and pulse widths, the timed run of the routed mux cells and its self-test, and the flow-to-sign-off correlation); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make correlation` | The flow's final slack in every mode and corner against the last sign-off run |
| `make power-breakdown` | Power of both levels at the workload of the last sign-off, on its extraction, by level, unit and kind, the registers' clock pins, the clock gates' off share and the cells added after synthesis, from the build folder `POWER_BUILD` (`power-breakdown-selftest` fails it on bad tables) |
| `make clock-phase` | The core clock's shortest phases on the routed top (`PHASE_LAYOUT`), its pulse width checks and the oscillator duty tolerance, with `clock-phase-selftest` |
| `make power-estimate-seq_plane STAGE=5_place`, `make power-estimate-seq_top STAGE=5_place` | Power at the workload on the placed level, before the clock tree, in `build/<level>/power_estimate.rpt`, with the tree added from release 2.0 (`power-estimate-selftest` fails it on bad inputs); 9.276 and 50.43 mW on release 2.0's layouts against sign-off's 9.229 and 49.74 mW (run 056_power_estimate) |
| `make handoff`, `make handoff-readback` | GDS, LEF, netlists, Liberty and SPEF per corner, stand-alone SDC per mode and corner, pin orders and both switch records in `build/handoff/`, and their read-back against sign-off |
| `make handoff-compare RELEASE_HANDOFF=folder` | Outline, pins and pin order against an earlier release's hand-off (`handoff-compare-selftest` fails it on a moved pin) |
| `make release-pins RELEASE_HANDOFF=folder` | Writes the pin shapes that the pins stage holds from a release's hand-off |
| `make eco-layout ECO=NAME` | An ECO on the routed top, from the patched and synthesized sources, to GDS |

A clone of the repository holds no tags, so each release is built by its
commit. The releases are listed in the table below.

| Release | Grade | Commit | Configurations |
|---|---|---|---|
| 1.0 | 140 MHz (7.142 ns) | e72860c | `seq_plane`, `seq_top` |
| 1.1 | 140 MHz (7.142 ns) | 4dbc422 | `seq_plane`, `seq_top` |
| 1.2 | 140 MHz (7.142 ns) | 7852b30 | `seq_plane`, `seq_top_eco1` (ECO 1 on the routed top of release 1.1) |
| 2.0 | 160 MHz (6.25 ns) | acba68e | `seq_plane_160`, `seq_top_160` |

A release is built with `git checkout <commit>`, then `make signoff` and
`make handoff` in a clean build folder. This takes about an hour (`make signoff` alone took 54 minutes for release
2.0 in run 054_release_2_0). The sign-off of a 140 MHz release compares its
configuration with the locked limits installed today, which still hold the
limits of those releases unchanged.

`make handoff-compare` and `make release-pins` take the earlier release by
its commit, for example `RELEASE_COMMIT=7852b30` for release 1.2, whose
outline and pins release 2.0 keeps. The first call clones the repository at
that commit under `build/release/` and runs `make signoff` and `make
handoff` there, in the clone's own build folder and with that commit's
thread settings, which takes about an hour. Later calls reuse that
hand-off, and an unknown commit stops the target before anything is
cloned. `RELEASE_HANDOFF=folder` names a hand-off folder built otherwise.
Unlike a checkout in the project's work area, a release built in such a
clone finds no lock to compare, so its sign-off reads the lock check as not
applicable, as the release run of 2.0 did (run 054_release_2_0). CI
compares the lock on every landing.

`.ci/run` is what CI runs on every landing, in about 20 minutes: the
sign-off lock, design, bench, coverage and mutant checks of both 160 MHz
configurations, the partition's layout with its floorplan checks and
views, the top's placement with its floorplan and register file zone checks
and the zone's self-test, the power estimate of both placed levels and its
self-test, the equivalence of the placed partition netlist
with its RTL, the early sign-off of both levels, and a parse of every
document. The top's function checks need the partition's routed netlist,
its model in the gate-level runs, so they start once the partition is laid
out.
