Como-WBD integration notes
==========================

Como-WBD is delivered as one hard block, ``wbd``, for each cluster. It stands
in a strip between the cluster L2 to the north and the PE array to the south,
takes fill beats and descriptors from the north, and drives 16 leaf ports of
four PE columns each along its south edge. Inside it, four copies of the
hardened slice ``wbd_slice`` stand in one row along the south side. You
instantiate ``wbd`` only. The slices, their mirror ties and their scan
stitching are internal to it.

The ports, their formats and their behaviour are specified in the Como-WBD
interface specification. These notes cover what you need to place, connect,
time and power the block. The positions and figures below are those of the
layout from which the hand-off files were built. The LEF is the reference if
the two ever differ.

Instantiating the block
-----------------------

Drive every input. In functional use:

* hold ``scan_en`` at 0,
* drive ``scan_in[7:0]`` from the chip's scan controller, or tie them to 0
  where the cluster has no scan access,
* drive ``stat_ready`` from the host. Holding it at 1 is allowed where the
  host never stalls. A low ``stat_ready`` eventually stops the descriptor
  port and then the fill port, and no status record is lost.

The leaf ports need no handshake. Die leaf port N feeds PE columns 4N to
4N+3, and every leaf port shows lane 0 in bits 7:0, whether its slice is
mirrored or not. Connect each one straight down to its PE columns.

Outline and bands
-----------------

The block is a rectangle of 833.814 x 173.610 um (4.80:1). Its origin is the
south-west corner, and every coordinate below is in um from it. The strip is
built in five bands, south to north:

.. list-table::
   :header-rows: 1

   * - band
     - from y
     - to y
     - contents
   * - leaf band
     - 0.00
     - 5.40
     - a buffer in front of every leaf pin, and the supply feeds between the
       leaf columns
   * - slice row
     - 5.40
     - 67.50
     - the four slices, 203.904 x 62.10 um each
   * - crossbar band
     - 67.50
     - 88.56
     - crossbar, fetch arbiter, parser and fill registers
   * - store
     - 88.56
     - 172.56
     - the four store banks around the fill gap
   * - north margin
     - 172.56
     - 173.61
     - the space above the banks, under the north pins

.. list-table::
   :header-rows: 1

   * - instance
     - from x
     - to x
     - orientation
   * - ``u_slice_0``
     - 2.160
     - 206.064
     - R0
   * - ``u_slice_1``
     - 210.384
     - 414.288
     - R0
   * - ``u_slice_2``
     - 418.824
     - 622.728
     - MY
   * - ``u_slice_3``
     - 627.048
     - 830.952
     - MY
   * - ``u_store.u_bank_0``
     - 332.370
     - 365.620
     - R0
   * - ``u_store.u_bank_1``
     - 365.742
     - 398.992
     - MY
   * - ``u_store.u_bank_2``
     - 434.862
     - 468.112
     - R0
   * - ``u_store.u_bank_3``
     - 468.234
     - 501.484
     - MY

The channels between the slices are 4.32 to 4.54 um wide and hold no rows.
The fill gap between the two bank pairs is 35.87 um wide and lies under the
fill pins. The floorplan document derives these sizes.

The rows of cells start 0.27 um above the block's south edge and end 0.27 um
below its north edge, so no rail, via stack or cell layout reaches past the
outline, and the M9 straps run from 0.261 to 173.349 um. ``make
check-outline`` lists any shape of the GDS or the LEF that reaches past it,
and finds none in releases 1.1 and 1.2. In releases 1.0 and 1.0.1 the lowest row
started on the south edge, and its rail, its via stacks and its cells' layouts
reached up to 23 nm below the outline.

Pins
----

Every signal pin is on M5, 0.024 um wide and 0.400 um long, and touches the
die edge. North pins stand between y = 173.21 and 173.61, south pins between
y = 0 and 0.40. Within every bus, bit 0 is the westmost pin. No pin stands on
the west or east edge.

North edge, west to east:

