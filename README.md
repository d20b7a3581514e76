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

The picture is drawn by the flow's picture stage (`flow/picture.tcl`) from the final DEF of run 064_regport_signoff.

**This revision changes the register port of release 2.1 so that a
register access in progress when `rst_n` falls takes effect once, either
before the core reset or after it on the cleared registers, and lays the
top out anew. Both configurations give SIGNOFF PASS with the power goals
(run 064_regport_signoff, on the sources of commit 5bce570; later commits
change tests, checks and documents only).** Release 2.1 could perform a
load window commit before the core reset and again after it (run
063_regport_reset). Each access now carries a tag that the core records
when the access takes effect (*Array Operation Sequencer: Specification*,
section 5.1). The partition's layout is release 2.1's. The tables below
give this revision's figures from run 064_regport_signoff and its own
checks, and release 2.1's from its own runs.

**Release 2.1 is the 160 MHz grade (osc_fast at 6.25 ns) at 36% less power
a partition and 26% less at the top, commit 9ada497. Both configurations,
`seq_plane_160` and `seq_top_160`, give SIGNOFF PASS with the power goals
of release 2.1 (8.30 mW a partition, 44.7 mW at the top), in the outline,
pins and pin order of release 2.0.** Nine clock gates in the partition stop
the clocks of register groups that the workload leaves idle, and both
levels are laid out anew from the RTL. Release 2.1's figures come from
run 060_power_signoff on the layouts of run 059_power_layout, unless
another run is named. Run 062_release_2_1 rebuilt both levels from a clean
checkout of 9ada497 in the work area, with byte-identical final DEFs and
the same figures, and gave SIGNOFF PASS also under `--release`, with the
lock check passing.

Release 2.0 (commit acba68e) is the same grade at release 2.0's power,
and releases 1.0 to 1.2 are the 140 MHz grade (7.142 ns). Every release is
listed by its commit under Building. Their limits stay in `signoff/` beside
those of release 2.1.

## Release 2.1 against this revision

The partition is unchanged. The top's figures are listed below, release
2.1's from run 060_power_signoff and this revision's from run
064_regport_signoff and its own checks.

| Figure | Release 2.1 | This revision |
|---|---|---|
| Power at the workload, top with four partitions | 36.681 mW | 36.296 mW |
| Setup slack, top, func_fast / func_lp / scan_shift | +0.101 / +0.733 / +0.733 ns | +0.117 / +0.721 / +0.721 ns |
| Hold slack, top, func_fast / func_lp / scan_shift | +0.105 / +0.105 / +0.070 ns | +0.110 / +0.110 / +0.102 ns |
| Core tree insertion / skew, slow corner, flat | 3.071 / 0.655 ns | 3.049 / 0.600 ns |
| dclk tree insertion / skew, flat | 0.951 / 0.080 ns | 0.923 / 0.119 ns |
| Synthesized cells / placed cells, top | 6,295 / 19,949 | 6,320 / 19,313 |
| Cell area, top | 238,978 um2 | 233,796 um2 |
| Register port sweep, points failing of 13,125 / 13,585 | 3,931 (run 063_regport_reset) | 0 |

## Release 2.0 against release 2.1

Each figure of release 2.0 comes from run 054_release_2_0 (its power by
kind from run 055_power_breakdown) and each of release 2.1 from run
060_power_signoff. Slack is sign-off's worst over the corners, setup at the
slow corner and hold at the fast one; the tree figures are those of the
flat timing of the four partitions and the top on sign-off's extraction.
Power is sign-off's `power_mw` at the typical corner on the testbench's
workload, split by kind from sign-off's own instance table. Power in
func_lp is the flow's own power analysis with the workload a cycle at
40 ns, which sign-off does not measure.

