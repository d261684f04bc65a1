Floorplan
=========

The block is a strip between the cluster L2 to the north and the PE array to
the south. Four copies of the slice stand in one row along the south edge,
with a band of leaf port buffers under them, and the store with its crossbar
fills the north band. Every size below follows from the slice outline, which
comes from the slice's own floorplan at 52% utilization, and the die changes
size with the slice. The sizes are those of the closure run, with a slice of
203.904 x 62.10 um.

.. list-table:: Bands of the die, south to north
   :header-rows: 1

   * - band
     - height (um)
     - holds
   * - leaf band
     - 5.40
     - one buffer for each of the 4,624 leaf ports
   * - slice row
     - 62.10
     - ``u_slice_0`` to ``u_slice_3``
   * - crossbar band
     - 21.06
     - fill and descriptor ports, arbiter, parser, crossbar and stations
   * - store
     - 84.00
     - four ``fakeram7_256x256`` banks, with logic beside them
   * - top margin
     - 1.05
     - north pins, with no rows under them

The die is 833.814 x 173.61 um, an aspect of 4.80:1. Cells and macros cover
45% of its core on the floorplan and 46% once it is routed, as the table of
runs gives them for commit ``5f09b90``. Utilization at the top follows from the
strip and is measured, not planned.

Slice
-----

The slice's core is 59.94 um high (222 rows) and as wide as 52% utilization
asks. Its cells take 3,796 um2 after scan insertion and its macros
2,492 um2, so the core is (3,796 + 2,492) / 0.52 / 59.94 = 201.7 um wide,
201.744 um in whole sites. A margin of 1.08 um on each side gives the outline
of 203.904 x 62.10 um.

The lane-mask table stands in the north-east corner at R0. The four FIFO
macros stand along the north edge west of it, in two pairs whose pin edges
face a 14 um channel each, with another 14 um channel in front of the
table's pins. Only R0 and MY are used, because ASAP7 builds fins and gates in
one direction.

Each SRAM clock pin of the slice is driven by a clock gate of its own, which
the tree builder clocks as one of its sinks and follows with a ``BUFx12f``.
The clock stage then moves each gate's clock input up the tree, one level at
a time, while that brings its macro nearer the registers' mean arrival at SS.

Every slice signal pin is on M5, and its supply pins are its M6 straps.

* South edge: 1,156 leaf pins spread over the whole width, a pitch of
  203.904 / 1,156 = 0.176 um, or 3.7 M5 tracks. Each port takes a quarter of
  the edge, and its pins are ordered symmetrically about its strobe (lanes 0
  to 15 as data then valid, the strobe, lanes 16 to 31 as valid then data).
  A mirrored copy, whose leaf port k is wired to die port 3 - k with its bits
  reversed, therefore shows the same order at the die.
* North edge: the 257 fetch pins stand above the FIFO (x = 110 to 170 um in
  R0), and the 73 command, return, clock, reset and scan pins above the table
  at the east end.

Slice row and channels
----------------------

The slices stand 2.16 um from the west edge, one slice width plus a 4.32 um
channel apart. ``u_slice_0`` and ``u_slice_1`` are placed R0 and
``u_slice_2`` and ``u_slice_3`` MY, so that the north pins of all four face
the store in the middle. Each slice is then moved east by whole sites, at
most 15 of them (0.81 um), until its first leaf pin lies on an M5 track of
the top. A mirrored copy meets the track grid only at some offsets, and a
leaf wire is straight only on a track. The channels come out 4.32 to
4.54 um wide, inside the limit of 12 um. No signal needs them, because
every slice pin is on the north or south edge, and their rows are removed,
since a row under 14 um beside a macro gets no tap cell.

The die is therefore 2 x 2.16 + 4 x 203.904 + 3 x 4.32 + 16 x 0.054 =
833.76 um wide, 833.814 um in whole sites.

Leaf band
---------

The leaf band is 5.40 um tall under the slices, 20 row heights, of which the
lowest carries no row (see below), so it holds 19 rows. Rows within 0.54 um of
a slice are cut, which leaves 17 rows (4.59 um). Each die leaf pin is placed
on M5 directly below the slice pin that drives it, found by tracing the
port's net, so each leaf wire runs straight down from the slice pin to its
buffer and on to the die pin. Under one slice the 1,156 buffers
(``BUFx3``, 0.324 x 0.27 um) take 101 um2 of the 936 um2 of rows, about 11%,
and each stands within 0.3 um of its pin column.