.. list-table::
   :header-rows: 1

   * - pins
     - from x
     - to x
     - pitch
     - above
   * - ``scan_in[7:0]``
     - 173.436
     - 174.108
     - 0.096
     - ``u_slice_0``'s scan inputs
   * - ``desc_valid``, ``desc_ready``, ``desc_data[63:0]``
     - 322.092
     - 328.332
     - 0.096
     - the crossbar band
   * - ``fill_data[127:0]``
     - 403.644
     - 415.836
     - 0.096
     - the fill gap
   * - ``clk``, ``rst_n``, ``scan_en``, ``fill_valid``, ``fill_ready``,
       ``fill_header[15:0]``
     - 415.932
     - 417.852
     - 0.096
     - the fill gap, at the centre of the edge
   * - ``fill_data[255:128]``
     - 417.948
     - 430.140
     - 0.096
     - the fill gap
   * - ``stat_valid``, ``stat_ready``, ``stat_data[63:0]``
     - 505.548
     - 511.788
     - 0.096
     - east of the store
   * - ``scan_out[7:0]``
     - 823.116
     - 823.788
     - 0.096
     - ``u_slice_3``, near the east end

The fill pins are split around the clock so that the clock and the fill
controls stand at the centre of the edge (416.907 um). Within each row of the
table the pins follow the order in which they are listed.

South edge: the 16 leaf ports stand in PE column order from west to east,
289 pins each, every pin directly below its slice pin. Within a port the lanes
run west to east. Lane k takes ``leafN_data[8k+7:8k]``, bit 8k first, and
then ``leafN_lane_valid[k]``. ``leafN_strobe`` stands between lanes 15
and 16. The pins stand on the M5 track grid, 0.144 to 0.192 um apart. Every
port has the same order, the mirrored slices' ports included.

.. list-table::
   :header-rows: 1

   * - leaf ports
     - slice
     - port N from x
     - port N to x
   * - 0 to 3
     - ``u_slice_0``
     - 2.268 + 50.976 N
     - 53.052 + 50.976 N
   * - 4 to 7
     - ``u_slice_1``
     - 210.492 + 50.976 (N - 4)
     - 261.276 + 50.976 (N - 4)
   * - 8 to 11
     - ``u_slice_2``
     - 418.908 + 50.976 (N - 8)
     - 469.692 + 50.976 (N - 8)
   * - 12 to 15
     - ``u_slice_3``
     - 627.132 + 50.976 (N - 12)
     - 677.916 + 50.976 (N - 12)

Clock
-----

The block has one clock, ``clk``, at 1.0 GHz in functional mode and 200 MHz
in scan shift. It has no other clock domain and no asynchronous input. Bring
every signal from another domain into the ``clk`` domain before it reaches a
port of the block.

The clock pin is at x = 415.932 um on the north edge. Every port budget counts
from the mean clock arrival at the block's registers, so balance your tree to
reach the pin early by the latency below. The figures are the mean arrival at
the top's own registers from an ideal edge at the pin, with no driver in
front of it, because your driver is timed in your own design. Each corner's
figure stands in ``wbd_<corner>_insertion.tcl``, and the Liberty views give
the earliest and latest register arrival as their clock tree paths.

The top's tree reaches each slice's clock pin early by the slice's own
insertion delay, so the slices' registers share the top's mean arrival.

.. list-table::
   :header-rows: 1

   * - corner
     - latency at ``clk``
     - slice registers against the top's mean
   * - SS
     - 449.5 ps
     - +4.5 to +13.3 ps
   * - TT
     - 324.0 ps
     - not measured
   * - FF
     - 251.8 ps
     - +8.8 to +20.0 ps

The slice's own insertion delay is 271.7 ps at SS, 194.2 ps at TT and
150.6 ps at FF. The figures come from the release build's views and from
``make clock-levels`` in the record run of release 1.6, in which every
slice's port registers stay within 13.1 ps of the top's mean. Release 1.3
needed 428.2, 305.0 and 235.9 ps at ``clk``, so a tree balanced for it must
reach the pin later by the difference.

Reset
-----

``rst_n`` is synchronous and active low. Drive it from a register in the
``clk`` domain and hold it for at least 4 cycles. It is registered once at
the top and once more at each slice. The behaviour of the ports during and
after reset is given in the Reset section of the interface specification. A
reset leaves the store and the mask tables as they were. After power-up both
hold unknown data, so write every layer's masks before its first descriptor.