| Figure | Release 2.0 | Release 2.1 |
|---|---|---|
| Power at the workload, partition / top with four partitions | 9.229 / 49.744 mW | 5.891 / 36.681 mW |
| Partition: registers / clock tree / clock gates / SRAMs / logic, repair and port buffers / leakage | 6.162 / 2.614 / 0.100 / 0.243 / 0.107 / 0.003 mW | 3.600 / 1.816 / 0.128 / 0.243 / 0.101 / 0.003 mW |
| Top's own cells: registers / clock tree / clock gates / SRAMs / repair buffers / port buffers / logic / leakage | 7.093 / 3.796 / 0.026 / 0.131 / 1.473 / 0.257 / 0.052 / 0.004 mW | 7.073 / 4.035 / 0.027 / 0.131 / 1.527 / 0.274 / 0.050 / 0.003 mW |
| Power in func_lp (flow's analysis), partition / top | 0.993 / 5.497 mW | 0.667 / 4.237 mW |
| Setup slack, partition, func_fast / func_lp / scan_shift | +0.267 / +5.444 / +1.989 ns | +0.316 / +5.534 / +1.741 ns |
| Hold slack, partition, every mode | +0.075 ns | +0.077 ns |
| Setup slack, top, func_fast / func_lp / scan_shift | +0.117 / +0.717 / +0.717 ns | +0.101 / +0.733 / +0.733 ns |
| Hold slack, top, func_fast / func_lp / scan_shift | +0.105 / +0.105 / +0.109 ns | +0.105 / +0.105 / +0.070 ns |
| Core tree insertion, slow / fast | 3.03 / 1.28 ns | 3.07 / 1.27 ns |
| Core tree skew, slow / fast | 0.574 / 0.242 ns | 0.655 / 0.279 ns |
| dclk tree insertion / skew | 0.980 / 0.125 ns | 0.951 / 0.080 ns |
| Partition's own tree latency (slow) | 1.05 ns | 1.11 ns |
| Synthesized cells, partition / top | 7,851 / 6,295 | 7,512 / 6,295 |
| Placed cells, partition / top (sign-off's count) | 11,044 / 19,845 | 10,739 / 19,949 |
| Added cells, partition: port buffers / tree / setup repair / hold repair / design rules / diodes / ties | 752 / 635 / 946 / 215 / 65 / 600 / 172 | 752 / 684 / 952 / 164 / 68 / 600 / 172 |
| Added cells, top: port buffers / tree / setup repair / hold repair / design rules / diodes / ties | 2,753 / 281 / 3,146 / 330 / 386 / 5,204 / 268 | 2,753 / 339 / 3,564 / 326 / 374 / 5,200 / 268 |
| Cell area, partition / top | 210,583 / 240,314 um2 | 208,883 / 238,978 um2 |
| Utilization at the start of placement, partition / top | 52.10% / 74.97% | 51.55% / 74.97% |
| Outline, partition / top | 783.36 x 653.94 / 3203.52 x 975.24 um | the same |
| Pins and pin order | | the same, compared on both releases' LEFs and pin orders |

## Targets and results

Each figure is this revision's, from run 064_regport_signoff and its own
checks, unless another run is named.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Power at the workload, partition | 8.30 mW | 5.891 mW | 064_regport_signoff |
| Power at the workload, top with four partitions | 44.7 mW | 36.296 mW | 064_regport_signoff |
| Power estimate at placement, partition / top | 8.30 / 44.7 mW | 5.736 / 36.27 mW (release 2.0: 9.276 / 50.43 mW) | 059_power_layout (partition), 064_regport_signoff (top) |
| Clock, partition (slow corner, 5% OCV, setup uncertainty 0.2 ns) | 6.25 ns | setup +0.316 ns, hold +0.077 ns (fast), all 60 slack items pass | 064_regport_signoff |
| Clock, top with four partitions, every mode and corner | 6.25 ns | setup +0.117 ns, hold +0.102 ns, all 87 slack items pass | 064_regport_signoff |
| Crossings and asynchronous inputs | 6.0 ns | bounded by `set_max_delay 6.0`, the mux hand-back by 1.5 ns | constraints |
| Placed slack within 5% of the period before the tree | -0.3125 ns | +0.311 ns (partition), +0.173 ns (top) | 059_power_layout (partition), 064_regport_signoff (top) |
| Core tree insertion, all partitions and the top, both rates | 5.1 ns | 3.05 ns slow, 1.27 ns fast | flat timing, 064_regport_signoff |
| Core tree skew | 0.7 ns | 0.600 ns slow, 0.231 ns fast | flat timing, 064_regport_signoff |
| Clock pulse widths at an oscillator duty cycle of 45 to 55% | the cells' Liberty widths | 2.655 ns margin at 50%, 2.342 ns at 45/55%, slow corner | `make clock-phase`, 064_regport_signoff |
| dclk tree insertion / skew | 2.7 / 0.6 ns | 0.923 / 0.119 ns | flat timing, 064_regport_signoff |
| Outline, pins, pin order of release 2.1 | unchanged | unchanged, `make handoff-compare` against release 2.1's hand-off (rebuilt from 9ada497) PASS | 065_regport_handoff |
| Utilization at the start of placement | 52% sized, at most 53% in the kept outline | 51.55% (partition) | floorplan check, 064_regport_signoff |
| Static IR drop, partition / top | 2.0% / 1.0% | 0.037% / 0.067% | 064_regport_signoff |
| Page verify | 256 cycles | 256 cycles | sign-off bench, 064_regport_signoff |
| Request to grant | 4 cycles | 4, RTL assertion | bench and RTL assertion |
| Register access across a core reset | performed once (*Interfaces*, section 6.1) | 13,585 swept points of microcode, trim and profile commits at both rates, none failing | `make regport-reset`, 064_regport_signoff |
| Clock switch pulses, RTL and routed cells | 3.125 ns | no shaped pulse under the limit on the routed cells; 3.125 ns minimum in the RTL bench | `make clkmux`, `make clkmux-timed`, 064_regport_signoff |
| Clock switch restart, also after a toggle-back | 160 ns | 91.1 ns, 106.8 ns after a toggle-back, on the routed cells | `make clkmux-timed`, 064_regport_signoff |
| `rst_n` to core reset, osc_fast / osc_lp / in a switch | 27 / 162 / 162 ns (in a switch the bound at osc_lp) | 26.512 / 99.486 ns on the routed cells, slow corner; in a switch 26.264 ns for falls before the osc_lp side takes the clock, and 98.684 ns to the core reset's last assertion | `make clkmux-timed`, 064_regport_signoff |
| Restart after `rst_n` rises, osc_fast / osc_lp | 23 / 181 ns | 22.217 / 140.589 ns on the routed cells | `make clkmux-timed`, 064_regport_signoff |
| `rst_n` to `drive` at 0, osc_fast / osc_lp / in a switch | 34 / 169 / 169 ns (in a switch the bound at osc_lp) | 24.0 / 89.4 ns (RTL); in a switch 24.6 ns, for falls before the osc_lp side takes the clock | `make drive-bounds`, 064_regport_signoff |
| Mux flip-flops beside their gates | 30 um | 19.6 um on both sides, cell origins | final DEF of 064_regport_signoff |
| Cells, placed | estimate 16,000 a partition, 12,000 of the top's own | 10,739 a partition, 19,313 at the top, about 62,300 in all, neither padded nor cut | 064_regport_signoff |
| Mutants, all / control | 85% / 70% | partition 100% / 100%, top 100% / 85% (see the open items) | 064_regport_signoff |
| Coverage, lines / branches | 90% / 90% | 100% / 99.56% (partition), 99.59% / 98.94% (top) | 064_regport_signoff |
| DRC and LVS | clean | clean at both levels | 064_regport_signoff |
| Scan shift, every chain | shifts end to end | 4 chains (partition), 8 chains (top) | 064_regport_signoff |
| Flow against sign-off, every mode and corner | 0.12 ns | every gap within 0.12 ns | `make correlation`, 064_regport_signoff |
| Hand-off read back against sign-off | 10 ps | within 0.1 ps, 36 figures of both levels in every mode and corner | `make handoff-readback`, 065_regport_handoff |

## Closed in this revision

* A register access in progress when `rst_n` falls takes effect once. Each
  access carries a tag held with its data, and the core records the tag
  in a register without reset at the edge at which the access takes
  effect, so that a request found again after the core reset is
  acknowledged without being performed. `make regport-reset` sweeps the
  fall of `rst_n` in 1 ns steps across microcode, trim and profile commits
  at both rates and across the first commit after a dclk reset; it failed
  at 3,931 of 13,125 points before the change (run 063_regport_reset) and
  at none of 13,585 after it (run 064_regport_signoff). It runs in CI and
  in `make signoff`.
* A request turns urgent only after two other grants since it became
  pending. The urgency bench, `tests/seq_urgency_tb.sv`, runs the arbiter
  run with three more groups: with plane 0 holding 60 of BUDGET 100 and
  plane 1 waiting for 60, plane 2's program, later in rotating order, must
  be granted first. A copy of the arbiter whose wait count is cleared only
  on a denial passed every run before and fails this one;
  `tests/arbiter_selftest.py` keeps it as a case (run 067_urgency_bench).
  The bench and its cases are locked, so `tests/gen_urgency_tb.py` writes
  this bench from the locked one and `make urgency-tb-check` holds the
  two together. CI runs the bench, and the top's sign-off configuration
  counts it in coverage and mutants; the figures of run 067 equal those of
  run 064_regport_signoff.
* The top was laid out anew from the changed sources. The place stage
  moves cells that repair leaves above the strip down to it, after four
  repair buffers landed in the band over the partitions and failed the
  floorplan check (run 064_regport_signoff).
* Sign-off's new survivor in the top's control draw, mutant 94 (the plane
  access age loaded with 3), is killed by the sweep, `make
  regport-reset-mutant`, which loses the commit at 13 of 110 points.
* The timed mux bench follows the core reset through the inverter that
  synthesis now places after its test mux.
* The ECO stage is no longer part of the build or of CI, since the top is
  laid out from its sources. Its scripts (`eco/eco.mk`, `flow/eco.tcl`,
  `flow/eco_cone.py`, `flow/eco_compare.py`) stay in the tree and run at
  commit 2d4a02b, on release 2.1's routed top.
* This revision's hand-off reads back within 0.1 ps of sign-off and keeps
  release 2.1's outlines, pins and pin orders (run 065_regport_handoff).
* Documents: a reset during a switch is bounded as one at osc_lp, and the
  42 and 49 ns figures are limits of the benches for falls before the
  osc_lp side takes the clock; the time base's error across a switch is
  worked over duty cycles of 45 to 55%, and the end of a hold or ramp then
  falls on the next edge of the new clock; the integration notes refer to
  the interface document for every reset and switch figure instead of
  repeating those of release 1.2; and the interface document states the
  port behaviour that it left open (PREL, PUMP and SENSE timing, unnamed
  opcode bits, `op_credit` and `st_busy`, bits above a word's width, LDD0
  reads, the ramp timer in a core reset, the restart on osc_lp alone,
  DSTAT during a flush or a core reset, and a reversed switch).

## Closed in release 2.1

* Power at the workload: release 2.0's power was broken down by level,
  unit and kind, with each clock gate's off share and the cells that the
  flow adds (run 055_power_breakdown). Nine clock gates in the partition
  (*Array Operation Sequencer: Specification*, section 12) take it from
  9.23 to 5.89 mW, and the top from 49.7 to 36.7 mW. The plan was reviewed
  before the layout (*Array Operation Sequencer: Design Review*, section 5,
  five minor findings). The flow estimates power at placement on the
  workload's activity (run 056_power_estimate), and each layout attempt is
  recorded in run 059_power_layout.
* The gates are open while the partition's reset is asserted, since
  sign-off's bench starts with the reset already low and a closed gate
  left its registers at their random start (run 059_power_layout, P1).
* The top's tree stage holds the partition trunk at its places, clocks an
  SRAM no later than its first read register and sizes up the driver of
  the net that its clock pin joins, and the route stage sizes up weak
  buffers with slow edges on paths under its margin (run 059_power_layout).
* The releases are listed by commit, and `make handoff-compare` and `make
  release-pins` can start from a commit (`RELEASE_COMMIT`).
* The excerpts in `runs/excerpts/` give sign-off's figures: slack by mode
  and corner with the worst path, the tree figures, static drop, power,
  DRC and LVS counts and cells, written from `report.json` by
  `runs/excerpt.py`.
* Review row G3 cites the runs that hold its checks at 6.25 ns.
* The random start failure of `dclk_reset` in Verilator is traced to the
  signal and the cycle (run 057_dclk_reset_trace, see the open items).
* The block assumes an oscillator duty cycle of 45 to 55%, and the core
  clock's shortest phases at the root and the registers are derived from
  the mux and tree cells and checked against the Liberty pulse widths
  (*Array Operation Sequencer: Clocking*, section 8; runs 058_clock_phase
  and 060_power_signoff).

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
* Sign-off's mutant check on the top counts 17 of 20 in its control draw
  (bar 14; release 2.1: 18), since the locked testbench does not kill
  three survivors. Mutant 94, the plane access age loaded with 3 at its
  start, is killed by `make regport-reset-mutant`. `make mutant-proofs`
  proves that the other two change no output: 98, which leaves
  `cfg_valid_q` without its reset, with `test_mode` at 0, and 102 (101 in
  release 2.1), the start term of the fail-bit counter's accumulate gate,
  with `scan_en` at 0 (run 061_mutant_start). With `scan_en` at 1 in a
  functional mode, or a shift that no reset follows, mutant 102 would
  differ; the integration notes hold `scan_en` at 0 in the functional
  modes and ask for a reset after test mode.
* The register port reset sweep does not cover an OPHI, a register access
  or a read across the reset, other plane masks, or the port's history
  before a point, and runs on the RTL only (*Array Operation Sequencer:
  Verification*, section 11.3).
* The timed bench holds the core reset at osc_fast by 0.488 ns and the
  restart after `rst_n` by 0.783 ns at the slow corner (bounds 27 and
  23 ns, run 064_regport_signoff).
* The core tree's skew over the four partitions and the top is 0.600 ns
  at the slow corner, against 0.7 ns (0.655 ns in release 2.1).
* The flow's own power analysis reads the registers' clock-pin power about
  30% lower than sign-off on the same activity, so its figures, the func_lp
  power among them, compare with each other and not with sign-off's (runs
  055_power_breakdown and 056_power_estimate). The estimate at placement
  runs in OpenROAD, which agrees with sign-off within 1.4% on release 2.0.
* The top's candidates for power left out of release 2.1 (the pump
  arbiter's held registers, the queue's counters, the register file) are
  listed with their estimates in the specification, section 12.3.