The rows start one row height (0.27 um) above the die's south edge and end
one row height below its north edge. The cells' layouts and the rails are
centred on row edges, so in releases 1.0 and 1.0.1, whose lowest row started
on the die's edge, that row, its VSS rail and the via stacks on the rail
reached up to 23 nm below the die, and the grid's straps 9 nm past both
edges. Since release 1.1 the outline check of the hand-off finds every shape
of the top inside the die, and the M9 straps run from 0.261 to 173.349 um.
The slices and banks keep their heights above the die's edge.

Because no regular M5 strap may stand in a leaf column, each leaf column
under a slice carries an M5 obstruction while the grid is built, and the
regular straps stop above the band. The band's rails are fed instead by thin
M5 feeds (0.024 um, the minimum width) in the gaps between leaf columns, a
VDD feed and a VSS feed three gaps apart about every 10.8 um, 152 feeds in
all. Each
feed joins the M2 rails it crosses to the M6 strap pair that runs along the
band. A feed stands at least 0.064 um from the nearest leaf column, and only
in gaps clear of the regular strap positions, so that the obstructions that
keep the feeds out of the north band cut nothing else.

The first layout fed the band only from a strap pair in every channel and at
both die edges, up to 208 um apart. The leaf buffers switch with every
vector, and sign-off's static drop then reached 30% on VDD and 19% on VSS in
the middle of the band. With the feeds the band drops about 2 mV on each
rail.

North band
----------

Store
~~~~~

The store stands in the middle of the north band as two pairs of banks, each
an R0 bank west of an MY bank, back to back. The banks have all their pins on
one edge, so the inner banks of the pairs face the 36 um gap between them and
the outer banks face the open band to the west and east. The gap holds the
fill register and the crossbar, and the fill pins enter it from the north
edge. Read data leaves each bank at the foot of its pin edge (the lowest 37
um), next to the crossbar band, and write data enters in the middle of the
edge. The two banks of a pair stand 0.12 um apart, at least the 0.072 um that
wide metal on M4 needs between their obstructions. The banks stand on the
manufacturing grid at R0 and MY, because ASAP7 cannot build a turned macro, and
the floorplan check rejects any other orientation.

The gap must hold the north pins of the fill port (256 data, 16 header,
valid and ready) with the clock, reset and scan enable at the centre. These
277 pins take 26.6 um on every second M5 track (0.096 um). The gap is 36 um,
and the store row is 2 x 66.5 + 36 = 169 um wide.

Under each pair of banks about 780 wires cross: the outer bank's 256 read
bits going to the crossbar in the gap, the 256-bit fetch bus of the outer
slice going the other way, the 256 write bits of the outer bank, which cross
over the banks on M6, and the bank's 11 controls. Over a bank M6 gives
84 / 0.064 = 1,312 tracks, and M4 and M6 in the crossbar band give
21.06 x (20.8 + 15.6) = 767 more. The crossing uses 38% of them before power
straps. A pair whose banks face each other over one pin channel would
need its 512 read bits and the fill bus to cross a bank instead, about 1,280
wires.

Crossbar band
~~~~~~~~~~~~~

The banks' lower edge sits at least 20 um above the slices and on a
multiple of 2.16 um, where the rows (0.27 um) and the M4 tracks (0.048 um)
coincide, so every bank pin lies on an M4 track. With the slices ending at
5.40 + 62.10 = 67.50 um, that edge is at 88.56 um and the band is 21.06 um
high. The fetch buses of ``u_slice_1`` and ``u_slice_2`` drop straight down
from the gap. Those of ``u_slice_0`` and ``u_slice_3`` run west and east
through the band. The placer puts their crossbar and station registers about
120 um out from the gap, which leaves about 150 um from the station register
to the slice's fetch pins.

The die's top is the first row edge at least 1 um above the banks,
88.56 + 84.00 + 1.05 = 173.61 um, so the north band is 106.11 um high.

North pins
~~~~~~~~~~

