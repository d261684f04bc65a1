# Como-WBD

Como-WBD is the compressed weight broadcast decoder of one cluster of a sparse
inference accelerator. It holds compressed weight tiles in a 32 KB store of two
halves, fetches each tile once for up to four decoder slices, and each slice
expands its records into 32-lane vectors of 8-bit weights for 16 of the 64 PE
columns below it: 128 weights a cycle at 1.0 GHz. It is built in ASAP7 as a
top level `wbd` with four placements of one hardened partition `wbd_slice`
(two of them mirrored), 24 SRAM macros and about 100,000 cells.

![routed slice partition](runs/wbd_slice.png)

The documents are in `doc/`: the specification (`doc/specification.rst`), the
interface specification (`doc/interface.rst`), integration notes, floorplan,
budgets, the protocol models, verification and the design review table.

## Status

Figures below come from commit `COMMIT` unless a row names another run; the
run records in `runs/` say how each was made. The design is **not signed off**:
`signoff/pending` lists every open item with its figure.

| target | specification | measured | run |
|---|---|---|---|
| clock, slice, SS func setup | 1.0 GHz, 5% OCV, 30 ps uncertainty | +83.5 ps (routed, extracted) | slice first sign-off |
| clock, slice, FF hold | 10 ps uncertainty | +8.0 ps | slice first sign-off |
| clock, top, SS func setup | 1.0 GHz | +18.9 ps placed, ideal clocks | top placement |
| sustained rate at 30% density, each tile decoded four times | at least 124 weights a cycle | 128.0 | testbench `test=workload` |
| latency, descriptor to first strobe | at most 20 cycles | 16 (worst over every first-record type, one slice and four) | testbench `test=latency` |
| slice cells | about 22,000 | 20,181 (synthesis, `EXTRACT_WIDTH` 27) | first synthesis |
| top cells of its own | about 14,000 | 13,349 (synthesis, before scan and port buffers) | first synthesis |
| partition utilization | 52% at the floorplan | 52.0% floorplan, 57.1% routed | slice floorplan, first sign-off |
| SLVT share | at most 28% at each level | 0% (no SLVT cell is used) | synthesis libraries |
| static IR drop | 3% per rail (top 2.0%, slice 1.0%) | slice 1.69% VDD, 1.80% VSS: open | slice first sign-off |
| flat timing across both levels | met in both modes at both corners | not run yet | |

Slack figures that rest on the typical-only SRAM views are estimates.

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

Closed: the specification, interface specification and review table; the
protocol models; the reference model and the testbench (all twelve runs pass
on the RTL); the slice through routing and GDS with setup, hold, clocks, DRC
and LVS passing sign-off; the top placed on the slice's abstract.

Open: see `signoff/pending`.