* A hold that spans a clock switch ends up to 80.4 ns early (to osc_fast)
  or 144.7 ns late (to osc_lp) at oscillator duty cycles of 45 to 55%, and
  then on the next edge of the new clock, as stated in *Array Operation
  Sequencer: Interfaces*, section 9; the time base is exact only between
  switches.
* The benches judge a reset during a switch against the figures for falls
  before the osc_lp side takes the clock: the clock switch bench 42 ns to
  the core reset's first assertion with the osc_lp enable low, and `make
  drive-bounds` 49 ns to `drive` at 0. The block's bound there is the one
  at osc_lp. A fall after the osc_lp side has taken `fast_give` but before
  its enable sets would exceed the clock switch bench's 42 ns while within
  the bound; the bench passes on its three seeds.
* The test cases keep the 140 MHz ratio of five ticks a cycle in one bound
  of their generator (R2), which the locked cases hold.
* In release 2.0 the detailed placement after global placement moved a few
  cells by up to 275 um beside the register file zone, and the placement
  stage moved a synchronizer's second stage 900 um to its first (run
  050_grade_place). The moves were not measured again on release 2.1.
* A fall of `rst_n` within about 0.8 ns before a mux enable rises lets the
  core reset input pulse for a time that depends on that distance, as in
  release 1.1. Not changed.
* The drive bounds are not timed at gate level; the timed run cuts the mux
  and the core reset only.
* Review finding L2 (the urgent rule can hold other planes for a whole
  pulse) is stated, not changed.
* The benches compare pin events plane by plane, so the order of grants
  across planes is judged only in the erase wait bound, the fixed-level
  cases and the urgency bench, whose request is held back by headroom and
  not by a ramp or a trim (run 067_urgency_bench). Sign-off runs the
  urgency bench in its coverage and mutant checks but not in its bench
  check, and not at a release.
* The hand-off requires revision 0.1.3 of the kit's cell Liberty, which the
  flow and sign-off use.
* Not measured: IR drop at the real pads (the sources are the block pins).

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/`, `tests/`, `model/` | Testbench (locked) and its open items (`tb/pending`), the urgency bench written from it, clock-switch, spare spacing, four-state, scan shift, reset start and register port reset benches, the first reset probe, test cases and the Python reference model |
| `constraints/` | SDC of each level and mode |
| `flow/` | Floorplan, pin, grid, scan, placement, clock tree, routing and finishing stages, the released pin shapes, the flat timing check, the power estimate at placement and the floorplan, scan and release comparison checks |
| `signoff/`, `designs/` | Sign-off configurations and locked limits of both grades, and the design files |
| `eco/` | The ECO stage's make include, outside the build and CI; it runs at commit 2d4a02b, where the Makefile includes it |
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
| `make regport-reset` | The core reset swept in 1 ns steps across microcode, trim and profile commits and across the first microcode commit after a dclk reset, at both rates, in 55 jobs four at a time, into `build/regport_reset/summary.txt` (`regport-reset-selftest` fails its summary on edited jobs, and `regport-reset-mutant` must fail on top mutant 94) |
| `make clkmux-timed` | The clock-switch bench on the mux cells of the routed top (`TIMED_LAYOUT`) with its delays at the slow and fast corners, and its record |
| `make mutant-proofs` | Proofs that the top's surviving mutants change no output (`mutant-proofs-selftest` fails them on bad inputs) |
| `make signoff` | Both levels from the sources to GDS, the sign-off of `seq_plane_160` and `seq_top_160`, and the project's own checks (floorplan, scan shift, mutant proofs, four-state, the register port reset sweep and its mutant, clock switch benches, drive bounds, spare spacing, flat timing and clock tree targets, clock phases and pulse widths, the timed run of the routed mux cells and its self-test, and the flow-to-sign-off correlation); `SIGNOFF_RECORD=--record` renews `runs/signoff.csv` |
| `make correlation` | The flow's final slack in every mode and corner against the last sign-off run |
| `make power-breakdown` | Power of both levels at the workload of the last sign-off, on its extraction, by level, unit and kind, the registers' clock pins, the clock gates' off share and the cells added after synthesis, from the build folder `POWER_BUILD` (`power-breakdown-selftest` fails it on bad tables) |
| `make clock-phase` | The core clock's shortest phases on the routed top (`PHASE_LAYOUT`), its pulse width checks and the oscillator duty tolerance, with `clock-phase-selftest` |
| `make power-estimate-seq_plane STAGE=5_place`, `make power-estimate-seq_top STAGE=5_place` | Power at the workload on the placed level, before the clock tree, in `build/<level>/power_estimate.rpt`, with the tree added from release 2.0 (`power-estimate-selftest` fails it on bad inputs); 9.276 and 50.43 mW on release 2.0's layouts against sign-off's 9.229 and 49.74 mW (run 056_power_estimate) |
| `make handoff`, `make handoff-readback` | GDS, LEF, netlists, Liberty and SPEF per corner, stand-alone SDC per mode and corner, pin orders and both switch records in `build/handoff/`, and their read-back against sign-off |
| `make handoff-compare RELEASE_HANDOFF=folder` | Outline, pins and pin order against an earlier release's hand-off (`handoff-compare-selftest` fails it on a moved pin) |
| `make release-pins RELEASE_HANDOFF=folder` | Writes the pin shapes that the pins stage holds from a release's hand-off |

