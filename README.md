# Como-WBD

Como-WBD is the compressed weight broadcast decoder of one cluster of a sparse
inference accelerator. It holds compressed weight tiles in a 32 KB store of two
halves, fetches each tile once for up to four decoder slices, and each slice
expands its records into 32-lane vectors of 8-bit weights for 16 of the 64 PE
columns below it: 128 weights a cycle at 1.0 GHz. It is built in ASAP7 as a
top level `wbd` with four placements of one hardened partition `wbd_slice`
(two of them mirrored), 24 SRAM macros and about 100,000 cells.

![routed top level: the store in the north band, the four slices in one row along the south edge](runs/wbd.png)

The picture is the routed top of the release 1.0.1 run, drawn without its
supply mesh. `runs/wbd_slice.png` shows the routed slice partition.

## Results

Every figure below comes from the release 1.0.1 run
(`runs/2026-12-26-release-1.0.1.rst`): `make signoff
SIGNOFF_FLAGS=--release` from a clean clone of commit `1922f50`, with an
empty build folder, then `make handoff` and `make compare-views` in the same
clone, and the scan shift checks again at `4f13fec`. Slack, power and IR
figures that pass through the SRAM views rest on typical-only models and
are estimates.

| target | specification | measured |
|---|---|---|
| slice sign-off | `SIGNOFF PASS` | PASS, 29 checks, with `--release` |
| top sign-off | `SIGNOFF PASS` | PASS, 31 checks, with `--release` (configuration `wbd-1.0.1`) |
| clock, func, SS | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | slice +68.4 ps, top +58.0 ps (on the slice's views) |
| hold, FF | 10 ps uncertainty | slice +0.3 ps, top +11.0 ps |
| flat timing, top and four slices | met in both modes at SS and FF | met: func setup +47.5 ps at SS, hold +6.7 ps at FF; shift met |
| slice ports against one budget set | every port of every instance inside it | all inside in both modes at SS and FF, worst margin +0.9 ps (`u_slice_1` leaf outputs, SS) |
| budget revision | exactly one, after the first flat run | one, both sets and the reason in the slice port budgets |
| sustained rate, 30% density, each tile decoded four times | at least 124 weights a cycle | 128 |
| latency, descriptor to first strobe | at most 20 cycles | 16 |
| clock across the levels | slices and their port registers within 30 ps of the shared mean | slices within 14.7 ps, port registers within 17.5 ps |
| static IR drop, slice | 1.0% per rail | 0.49% VDD, 0.56% VSS |
| static IR drop, top | 2.0% per rail | 1.33% VDD, 1.30% VSS, at the slices' supply pins |
| IR drop of both levels | 3% per rail | 1.82% VDD, 1.86% VSS |
| SLVT share | at most 28% at each level | 0% at both levels |
| partition utilization | 52% at the floorplan, outline fixed at RTL freeze | 52.1% at the floorplan, 57.4% routed (at most 60%) |
| die | strip about 5:1 | 833.814 x 173.61 um (4.80:1), 144,758 um2 |
| channels between slices | at most 12 um | 4.32 to 4.54 um, no rows |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 |
| cells | slice about 22,000, top about 14,000 of its own | slice 20,296, top 15,148 of its own, buffers and ties aside, and 11,316 hold buffers |
| power in the sustained run | no target | slice 43.2 mW, top with its slices 254.4 mW |

## Releases

Release 1.0.1 is commit `4f13fec`, and it is the current release. Its
design, flow and sign-off configurations are those of `1922f50`, where the
release run was made. The commits between them add documents, records and
the hold-buffer diagnosis, and mend two recipes that the run found broken
in a clean build (the scan runs' folder and the outline check's bad case),
whose targets were run again at `4f13fec`. Release 1.0.1 is release 1.0
with four corrections to its hand-off, and no cell moved:

- The top's M9 straps ran 9 nm past the die at both ends. A metal-only ECO
  on the routed top of 1.0 (`flow/wbd/eco.tcl`, stage `6_1_eco`, run by
  make after the final stage) cuts all 333 back to the outline, and the
  hand-off takes that stage. `make check-outline` fails on any LEF or GDS
  shape outside a level's outline.
- The hand-off constraints name the reference register for each mode and
  corner and source no file. `make handoff` shows that they give the same
  slack as the project's constraints at every port.
- The timing views are raised where the model writer leaves out a full
  adder's arc from one output to the other, which made the top's view
  7.85 ps optimistic at `desc_valid`. `make compare-views` now compares
  every view at SS, TT and FF in both modes and fails on any optimism.
- The top's scan chains are shifted through its routed netlist, in the
  order that was signed off.

The released top is judged by `signoff/wbd-1.0.1.toml`, not by
`signoff/wbd.toml`. The ECO stage is what is handed off, and that
configuration holds it to the routed top of 1.0: netlist, clock tree,
placement, cells, pins, pin order, outline and every layer below M9
unchanged, no cell added, removed, resized or moved, and no net changed
but the two supplies. `signoff/wbd.toml` judges the final stage, and make
still rebuilds that stage of 1.0 first, from the RTL and the layout scripts
of 1.0.

Release 1.0 is commit `b3e7b96` (`runs/2026-12-25-release.rst`).

## Closed and open

Closed: the specification, the interface specification and the design review
table; the protocol models; the reference model and the testbench, whose runs
pass on the RTL and both levels' netlists; both levels through GDS with
`SIGNOFF PASS`; flat timing across both levels with every slice port inside
the one budget set; the one budget revision; the clock across the levels;
utilization; the SLVT share; the scan shift of every chain through the
routed netlists and the four-state reset check; the summed IR drop; RTL
freeze with the outline; the hand-off views of both levels, their
comparison with the layouts at every corner and mode, and the stand-alone
hand-off constraints.

Open, in `signoff/pending` with its figure:

- The top's lowest row of cells starts on the die's south edge. That row's
  VSS rail on M1 and M2, its via stacks to M5 and the layouts of its cells
  reach 5 to 23 nm below the die, so `make check-outline` fails on the
  top's GDS and LEF. A metal-only ECO can't move them. The fix is a
  floorplan whose rows start inside the die, in the next layout of the top.
- One slice control mutant survives (a lost reset of the expansion stage's
  `prefix_valid`). It differs only under a reset of one cycle, below the
  specified minimum of four, so no legal test catches it. The bars are met.

Weaknesses seen and left:

- The slice's hold margin at FF is +0.3 ps, on its `scan_in` inputs, which
  count from the register that the constraints take as the mean arrival.
  Timed on the hand-off SPEF, the layout's own extraction, the same check
  reads -0.30 ps, where sign-off's own extraction gives +0.3 ps. In flat
  timing the slices' worst hold is +6.7 ps.
- The worst slice port in flat timing has 0.9 ps of margin against its
  budget (`u_slice_1` leaf outputs at SS).
- The top carries 11,316 hold buffers, 8,032 of them on the slices' leaf
  outputs, all placed by the repair after global routing. Earlier builds
  carried 7,123 (`3034cda`), 8,861 (`ad09379`) and 7,407 (`0cdf072`). The
  diagnosis in `runs/2026-12-26-top-hold-diagnosis.rst` finds that the
  global-route stage counts port delays from a register chosen before any
  wire is estimated, and times output hold against its late arrival where
  sign-off takes the early one. At sign-off a typical leaf bit would hold
  by about 55 ps without its buffers.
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

`make signoff` builds both levels from a clean checkout to GDS, with the
top's strap-end ECO after its final stage, runs the sign-off command on the
slice and on the top's released stage, and then the project's own checks: the top's
equivalence proof, flat timing with the per-instance port report, the clock
across the levels, utilization, the SLVT share, the scan shift simulations,
the four-state reset check and the summed IR drop, each with the bad case
that must make it fail where CI does not run it already. It then draws the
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
