# Como-WBD

Como-WBD is the compressed weight broadcast decoder of one cluster of a sparse
inference accelerator. It holds compressed weight tiles in a 32 KB store of two
halves, fetches each tile once for up to four decoder slices, and each slice
expands its records into 32-lane vectors of 8-bit weights for 16 of the 64 PE
columns below it: 128 weights a cycle at 1.0 GHz. It is built in ASAP7 as a
top level `wbd` with four placements of one hardened partition `wbd_slice`
(two of them mirrored), 24 SRAM macros and about 100,000 cells.

![routed top level: the store in the north band, the four slices in one row along the south edge](runs/wbd.png)

The picture is the routed top of release 1.1, drawn without its supply mesh.
`runs/wbd_slice.png` shows the routed slice partition.

## Results

Every figure below comes from the release 1.1 run
(`runs/2026-12-26-release-1.1.rst`): `make signoff SIGNOFF_FLAGS=--release`
from a clean clone of commit `bff3015`, with an empty build folder, then
`make handoff`, `make compare-views` and `make release-targets` in the same
clone. Slack, power and IR figures that pass through the SRAM views rest on
typical-only models and are estimates.

| target | specification | measured |
|---|---|---|
| slice sign-off | `SIGNOFF PASS` | PASS, 29 checks, with `--release` |
| top sign-off | `SIGNOFF PASS` | PASS, 30 checks, with `--release` |
| clock, func, SS | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | slice +68.4 ps, top +69.0 ps (on the slice's views) |
| hold, FF | 10 ps uncertainty | slice +0.3 ps, top +8.5 ps |
| flat timing, top and four slices | met in both modes at SS and FF | met: func setup +56.3 ps at SS, hold +2.0 ps at FF; shift met |
| slice ports against one budget set | every port of every instance inside it | all inside in both modes at SS and FF, worst setup margin 95.2 ps (`u_slice_3` `cmd_credit_return`, SS), worst hold side 10.9 ps (`u_slice_2` `fetch_data`, FF) |
| budget revision | exactly one, after the first flat run | one, both sets and the reason in the slice port budgets |
| sustained rate, 30% density, each tile decoded four times | at least 124 weights a cycle | 128 |
| latency, descriptor to first strobe | at most 20 cycles | 16 |
| clock across the levels | slices and their port registers within 30 ps of the shared mean | slices within 15.8 ps, port registers within 12.1 ps |
| static IR drop, slice | 1.0% per rail | 0.49% VDD, 0.56% VSS |
| static IR drop, top | 2.0% per rail | 1.33% VDD, 1.29% VSS, at the slices' supply pins |
| IR drop of both levels | 3% per rail | 1.82% VDD, 1.85% VSS |
| SLVT share | at most 28% at each level | 0% at both levels |
| partition utilization | 52% at the floorplan, outline fixed at RTL freeze | 52.1% at the floorplan, 57.4% routed (at most 60%) |
| die | strip about 5:1 | 833.814 x 173.61 um (4.80:1), 144,758 um2 |
| channels between slices | at most 12 um | 4.32 to 4.54 um, no rows |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 |
| cells | slice about 22,000, top about 14,000 of its own | slice 20,296, top 15,148 of its own, buffers and ties aside, and 2,839 hold buffers |
| power in the sustained run | no target | slice 43.2 mW, top with its slices 253.4 mW (release 1.0: 254.4 mW) |
| hold buffers in the routed top, release 1.1's own target | at most 4,000 in the worst of three builds | 2,839, 1,893 and 2,578 (release 1.0: 11,316) |
| top cell area and clock network power, release 1.1's own targets | no worse than release 1.0 | 4,416.0 um2 (5,161.8); clock 1.917 mW against 1.882 mW, missed |

## Releases

Release 1.1 is commit `bff3015`, where the release run was made, and it is
the current release. The commits after it add only the run's record and
documents. It is
release 1.0's design laid out again at the top with 2,839 hold buffers in
place of 11,316, and with every row, rail and strap of the top inside the
die. The RTL, both levels' constraints, the limits, the slice's budgets and
outline, the die and the testbench are unchanged, and the slice's layout is
release 1.0's byte for byte.

- The top's clock and routing stages read the constraints once the wires are
  estimated, so the register that the port delays count from lies near the
  registers' mean arrival, as in sign-off.
- Each of the top's hold repairs pads only the ends under its margin. The
  layout tool's default also padded ends that met it, which put 8,032 hold
  buffers on the slices' leaf outputs in 1.0.
- The top's rows start one row height inside the die, and the grid script
  stops on any supply shape past it. The strap-end ECO of release 1.0.1 is no
  longer needed, and `make check-outline` passes on both levels.

`make release-targets` measures the release's own targets: at most 4,000 hold
buffers in the worst of three builds (2,839, 1,893 and 2,578 with the
placement density at 0.70, 0.68 and 0.72), every slice port at least 20 ps
inside its setup budget and inside its hold budget in flat timing, and the
top's cell area, clock power and sustained power no worse than release 1.0's.
All are met but the clock network's power, which is open below.

Release 1.0.1 is commit `4f13fec` (`runs/2026-12-26-release-1.0.1.rst`). It
is release 1.0 with a metal-only ECO that cut the top's M9 strap ends back to
the die, judged by its own configuration `signoff/wbd-1.0.1.toml`. That stage
and that configuration exist only at `4f13fec` and earlier, so build 1.0.1
from that commit. Release 1.0 is commit `b3e7b96`
(`runs/2026-12-25-release.rst`).

## Closed and open

Closed: the specification, the interface specification and the design review
table; the protocol models; the reference model and the testbench, whose runs
pass on the RTL and both levels' netlists; both levels through GDS with
`SIGNOFF PASS`; flat timing across both levels with every slice port inside
the one budget set; the one budget revision; the clock across the levels;
utilization; the SLVT share; the scan shift of every chain through the
routed netlists and the four-state reset check; the summed IR drop; RTL
freeze with the outline; the hand-off views of both levels, their
comparison with the layouts at every corner and mode, the stand-alone
hand-off constraints and the outline check; the top's hold recovery and all
its targets but the clock network's power.

Open, in `signoff/pending` with its figure:

- The top's clock network draws 1.917 mW in the sustained run against
  release 1.0's 1.882 mW, 1.9% over release 1.1's own target, so `make
  release-targets` fails on it and `make signoff` ends with an error. Three
  attempts: every smallest clock branch buffer with several loads sized up
  (2.260 mW), only those slower than the strongest buffers (1.917 mW, the
  release), and clock wires estimated on M5 (no change). The limit is the
  tree that the builder draws on this placement, whose ungated part holds 176
  buffers against 122 in release 1.0.
- One slice control mutant survives (a lost reset of the expansion stage's
  `prefix_valid`). It differs only under a reset of one cycle, below the
  specified minimum of four, so no legal test catches it. The bars are met.

Weaknesses seen and left:

- The slice's hold margin at FF is +0.3 ps, on its `scan_in` inputs, which
  count from the register that the constraints take as the mean arrival.
  Timed on the hand-off SPEF, the layout's own extraction, the same check
  reads -0.30 ps, where sign-off's own extraction gives +0.3 ps.
- The top's hold margin at FF is +8.5 ps, against +11.0 ps in release 1.0,
  and flat timing's worst hold is +2.0 ps at the top's `stat_data[24]`. The
  repairs keep margins of 8, 8 and 5 ps and now pad only the ends under them.
- The top's input ports keep 2,521 hold buffers, which sign-off needs. A
  planned early clock at the input registers would remove most of them and
  was not tried.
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
at SS, TT and FF, netlist, SPEF, and the constraints of both modes at each
corner) into `build/handoff/` with a file list. It then checks that the
hand-off constraints give the project's slack at every port, and that no
LEF or GDS shape lies outside its level's outline. `make compare-views`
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