All pins but the leaf pins are on M5 along the north edge, two tracks apart:
the fill port in the gap, the descriptor port and the scan inputs west of the
store, and the status port east of it. The scan outputs stand above the scan
outputs of ``u_slice_3``, where every chain ends.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - slice
     - top
   * - M1, M2
     - cell pins and supply rails
     - cell pins and supply rails
   * - M3, M4
     - signals
     - signals, and the bank pins on M4
   * - M5
     - signals, supply straps and the signal pins
     - signals, supply straps and the die pins
   * - M6
     - signals, supply straps and the supply pins
     - signals and supply straps, not over the slices
   * - M7
     - not used
     - signals and supply straps outside the slices, a dense supply mesh over them
   * - M8, M9
     - not used
     - supply mesh, with the supply pins on M9

No top signal layer under M7 crosses a slice, because the slice's abstract
blocks M1 to M6 over its whole outline.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - width (um)
     - pitch of a VDD and VSS pair (um)
     - where
   * - M1, M2
     - 0.018
     - each row
     - the top's rows
   * - M5
     - 0.12
     - 5.4, and one pair in each channel and at each die edge
     - the top's rows and over the banks, not over leaf pin spans
   * - M5 feeds
     - 0.024
     - about 10.8
     - the leaf band, between leaf columns
   * - M6
     - 0.288
     - 5.4
     - the top's rows and over the banks
   * - M7
     - 0.544
     - 10.8
     - outside the slices
   * - M7 over the slices
     - 0.288
     - 1.152, a pair straddling each slice's centre line
     - the slices
   * - M8, M9
     - 1.5
     - 5.0
     - the whole die

The banks' horizontal M4 supply pins are joined from the M5 straps that
cross them, and the slices' M6 supply straps from the dense M7 over them,
with cuts at every crossing with M6 and M8. Vias from M6 to M7 use
a cut pitch of 0.078 um and from M8 to M9 of 0.114 um, because the kit's
default via arrays break its spacing rules there.

The mesh is fed from the cluster's bumps over the strip. Each rail's bumps
stand on a 50 um grid, VDD at x = 25 + 50 i, y = 35 + 50 j and VSS at
x = 50 + 50 i, y = 10 + 50 j, which puts 51 VDD and 64 VSS bumps over the
die. The M8 and M9 straps are placed so that every bump's pad spans straps
of its own net (VDD centres at 2.5 + 5 k um, VSS at 5 k um), and the
floorplan stops with an error if one does not. A bump is a 16 um pad joined
to every strap of its own net under it, four for VDD and three for VSS, and
feeds each at three points 6 um apart. The floorplan writes these points to
``results/power_sources.toml`` in the top's build folder. The sign-off
configuration lists the same points as its power sources, one line a bump,
and ``make check-power-sources`` fails if the two differ, for example after
the die has changed size.

The M5 straps stop about 0.4 um short of the north pins, so the three rows
under the pins would be fed only from the ends of each pin span. The first
layout that fed the leaf band put its worst drop there, 4.99% on VSS and
3.07% on VDD in the top row above the fill pins, and those rows are cut. The
drop figures rest on the banks' typical-only views and on each slice's own
power figure, so they are estimates.

In the first top run that drew the slices' power (commit ``4038d18``), each
slice drew 57.9 mW at its supply pins, 4.6 W/mm2. With one 1.6 um strap a net
every 10 um on M8 and M9, that run dropped 8.23% on VDD and 7.37% on VSS,
worst at the slices' pins, against the top's 2.0% share. The drop builds up
in the M8 and M9 mesh, which has 0.401 ohm a square in sign-off's rules, as
much as M7, and the kit allows at most 2.0 um on M8. The straps therefore
repeat every 5 um, which doubles the metal of each net, and each bump feeds
every strap of its net under its pad. That brought the drop down to 6.15% on
VDD and 5.27% on VSS (commit ``3034cda``), still over the share.

The sign-off analysis draws each slice's current at the centre of each of its
M6 pin straps, so a slice's 83 mA meets in one column of 11 points a rail. Its
current report shows 3.8 mA running 4.9 um along a 0.288 um pin strap from
the nearest M7 strap to that column, which is about 25 mV, and with M6 made
ideal the worst drop fell from 6.15% to 0.67%. Two changes answer that
column. Over the slices, where the top routes no signal, M7 is a mesh of
0.288 um straps, a VDD and a VSS strap every 1.152 um, with a pair straddling
each slice's centre line. The slice's own M6 straps are 0.416 um wide and
repeat every 2.7 um for each net, which halves the current of each pin strap
and lowers its resistance by 2.9 times. Each VDD bump also feeds the two
outer straps that its pad covers. The first closure run dropped 1.79% on VDD
and 1.76% on VSS at the top, and 2.49% and 2.68% with the slice's own drop.
With the slice's SRAM clock gates, which cut the slices' power by a quarter,
the release run drops 1.33% and 1.31% at the top, and 1.82% and 1.87% in
all. The run record *The top's static IR drop* gives the drop after each
step.

