Release 1.4: command path order, tile boundaries and the scan enable timed
==========================================================================

Release 1.4 changes the RTL at both levels and lays the design out once,
from synthesis, on release 1.3's flow, limits, budgets, outline and die.
The top keeps tile commands and mask-table writes in the order in which
they entered the command path, the slice leaves no empty cycle between short
tiles, and sign-off times the scan enable tree in shift mode.

Figures named *record* come from the record run, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of ``2c596d5`` with an empty
build folder, at six threads for the layout and fourteen jobs for the
sign-off runs. The hand-off and the view comparison were run in the same
clone afterwards. No separate release run with ``--release`` was made for
this release.

Command path order
------------------

A descriptor was accepted only when every selected slice's command queue
had room, and a mask-table write entered the command path only when every
named slice's queue had room. With slice 0's queue full, a descriptor whose
decision came about 30 cycles before a table write reached the fill head
decoded with the new masks, because the write was pushed first once room
freed. A table write that waited at the head for slice 0 let a later
descriptor for slice 1 decode with the old masks.

``wbd_desc_port`` now accepts a descriptor at its decision, which the half
interlock and the status queue see as before, and then holds it in the
holding register until its tile command is pushed. One register orders a
waiting descriptor against the table write at the fill head, a write that
arrives in the decision's cycle going first. ``wbd_config`` lets a table
write enter each named slice's queue as soon as that queue has room and no
descriptor that came first waits for it, and frees the fill head once the
write has entered every named slice.

The ``tables`` run now covers both cases on every slice, a descriptor taken
one edge before, together with and one edge after a table write, and a
descriptor decided between two writes that wait in turn. On release 1.3 it
failed first with::

  ERROR [2433] leaf 0: descriptor 54 (tag 54 start 300 length 1 vectors 1 layer 1 slices 0001 epoch 1), vector 0 of 1

Tile boundaries
---------------

A tile command left the slice's command queue only when its mask set was
free, and a set was freed when the tile's last vector reached the lane-mask
gating, about ten cycles after the aligner began the tile. With two sets, a
third short tile waited for the first. Tiles of two one-cycle records left
each slice in pairs, 4 vectors in 11 cycles.

A tile command now leaves once the aligner's slot of its parity has started
the tile two ahead on both its sides. The slice reads masks in tile order
as soon as the tile's set is free, at the pop when nothing waits, or else as
the last vector of the tile two ahead leaves the expansion stage. That
release comes from the expansion stage's output: with the registered
release, a tile behind a one-record tile read its masks too late, which the
mixed-tile case shows. A table write leaves the queue only when no tile
waits for its read. Up to four tiles wait, in 24 flops of layers.

The ``extract`` run now counts empty cycles between tiles of 2 to 8
one-cycle records, checks a mix of one-record tiles and a table write behind
short tiles, and measures the sustained rate with 12, 8 and 4-vector tiles.
On release 1.3 it failed with::

  short tiles: tiles of 2 one-cycle records leave 168 empty cycles over 48 boundaries
  8-vector tiles give 120.61 weights a cycle, below 124
  4-vector tiles give 79.06 weights a cycle, below 124

Tiles with unused words after their last record still leave empty cycles,
because the aligner advances at most two words at a tile end: with one
padding word a tile, 4, 24, 12 and 28 empty cycles over 48 boundaries for
tiles of 3, 4, 6 and 8 records. This is listed as a weakness.

Scan enable
-----------

Both modes held ``scan_en`` by case analysis, so only the layout stages
timed its tree, with a five-cycle multicycle path. The ``shift``
constraints now leave it free, and sign-off and flat timing time it as data
over the 5 ns shift period. The integration notes ask the tester to change
``scan_en`` only at the shift rate.

In flat timing of the record run the slice pin ``scan_en`` is timed in
``shift`` and inside its 2640 ps budget on every instance, with 156.6 ps of
margin at ``u_slice_0`` at SS and 388.0 ps at FF. The top's sign-off reads
+1315.1 ps of setup in ``shift`` at SS, and the slice's +1119.9 ps. In
``func`` the pin stays untimed, held at 0.

Layout
------

The new slice netlist placed differently, and the slice's repair margins of
35 and 30 ps at the clock and global route stages left the decoder's
run-length sums at +61.7 ps in sign-off, under the slice's release target
of 63.4 ps. At 45 and 40 ps the slice reads +70.4 ps, for 3 um2 more.

The first sign-off timing run of the top on the new RTL failed its electrical
check:
``desc_valid`` met logic with no buffer, because the placement stage's
setup repair had removed its port buffer on the path that the descriptor
port's new logic made the worst. The flow now puts a buffer back on any
input that drives other than one buffer, after each stage's repair. Only
placement needed it, on ``desc_valid``, ``desc_data[43]`` and
``desc_data[46]``.

Record run
----------