A clone of the repository holds no tags, so each release is built by its
commit. The releases are listed in the table below.

| Release | Grade | Commit | Configurations |
|---|---|---|---|
| 1.0 | 140 MHz (7.142 ns) | e72860c | `seq_plane`, `seq_top` |
| 1.1 | 140 MHz (7.142 ns) | 4dbc422 | `seq_plane`, `seq_top` |
| 1.2 | 140 MHz (7.142 ns) | 7852b30 | `seq_plane`, `seq_top_eco1` (ECO 1 on the routed top of release 1.1) |
| 2.0 | 160 MHz (6.25 ns) | acba68e | `seq_plane_160`, `seq_top_160` |
| 2.1 | 160 MHz (6.25 ns), power goals | 9ada497 | `seq_plane_160`, `seq_top_160` with `seq_*_160_power.limits.toml` |

A release is built with `git checkout <commit>`, then `make signoff` and
`make handoff` in a clean build folder. This takes about an hour (`make signoff` alone took 54 minutes for release
2.0 in run 054_release_2_0). The sign-off of a 140 MHz release compares its
configuration with the locked limits installed today, which still hold the
limits of those releases unchanged.

`make handoff-compare` and `make release-pins` take the earlier release by
its commit, for example `RELEASE_COMMIT=acba68e` for release 2.0, whose
outline and pins release 2.1 keeps. The first call clones the repository at
that commit under `build/release/` and runs `make signoff` and `make
handoff` there, in the clone's own build folder and with that commit's
thread settings, which takes about an hour. Later calls reuse that
hand-off, and an unknown commit stops the target before anything is
cloned. `RELEASE_HANDOFF=folder` names a hand-off folder built otherwise.
Unlike a checkout in the project's work area, a release built in such a
clone finds no lock to compare, so its sign-off reads the lock check as not
applicable, as the release run of 2.0 did (run 054_release_2_0). The
release run of 2.1 cloned the repository into the work area, and its lock
check passed at both levels (run 062_release_2_1). CI compares the lock on
every landing.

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