Clock tree
----------

The clock enters at ``clk`` in the middle of the north edge and drives one
tree. Its sinks are the top's 4,753 scan flip-flops, the clock gates in front
of them and the clock pins of the four slices. The tree is built from
``BUFx4``, ``BUFx8`` and ``BUFx12f`` cells with a ``BUFx12f`` root, its skew
is bounded to 30 ps, and the upper half of its levels is routed with a
non-default rule. The builder aims the slew at register clock pins at 55 ps at
SS. With the libraries' own aim it drew 403 to 427 cells in 11 to 13 levels on
three placements of this floorplan, and the clock network took 2.0 to
2.15 mW in the sustained run, over release 1.0's 1.88 mW. An aim trades the
tree's depth, and with it the registers' mean arrival, against its power.
The result moves by tens of picoseconds with the aim and the placement. At
the clock stage of the release 1.4.1 build, aims of 45, 50, 55 and 60 ps put
the mean at 482.8, 481.2, 472.6 and 464.9 ps at SS, the registers' clock
slewing at up to 44.1, 47.6, 45.3 and 58.6 ps, so the tree aims at 55 ps;
its timing view then read 487.6 ps on sign-off's parasitics, against release
1.3's target of 481.8 ps. On the release 1.5 placement the same aim gave
457.5 ps at the clock stage and 429.1 ps in the timing view, and on release
1.6's 466.6 ps and 449.5 ps, which meet that target. The top's mean follows
the slices' insertion delay (below), which release 1.6 took back from
307.0 ps to 271.7 ps at SS by building the slice's tree without the
eight-fold buffer. Releases 1.3 and 1.4 aimed at 50 ps, and release 1.2 at 60 ps.

Every stage of the top estimates its wires with the kit's extraction rules
behind the estimates, so that they foretell the router's extraction. On the
layers' own values the global routes of release 1.2 read the registers' mean
some 60 ps later at SS than extraction did, and the routing stage padded the
slices' leaf outputs against a reference register that it read too late. The builder leaves some ``BUFx4`` cells on branches that
drive several loads, and one of them drove 25 fF with a 110 ps slew and put
177 registers, 16 of them at ports, 60 ps after the mean arrival, past
sign-off's 50 ps for port registers. Once the bank clocks hang on the tree
(see Store banks below), a ``BUFx4`` of the tree that drives more than one
load is made a ``BUFx12f`` where its slew at SS exceeds the slowest slew of the
tree's ``BUFx12f`` cells. Those that drive one load stay, since the builder
uses them as delays. Up to release 1.0.1 every such ``BUFx4`` was sized up. On
the placement of release 1.1 that sized up 98 of them, none slower than the
``BUFx12f`` cells, and put the tree's power a fifth over release 1.0's, so
release 1.1 sizes up only the slow ones (none in its build). The threshold is
capped at a fifth over the slew aim, since on one tree the slowest
``BUFx12f`` slewed 90 ps. Setup is then repaired at SS to 60 ps and hold at
FF to 8 ps, and each hold repair pads only the ends under that margin, with
the kit's delay cells (``HB1xp67`` to ``HB4xp67``) free for it alone. Scan
enable keeps the buffer tree that placement gave it.

In the closure run the buffers were resized before the bank clocks were hung.
Two bank clock buffers then landed on a ``BUFx4`` that had been passed over
with one load, four fill-port registers came 54.6 ps after the mean at SS, and
the top failed sign-off on that port skew. With the resize after the bank
clocks, the second closure run put the worst port register 31.4 ps from the
mean at SS.

Slices
~~~~~~

