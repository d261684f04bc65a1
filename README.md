# Como-WBD

Como-WBD is the compressed weight broadcast decoder of one cluster of a sparse
inference accelerator. It holds compressed weight tiles in a 32 KB store of two
halves, fetches each tile once for up to four decoder slices, and each slice
expands its records into 32-lane vectors of 8-bit weights for 16 of the 64 PE
columns below it: 128 weights a cycle at 1.0 GHz. It is built in ASAP7 as a
top level `wbd` with four placements of one hardened partition `wbd_slice`
(two of them mirrored), 24 SRAM macros and about 100,000 cells.

![routed top level: the store in the north band, the four slices in one row along the south edge](runs/wbd.png)

The picture is the routed top of the release run, drawn without its supply
mesh. `runs/wbd_slice.png` shows the routed slice partition.

## Results

Every figure below comes from the release run (`runs/2026-12-25-release.rst`):
`make signoff` from a clean clone of commit `b3e7b96`, with an empty
build folder, then `make handoff` and `make compare-views` in the same clone.
The design of that commit is that of `086049e`, whose own run recorded the
figures in `runs/signoff.csv`. Slack, power and IR figures that pass through
the SRAM views rest on typical-only models and are estimates.

| target | specification | measured |
|---|---|---|
| slice sign-off | `SIGNOFF PASS` | PASS, 28 checks, with `--release` |
| top sign-off | `SIGNOFF PASS` | PASS, 29 checks, with `--release` |
| clock, func, SS | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | slice +68.4 ps, top +58.0 ps (on the slice's views) |
| hold, FF | 10 ps uncertainty | slice +0.3 ps, top +11.0 ps |
| flat timing, top and four slices | met in both modes at SS and FF | met: func setup +47.5 ps at SS, hold +6.7 ps at FF; shift met |
| slice ports against one budget set | every port of every instance inside it | all inside in both modes at SS and FF, worst margin +0.9 ps (`u_slice_1` leaf outputs, SS) |
| budget revision | exactly one, after the first flat run | one, both sets and the reason in the slice port budgets |
| sustained rate, 30% density, each tile decoded four times | at least 124 weights a cycle | 128 |
| latency, descriptor to first strobe | at most 20 cycles | 16 |
| clock across the levels | slices and their port registers within 30 ps of the shared mean | slices within 14.7 ps, port registers within 17.5 ps |
| static IR drop, slice | 1.0% per rail | 0.49% VDD, 0.56% VSS |
| static IR drop, top | 2.0% per rail | 1.33% VDD, 1.31% VSS, at the slices' supply pins |
| IR drop of both levels | 3% per rail | 1.82% VDD, 1.87% VSS |
| SLVT share | at most 28% at each level | 0% at both levels |
| partition utilization | 52% at the floorplan, outline fixed at RTL freeze | 52.1% at the floorplan, 57.4% routed (at most 60%) |
| die | strip about 5:1 | 833.814 x 173.61 um (4.80:1), 144,758 um2 |
| channels between slices | at most 12 um | 4.32 to 4.54 um, no rows |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20, top 30 of 30 and 20 of 20 |
| cells | slice about 22,000, top about 14,000 of its own | slice 20,296, top 15,148 of its own, buffers and ties aside, and 11,316 hold buffers |
| power in the sustained run | no target | slice 43.2 mW, top with its slices 254.4 mW |

## Release 1.0

Release 1.0 is commit `b3e7b96`. The design is signed off. The release run
gave `SIGNOFF PASS` at both levels with the release bars, and every own check
of `make signoff` passed. Two items of the project's own stay on
`signoff/pending`, the hand-off view check's miss at one port and one
surviving mutant, both listed below.

## Closed and open

Closed: the specification, the interface specification and the design review
table; the protocol models; the reference model and the testbench, whose runs
pass on the RTL and both levels' netlists; both levels through GDS with
`SIGNOFF PASS`; flat timing across both levels with every slice port inside
the one budget set; the one budget revision; the clock across the levels;
utilization; the SLVT share; the scan shift of every chain and the four-state
reset check; the summed IR drop; RTL freeze with the outline; the hand-off
views of both levels.

Open, in `signoff/pending` with its figure:

- The top's timing view at SS allows a falling `desc_valid` 7.85 ps later
  than the routed block does, so `make compare-views` fails at that port. The
  block keeps 75 ps of slack there at the port's 400 ps budget. The
  integration notes tell you what to allow.
- One slice control mutant survives (a lost reset of the expansion stage's
  `prefix_valid`). It differs only under a reset of one cycle, below the
  specified minimum of four, so no legal test catches it. The bars are met.

Weaknesses seen and left:

- The slice's hold margin at FF is +0.3 ps, on its `scan_in` inputs, which
  count from the register that the constraints take as the mean arrival. In
  flat timing the slices' worst hold is +6.7 ps.
- The worst slice port in flat timing has 0.9 ps of margin against its
  budget (`u_slice_1` leaf outputs at SS).
- The top carries 11,316 hold buffers. In the first closure run, whose 8,861
  were sorted by path, most stood on the slices' leaf outputs. Builds with
  small changes gave 5,315 to 13,385. A clock trunk with one tap above each
  slice could shorten the tree and was not built
  (`runs/2026-12-25-top-clock-tree.rst`).
- The top's LEF obstructions and M9 pins reach 23 nm below its outline.
- The hand-off constraints source the sign-off command's helper for the
  register nearest the mean clock arrival, so they must be read where that
  helper is installed.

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
sign-off command on each level, and then the project's own checks: the top's
equivalence proof, flat timing with the per-instance port report, the clock
across the levels, utilization, the SLVT share, the scan shift simulations,
the four-state reset check and the summed IR drop, each with the bad case
that must make it fail where CI does not run it already. It then draws the
routed slice and top and each rail's drop map, and fails if any check fails.
`SIGNOFF_FLAGS=--record` adds both sign-off runs to `runs/signoff.csv`.
`SIGNOFF_FLAGS=--release` holds them to the release bars, which compare the
figures with that record, so record in a run of its own first.

`make handoff` builds every hand-off view of both levels (GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and the constraints of both modes) into
`build/handoff/` with a file list, and `make compare-views` checks each
level's SS view against its own routed timing. The integration notes list
every file. The handover proper is the slice and top GDS, the slice
constraint set (`constraints/wbd_slice/`) with its revision record (the slice
port budgets), and the flat timing reports (`runs/flat/`). `make help` lists
the other targets, and `make model` runs the protocol models.

## What you need

- The installed sign-off command `signoff`. It is the project's sign-off, and
  only its `SIGNOFF PASS` signs the design off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, which also says which tool runs each step, and OpenROAD,
  Yosys, Verilator and KLayout for pictures, the GDS merge and what the
  sign-off command runs.
- The ASAP7 platform of the installed flow scripts (`$FLOW_HOME`).
- `rumur` (Debian package) for `make model`, which installs it when missing.

## Documents

The documents are in `doc/`: the specification, the interface specification,
the integration notes, the floorplan, the slice port budgets, the protocol
models, verification and the design review table. The runs are recorded in
`runs/`: `runs/runs.csv`, `runs/signoff.csv`, the sign-off report excerpts in
`runs/signoff/`, and one record a run that decided something.
