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

The slice's figures come from its layout built at commit `5f09b90` and from
`make signoff` at commit `4038d18`, which rebuilt nothing, ran the sign-off
command on both levels and then every own check. The top's figures, flat
timing and the clock across the levels come from the top rebuilt on the
grid of commit `3034cda`, signed off in full with `--record`. The runs are
recorded in `runs/` (`runs/runs.csv`, `runs/signoff.csv` and one record a run
that decided something, the latest `runs/2026-12-25-budget-revision.rst`).
The design is **not signed off**. The slice partition gives `SIGNOFF PASS`.
The top level gives `SIGNOFF OPEN`: every check passes but those listed in
`signoff/pending`, chiefly its static IR drop of 6.15% on VDD and 5.27% on
VSS against its 2.0% share once each slice draws its own power, and the two
checks that compare the first slice's scan inputs with the RTL, which stand
open as faults of the command.

| target | specification | measured | run |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | PASS, 28 checks with the run record | slice whole sign-off in `make signoff` |
| slice setup, SS, func | 1.0 GHz, 5% OCV, 30 ps uncertainty | +36.6 ps, routed and extracted | slice whole sign-off |
| slice hold, FF | 10 ps uncertainty | +6.2 ps | slice whole sign-off |
| top sign-off | `SIGNOFF PASS` | OPEN: 26 checks pass, DRC and LVS among them; ir open; equiv and rtl open as 'tool:' rows, `make equiv-top` standing in | top whole sign-off with `--record` |
| top setup, SS, func | 1.0 GHz | +59.3 ps, on the slice's views | top whole sign-off |
| top hold, FF | 10 ps uncertainty | +8.2 ps | top whole sign-off |
| flat timing, top and four slices | met in both modes at both corners | met: func +24.5 ps setup at SS, +6.9 ps hold at FF; shift met | `make flat-timing` (`runs/flat/summary.txt`) |
| slice ports against one budget set | every port of every instance inside it | all inside in both modes at SS and FF, worst margin +5.4 ps | `runs/flat/ports_*.txt` |
| budget revision | exactly one, after the first flat run | made once, both sets and the reason in `doc/budgets.rst` | first run in `runs/flat/first/` |
| sustained rate, 30% density, each tile decoded four times | at least 124 weights a cycle | 128.0 | testbench `test=workload` |
| latency, descriptor to first strobe | at most 20 cycles | 16 (worst over every first-record type, one slice and four) | testbench `test=latency` |
| slice cells | about 22,000 | 20,198 (`EXTRACT_WIDTH` 27) | slice sign-off, size check |
| top cells of its own | about 14,000 | 15,148, buffers and ties aside | top sign-off, size check |
| partition utilization | 52% at the floorplan | 52.0% at the floorplan, 56.8% routed (at most 60%) | `make utilization-slice` |
| SLVT share | at most 28% at each level | 0% at both levels | `make vt-share` |
| static IR drop, slice | 1.0% per rail, the slice's share | 0.82% VDD, 0.93% VSS | slice whole sign-off |
| static IR drop, top | 2.0% per rail, the top's share | 6.15% VDD, 5.27% VSS, at the slices' supply pins: open (8.23% and 7.37% before the denser M8 and M9) | top whole sign-off |
| IR drop of both levels | 3% per rail | 6.97% VDD, 6.20% VSS: open | the two sign-off runs added |
| clock across the levels | each slice's mean and port registers within 30 ps of the shared mean | slices within 3.6 ps of the top at SS and 16.2 ps at FF; port registers within 17.3 ps | `make clock-levels` (`runs/clock_levels/`) |
| coverage | 90% of lines and branches | slice 100% and 100%; top 100% and 99.7% | sign-off coverage check, in CI from RTL freeze |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 19 of 20; top 30 of 30 and 20 of 20 | sign-off mutants check |
| die | strip about 5:1 | 834.03 x 173.61 um (4.80:1) | top floorplan |
| RTL freeze | declared after the budget revision | declared at commit `5f09b90` (see below) | |

Figures that pass through the SRAM views rest on typical-only models and are
estimates.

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
| slice core | 201.80 x 59.94 um (222 rows), 52.0% utilization |
| slice outline | 203.96 x 62.10 um |
| die | 834.03 x 173.61 um, aspect 4.80:1 |
| bands, south to north | leaf band 5.40 um, slices 62.10 um, crossbar band 21.06 um, store 84.00 um, top margin 1.05 um |
| channels between slices | 4.00 to 4.70 um, no rows (limit 12 um) |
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
that must make it fail. It fails if any of them fails. `make handoff-slice`
and `make handoff-top` build the hand-off files (GDS, netlist, SPEF and the
constraints of both modes, and for the slice its LEF and Liberty views at SS,
TT and FF). `make help` lists the other targets, and `make model` runs the
protocol models.

## Closed and open

Closed: the specification, the interface specification and the design review
table; the protocol models; the reference model and the testbench, whose
twelve runs pass on the RTL and both levels' netlists; the slice partition
through GDS and its hand-off views with `SIGNOFF PASS`; the top routed to GDS
on the slice's views, with DRC, LVS, timing and the power grid passing in its
whole sign-off run but for its IR drop; flat timing across both levels with every slice port
inside the one budget set; the one budget revision; the clock across the
levels; utilization; the SLVT share; the scan shift simulation of every chain
and the four-state reset check; RTL freeze.

Open, each in `signoff/pending`:

- The top's static IR drop: 6.15% on VDD and 5.27% on VSS against 2.0%, and
  6.97% and 6.20% with the slice's own drop against 3%. Each slice draws
  57.9 mW at its supply pins (4.6 W/mm2), and M8 and M9 have 0.401 ohm a
  square in sign-off's rules and take at most 2.0 um. The first attempt,
  1.5 um straps every 5 um in place of 1.6 um every 10 um, brought the drop
  down from 8.23% and 7.37%. The next attempts are a mesh under the slices
  that joins M7 to every slice strap at its full width, and a check of the
  bump density that the strip needs with the cluster's package owners.
- The top's `equiv` and `rtl` checks compare the 8 scan inputs of `u_slice_0`
  with the RTL in functional mode. The stitched top segment ahead of the
  first slice rewires them, and the command's list of inserted ports takes
  die ports only, so the command cannot serve this case. `make equiv-top`
  stands in: a copy of the routed top with that link undone is proved equal
  to the RTL with `scan_en` at 0, registers free, and `make scan-sim-top`
  shifts through the link.
- One slice control mutant survives (a lost reset of the expansion stage's
  `prefix_valid`). It differs only under a reset of one cycle, below the
  specified minimum of four, so no legal test catches it. The bars are met.

Weaknesses seen and left: the flat margin of `scan_out` of `u_slice_3` in
functional mode is 5.4 ps, and the top carries about 3,400 hold buffers.