The slice's registers lie one insertion delay behind its clock pin, so the
top's tree must reach each slice pin early by that delay for the slice's
registers to share the mean clock arrival of the top's registers. The tree
builder does this itself when the slice's timing view gives the insertion
delay as the clock pin's clock tree path. The timing model, however, takes
that path from the slice's latest clock sink, its SRAMs included, which at SS
lies about 100 ps past the mean of the slice's registers. The clock stage
therefore hands the builder copies of the slice's views in which both clock
tree path tables are shifted to start at the mean insertion delay that the
slice's views record, 271.7 ps at SS and 150.6 ps at FF in the release 1.6 build. The data arcs of the
copies are unchanged.

After the tree is built, each slice pin can take a few ``BUFx4`` cells in
front of it, one at a time. A cell is kept only while it brings the slice's
registers closer to the top's mean at both corners, and the kept cells are
held against later repair. The slice's insertion delay is taken at the pin's
slew, from the rise of the views' clock tree path tables over that of an
ideal edge (about 7 ps at SS for a 28 ps edge).

The figures below come from the release 1.3 build's final database with its
extracted wires, with each slice's registers taken at its pin arrival plus
its insertion delay at the pin's slew. They rest on the slice's timing views
and on the typical-only SRAM views, so they are estimates.

.. list-table:: Clock arrival at the final stage (ps)
   :header-rows: 1

   * - corner
     - top's registers (mean)
     - ``u_slice_0`` pin, registers
     - ``u_slice_1`` pin, registers
     - ``u_slice_2`` pin, registers
     - ``u_slice_3`` pin, registers
   * - SS
     - 464.5
     - 198.3, +7.4
     - 193.2, +0.0
     - 187.3, -9.2
     - 200.6, +8.9
   * - FF
     - 246.8
     - 112.3, +14.5
     - 104.0, +4.4
     - 103.1, +2.2
     - 113.7, +15.6

The offsets are against the top's mean. ``make clock-top`` and the later
stages print the same figures in their reports. On sign-off's parasitics they
match ``make clock-levels``, which times the slices' own trees, within 0.1 ps
at FF (design review R4-2). The trim only adds delay, so a slice that the
builder leaves late stays late.

Store banks
~~~~~~~~~~~

The banks' clock pins are taken off the clock net while the tree is built,
since the builder would give them a macro tree of their own. Afterwards each
bank gets a buffer of its own just outside its pin edge, fed from above the
nearest leaf net. The buffer is then fed from higher in the tree while that
brings the bank nearer the registers' mean arrival at SS. A bank hung straight
on a leaf net came 90 ps late, and some 1,100 bank inputs then needed hold
buffers for the bank's 50 ps hold time.

The banks are fed one after another, so a later bank on the same net slowed
an earlier one. On one release 1.3 candidate two banks joined a ``BUFx4``
that also fed five leaves, which slewed 63 ps on extraction, put those leaves
41 ps after the mean and left 0.7 ps of hold at FF on the banks' write data.
Each bank clock is therefore tuned once more, in two passes, towards the mean
over SS and FF. It takes the best of its own net and the net one level up,
each with or without a delay buffer of one of the tree's sizes, and the
chosen buffers are held against repair. On sign-off's parasitics of the
release build the banks then lie 8.3 to 13.8 ps before the registers' mean
at SS.

Hold
~~~~

An input port's minimum delay is 0 ps from the mean arrival, and the 5%
derates on a tree of some 500 ps at SS leave the input registers 50 to 70 ps
short of hold before repair. The routed top of the first closure run carries
8,861 hold buffers, most of them on the slices' leaf outputs (4,503), on paths
between registers (2,200) and on input ports (2,095). The run record *The
top's clock tree and hold buffers* sorts them by path and gives what was
tried against them. The count moves with small changes, and the second
closure run carries 7,407 and release 1.0 11,316.

Release 1.1 carries 2,839, none on the leaf outputs: 2,521 on input ports,
221 between registers and 97 on scan links. Two changes of the flow made
the difference (run record *Release 1.1: hold recovery at the top*). The
clock and routing stages read the constraints once the wires are estimated,
so that the register from which the port delays count lies near the mean
arrival; read before, it fell on one of the latest registers of the tree.
And each hold repair of the top pads only the ends under its margin; the
layout tool's default also pads ends that meet it. Builds with the placement
density at 0.68 and 0.72 carry 1,893 and 2,578.

