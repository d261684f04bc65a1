# Como-WBD

Como-WBD is the compressed weight broadcast decoder of one cluster of a sparse
inference accelerator. It holds compressed weight tiles in a 32 KB store of two
halves, fetches each tile once for up to four decoder slices, and each slice
expands its records into 32-lane vectors of 8-bit weights for 16 of the 64 PE
columns below it: 128 weights a cycle at 1.0 GHz. It is built in ASAP7 as a
top level `wbd` with four placements of one hardened partition `wbd_slice`
(two of them mirrored), 24 SRAM macros and about 100,000 cells.

![routed top level: the store in the north band, the four slices in one row along the south edge](runs/wbd.png)

The picture is the routed top of release 1.2, drawn without its supply mesh.
`runs/wbd_slice.png` shows the routed slice partition.

## Results

Every figure below comes from the release 1.2 run
(`runs/2026-12-26-release-1.2.rst`): `make signoff SIGNOFF_FLAGS=--release`
from a clean clone of commit `2417541`, with an empty build folder, then
`make handoff`, `make compare-views` and `make release-targets` in the same
clone. Slack, power and IR figures that pass through the SRAM views rest on
typical-only models and are estimates.

| target | specification | measured |
|---|---|---|
| slice sign-off | `SIGNOFF PASS` | PASS, 29 checks, with `--release` |
| top sign-off | `SIGNOFF PASS` | PASS, 30 checks, with `--release` |
| clock, func, SS | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | slice +67.8 ps, top +25.4 ps (on the slice's views) |
| hold, FF | 10 ps uncertainty | slice +5.7 ps, top +8.6 ps |
| flat timing, top and four slices | met in both modes at SS and FF | met: func setup +24.8 ps at SS, hold +6.0 ps at FF; shift met |
| slice ports against one budget set | every port of every instance inside it | all inside in both modes at SS and FF, worst setup margin 48.2 ps (`u_slice_3` `scan_out`, SS), worst hold side 12.9 ps (`u_slice_0` `scan_in`, FF) |
| budget revision | exactly one, after the first flat run | one, both sets and the reason in the slice port budgets |
| sustained rate, 30% density, each tile decoded four times | at least 124 weights a cycle | 128 |
| latency, descriptor to first strobe | at most 20 cycles | 16 |
| clock across the levels | slices and their port registers within 30 ps of the shared mean | slices within 16.0 ps, port registers within 16.5 ps |
| static IR drop, slice | 1.0% per rail | 0.48% VDD, 0.54% VSS |
| static IR drop, top | 2.0% per rail | 1.33% VDD, 1.29% VSS, at the slices' supply pins |
| IR drop of both levels | 3% per rail | 1.81% VDD, 1.82% VSS |
| SLVT share | at most 28% at each level | 0% at both levels |
| partition utilization | 52% at the floorplan, outline fixed at RTL freeze | 52.1% at the floorplan, 56.9% routed (at most 60%) |
| die | strip about 5:1 | 833.814 x 173.61 um (4.80:1), 144,758 um2 |
| channels between slices | at most 12 um | 4.32 to 4.54 um, no rows |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 |
| cells | slice about 22,000, top about 14,000 of its own | slice 20,306, top 15,170 of its own after synthesis (sign-off's count), and 3,202 hold buffers in the routed top |
| power in the sustained run | no target | slice 43.2 mW, top with its slices 253.2 mW |
| hand-off timed alone | every level and the flat design match sign-off within 0.5 ps | both levels and the flat design at SS, TT and FF in both modes match to 0.000 ps, every port included |
| release 1.2: slice hold at FF | at least +3 ps in both modes, in sign-off and on the hand-off files | +5.7 ps in both modes, +5.7 ps on the hand-off files (release 1.1: +0.3 and -0.30 ps) |
| release 1.2: slice setup, cell area and power | setup at most 5 ps below 68.4 ps, area and power at most 1% over release 1.1 | +67.8 ps, 4,382.8 um2 (4,443.3), 43.16 mW (43.25) |
| release 1.2: top clock network in the sustained run | at most release 1.0's 1.882 mW | 1.791 mW (release 1.1: 1.917 mW) |
| hold buffers in the routed top, release 1.1's target | at most 4,000 in the worst of three builds | 3,202, 3,694 and 3,042 (release 1.1: 2,839, 1,893 and 2,578) |
| top cell area, release 1.1's target | no worse than release 1.0's 5,161.8 um2 | 4,428.6 um2 |

## Releases

Release 1.2 is commit `2417541`, where the release run was made, and it
is the current release. The commits after it add the run's record and
documents, and correct the expectation of one bad case (`make
test-handoff-timing`). Both levels were laid out again from release 1.1's RTL,
constraints, limits, budgets, outline and die.

- The hand-off carries the parasitics that sign-off extracted and timed, one
  SPEF a level, since the three corners' files are equal. The slice's timing
  views are written on the same extraction. `make check-handoff-timing` times
  each level and the flat design from the hand-off folder alone and matches
  sign-off within 0.5 ps at every port.
- The slice's stages read the constraints once the wires are estimated, name
  their reference register, pad hold only under its margin and repair setup
  to 35 and 30 ps. Its hold at FF went from +0.3 to +5.7 ps with 647 fewer
  hold cells.
- The top's tree builder aims the register clock slew at 60 ps at SS. The
  tree holds 123 cells of the strongest size where release 1.1's held 191,
  and draws 1.791 mW in place of 1.917 mW. It is later at the clock pin:
  481.8 ps at SS from an ideal edge, against 435.3 ps, so the chip's tree
  must reach the pin earlier by the difference (integration notes, Clock).
- Flat timing counts the die's port delays from sign-off's reference
  register, as the hand-off constraints do. Its worst hold, +6.0 ps, now
  lies inside the slices; release 1.1's +2.0 ps at the die's `stat_data[24]`
  came from a reference register taken over both levels, 9.1 ps late.

`make release-targets` measures the targets of releases 1.1 and 1.2 together,
and every one is met.

Release 1.1 is commit `bff3015` (`runs/2026-12-26-release-1.1.rst`), release
1.0.1 is commit `4f13fec` (`runs/2026-12-26-release-1.0.1.rst`) and release
1.0 is commit `b3e7b96` (`runs/2026-12-25-release.rst`). Release 1.0.1 is
release 1.0 with a metal-only ECO that cut the top's M9 strap ends back to the
die, judged by its own configuration `signoff/wbd-1.0.1.toml`. That stage and
that configuration exist only at `4f13fec` and earlier, so build 1.0.1 from
that commit.

## Closed and open

Closed: the specification, the interface specification and the design review
table; the protocol models; the reference model and the testbench, whose runs
pass on the RTL and both levels' netlists; both levels through GDS with
`SIGNOFF PASS`; flat timing across both levels with every slice port inside
the one budget set; the one budget revision; the clock across the levels;
utilization; the SLVT share; the scan shift of every chain through the
routed netlists and the four-state reset check; the summed IR drop; RTL
freeze with the outline; the hand-off views of both levels on sign-off's
parasitics, their comparison with the layouts at every corner and mode, the
stand-alone hand-off constraints, the hand-off timed alone and the outline
check; the targets of releases 1.1 and 1.2.

Open, in `signoff/pending` with its figure:

- One slice control mutant survives (a lost reset of the expansion stage's
  `prefix_valid`). It differs only under a reset of one cycle, below the
  specified minimum of four, so no legal test catches it. The bars are met.

Weaknesses seen and left:

- The top's setup at SS fell from +69.0 ps in release 1.1 to +25.4 ps.
  The new tree spreads its branches wider: the worst path launches 50 ps
  after the mean arrival and captures 43 ps before it.
- The builder's tree moves between placements. With the same settings the
  three builds estimate 1.83, 1.69 and 1.66 mW, and release 1.1's slice gave
  1.59 to 2.10 mW. The target is met on sign-off's figure of the release
  build (design review R4-1).
- The top's hold buffers rose from 2,839 to 3,202, with 663 between
  registers (221) and 207 on the slices' leaf outputs (none). The build at
  density 0.68 pads 1,206 leaf outputs of `u_slice_2` at the global route
  stage, whose reference register lies at the mean; the cause was not found.
- The clock stage's slice offsets add an insertion delay written with an
  ideal edge at the slice's clock pin, so they read a slice earlier than it
  is. `make clock-levels` times the slices' own trees and is the figure that
  counts (design review R4-2).
- The slice's scan inputs hold by 9.4 to 19.2 ps at FF, more than their
  margin asks, since each hold buffer adds some 13 ps there.
- The top's input ports keep 2,252 hold buffers. A planned early clock at the
  input registers would remove most of them and was not tried.
- The timing views' margin for the missing arcs is measured at zero input
  slew and added across each whole table. Shift mode is compared on the
  views written in functional mode with `scan_en` left free.

## RTL freeze

The RTL was frozen at commit `5f09b90`, after the budget revision, with the
slice outline that 52% utilization gave. Later RTL changes need a reason from
a report, a review or a failing test. One was made: the slice's SRAM clock
gates, from the slice's power report (`runs/2026-12-25-slice-sram-clock-gates.rst`),
which took the slice from 58.2 mW to 43.2 mW. The outline stayed as frozen.

## Test command

```
make ci
```

It runs the testbench, mutants and coverage at both levels through the
sign-off command, the slice flow through placement with its checks, the
equivalence proof of the placed slice against the RTL, early sign-off of both
levels, and the floorplan, scan, SLVT and IR-sum checks together with the
cases that must make them fail. `.ci/run` installs what is missing and calls
it.

`make signoff` builds both levels from a clean checkout to GDS, runs the
sign-off command on each, and then the project's own checks: the top's
equivalence proof, flat timing with the per-instance port report, the clock
across the levels, utilization, the SLVT share, the scan shift simulations,
the four-state reset check, the release targets and the summed IR drop, each
with the bad case that must make it fail where CI does not run it already. It then draws the
routed slice and top and each rail's drop map, and fails if any check fails.
`SIGNOFF_FLAGS=--record` adds both sign-off runs to `runs/signoff.csv`.
`SIGNOFF_FLAGS=--release` holds them to the release bars, which compare the
figures with that record, so record in a run of its own first.

`make handoff` builds every hand-off view of both levels (GDS, LEF, Liberty
at SS, TT and FF, netlist, sign-off's SPEF, and the constraints of both modes
at each corner) into `build/handoff/` with a file list. It then checks that
the hand-off constraints give the project's slack at every port, that the
hand-off folder timed alone, each level and the flat design, matches
sign-off within 0.5 ps, and that no LEF or GDS shape lies outside its level's
outline. Its timing sessions are independent, and `make -j2 handoff` took
16 minutes in the record run's clone against 36 for `make handoff`. `make compare-views`
checks every view of both levels at SS, TT and FF in both modes against its
own routed timing. Each of these checks has a `test-` target that shows it
failing on a bad input. The integration notes list every file. The handover
proper is the slice and top GDS, the slice constraint set
(`constraints/wbd_slice/`) with its revision record (the slice port
budgets), and the flat timing reports (`runs/flat/`). `make help` lists the
other targets, and `make model` runs the protocol models.

## What you need

- The installed sign-off command `signoff`. It is the project's sign-off, and
  only its `SIGNOFF PASS` signs the design off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step, and OpenROAD,
  Yosys, Verilator and KLayout for pictures, the GDS merge and what the
  sign-off command runs.
- The ASAP7 platform of the installed flow scripts (`$FLOW_HOME`).
- `rumur` (Debian package) for `make model`, which installs it when missing.
- GNU `time` (Debian package `time`) at `/usr/bin/time`, which the scan shift
  runs of `make signoff` use to record their time and memory.

## Documents

The documents are in `doc/`: the specification, the interface specification,
the integration notes, the floorplan, the slice port budgets, the protocol
models, verification and the design review table. The runs are recorded in
`runs/`: `runs/runs.csv`, `runs/signoff.csv`, the sign-off report excerpts in
`runs/signoff/`, and one record a run that decided something.
