# Como-WBD

Como-WBD is the compressed weight broadcast decoder of one cluster of a sparse
inference accelerator. It holds compressed weight tiles in a 32 KB store of two
halves, fetches each tile once for up to four decoder slices, and each slice
expands its records into 32-lane vectors of 8-bit weights for 16 of the 64 PE
columns below it: 128 weights a cycle at 1.0 GHz. It is built in ASAP7 as a
top level `wbd` with four placements of one hardened partition `wbd_slice`
(two of them mirrored), 24 SRAM macros and about 100,000 cells.

![routed top level: the store in the north band, the four slices in one row along the south edge](runs/wbd.png)

The picture is the routed top of release 1.6, drawn without its supply mesh.
`runs/wbd_slice.png` shows the routed slice partition.

## Results

Every figure below comes from the release 1.6 record run
(`runs/2026-12-27-release-1.6.rst`): `make signoff SIGNOFF_FLAGS=--record`
from a clean clone of commit `5b037b2`, with an empty build folder, and the
runs named in that record in the same clone. `make signoff` exited 0: both
levels gave `SIGNOFF PASS` and every project check and release target was
met. Slack, power and IR figures that pass through the SRAM views rest on
typical-only models and are estimates.

| target | specification | measured |
|---|---|---|
| slice sign-off | `SIGNOFF PASS` | PASS, 28 checks, with `--record` |
| top sign-off | `SIGNOFF PASS` | PASS, 29 checks, with `--record` |
| clock, func, SS | 1.0 GHz, 5% OCV, 30 ps setup uncertainty | slice +72.1 ps, top +99.2 ps (on the slice's views) |
| hold, FF | 10 ps uncertainty | slice +5.2 ps, top +5.6 ps |
| flat timing, top and four slices | met in both modes at SS and FF | met: func setup +83.5 ps at SS, hold +5.3 ps at FF; shift met, `scan_en` tree included |
| slice ports against one budget set | every port of every instance inside it | all inside in both modes at SS and FF, worst setup margin 61.0 ps (`u_slice_3` `credit_return`, func, SS), worst hold side 10.6 ps (`u_slice_1` `fetch_data`, FF); `scan_en`, timed in shift, 260.4 ps inside its budget (`u_slice_3`, SS) |
| budget revision | exactly one, after the first flat run | one, both sets and the reason in the slice port budgets |
| sustained rate, 30% density, each tile decoded four times | at least 124 weights a cycle | 128 with tiles of 12 to 40 vectors (`workload`), 128 with tiles of 12, 8 and 4 vectors and 127.54 with 2 or 3 unused words after each tile (`extract`) |
| tile boundaries | no empty cycle between tiles (interface specification, Records) | none at any counted boundary of tiles of 2 to 64 one-cycle records with 0 to 16 unused words, nor of 8 and 12 records whose next-to-last starts at byte 31 with 2 unused; after 16 to 300 unused words still arriving, also after a format error, the next tile's first vector comes within one cycle of the first tile's first vector plus its length, and after a full FIFO of unused words within 16 cycles of the words still to come; one empty cycle at most after tiles of one-word records with unused words, as the Records section allows (`extract`) |
| latency, descriptor to first strobe | at most 20 cycles | 16 |
| clock across the levels | slices and their port registers within 30 ps of the shared mean | met: slices +4.5 to +13.3 ps at SS and +8.8 to +20.0 ps at FF, port registers within 13.1 ps |
| static IR drop, slice | 1.0% per rail | 0.61% VDD, 0.62% VSS |
| static IR drop, top | 2.0% per rail | 1.34% VDD, 1.30% VSS, at the slices' supply pins |
| IR drop of both levels | 3% per rail | 1.95% VDD, 1.92% VSS |
| SLVT share | at most 28% at each level | 0% at both levels |
| partition utilization | 52% at the floorplan, outline fixed at RTL freeze | 52.6% at the floorplan, 57.6% routed (at most 60%) |
| die | strip about 5:1 | 833.814 x 173.61 um (4.80:1), 144,758 um2 |
| channels between slices | at most 12 um | 4.32 to 4.54 um, no rows |
| coverage | 90% of lines and branches | slice 100% and 100%, top 100% and 99.7% |
| mutants | 26 of 30, 14 of 20 in control | slice 30 of 30 and 20 of 20, top 30 of 30 and 20 of 20 |
| cells | slice about 22,000, top about 14,000 of its own | slice 20,865, top 15,411 of its own after synthesis (sign-off's count), and 728 hold cells in the routed top |
| power in the sustained run | no target | slice 43.5 mW, top with its slices 253.7 mW |
| hand-off timed alone | every level and the flat design match sign-off within 0.5 ps | both levels and the flat design at SS, TT and FF in both modes match to 0.000 ps, every port included (in the clone of the first record run, whose layout equals the record's) |
| release 1.3: top setup at SS | at least +60 ps in sign-off, +55 ps in flat timing | +99.2 ps and +83.5 ps (release 1.3: +84.6 and +67.7 ps) |
| release 1.3: the top's registers on sign-off's parasitics | spread at most 60 ps at SS | 39.6 ps at SS and 26.1 ps at FF (release 1.3: 31.0 and 22.8 ps) |
| release 1.3: mean clock arrival at the top's registers, SS, ideal edge | no later than 481.8 ps | 449.5 ps (release 1.3: 428.2 ps, release 1.5: 429.1 ps) |
| release 1.3: hold cells in the routed top, three builds | at most 2,000 each, at most 1,200 at die inputs and 100 on leaf outputs | 728, 1,103 and 1,250; 634, 1,018 and 1,050 at die inputs; none on leaf outputs (release 1.3: 1,239, 1,028 and 1,078) |
| release 1.3: clock network in the sustained run | at most 1.882 mW | 1.614 mW (release 1.3: 1.684 mW) |
| release 1.3: top cell area and power | at most 1% over release 1.2's 4,428.6 um2 and 253.2 mW | 3,932.7 um2 and 253.7 mW |
| release 1.2: slice hold at FF | at least +3 ps in both modes, in sign-off and on the hand-off files | +5.2 ps in both modes, in sign-off and on the hand-off files |
| release 1.2: slice setup, cell area and power | setup at most 5 ps below 68.4 ps, area and power at most 1% over release 1.1 | +72.1 ps, 4,478.5 um2 (4,443.3), 43.50 mW (43.25) |
| hold buffers in the routed top, release 1.1's target | at most 4,000 in the worst of three builds | 728, 1,103 and 1,250 |
| top cell area, release 1.1's target | no worse than release 1.0's 5,161.8 um2 | 3,932.7 um2 |

## Releases

Release 1.6 is commit `5b037b2`, where the record run was made, and it is
the current release. The commits after it add the run's record and
documents. It changes the slice's RTL and lays both levels out again
(`runs/2026-12-27-release-1.6.rst`):

- A tile's unused words that are still to arrive no longer hold the next
  tile back. The FIFO skips the unused words that it stores and drops the
  rest as they arrive, however many; a tile that ends on a format error, or
  at its last vector with words still to drop, does the same. A full ring
  whose newest word ends the tile reads the next tile's first word beside
  the record at byte 31. The `extract` run gained both cases, a full-FIFO
  case and two format-error cases.
- The slice's clock tree is built from the four- and twelve-fold buffers
  only: with the eight-fold one the builder put the slice's registers
  35 ps later on the new netlist, and the top's mean clock arrival past
  release 1.3's target.
- The slice's global route tries four- and six-fold buffers on every two-
  or three-fold buffer of a slow input's latest path, not only the
  four-fold input buffer; the top's routed stage repairs hold to 8 ps.

`make release-targets` measures the targets of releases 1.1, 1.2 and 1.3
together, and every one is met in the record run.

Release 1.5 is commit `767075c` (`runs/2026-12-27-release-1.5.rst`): the
aligner drops a tile's later words once its last records are known to end
within the words that it holds, and the FIFO skips the tile's stored words
when all of them are stored; the slice's global route takes out a slow
input's surplus delay cells, and the top bounds the scan enable's way to
each slice pin.

Release 1.4.1 is commit `f04b31d` (`runs/2026-12-27-release-1.4.1.rst`): the
slice's clock tree is built in sink clusters of up to 40, the slice's global
route repairs the input ports' hold 6 ps past its margin, and the top's
clock tree aims at a 55 ps slew.

Release 1.4 is commit `2c596d5` (`runs/2026-12-27-release-1.4.rst`): the
top keeps tile commands and mask-table writes in the order in which they
entered the command path, also while a slice's command queue is full; the
slice leaves no empty cycle between tiles of two or more one-cycle records,
so the sustained rate is 128 weights a cycle with tiles of 12, 8 and 4
vectors as well as 12 to 40; and the `shift` constraints leave `scan_en`
free, so sign-off and flat timing time its tree over the 5 ns shift period.

Release 1.3 is commit `c1c7052` (`runs/2026-12-26-release-1.3.rst`),
release 1.2 is commit `2417541` (`runs/2026-12-26-release-1.2.rst`), release
1.1 is commit `bff3015` (`runs/2026-12-26-release-1.1.rst`), release 1.0.1 is
commit `4f13fec` (`runs/2026-12-26-release-1.0.1.rst`) and release 1.0 is
commit `b3e7b96` (`runs/2026-12-25-release.rst`). Release 1.0.1 is release
1.0 with a metal-only ECO that cut the top's M9 strap ends back to the die,
judged by its own configuration. The ECO stage, its make rules and that
configuration stand in `eco/release-1.0.1/`, outside the build and CI; they
run at commit `4f13fec`, where they stand in the flow, so build 1.0.1 from
that commit.

## Closed and open

Closed: the specification, the interface specification and the design review
table; the protocol models; the reference model and the testbench, whose runs
pass on the RTL and both levels' netlists; both levels through GDS with
`SIGNOFF PASS`; flat timing across both levels with every slice port inside
the one budget set, `scan_en` in shift mode included; the one budget
revision; the clock across the levels; utilization; the SLVT share; the scan
shift of every chain through the routed netlists and the four-state reset
check; the summed IR drop; RTL freeze with the outline; the hand-off views
of both levels on sign-off's parasitics, their comparison with the layouts
at every corner and mode, the stand-alone hand-off constraints, the hand-off
timed alone and the outline check; every target of releases 1.1, 1.2 and
1.3; no empty cycle between tiles after a tile's unused words, those still
to arrive included, beyond the one cycle that the Records section allows.

Open: nothing. `signoff/pending` holds no row.

Weaknesses seen and left:

- The top's hold at FF is +5.6 ps in sign-off. The routed stage repairs hold
  to 8 ps on the router's own extraction, which read 6.3 ps more than
  sign-off's on one crossbar register of a development build; a top built on
  an intermediate slice of this release read -13.6 ps at FF in sign-off,
  through a delay cell to a fetch engine's beat register, and was not
  analysed further, since that slice was replaced. No check compares the
  two extractions path by path.
- The slice keeps +5.2 ps of hold at FF against its release target of 3 ps,
  and +72.1 ps of setup against 63.4 ps. Its sustained-run power of
  43.50 mW lies 0.18 mW under its target of 1% over release 1.1, and its
  cell area 9.3 um2 under: the six-fold buffers that slow inputs now get
  and the FIFO's drop count took most of release 1.5's room.
- The slice's input ports are repaired for hold 6 ps past the margin to
  cover sign-off's choice of reference register at FF, and a slow input's
  delay cells are taken out down to 6 ps past the guard; output ports and
  the top have no such guard.
- A tile whose last records take a word a cycle and which leaves unused words
  after its last record costs the next tile's first record one cycle: the
  aligner's ring of four words then holds none ahead of the records, so the
  tile is ended at its last vector and the next tile's first word is read a
  cycle late. The interface specification's Records section allows that
  cycle, and the `extract` run holds such boundaries to one empty cycle.
- The FIFO returns the credits of words that it skips or drops at a tile's
  end one a cycle after the issued ones, so the `CREDITS` register can read
  a few credits low for a few cycles after such a tile, and after a full
  FIFO of unused words the words still to come arrive one a cycle as those
  credits come back.
- The tests of unused words still arriving measure the next tile's first
  vector against the first tile's first vector and length, since the bench
  sees only the die's ports; they rest on the store sending each slice its
  words one a cycle, which holds on an idle block.
- A lost reset of the expansion stage's `prefix_valid` differs only under a
  reset of one cycle, below the specified minimum of four, so no legal test
  catches it. Release 1.5's mutant draw held it; release 1.6's does not.
- A mask-table write stays at the fill head until it has entered the command
  queue of every slice that it names, so a readback or any other fill beat
  behind it waits while one of those queues is full.
- `scan_en` is timed only as data at the shift clock. A tester that changes
  it within 5 ns of a capture edge, as an at-speed capture would, is outside
  what sign-off checked (integration notes, Scan). The layout bounds its way
  from the die's pin to each slice pin at 560 ps, against the 640 ps that
  the two levels' shift budgets leave; sign-off's flat timing is the check.
- The testbench's reference model orders a mask-table write by its capture
  on the fill port, not by its arrival at the fill head. That is exact only
  while the fill port is idle before the write, so the ordering cases keep
  it idle. The protocol models leave out the command path order.
- The boundary check of the `extract` run counts only boundaries whose next
  descriptor was accepted 16 cycles before the tile ended: 28 of 48 for
  tiles of two records, against a floor of 16 that the testbench sets. The
  latency run holds only its worst case to 20 edges, and the 15-edge case of
  a two-cycle bitmask record of at most 27 nonzeros cannot occur at the
  width of 27.
- The top's tree moves by tens of picoseconds between placements, and the
  slice trim only delays a slice, in whole buffers. The three builds of
  release 1.6 put the top's registers' mean at 466.6, 521.5 and 556.4 ps at
  SS at the clock stage (the release build and the density builds at 0.68
  and 0.72); only the release build's mean is held to release 1.3's target.
  In release 1.3 the build at 0.72 put the mean at 497.6 ps at SS against
  464.5 ps for the release build (design review R5-3).
- The slice's tree builder moves by tens of picoseconds with its cluster
  size (288 to 351 ps at the clock stage in the trials of release 1.4.1's
  run record) and with the buffers that it may use: on release 1.6's
  netlist the eight-fold buffer put the registers at 338.8 ps at the clock
  stage, and without it at 293.5 ps. The cluster size of 40 and the two
  buffer sizes are where the extra delay went away on these placements, not
  settings shown to hold on others.
- The estimates foretell extraction only through a layout hook that OpenROAD
  lacks, and no check compares a stage's estimates with extraction (design
  review R5-4).
- The delay cells overshoot the hold margin by about one cell: in release
  1.3 a typical fill port bit held by 29 ps at FF with two cells (design
  review R5-5). The slice now takes surplus cells out at its slow input
  ports only.
- The largest part of a die input's hold requirement is the 5% derate on the
  reference register's clock and the capture register's clock, some 29 ps at
  FF. Clocking the input registers early by plan was tried and not kept.
- Release 1.3's three builds estimated 1.73, 1.86 and 1.84 mW of clock
  network (design review R4-1); the density builds of later releases were
  not measured so.
- The timing views' margin for the missing arcs is measured at zero input
  slew and added across each whole table. Shift mode is compared on the
  views written in functional mode with `scan_en` left free.

## RTL freeze

The RTL was frozen at commit `5f09b90`, after the budget revision, with the
slice outline that 52% utilization gave. Later RTL changes need a reason from
a report, a review or a failing test. Five were made, and the outline
stayed as frozen:

- the slice's SRAM clock gates, from the slice's power report
  (`runs/2026-12-25-slice-sram-clock-gates.rst`), which took the slice from
  58.2 mW to 43.2 mW;
- in release 1.4, the top's command path order, from the failing `tables`
  run (design review R6-1): a descriptor is accepted at its decision and
  waits for room afterwards, and tile commands and mask-table writes keep the
  order in which they entered the command path;
- in release 1.4, the slice's tile boundary, from the failing `extract` run
  (design review R6-2): a tile command leaves for the aligner's slot, and
  masks are read in tile order once the tile's set is free;
- in release 1.5, the slice's tile end, from the `extract` run's boundary
  count after unused words, which failed on release 1.4.1 (design review
  R6-6): once a tile's last records are known to end within the words that
  the aligner holds, it drops the tile's later words at once and the FIFO
  skips those that it stores, so the next tile's first word is read in the
  same cycle;
- in release 1.6, the slice's tile end again, from two `extract` cases that
  failed on release 1.5 (design review R6-7): the FIFO also drops a tile's
  unused words that are still to arrive, as they arrive, and a full ring
  whose newest word ends the tile reads the next tile's first word beside
  the record at byte 31.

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
`SIGNOFF_JOBS` sets the sign-off runs' job count; the layout keeps
`THREADS` (6), on which its results depend.
`SIGNOFF_FLAGS=--release` holds them to the release bars, which compare the
figures with that record, so record in a run of its own first.

`make handoff` builds every hand-off view of both levels (GDS, LEF, Liberty
at SS, TT and FF, netlist, sign-off's SPEF, and the constraints of both modes
at each corner) into `build/handoff/` with a file list. It then checks that
the hand-off constraints give the project's slack at every port, that the
hand-off folder timed alone, each level and the flat design, matches
sign-off within 0.5 ps, and that no LEF or GDS shape lies outside its level's
outline. Its timing sessions are independent: `make -j2 handoff` took 14
minutes in the clone of release 1.6's first record run, and `make handoff` took 36
in an earlier release's. `make compare-views`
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