Release 1.2 carries 3,202 with its smaller tree: 2,252 on input ports, 663
between registers, 207 on leaf outputs, 72 on scan links and 8 on other slice
outputs. Builds at 0.68 and 0.72 carry 3,694 and 3,042. The leaf outputs are
padded at the global route stage, 1,206 of them on ``u_slice_2`` in the build
at 0.68, although that stage's reference register lies within 0.1 ps of the
mean there. The cause was found in release 1.3: the global routes read the
top's tree some 60 ps late at SS, while the slices' insertion delay stands
fixed in their views.

Release 1.3 carries 1,239: 1,077 on input ports, 112 between
registers, 50 on scan links and none on leaf outputs. Builds at 0.68
and 0.72 carry 1,028 and 1,078. Release 1.4.1 carries 1,156: 929 on input
ports, 180 between registers, 47 on scan links and none on leaf outputs;
its builds at 0.68 and 0.72 carry 1,214 and 967, the first with 88 on
``u_slice_3``'s leaf outputs. Release 1.5 carries 967: 824 on input ports,
86 between registers, 57 on scan links and none on leaf outputs; its builds
at 0.68 and 0.72 carry 1,069 and 990, none on leaf outputs. Release 1.6
carries 728: 634 on input ports, 40 between registers, 54 on scan links and
none on leaf outputs; its builds at 0.68 and 0.72 carry 1,103 and 1,250,
none on leaf outputs. The estimates foretell extraction, the hold
repairs may use the kit's delay cells, and the global route stage repairs
setup alone (run record *Release 1.3*). The input ports' requirement is
broken into its parts in that record. Its largest part is the 5% derate on
the reference register's clock and the capture register's clock, some 29 ps
at FF, which scales with the tree's insertion delay.

Routing
-------

Signals use M2 to M7 and the clock M4 to M7. The global route keeps 25% of
every layer free for the detailed router, and is repaired once more for
setup, to 60 ps, on its own wires. Slew and load are repaired there only
where a limit is broken. On routes that broke none, that repair once buffered
14,000 nets that met their limits narrowly and lost 280 ps of setup in the
crossbar band.

The router counts overflow against the capacity left after that reserve, and
states for every over-full gcell edge whether tracks are still free on it. The
detailed route starts only when no edge is short of tracks and setup on the
global routes misses by no more than 20 ps. After the detailed route, the
wires are extracted, setup is repaired once more to 50 ps and hold to 5 ps,
and the changed nets are routed again. The routing stages read the slice
through budget views, in which each input's setup and hold checks are raised
to what its port budgets imply. The route ends with no violation and no
antenna fault.

The final stage fills every row gap with the R and L filler cells next to
cells of their own threshold, and extracts the wires. The GDS merges the
cells' layouts and the slice's own GDS, which stays a child cell
``wbd_slice``. The kit has no layout for the store banks, so they stay
abstract.

Building and checking
---------------------

The top is built on the slice's own views from its final database: its
abstract, its timing views at SS, TT and FF and their insertion delays.
Before the slice is routed, ``make TOP_SLICE_VIEWS=build/wbd/views`` has the
top write interim views from the slice's latest stage with a clock tree.
Each stage is a make target, redone when its inputs change:

.. list-table::
   :header-rows: 1

   * - target
     - result
   * - ``floorplan-top``, ``place-top``
     - floorplan, power grid and placement with the scan chains stitched
   * - ``clock-top``
     - clock tree, setup and hold repair
   * - ``global-route-top``, ``route-top``
     - global route with repair, then the detailed route
   * - ``final-top``, ``gds-top``
     - filled database, DEF, netlist, SPEF and the merged GDS
   * - ``picture-top``, ``congestion-top``
     - the routed die with a close-up of the store, and the congestion map

``make check-targets-top`` holds the floorplan and the placement to the
targets of utilization, macro orientation, keep-outs, pin sides and order,
layers and scan. Each die chain must run through ``u_slice_0`` to
``u_slice_3``, entering each slice at ``scan_in[i]`` and leaving it at
``scan_out[i]``, and then through the top's own flip-flops.
``make test-targets-top`` shows that the check fails on a broken chain, on
swapped leaf pins, on slices passed out of order and on a top flip-flop ahead
of ``u_slice_0``. ``make early-top-place`` runs the early sign-off on the
placed top with the slice's timing views, so that paths into and out of the
slices are judged. ``make timing-top`` and ``make layout-top`` run the
sign-off timing and layout checks on the routed top.