The hardened slice
------------------

``wbd_slice`` is hardened once and placed four times, west to east in PE
column order. The two eastern copies are mirrored about the vertical axis so
that every slice's north pins face the store in the middle. A tie cell at the
top sets each copy's ``mirror`` input, and with ``mirror`` at 1 the slice
reverses its leaf ports and their bit order. The top then wires every slice
pin straight down to its die pin.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - ``mirror``
     - die leaf ports
   * - ``u_slice_0``
     - R0
     - 0
     - 0 to 3
   * - ``u_slice_1``
     - R0
     - 0
     - 4 to 7
   * - ``u_slice_2``
     - MY
     - 1
     - 8 to 11
   * - ``u_slice_3``
     - MY
     - 1
     - 12 to 15

Every macro, in the slices and in the store, is placed R0 or MY. The block
uses no rotated macro, because ASAP7 fins and gates run in one fixed
direction.

Scan
----

The block has eight scan chains. Chain i runs from ``scan_in[i]`` through
``u_slice_0``, ``u_slice_1``, ``u_slice_2`` and ``u_slice_3`` in that order,
and then through the top's own segment to ``scan_out[i]``. Shift runs at
200 MHz with ``scan_en`` at 1, and the clock gates pass the clock while
``scan_en`` is 1. Change ``scan_en`` only while the clock runs at the shift
rate, at least one shift period (5 ns) before the next clock edge: the
``shift`` constraints time its tree as data over that period, and the ``func``
constraints hold it at 0. The chains are stitched in the layout, so take their
lengths and order from the hand-off netlist, not from the RTL, in which
``scan_out`` is tied to 0. The lengths below were traced in the hand-off
netlists by the scan shift check's tracer.

.. list-table::
   :header-rows: 1

   * - chains
     - flip-flops in each slice
     - in the top's segment
     - length
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 2, 4, 5, 6
     - 816
     - 594
     - 3,858
     - same polarity
   * - 3
     - 816
     - 595
     - 3,859
     - inverted
   * - 7
     - 816
     - 595
     - 3,859
     - inverted

The ASAP7 scan flip-flop has only an inverted output, so the data is inverted
at each flip-flop of a chain, and the count of flip-flops and inverters on a
chain sets its polarity. Loading all chains takes 3,859 shift cycles, 19.3 us
at 200 MHz.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its supply pins are the
M9 straps, 1.5 um wide and running the full height of the block, one of each
net every 5 um: VDD from x = 1.0 + 5k um and VSS from x = 3.5 + 5k um. The
LEF also shows the ends of the rails and of the M6 and M8 straps at the west
and east edges. Connect only at the M9 straps.

.. list-table::
   :header-rows: 1

   * - layer
     - straps
     - width (um)
     - pitch for each net (um)
     - where
   * - M1, M2
     - row rails
     - 0.018
     - 0.54
     - every row of the top
   * - M5
     - vertical
     - 0.120
     - 5.4
     - outside the slices, with thin feeds between the leaf columns
   * - M6
     - horizontal
     - 0.288
     - 5.4
     - outside the slices
   * - M7
     - vertical
     - 0.544 (0.288 over the slices)
     - 10.8 (1.152 over the slices)
     - the whole die
   * - M8
     - horizontal
     - 1.5
     - 5.0
     - the whole die
   * - M9
     - vertical
     - 1.5
     - 5.0
     - the whole die, the supply pins

The IR analysis assumes the cluster's bumps over the strip, each rail on its
own 50 um grid: VDD bumps at x = 25 + 50 i, y = 35 + 50 j and VSS bumps at
x = 50 + 50 i, y = 10 + 50 j, 51 VDD and 64 VSS bumps over the block. Each
bump is taken as a 16 um pad joined to every M9 strap of its own net under
it. Tell the block's owners before you move or remove a bump over the strip,
because the analysis assumes all of them.

