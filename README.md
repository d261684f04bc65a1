# Como-WBD

Como-WBD is the compressed weight broadcast decoder of one cluster of a sparse
inference accelerator. It holds compressed weight tiles in a 32 KB store of two
halves, fetches each tile once for up to four decoder slices, and each slice
expands its records into 32-lane vectors of 8-bit weights for 16 of the 64 PE
columns below it: 128 weights a cycle at 1.0 GHz. It is built in ASAP7 as a
top level `wbd` with four placements of one hardened partition `wbd_slice`
(two of them mirrored), 24 SRAM macros and about 100,000 cells.

![routed top level: the store in the north band, the four slices in one row along the south edge](runs/wbd.png)

The picture is the routed top, drawn without its supply mesh; `runs/wbd_slice.png` shows the routed slice partition.

The documents are in `doc/`: the specification (`doc/specification.rst`), the
interface specification (`doc/interface.rst`), integration notes, floorplan,
budgets, the protocol models, verification and the design review table.

## Status

Every figure below comes from one `make signoff SIGNOFF_FLAGS=--record` run
from a clean clone of commit `ad09379`, with an empty build folder (the
closure run, `runs/2026-12-25-closure.rst`). It built both levels from the RTL
to GDS, ran the sign-off command on the slice and on the top, and then every
own check, the pictures and the drop maps. The runs are recorded in `runs/`
(`runs/signoff.csv`, `runs/runs.csv` and one record a run that decided
something). Slack and power figures that pass through the SRAM views rest on
typical-only models and are estimates.

The design is **not signed off**. The slice partition gives `SIGNOFF PASS`.
The top level gives `SIGNOFF FAIL` on one item of its `clocks` check: four
port registers of the fill port are clocked 54.6 ps after the registers' mean
at SS, against 50 ps. Every other check of both levels and every own check
passed, the top's IR drop and the top's equivalence and RTL checks among them.
The fix for the late branch landed after the run and passes a clocks-only
sign-off run (31.4 ps at SS), but has not had a whole run yet.

| target | specification | measured | run |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | PASS, 27 checks | closure run, slice |
| slice setup, SS, func | 1.0 GHz, 5% OCV, 30 ps uncertainty | +46.4 ps, routed and extracted | closure run, slice |
| slice hold, FF | 10 ps uncertainty | +4.6 ps | closure run, slice |
| top sign-off | `SIGNOFF PASS` | FAIL: 27 checks pass, DRC, LVS, equiv, rtl and IR among them; clocks fails on port skew, 54.6 ps at SS (at most 50) | closure run, top |
| top setup, SS, func | 1.0 GHz | +28.3 ps, on the slice's views | closure run, top |
| top hold, FF | 10 ps uncertainty | +8.4 ps | closure run, top |
| flat timing, top and four slices | met in both modes at both corners | met: func +28.5 ps setup at SS, +5.6 ps hold at FF; shift met | `make flat-timing` in the closure run (`runs/flat/summary.txt`) |
| slice ports against one budget set | every port of every instance inside it | all inside in both modes at SS and FF, worst margin +35.9 ps | `runs/flat/ports_*.txt` |
| budget revision | exactly one, after the first flat run | made once, both sets and the reason in `doc/budgets.rst` | first run in `runs/flat/first/` |
| sustained rate, 30% density, each tile decoded four times | at least 124 weights a cycle | 128 | sign-off bench (`test=workload`) |
| latency, descriptor to first strobe | at most 20 cycles | 16 (worst over every first-record type, one slice and four) | sign-off bench (`test=latency`) |
| slice cells | about 22,000 (corrected in the specification) | 20,208 (`EXTRACT_WIDTH` 27) | closure run, slice size check |
| top cells of its own | about 14,000 (corrected in the specification) | 15,148, buffers and ties aside (and 8,861 hold buffers) | closure run, top size check |
| partition utilization | 52% at the floorplan | 52.0% at the floorplan, 57.5% routed (at most 60%) | `make utilization-slice` |
| SLVT share | at most 28% at each level | 0% at both levels | `make vt-share` |
| static IR drop, slice | 1.0% per rail, the slice's share | 0.70% VDD, 0.92% VSS | closure run, slice |
| static IR drop, top | 2.0% per rail, the top's share | 1.79% VDD, 1.76% VSS, at the slices' supply pins (6.15% and 5.27% before the closure work) | closure run, top |
| IR drop of both levels | 3% per rail | 2.49% VDD, 2.68% VSS | `make ir-total` in the closure run |
| clock across the levels | each slice's mean and port registers within 30 ps of the shared mean | slices within 10.5 ps of the top's mean, port registers within 17.2 ps | `make clock-levels` (`runs/clock_levels/`) |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.7% | sign-off coverage check, in CI from RTL freeze |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | sign-off mutants check |
| die | strip about 5:1 | 833.814 x 173.61 um (4.80:1), 144,758 um2 | closure run, top goals |
| RTL freeze | declared after the budget revision | declared at commit `5f09b90` (see below) | |

