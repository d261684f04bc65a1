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

Figures come from commit `cd7ce9d` and the runs recorded in `runs/`
(`runs/runs.csv` and one record a run that decided something). The design is
**not signed off**: the slice partition gives `SIGNOFF PASS`, the top level
has not had its whole sign-off run, and `signoff/pending` lists every open
item with its figure.

| target | specification | measured | run |
|---|---|---|---|
| slice sign-off | `SIGNOFF PASS` | PASS, 27 checks (`runs/signoff/wbd_slice.txt`) | slice whole sign-off with `--record` |
| slice setup, SS, func | 1.0 GHz, 5% OCV, 30 ps uncertainty | +56.5 ps, routed and extracted | slice whole sign-off |
| slice hold, FF | 10 ps uncertainty | +7.7 ps | slice whole sign-off |
| top setup, SS, func | 1.0 GHz | +22.0 ps, routed and extracted | top timing group (`runs/2026-12-25-top-first-route.rst`) |
| top hold, FF | 10 ps uncertainty | +6.6 ps | top timing group |
| flat timing, top and four slices | met in both modes at both corners | met: func +7.1 ps setup at SS, +6.7 ps hold at FF; shift met | `make flat-timing` (`runs/flat/summary.txt`) |
| slice ports against one budget set | every port of every instance inside it | 15 port groups over at SS, by up to 62.6 ps; all inside at FF: open | `runs/flat/ports_SS.txt` |
| budget revision | exactly one, after the first flat run | not made yet: open | |
| sustained rate, 30% density, each tile decoded four times | at least 124 weights a cycle | 128.0 | testbench `test=workload` |
| latency, descriptor to first strobe | at most 20 cycles | 16 (worst over every first-record type, one slice and four) | testbench `test=latency` |
| slice cells | about 22,000 | 20,176 (`EXTRACT_WIDTH` 27) | slice sign-off, size check |
| top cells of its own | about 14,000 | 13,349 before scan and port buffers | first synthesis |
| partition utilization | 52% at the floorplan | 52.0% at the floorplan, 57.1% routed | slice floorplan, slice sign-off |
| SLVT share | at most 28% at each level | 0% at both levels (27,464 slice and 39,777 top cells, routed) | `make vt-share` |
| static IR drop | 3% per rail: top 2.0%, slice 1.0% | slice 0.68% VDD, 0.63% VSS; top 30.4% VDD, 18.6% VSS: open | slice sign-off, top layout group |
| die | strip about 5:1 | 830.8 x 173.6 um (4.79:1) | top floorplan |
| RTL freeze | declared after the budget revision | not declared | |

Slack and power figures that pass through the SRAM views rest on typical-only
models and are estimates.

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

It runs the testbench and mutants at both levels through the sign-off
command, the slice flow through placement with its checks, the equivalence
proof of the placed slice against the RTL, early sign-off of both levels, and
the floorplan and scan target checks together with the cases that must make
them fail. `.ci/run` installs what is missing and calls it.

Other targets: `make help` lists them. `make handoff-slice` builds the slice's
GDS, netlist, SPEF, LEF and Liberty views; `make model` runs the protocol
models; `make signoff-slice` runs the slice's whole sign-off.

## Closed and open

Closed: the specification, the interface specification and the design review
table (the rows that runs cover are marked there); the protocol models
(`make model`); the reference model and the testbench, whose twelve runs pass
on the RTL with 30 of 30 mutants caught at the top and 30 of 30 at the slice;
the slice partition through GDS and its hand-off views with `SIGNOFF PASS`;
the top routed to GDS on the slice's views, meeting setup and hold in the
sign-off command's timing group; flat timing across both levels; the scan
shift simulation of every chain and the four-state reset check.

Open, each in `signoff/pending`: the slice ports over budget in flat timing
and the one budget revision that follows; the top's IR drop, whose leaf band
is fed only from the channels; the top's whole sign-off run; the summed drop
of both levels; the project's own scripts for the clock across the levels and the routed utilization; RTL freeze and the outline; one
slice mutant that only a reset shorter than the minimum can reach.