The static IR drop inside the block is at most 3% per rail, counted from the
bumps. It is shared as 2.0% in the top's grid and 1.0% in each slice's grid,
because a slice's cells see both drops. The drop in the package and bumps
comes on top of that and is the chip's. In the record run of release 1.6
the top's grid drops 1.34% on VDD and 1.30% on VSS and each slice's 0.61%
and 0.62%, 1.95% and 1.92% in all. The figures rest on the SRAMs'
typical-only views and are estimates.

The SRAMs' read power is 56 mW in the store and 18 mW in each slice, 128 mW
in all. The logic power is taken from the testbench's sustained workload and
is given in the run records.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - use inside the block
   * - M1 to M6
     - slice signals and slice grid
   * - M1 to M7
     - top signals, with only M7 over the slices
   * - M8, M9
     - power mesh

The LEF obstructs every layer from M1 to M9 over the whole outline. The chip
connects to the block only at its signal pins and at the M9 supply straps.

Port budgets
------------

A budget is the external delay that the chip may use, counted from the mean
clock arrival at the block's registers. Minimum delays are 0 ps. The block is
signed off with every input driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - direction
     - budget in ``func``
   * - fill
     - ``fill_valid``, ``fill_header``, ``fill_data``, ``fill_ready``
     - in, out
     - 450 ps
   * - descriptor
     - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, out
     - 400 ps
   * - status and readback
     - ``stat_valid``, ``stat_data``, ``stat_ready``
     - out, in
     - 400 ps
   * - leaf N (N = 0 to 15)
     - ``leafN_data``, ``leafN_lane_valid``, ``leafN_strobe``
     - out
     - 500 ps
   * - reset
     - ``rst_n``
     - in
     - 400 ps
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 400 ps

In ``shift`` mode every port has a budget of 2.0 ns. ``fill_ready`` and
``desc_ready`` come from registers, and no output depends combinationally on
an input, so the chip's paths into and out of the block meet a register on
each side.

Slice port budgets
~~~~~~~~~~~~~~~~~~

You need the slice's budgets only to time the block flat or to reuse the
slice. One constraint set serves all four placements. It was revised once,
after the first flat timing run with extracted parasitics across both levels,
because the top's part of some paths came out longer than its estimate while
the slice alone kept 117 to 153 ps on every one of them. The derivation, both
versions and the figures of that run are in the slice port budgets, sections
First functional budgets and Revision from the first flat run.

.. list-table::
   :header-rows: 1

   * - slice ports
     - first budget, ``func``
     - revised, ``func``
     - revised, ``shift``
   * - ``fetch_*``, ``cmd_*``, ``rst_n``, ``scan_en`` (in)
     - 580 ps
     - 640 ps
     - 2640 ps
   * - ``scan_in`` (in)
     - 580 ps
     - 680 ps
     - 2680 ps
   * - ``mirror`` (in)
     - 280 ps
     - 280 ps
     - 2280 ps
   * - ``credit_return``, ``cmd_credit_return``, ``done_*`` (out)
     - 530 ps
     - 530 ps
     - 2530 ps
   * - ``scan_out`` (out)
     - 530 ps
     - 560 ps
     - 2560 ps
   * - ``leaf*`` (out)
     - 640 ps
     - 720 ps
     - 3470 ps

Sign-off status
---------------

Release 1.6 is commit ``5b037b2``. It changes the slice's RTL so that a
tile's unused words that are still to arrive, or that fill the FIFO, no
longer hold the next tile back, keeps the limits, budgets, outline and die,
and both levels were laid out again with the slice's clock tree built from
the four- and twelve-fold buffers, stronger buffers on the slice's slow
inputs, and the top's routed hold repair at 8 ps. You receive each level's
final stage and the parasitics that its sign-off run extracted. In the
record run the sign-off command gave ``SIGNOFF PASS`` for ``wbd_slice`` and
for ``wbd``, every slice lies within 30 ps of the top's mean clock arrival,
and every one of the project's own checks and release targets was met, so
``make signoff`` exited 0. The run record *Release 1.6: unused words still
arriving, and the slice's clock tree* gives the report lines, the figures
and the project's own checks. The flat timing and clock reports in
``runs/flat/`` and ``runs/clock_levels/`` come from that run. Earlier
releases are recorded in their own run records.

The pending list holds no row.