## RTL freeze

The RTL is frozen from commit `5f09b90` on. Later RTL changes need a reason
from a report, a review or a failing test. The last change before the freeze
made the expansion stage's front check wait for a first reset, after the top's
gate-level runs from an all-ones start tripped it; the slice's netlist did not
change.

The outline that 52% partition utilization gives, as built:

| item | size |
|---|---|
| slice cells and macros after scan insertion | 3,796 um2 and 2,492 um2 |
| slice core | 201.744 x 59.94 um (222 rows), 52.0% utilization |
| slice outline | 203.904 x 62.10 um |
| die | 833.814 x 173.61 um, aspect 4.80:1 |
| bands, south to north | leaf band 5.40 um, slices 62.10 um, crossbar band 21.06 um, store 84.00 um, top margin 1.05 um |
| channels between slices | 4.32 to 4.54 um, no rows (limit 12 um) |
| top utilization | 45% of the core at the floorplan, 46% routed |

## What you need

- The installed sign-off command `signoff`; only its `SIGNOFF PASS` signs the
  design off.
- The synthesis, layout, simulation and equivalence tools named in
  `tools/README.rst`, with OpenROAD, Yosys, Verilator and KLayout for pictures,
  the GDS merge and what the sign-off command runs.
- The ASAP7 platform of the installed flow scripts (`$FLOW_HOME`).
- `rumur` (Debian package) for `make model`, which installs it when missing.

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
routed slice and top and each rail's drop map. It fails if any check fails.
`SIGNOFF_FLAGS=--record` adds both sign-off runs to `runs/signoff.csv`.
`make handoff` builds every hand-off view of both levels (GDS, LEF, Liberty
at SS, TT and FF, netlist, SPEF and the constraints of both modes) into
`build/handoff/` with a file list, and `make compare-views` checks each
level's SS view against its own routed timing. `make help` lists the other
targets, and `make model` runs the protocol models.

## Closed and open

Closed: the specification, the interface specification and the design review
table; the protocol models; the reference model and the testbench, whose
runs pass on the RTL and both levels' netlists; the slice partition through
GDS with `SIGNOFF PASS`; the top through GDS with DRC, LVS, timing, the power
grid, its IR drop, equivalence and the RTL check passing in its whole
sign-off run; flat timing across both levels with every slice port inside
the one budget set; the one budget revision; the clock across the levels;
utilization; the SLVT share; the scan shift simulation of every chain and the
four-state reset check; the summed IR drop; RTL freeze; the hand-off views of
both levels (`make handoff`, `runs/2026-12-25-handoff-views.rst`).

Open:

- Port skew at the top: four port registers of the fill port came 54.6 ps
  after the registers' mean at SS in the closure run, against 50 ps, behind a
  `BUFx4` of the clock tree that the bank clock buffers were hung on after
  the tree's buffers had been sized. The sizing now runs after the banks are
  fed (commit after the closure run). A clocks-only sign-off run of the
  rebuilt top then put the worst port register 31.4 ps from the mean at SS,
  and flat timing stayed met with every slice port inside its budget (worst
  +28.2 ps), so the row is off `signoff/pending`; a whole run on this change
  is still to be made.

In `signoff/pending`:

- One slice control mutant survives (a lost reset of the expansion stage's
  `prefix_valid`). It differs only under a reset of one cycle, below the
  specified minimum of four, so no legal test catches it. The bars are met.

Weaknesses seen and left:

- The top carries 8,861 hold buffers (7,123 before the closure work). The
  scan links now carry 289 of them instead of 1,856, but the rebuilt slice's
  leaf outputs need 4,503. Builds with small changes gave 5,315 to 13,385.
  The top's tree reaches its registers at 507 ps at SS; a trunk with a tap
  above each slice could bring that to about 390 ps and was not built
  (`runs/2026-12-25-top-clock-tree.rst`).
- The four FIFO register files of each slice draw 1.345 pJ on every edge of
  both clocks, 21.5 mW of the slice's 58.2 mW, while their read and write
  enables are high in 42.5% of the sustained run's cycles. Gating their
  clocks with the enables would save about 12 mW a slice; it is an RTL change
  and was not made.
- The slice's hold margin at FF is 4.6 ps.
