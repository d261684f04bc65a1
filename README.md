# Como-WBD

Como-WBD is the compressed weight broadcast decoder of one cluster of a sparse
inference accelerator. It holds compressed weight tiles in a 32 KB store of two
halves, fetches each tile once for up to four decoder slices, and each slice
expands its records into 32-lane vectors of 8-bit weights for 16 of the 64 PE
columns below it: 128 weights a cycle at 1.0 GHz. It is built in ASAP7 as a
top level `wbd` with four placements of one hardened partition `wbd_slice`
(two of them mirrored), 24 SRAM macros and about 100,000 cells.

![routed top level: the store in the north band, the four slices in one row along the south edge](runs/wbd.png)

The picture is the routed top of release 1.3, drawn without its supply mesh.
`runs/wbd_slice.png` shows the routed slice partition.

## Results

Every figure below comes from the release 1.3 run
(`runs/2026-12-26-release-1.3.rst`): `make signoff SIGNOFF_FLAGS=--release`
from a clean clone of commit `c1c7052`, with an empty build folder, then
`make handoff`, `make compare-views` and `make release-targets` in the same
clone. Slack, power and IR figures that pass through the SRAM views rest on
typical-only models and are estimates.

| target | specification | measured |
|---|---|---|
| slice sign-off | `SIGNOFF PASS` | PASS, 29 checks, with `--release` |
| top sign-off | `SIGNOFF PASS` | PASS, 30 checks, with `--release` |
| clock, func, SS | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | slice +67.8 ps, top +84.6 ps (on the slice's views) |
| hold, FF | 10 ps uncertainty | slice +5.7 ps, top +1.4 ps |
| flat timing, top and four slices | met in both modes at SS and FF | met: func setup +67.7 ps at SS, hold +1.3 ps at FF; shift met |
| slice ports against one budget set | every port of every instance inside it | all inside in both modes at SS and FF, worst setup margin 94.5 ps (`u_slice_0` `scan_in`, SS), worst hold side 13.7 ps (`u_slice_1` `fetch_data`, FF) |
| budget revision | exactly one, after the first flat run | one, both sets and the reason in the slice port budgets |
| sustained rate, 30% density, each tile decoded four times | at least 124 weights a cycle | 128 |
| latency, descriptor to first strobe | at most 20 cycles | 16 |
| clock across the levels | slices and their port registers within 30 ps of the shared mean | slices within 21.5 ps, port registers within 20.9 ps |
| static IR drop, slice | 1.0% per rail | 0.48% VDD, 0.54% VSS |
| static IR drop, top | 2.0% per rail | 1.33% VDD, 1.29% VSS, at the slices' supply pins |
| IR drop of both levels | 3% per rail | 1.81% VDD, 1.82% VSS |
| SLVT share | at most 28% at each level | 0% at both levels |
| partition utilization | 52% at the floorplan, outline fixed at RTL freeze | 52.1% at the floorplan, 56.9% routed (at most 60%) |
| die | strip about 5:1 | 833.814 x 173.61 um (4.80:1), 144,758 um2 |
| channels between slices | at most 12 um | 4.32 to 4.54 um, no rows |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 |
| cells | slice about 22,000, top about 14,000 of its own | slice 20,306, top 15,170 of its own after synthesis (sign-off's count), and 1,239 hold cells in the routed top |
| power in the sustained run | no target | slice 43.2 mW, top with its slices 251.9 mW |
| hand-off timed alone | every level and the flat design match sign-off within 0.5 ps | both levels and the flat design at SS, TT and FF in both modes match to 0.000 ps, every port included |
| release 1.3: top setup at SS | at least +60 ps in sign-off, +55 ps in flat timing | +84.6 ps and +67.7 ps (release 1.2: +25.4 and +24.8 ps) |
| release 1.3: the top's registers on sign-off's parasitics | spread at most 60 ps at SS | 31.0 ps at SS and 22.8 ps at FF (51.7 and 25.3 ps) |
| release 1.3: mean clock arrival at the top's registers, SS, ideal edge | no later than 481.8 ps | 428.2 ps |
| release 1.3: hold cells in the routed top, three builds | at most 2,000 each, at most 1,200 at die inputs and 100 on leaf outputs | 1,239, 1,028 and 1,078; 1,077, 923 and 980 at die inputs; none on leaf outputs (release 1.2: 3,202, 3,694 and 3,042) |
| release 1.3: clock network in the sustained run | at most 1.882 mW | 1.684 mW (release 1.2: 1.791 mW) |
| release 1.3: top cell area and power | at most 1% over release 1.2's 4,428.6 um2 and 253.2 mW | 4,018.1 um2 and 251.9 mW |
| release 1.2: slice hold at FF | at least +3 ps in both modes, in sign-off and on the hand-off files | +5.7 ps in both modes |
| release 1.2: slice setup, cell area and power | setup at most 5 ps below 68.4 ps, area and power at most 1% over release 1.1 | +67.8 ps, 4,382.8 um2 (4,443.3), 43.16 mW (43.25) |
| hold buffers in the routed top, release 1.1's target | at most 4,000 in the worst of three builds | 1,239, 1,028 and 1,078 |
| top cell area, release 1.1's target | no worse than release 1.0's 5,161.8 um2 | 4,018.1 um2 |

## Releases

Release 1.3 is commit `c1c7052`, where the release run was made, and it is
the current release. The commits after it add the run's record and documents.
The top was laid out again on release 1.2's slice, whose layout is byte-equal
to release 1.2's, and on the same RTL, constraints, limits, budgets, outline
and die.

- Every stage of the top estimates its wires with the kit's extraction rules
  behind them, so that the estimates foretell the router's extraction. On the
  layers' own values the global routes had read the top's tree some 60 ps
  late at SS, and padded the slices' leaf outputs against a reference
  register read too late. No build now pads a leaf output.
- Hold repair may use the kit's delay cells, which give two to three times a
  BUFx2's delay in one cell, and the global route stage repairs setup alone.
  The routed top carries 1,239 hold cells in place of 3,202.
- Setup is repaired to 60 ps before routing and 50 ps after it. Sign-off
  reads +84.6 ps at SS, against +25.4 ps.
- The tree aims at 50 ps at SS, and the bank clocks are tuned towards the
  mean with a delay buffer or a higher feed. The registers spread over
  31.0 ps at SS on sign-off's parasitics, against 51.7 ps, and their mean
  from an ideal edge is 428.2 ps, against 481.8 ps, so the chip's tree
  may reach the pin later than for release 1.2 (integration notes, Clock).
- The budget views of the routing stages hold each slice input to its
  minimum delay as well as its setup budget, and the slices' offsets at the
  clock stage take the insertion delay at the pin's slew.

`make release-targets` measures the targets of releases 1.1, 1.2 and 1.3
together, and every one is met.

Release 1.2 is commit `2417541` (`runs/2026-12-26-release-1.2.rst`), release
1.1 is commit `bff3015` (`runs/2026-12-26-release-1.1.rst`), release 1.0.1 is
commit `4f13fec` (`runs/2026-12-26-release-1.0.1.rst`) and release 1.0 is
commit `b3e7b96` (`runs/2026-12-25-release.rst`). Release 1.0.1 is release
1.0 with a metal-only ECO that cut the top's M9 strap ends back to the die,
judged by its own configuration `signoff/wbd-1.0.1.toml`. That stage and that
configuration exist only at `4f13fec` and earlier, so build 1.0.1 from that
commit.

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
check; the targets of releases 1.1, 1.2 and 1.3.

Open, in `signoff/pending` with its figure:

- One slice control mutant survives (a lost reset of the expansion stage's
  `prefix_valid`). It differs only under a reset of one cycle, below the
  specified minimum of four, so no legal test catches it. The bars are met.

Weaknesses seen and left:

- The top's hold at FF is +1.4 ps in sign-off (release 1.2: +8.6 ps). The
  routed stage repairs hold to 5 ps on the router's own extraction, which
  reads a few ps more than sign-off's on these paths.
- The slew aim of 50 ps rests on one build for each aim, and the builder's
  result moves with the aim and the placement. The build at density 0.72
  puts the registers' mean at 497.6 ps at SS on its own extraction, against
  464.5 ps for the release build by the same measure (design review R5-3).
- The estimates foretell extraction only through a layout hook that OpenROAD
  lacks, and no check compares a stage's estimates with extraction (design
  review R5-4).
- The delay cells overshoot the hold margin by about one cell: a typical fill
  port bit holds by 29 ps at FF with two cells (design review R5-5).
- The largest part of a die input's hold requirement is the 5% derate on the
  reference register's clock and the capture register's clock, some 29 ps at
  FF. Clocking the input registers early by plan was tried and not kept.
- The slices stand up to 21.5 ps after the top's mean at FF, since the
  trim in front of a slice can only add delay.
- The builder's tree moves between placements. The three builds estimate
  1.73, 1.86 and 1.84 mW (design review R4-1).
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