The slice's hold margin at FF in its own sign-off is +5.2 ps in both modes,
and the hand-off files give the same figure (``make check-handoff-timing``).

Hand-off files
--------------

``make handoff`` writes every file into ``build/handoff/``, one folder for
each level, and lists them in ``build/handoff/files.txt`` with their size,
the start of their SHA-256 and the build file each was copied from.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - made by
   * - ``wbd.gds``, ``wbd_slice.gds``
     - layout for the chip's DRC and LVS. The top takes the slice's GDS as a
       child cell. The SRAMs are abstracts, because the kit has no layout
       for them.
     - the GDS merge of each level's routed DEF with the cells' layouts
   * - ``wbd.lef``, ``wbd_slice.lef``
     - abstract: outline, signal pins, supply pins and obstructions
     - each level's views script at SS
   * - ``wbd_SS.lib``, ``wbd_TT.lib``, ``wbd_FF.lib`` and the slice's three
     - timing view of the level at SS, TT and FF
     - each level's views script, one session a corner
   * - ``wbd_<corner>_insertion.tcl``, ``wbd_slice_<corner>_insertion.tcl``
     - mean clock arrival at the level's own registers at each corner
     - each level's views script
   * - ``wbd.v``, ``wbd_slice.v``
     - routed netlist with scan, clock tree, buffers, tap and fill cells. In
       ``wbd.v`` each slice is an instance of ``wbd_slice``.
     - each level's final stage
   * - ``wbd.spef``, ``wbd_slice.spef``
     - parasitics of the level's own wires, for SS, TT and FF alike
     - the sign-off run of each level (its ``parasitics/SS.spef``)
   * - ``wbd_parasitics.txt``, ``wbd_slice_parasitics.txt``
     - the comparison of the three corners' SPEF files, of the netlist with
       sign-off's and of the SPEF's names with the netlist
     - ``scripts/handoff_parasitics.py``
   * - ``wbd_<mode>_<corner>.sdc``, ``wbd_slice_<mode>_<corner>.sdc``
     - constraints of ``func`` and ``shift``, one file for each of SS, TT
       and FF, with the reference register named
     - ``scripts/handoff_constraints.tcl`` from the constraints in
       ``constraints/``, on the routed level at that corner
   * - ``files.txt``
     - the list of the files above
     - ``make handoff``

The SPEF of each level is the one that its sign-off run extracted and timed.
Sign-off extracts the routed layout again with the kit's via resistances. In
release 1.1 the slice's worst hold at FF read -0.30 ps on the layout tool's
own extraction and +0.3 ps on sign-off's, so since release 1.2 the hand-off
carries sign-off's extraction and you time what was signed off. The kit gives one set of RC
rules, and sign-off writes one file for each of SS, TT and FF. ``make
handoff`` compares the three files without their ``*DATE`` line and hands
off one SPEF when they are equal, which they are at both levels. The
comparison stays in ``<level>_parasitics.txt`` with the size, line count and
checksum of each file. If the corners ever differ, the step hands off
``<level>_SS.spef``, ``<level>_TT.spef`` and ``<level>_FF.spef`` instead,
and you read the file of the corner that you time.

The hand-off netlist stays the layout's own, with its tap and fill cells.
The same step compares it with the netlist that sign-off wrote from the same
layout and finds the ports, cells, cell types and the net of every pin equal,
fill and tap cells aside. It also finds every net and cell pin that the SPEF
names in the hand-off netlist. A missing or unreadable sign-off file, or any
difference, stops ``make handoff``.

The slice's views are written on the same extraction. make extracts the
routed slice as sign-off does (``signoff run signoff/wbd_slice.toml --only
parasitics``) whenever its layout changes, and ``make handoff`` fails unless
the whole sign-off run's SPEF equals that one apart from its date. The top's
views are written after the top's sign-off, on its SPEF.

Each Liberty view is written in a session with only its own corner loaded,
because with several corners loaded every view would take the slow corner's
clock-to-output. It is written from the functional constraints without the
driving cell, so that your own driver is timed once, and with ``scan_en``
left free, so that you can time shift mode through it too.