The first record attempt, from a clean clone of ``86d18ed``, ran the slice's
sign-off to ``SIGNOFF PASS``, but the top's run stopped at once with
``SIGNOFF ERROR: ... signoff/wbd holds files that signoff did not write``: a
process of an earlier, stopped attempt in the same build folder was still
writing there. The project's checks then failed for want of the top's
reports. The run was made again in a new clone of ``2c596d5``, which adds
only the density builds' hold buffer sorts.

::

  SIGNOFF PASS wbd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wbd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Both layouts equal the development build's: slice DEF ``ac37eb3c3fa686ff``,
top DEF ``a611ddd620082eaf`` (first 16 digits of SHA-256).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3
     - release 1.4
   * - slice setup, SS / hold, FF
     - +67.8 / +5.7 ps
     - +70.4 / +3.6 ps
   * - slice cells after synthesis, cell area, power
     - 20,306, 4,382.8 um2, 43.16 mW
     - 20,343, 4,457.2 um2, 43.47 mW
   * - top setup, SS / hold, FF
     - +84.6 / +1.4 ps
     - +94.5 / +1.5 ps
   * - top cells after synthesis, cell area, power
     - 15,170, 4,018.1 um2, 251.9 mW
     - 15,411, 4,030.5 um2, 253.9 mW
   * - top clock network, port skew
     - 1.684 mW, 18.2 ps
     - 1.767 mW, 28.6 ps
   * - flat timing, func setup SS / hold FF
     - +67.7 / +1.3 ps
     - +86.7 / +1.5 ps
   * - worst slice port, setup margin / hold side
     - 94.5 / 13.7 ps
     - 105.1 / 3.1 ps
   * - hold cells, three builds
     - 1,239, 1,028, 1,078
     - 1,027, 1,270, 1,099
   * - sustained rate
     - 128 (tiles of 12 to 40 vectors)
     - 128 (12 to 40), 128 (12, 8 and 4 vectors)

The worst slice port setup margin lies at ``u_slice_0`` ``scan_in[4]`` in
``func`` at SS, and the worst hold side at ``u_slice_1`` ``fetch_data[243]``
at FF. The slice's hold at FF lies at the SRAM inputs of its FIFO. The three
builds of the top are the record layout and the same commit at placement
densities of 0.68 and 0.72 (``runs/hold_buffers/``).

Project checks
--------------

In the same ``make signoff`` the top's equivalence proof, flat timing,
utilization (52.2% at the floorplan, 57.5% routed), the SLVT share (0% at
both levels), the scan shift of every chain at both levels, the four-state
reset check, the summed IR drop (1.75% on VDD and 1.68% on VSS) and every
bad case passed. Two checks missed, and ``make signoff`` exited 2:

::

  TARGET MISSED: u_slice_2 mean from top    +36.4 ps, wanted within 30 ps
  TARGET MISSED: u_slice_3 mean from top    +36.8 ps, wanted within 30 ps
  TARGET MISSED: u_slice_3 mean from top    +41.9 ps, wanted within 30 ps
  TARGET MISSED: mean clock arrival 484.9 ps at SS after 481.8 ps

The first three lines are ``make clock-levels`` at SS and FF, the last is
release 1.3's target in ``make release-targets``. Every other release
target was met, among them the slice's setup (70.4 ps against 63.4 ps), hold
(3.6 ps against 3 ps), cell area (4,457.2 against 4,487.8 um2) and power
(43.47 against 43.68 mW), the top's setup (94.5 ps against 60 ps), flat
setup (86.7 ps against 55 ps), clock network (1.767 mW), cell area and
power, and the hold buffers of the three builds.

Both misses have one cause. The new slice's own tree reaches its registers
42 ps later than release 1.3's (304.3 against 262.3 ps at SS from its clock
pin, in the slice's views). The top's tree must reach each slice's clock pin
early by that delay, so the top's registers are reached later (484.9 against
428.2 ps at SS), and the slices still end up late, since the trim ahead of a
slice can only add delay. Every slice's port registers stay within 25.8 ps
of the top's mean, and flat timing meets every port budget. Both misses are
on the pending list. The slice's tree was not yet worked on.

Hand-off and views
------------------

In the record run's clone, ``make -j2 handoff`` passed in about 19 minutes:
the hand-off constraints give the project's slack at every port at both
levels, SS, TT and FF, in both modes (every comparison +0.000 ps), the
hand-off folder timed alone matches sign-off within 0.5 ps at both levels
and flat, the three corners' SPEF files are equal at each level, and every
LEF and GDS shape lies inside its level's outline. The slice's hold at FF on
the hand-off files is +3.6 ps, as in sign-off. ``make compare-views`` found
no view optimistic at any level, corner or mode, with a worst pessimism of
1.08 ps (top, SS, ``stat_data[17]``). The top's mean clock arrival from an
ideal edge is 484.9, 342.3 and 261.3 ps at SS, TT and FF.

Not run for this release: a separate ``--release`` run, and the hold
breakdown of ``make hold-timing-top``.