The SRAM views are typical only, and the kit's typical view stands in at
every corner. Every figure that passes through a store bank or a slice's
SRAM is therefore an estimate. No port arc of either view passes through an
SRAM: a trace of both routed levels at SS found no path from a port into an
SRAM pin or from an SRAM to a port, so the arcs rest on the kit's cell
libraries at their own corner. The SRAMs' clock pins do load the clock tree,
so the insertion delays carry a small share of the typical view.

Every port budget counts from the register nearest the mean clock arrival.
The project's own constraints find that register with the sign-off
command's helper (``/opt/signoff/sdc.tcl``) when they are read. The hand-off
constraints source no file and name the register with ``-reference_pin``
instead. Sign-off times one corner in each session, and the helper picks
its register against the corner that is loaded, so the register differs
between SS, TT and FF and between the two modes. A register taken at SS
can lie some picoseconds from the mean at FF. Each hand-off file therefore
holds one mode at one corner, and you read the file of the corner that you
time, with the clocks propagated. A reference pin was
chosen over a fixed arrival time because your timer then takes the
register's arrival from its own delay calculation, in step with the
registers that it checks, and because a fixed time would need separate
early and late figures for the 5% derates. Apart from its title line and
the register, each file is the project's own.

``make check-handoff-constraints``, which ``make handoff`` runs, times each
level's sign-off layout and SPEF in both modes at SS, TT and FF, once with
the project's constraints and once with the hand-off files, and fails where the worst
setup or hold slack or the slack at any port differs by more than 0.5 ps,
or where a port is missing. On the release 1.6 build every comparison
matched to 0.000 ps (``make check-handoff-constraints`` in the clone of the
first record run of release 1.6, ``8e59d91``, whose layout equals the
record's).
``make test-handoff-constraints`` moves the delay of the slice's ``mirror``
input by 1 ps in a copy and shows that the comparison then fails at that
port. In release 1.1 the check timed the layout tool's extraction, on which
the slice's worst hold slack at FF in ``func`` was -0.30 ps where sign-off
found +0.3 ps. It now times sign-off's own extraction, and in release 1.6
the slice's worst hold at FF reads +5.2 ps in both modes, as in sign-off.

Timing the hand-off files alone
-------------------------------

``make check-handoff-timing``, which ``make handoff`` runs, times the block
from ``build/handoff/`` alone, with nothing else but the kit's cell and SRAM
views (Liberty and LEF) from the platform. It times each level in both modes
at SS, TT and FF with the hand-off constraints of that mode and corner, the
top with its four slices as the slice's Liberty view of the same corner, as
sign-off times it. It also times the block flat, with the top's netlist, the
slice's netlist linked under the four instances and the slice's SPEF read
once for each with ``read_spef -path``. It fails where the worst setup or
hold slack or any port's setup or hold slack differs by more than 0.5 ps
from its reference, and on any missing file, unread line or crash. A
level's reference is the worst slack of its sign-off run and the project's
timing of sign-off's layout under the project's constraints. The flat
reference is the same flat load of the flow's netlists and sign-off's SPEFs
under the top's hand-off constraints. The table is printed as the sessions
end and kept in ``build/handoff_check/alone/compare.txt``.

To time the files yourself, follow the same steps:

.. code-block:: tcl

   # the kit's technology, cell and SRAM LEFs, then the slice's abstract
   read_lef wbd_slice/wbd_slice.lef
   # the kit's cell and SRAM Liberty at SS, then the slice's view
   read_liberty wbd_slice/wbd_slice_SS.lib
   read_verilog wbd/wbd.v
   link_design wbd
   read_spef wbd/wbd.spef
   source wbd/wbd_func_SS.sdc
   set_propagated_clock [all_clocks]

For the flat block, read ``wbd_slice/wbd_slice.v`` before ``wbd/wbd.v``,
link with ``-hier``, and read ``wbd_slice/wbd_slice.spef`` with ``-path``
for each of ``u_slice_0`` to ``u_slice_3``. Note that OpenSTA passes no
clock edge through the kit's clock gate (``ICGx*``) when its enable or scan
enable is held at 1, so in shift mode it leaves every register behind a gate
untimed and reports a hold slack that is too large. Sign-off, and the check,
read the kit's register libraries with the condition on the gate's output arc
removed. ``make test-handoff-timing`` puts the layout tool's own slice SPEF
in place of the hand-off one in a copy of the folder, and shows that the
check fails on the slice's worst setup and its port slacks at FF.

Each level's views were compared with its own routed timing under the same
constraints, at SS, TT and FF in both modes (``make compare-views``). Every
port is timed for a rising and a falling input or output, setup and hold
apart. A view must be nowhere optimistic, which the comparison counts in steps
of 0.01 ps, and may be pessimistic by at most 5 ps.

The model writer follows no arc from one output of a cell to another. In the
kit's full adder (``FAx1``) the sum output ``SN`` has arcs from the carry
output ``CON`` as well as from the inputs. The top's latest path from a
falling ``desc_valid`` passes ``A`` to ``CON`` to ``SN`` of one adder in
``u_status`` (34.11 ps and 20.07 ps at SS, against 46.33 ps from ``A`` to
``SN`` directly), so the model as written allows that input 7.85 ps later than
the routed top does (965.71 ps against 957.86 ps after the clock edge). Both
sessions time the port with no driving cell and an ideal clock pin, so slew
and drive play no part. The rising input, whose worst path takes no such arc,
matches. The model writer has no option to follow these arcs, so each views
session also times every port without them, and the difference becomes a
margin. make then raises the model's setup and hold tables and clock-to-output
delays by that margin, and every table by three 0.01 ps steps, because the
writer rounds each value to the nearest step and interpolation in its tables
can read a delay a little early (0.018 ps at the slice's ``credit_return`` at
FF in release 1.2). The margin is added at every table
index, since the adder lies four cells past the port and hardly depends on
its slew.

.. list-table:: Worst optimism and pessimism of each view against its layout, in ps
   :header-rows: 1

   * - level
     - corner
     - optimism, release 1.0
     - pessimism, release 1.0
     - optimism, release 1.6
     - pessimism, release 1.6
   * - ``wbd_slice``
     - SS
     - 0.01
     - 0.81
     - 0
     - 0.85
   * - ``wbd_slice``
     - TT
     - 0.01
     - 0.46
     - 0
     - 0.48
   * - ``wbd_slice``
     - FF
     - 0.01
     - 0.37
     - 0
     - 0.43
   * - ``wbd``
     - SS
     - 7.85
     - 1.24
     - 0
     - 1.31
   * - ``wbd``
     - TT
     - 5.06
     - 0.90
     - 0
     - 0.81
   * - ``wbd``
     - FF
     - 3.29
     - 0.69
     - 0
     - 0.74

Shift mode gives the same figures as functional mode at every corner. The
top's optimism lay at the falling ``desc_valid`` at every corner, the slice's
at its inputs from the writer's rounding. The worst pessimism lies at ports,
from table interpolation. The figures of release 1.0 come from its views, and
those of release 1.6 from ``make compare-views`` in the clone of the first
record run of release 1.6 (``8e59d91``), whose layout equals the record's,
with both sides on sign-off's parasitics.

To time the block flat with the chip, read both netlists, link ``wbd``, read
``wbd.spef``, and read ``wbd_slice.spef`` once for each of the four slice
instances with the instance as its path. The layout side of the view
comparison reads sign-off's extraction, the same one that the views were
written on.

Rebuilding the views
--------------------

From a clean checkout, with the installed tools:

.. code-block:: sh

   make handoff
   make compare-views
   make test-compare-views

``make handoff`` synthesizes and lays out both levels where their results
are missing or their inputs have changed, writes the slice's and the top's
views, and gathers every file. ``make compare-views`` compares each level's
views at every corner and mode with its routed timing. It fails on any
optimism, on pessimism over 5 ps, on a port timed on one side only and on a
clock insertion more than 5 ps off. ``make test-compare-views`` shows that it
fails on three bad top views: one written from the constraints with the
driving cell, the FF model as written, and a view made 6 ps pessimistic at
one check. ``make handoff-slice`` and ``make handoff-top`` build
one level's layout files in place, without the copies and without the top's
views.
