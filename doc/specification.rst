Como-WBD specification
======================

Como-WBD is the compressed weight broadcast decoder of one cluster. It keeps
compressed weight tiles in a 32 KB store, fetches them for four decoder
slices, and each slice expands its stream into 32-lane vectors of 8-bit
weights (INT8 or FP8) for 16 of the 64 PE columns below it. At one vector per
slice per cycle the block delivers 128 weights per cycle at 1.0 GHz. It is
built in ASAP7 as a top level with four placements of one hardened slice
partition.

This document is the plan of the block, with its floorplan and clocking. What
you see at the ports and registers is specified in the Como-WBD interface
specification, which is binding wherever the two overlap.

Levels and instances
--------------------

.. list-table::
   :header-rows: 1

   * - level
     - instances
     - own cells, planned
     - own cells, synthesized
     - macros
   * - ``wbd`` (top)
     - one
     - 14,000
     - 15,178
     - 4 x ``fakeram7_256x256`` (store banks)
   * - ``wbd_slice`` (partition)
     - ``u_slice_0`` to ``u_slice_3``
     - 22,000 each
     - 20,213 each
     - 4 x ``fakeregfile_64x64`` (FIFO), 1 x ``fakeram7_64x256`` (lane-mask
       table)

The top holds the store, the 4x4 bank-to-slice crossbar, the credit-based
fetch arbiter, the fill and descriptor holding registers, the parser for
configuration beats, the half interlock and the status queue. The slice is
hardened once and placed four times. Its only parameter is ``EXTRACT_WIDTH``
(see the ``CAPABILITY`` register), which may lie between 16 and 27. It was
planned at 24 and was fixed at 27 at the first synthesis, the value that
comes nearest to 22,000 cells per slice.

The synthesized counts differ from the planned ones. The slice comes out 8%
under its estimate, at 20,213 cells with 6,528 registers before the nine SRAM
clock gates were added after freeze. The extraction
width cannot bring it nearer, because it sets only the expansion network and
moves the total by less than 800 cells over its whole range. The top comes
out 8% over its estimate, at 15,178 cells with 4,754 registers, and the
sign-off size check of the closure run counts 15,148 without buffers and
ties. Many of the cells at both levels are inverters behind register
outputs, because the kit's flip-flops have an inverted output only. Layout
adds port, repair, clock and hold buffers to these counts. The routed top of
release 1.0 carried 11,316 hold buffers, and that of release 1.1 carries
2,839 (run record *Release 1.1: hold recovery at the top*).

Clock and modes
---------------

The block has one clock, ``clk``, and one reset, ``rst_n``, which is
synchronous and active low. There is no other clock domain. Sign-off and SDC
names are the same at both levels.

.. list-table::
   :header-rows: 1

   * - mode
     - SDC clock
     - period
     - ``scan_en``
   * - ``func``
     - ``clk`` on port ``clk``
     - 1.0 ns
     - held at 0 by case analysis
   * - ``shift``
     - ``clk`` on port ``clk``
     - 5.0 ns
     - 1 while shifting, timed as data

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and
nets and 10% on the SRAMs, whose views are typical only. Every figure that
rests on those SRAM views is an estimate and is marked so in the run records.

The tester changes ``scan_en`` only while the clock runs at the shift rate,
so the ``shift`` mode times its tree as data over one 5 ns period, from the
die's pin to every scan flop and clock gate at both levels.

Ports
-----

The ports are listed, with their formats, in the Como-WBD interface
specification. In summary:

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - edge
   * - fill
     - ``fill_valid``, ``fill_header[15:0]``, ``fill_data[255:0]``,
       ``fill_ready``
     - north, at the centre
   * - descriptor
     - ``desc_valid``, ``desc_data[63:0]``, ``desc_ready``
     - north
   * - status and readback
     - ``stat_valid``, ``stat_data[63:0]``, ``stat_ready``
     - north
   * - leaf N (N = 0 to 15)
     - ``leafN_data[255:0]``, ``leafN_lane_valid[31:0]``, ``leafN_strobe``
     - south, in PE column order
   * - clock and reset
     - ``clk``, ``rst_n``
     - north, the clock at the centre
   * - scan
     - ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - north

Every interface but the leaf ports is valid/ready. The leaf ports run at a
fixed rate and carry 4 x 289 = 1,156 pins per slice, 4,624 in all.

Data flow
---------

Fill and store
~~~~~~~~~~~~~~

A fill beat is a 256-bit word with a 16-bit header whose kind field marks a
weight word, a register write, a readback request or a mask-table write. The
fill and descriptor ports each capture the offered beat in a holding
register. Because their readies depend on registered state only and every
check runs on the registered copy, no input path passes through a decision.

The store has four single-port banks of 256 x 256 bits. Word address
``A[9:0]`` selects bank ``A[1:0]`` and row ``{A[9], A[8:2]}``, so consecutive
words rotate through the banks and ``A[9]`` selects the half. A fill write
takes one bank cycle. Reads have priority, and a fill word that has waited
four cycles takes its bank in the next cycle.

Half interlock
~~~~~~~~~~~~~~

Each half has a one-bit epoch, a state (released or published) and a reader
count. The last weight word of a fill carries the publish flag. The half is
published, and its epoch toggles, in the cycle after that word is written
into its bank, not when the word is captured. A descriptor that is accepted
in that cycle therefore reads only words that are already in the store, even
when the publishing word waited behind reads for its bank.

Every descriptor names the epoch of its half. A descriptor for a published
half at its current epoch is accepted. One for the next epoch of a released
half waits in its holding register until the half is published. Any other
combination is rejected with an error completion. The last descriptor of an
epoch carries the ``release`` flag. A rejected descriptor never releases its
half, whatever its ``release`` bit says, and it counts no reader and sends no
command. A ``release_only`` descriptor releases an epoch without a tile, so
you can always free a half whose last tile was rejected. A fill word for a
half waits until the half is released and its reader count is zero.

When a descriptor and a fill word touch the same half in one cycle, the
descriptor is decided first. The outcome therefore depends on the order of
beats within each port and never on when beats reach the two ports. The
interlock, the per-slice credits and the status queue are model-checked in
Murphi before their RTL (``make model``). The document *Protocol models*
describes the models, what they leave out and what they found.

Descriptors and the arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A descriptor names a tile by start word and length, its vector count, its
layer (the mask-table index), its format, its epoch and release flags, and a
4-bit slice mask. Every selected slice decodes the whole tile, so one fill
can be decoded up to four times. Fields are checked in the holding register,
and a descriptor that fails gets an error completion.

The top keeps a queue of at least two commands per slice, which lets the next
tile's fetch overlap the current tile's decode. The fetch arbiter keeps 64
word credits per slice, one per FIFO word. Each bank serves one read per
cycle, and that read is delivered to every slice whose next word it is and
which holds a credit. Slices that start one tile together therefore take every
word from the same reads while they stay in step. Otherwise the arbiter is
round-robin across slices. A slice returns one credit for every word that
leaves its FIFO stage, whether popped or passed on the bypass.

Crossbar and stations
~~~~~~~~~~~~~~~~~~~~~

Each slice's 256-bit fetch bus is a 4:1 bank multiplexer followed by the
crossbar register, one station register in the north band, and the slice's
input register. Because every slice has the same fetch latency, the credit
loop and the latency budget are the same for the near and the far slices.
Several slices can select the same bank in one cycle.

Command path and ordering
~~~~~~~~~~~~~~~~~~~~~~~~~

The parser turns configuration beats into register writes and mask-table
writes. Table writes and tile commands for one slice travel on one ordered
command path. They are ordered by their entry to that path (acceptance for a
descriptor, the head of the fill holding register for a table write) and not
by the port handshake. A descriptor accepted after a table write uses the new
masks, and a table write goes first when both enter in one cycle. A
descriptor that waits for its half to be published uses every table write
that precedes the publishing word in the fill stream.

Completions, readback data and configuration errors leave on the status port
through one queue. A descriptor is captured only while the queue has room for
its completion, so a stalled ``stat_ready`` stops new descriptors and no
record is lost.

Slice
~~~~~

The slice has a front, which turns fetched words into records, and a back,
which turns records into vectors at the leaf ports.

The front contains:

* the input register, which takes a fetched word from the top's station,
* the command queue of four beats, with the mask table, two mask register
  sets and the layers of up to four tiles that wait for their read, so the
  next tile's masks are ready at the tile boundary,
* the FIFO of four 64 x 64 two-port macros side by side, with a bypass for a
  word that arrives at an empty FIFO and a credit returned for every word,
  also for each word that it drops at a tile's end,
* the aligner, which holds a 64-byte window of two words and a byte pointer,
  with two more words read ahead behind it, so the window can advance by two
  words in one cycle.

Each cycle the aligner reads the header byte at the pointer, takes the
record length from it, and adds it to the pointer. This add is the one-cycle
recurrence that sets the record rate. The loop holds only the length add, the
window advance and its hold term (a two-cycle record, or a window that lacks
the record's bytes). The header's type and count are range-checked beside the
loop. The aligner counts each tile's words and never takes a word beyond
them. No record is longer than 33 bytes, so a tile's last two records end
within four words of the pointer, and its last record within two. Once the
aligner holds those words, it keeps them and drops the tile's later words:
those that it holds at once, those that the FIFO stores by a skip of its read
address, and those still to come as they reach the FIFO, however many; the
credits of all of them go back one a cycle. A tile that ends on a format
error, or at its last vector with words still to drop, drops them the same
way. The next tile's first word is read in the same cycle, or as it arrives,
so its first record follows the tile's last with no empty cycle, however
many unused words the tile has, once the words that it needs have arrived.
A tile whose last records take a word a cycle leaves the aligner too few
words to end it early, and then the next first record starts a cycle late
(interface specification, Records).

The back contains:

* the decoder, which turns a record into a 32-bit nonzero mask and a list of
  nonzero bytes,
* the prefix-sum expansion, which places up to ``EXTRACT_WIDTH`` nonzeros
  into 32 lanes per cycle and takes two passes for a record with more,
* the lane-mask gating, with the body mask or, for a tile's last vector, the
  tail mask of each leaf port,
* the registered delivery tree, whose leaf output multiplexer also applies
  the mirror,
* the leaf output registers, from which every leaf pin is driven.

Records, memories and masks
---------------------------

Records
~~~~~~~

The record formats and format errors are given in the Records section of the
interface specification. A record is at most 33 bytes. The slice receives one
32-byte word per cycle, and a bitmask record of n nonzeros is 5 + n bytes, so
one record per cycle is sustainable only while 5 + n <= 32, that is for n up
to 27. ``EXTRACT_WIDTH`` is therefore held between 16 and 27, and run-length
records to 15 pairs (1 + 2 x 15 = 31 bytes), so every record that takes one
cycle is at most 32 bytes. A raw record (33 bytes), or a bitmask record with
more nonzeros than the extraction width, takes two cycles.

A run-length record whose sum of (zero run + 1) over its pairs exceeds 32,
computed at full width, is a format error. The sum must not be taken modulo
32, or a record that runs past lane 31 would wrap into low lanes. A format
error ends the tile. The slice drops the tile's remaining words without
output and reports the error in the completion.

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - instance
     - macro
     - count
     - use
     - read power
   * - ``u_store.u_bank_0`` to ``u_bank_3``
     - ``fakeram7_256x256`` (33.25 x 84.0 um)
     - 4
     - compressed weight store
     - 14 mW each
   * - ``u_fifo.u_ram_0`` to ``u_ram_3``
     - ``fakeregfile_64x64`` (8.36 x 28.0 um)
     - 4 per slice
     - compressed-word FIFO
     - 3 mW each
   * - ``u_mask.u_table``
     - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 1 per slice
     - lane-mask table
     - 6 mW

Every memory is instantiated in a wrapper module of its own. Because the kit
ships no usable model for the two smaller macros, the project keeps models
with the LEF's pin names. Read data is registered where it is used, because
the models do not promise to hold it.

Masks
~~~~~

A mask-table entry is one layer and holds eight 32-bit masks, a body mask and
a tail mask for each leaf port, addressed by die leaf port in every slice. A
table write reaches the slice as eight command beats and is written on the
last. The table is not cleared by reset.

Tiles take the two mask register sets in turn, and the aligner has one slot
for each set. A tile's command leaves the slice's command queue once the
aligner has started the tile two ahead of it on both its sides. The slice
reads each tile's entry in tile order as soon as the tile's set is free: at
the command's exit if no earlier tile waits and the set is free, or else in
the cycle in which the last vector of the tile two ahead leaves the
expansion stage. That is at least two cycles before the tile's first vector
reaches the lane-mask gating. Up to four tiles wait for their read, and no
tile command leaves while four wait. A table write leaves the queue only when
no tile waits for its read, so it never changes the masks of a tile whose
command has left the queue.

Pipeline and latency
--------------------

Latency must be at most 20 cycles from descriptor acceptance to the first
vector at the leaf ports of the farthest slice, without contention. A
descriptor for all four slices is free of contention, because one read serves
all of them. The pipeline below places the first vector of a one-cycle first
record in the leaf output registers 17 clock edges after the edge that
captures the descriptor.

.. list-table::
   :header-rows: 1

   * - edge
     - register stage
     - level
   * - 0
     - descriptor holding register
     - top
   * - 1
     - acceptance and command queue
     - top
   * - 2
     - grant and bank address register
     - top
   * - 3
     - bank read
     - top
   * - 4
     - crossbar register
     - top
   * - 5
     - station register
     - top
   * - 6
     - slice input register
     - slice
   * - 7
     - FIFO write, or bypass when empty
     - slice
   * - 8
     - FIFO read
     - slice
   * - 9
     - aligner window
     - slice
   * - 10
     - pointer and record select
     - slice
   * - 11
     - record shift
     - slice
   * - 12
     - decode
     - slice
   * - 13
     - prefix sums
     - slice
   * - 14
     - expansion
     - slice
   * - 15
     - lane-mask gating
     - slice
   * - 16
     - delivery tree
     - slice
   * - 17
     - leaf output register
     - slice

The table is the planned budget. The slice as built is three edges faster.
On an idle FIFO the bypass hands the word to the aligner's window one edge
after the input register, and the pointer step and the record shift share
one edge, so the first record leaves the front at edge 8 and the first vector
is loaded into the leaf output registers at edge 14. Latency is counted as the
interface specification states (the capture edge is edge 0).

A two-cycle first record costs one more edge for the second expansion pass.
A 33-byte first record also waits one edge for the tile's second word, so it
costs two more edges in all. The testbench's latency run times each slice
alone and all four together with every type of first record. Its worst case
in the closure run is 16 edges, against the limit of 20.

Timing inside a stage
~~~~~~~~~~~~~~~~~~~~~

Every stage is limited to about 12 to 15 levels of simple cells at SS. The
bank read leaves 1,000 - 240 - 30 = 730 ps after the derated clock-to-output
of 218 ps + 10% for the 4:1 crossbar multiplexer, its wires and the crossbar
register's setup. The fetch buses of ``u_slice_0`` and ``u_slice_3`` are the
longest. Their crossbar and station registers are placed about 120 um out
from the fill gap, which leaves about 150 um from the station register to the
slice's fetch pins.

Floorplan
---------

The die is a strip between the cluster L2 to the north and the PE array to the
south. The four slices stand in one row along the south side, west to east in
PE column order. ``u_slice_0`` and ``u_slice_1`` are placed R0, and
``u_slice_2`` and ``u_slice_3`` are mirrored about the vertical axis (MY). A
slice's fetch, command, credit, completion, clock, reset and scan pins stand
in the eastern half of its north edge. After mirroring, the pins of all four
slices face the store in the middle. A top-level band of 5.40 um under the slices
holds the leaf port buffers, and each die leaf pin stands directly below its
slice pin. The band is 20 row heights tall and holds 19 rows, since the die's
lowest row height carries no row: every row, and with it every rail and cell,
stands inside the die.

Mirroring reverses the order of a slice's south pins, and the leaf band has
no room to cross 289 wires per port back. The slice therefore has a tie-off
input ``mirror``, set by a tie cell at the top for the two mirrored copies.
With ``mirror`` at 1 the slice drives its leaf port 3-k with logical leaf
port k and reverses the lane and bit order, in the leaf output multiplexer
that the delivery tree already has. Every die leaf port then shows the same
pin order.

Store placement
~~~~~~~~~~~~~~~

The store stands in the middle of the north band as two pairs of banks. Each
pair is an R0 bank west of an MY bank, placed back to back, and the two pairs
stand on either side of a 36 um fill gap at the centre of the die. A bank has
all its pins on one edge, so the two inner banks face the gap and the outer
banks face the open band to the west and east. The banks are back to back
because a trial route of the store region overflowed 3,835 global-route
tracks with a pin channel between the banks of each pair, against 1,171 with
the banks back to back (the design review, row DR-12).

ASAP7 fins and gates run in one fixed direction on fixed grids, so a macro
turned by 90 degrees could not be built from real bitcells, even though its
abstract views pass DRC and LVS. Only R0, R180, MX and MY are used, and the
floorplan check rejects any other orientation.

Slice size
~~~~~~~~~~

Utilization is standard-cell area plus macro area over core area. It is
measured on the floorplan after scan insertion and again after routing by the
project's own script. After routing it is held to at most 60%, because the
clock tree, the scan stitching and timing repair add about 15% to the cell
area. The sign-off command's closing notes for ASAP7 give 8 to 24%, and 24%
would bring the slice to 59.5%.

The slice's core is 222 rows (59.94 um) high, the nearest whole number of
rows to 60 um, and as wide as 52% utilization asks. After scan insertion its
cells take 3,796 um2 and its macros 4 x 8.36 x 28.0 + 33.25 x 46.8 =
2,492 um2, so the core is 201.744 um wide in whole sites. A margin of 1.08 um
on each side gives an outline of 203.904 x 62.10 um. The floorplan document,
section Slice, derives these figures and places the macros. The closure run
measures 52.0% at the floorplan and 57.5% after routing. The outline was
fixed at RTL freeze, and the flow has kept the core at 222 rows of 3,736 sites
since then. The SRAM clock gates added after freeze raise the utilization on
the floorplan to 52.1% instead of moving the outline.

Pins and channels
~~~~~~~~~~~~~~~~~

Every slice signal pin is on M5 along the north or south edge, and its supply
pins are its M6 straps.

* South edge: the 1,156 leaf pins spread over the whole width at a mean pitch
  of 0.176 um, or 3.7 M5 tracks. Each leaf port takes a quarter of the edge,
  with its pins ordered symmetrically about its strobe, so a mirrored copy
  shows the same order at the die.
* North edge: the 257 fetch pins stand above the FIFO (x = 110 to 170 um at
  R0), and the 73 command, return, clock, reset and scan pins above the
  lane-mask table at the east end, on every second M5 track (0.096 um).
* Channels between slices: the slices stand 2.16 um from the west edge of the
  die and one slice width plus 4.32 um apart. Each is then moved east by at
  most 15 sites (0.81 um) until its first leaf pin lies on an M5 track of the
  top, because a leaf wire is straight only on a track. The channels come out
  4.32 to 4.54 um wide, inside the 12 um limit. No signal needs them, and
  their rows are removed, since a row narrower than 14 um beside a macro gets
  no tap cell.
* Fill gap: the gap must hold the 274 pins of the fill port (256 data,
  16 header, valid and ready) with the clock, reset and scan enable at its
  centre. These 277 pins take 26.6 um on every second M5 track. The gap is
  36 um, and the store row is about 2 x 66.5 + 36 = 169 um wide.

Crossbar band
~~~~~~~~~~~~~

The crossbar band lies between the slices and the banks, and holds the
crossbar, the fetch arbiter, the parser and the stations. The banks' lower
edge stands at least 20 um above the slices and on a multiple of 2.16 um,
where the rows (0.27 um) and the M4 tracks (0.048 um) coincide, so every bank
pin lies on an M4 track. With the slices ending at 5.40 + 62.10 = 67.50 um,
that edge is at 88.56 um and the band is 21.06 um high.

The fetch buses of ``u_slice_1`` and ``u_slice_2`` drop straight down from the
gap, and those of ``u_slice_0`` and ``u_slice_3`` run west and east through
the band. About 780 wires run across each pair of banks between the gap and
the open band: the outer bank's 256 read bits, 256 write bits and 11
controls, and the 256-bit fetch bus of the outer slice. A bank blocks M1 to
M4, so over it M6 is the only horizontal signal layer, with
84 / 0.064 = 1,312 tracks. M4 and M6 in the band add
21.06 x (20.8 + 15.6) = 767, and the crossing uses 38% of the 2,079 tracks
before power straps. The floorplan document, section Store, gives the routes
of these wires.

Die size
~~~~~~~~

Every size of the die follows from the slice outline, so the die changes size
with the slice. The outline is fixed at RTL freeze from the measured slice
area at 52% utilization.

* Height: 5.40 (leaf band) + 62.10 (slices) + 21.06 (crossbar band) + 84.00
  (banks) + 1.05 = 173.61 um. The die's top is the first row edge at least
  1 um above the banks. The rows start one row height above the die's south
  edge and end one row height below its north edge.
* Width: 2 x 2.16 + 4 x 203.904 + 3 x 4.32 + 16 x 0.054 = 833.76 um, which is
  833.814 um in whole sites. The 16 sites leave room for the steps that bring
  the leaf pins onto the tracks.
* Aspect: 833.814 / 173.61, or 4.80:1, which fits the strip.

Layers
~~~~~~

.. list-table::
   :header-rows: 1

   * - layer
     - use
   * - M1 to M6
     - slice signals and slice power grid (M1 and M2 rails, M5 and M6
       straps), slice signal pins on M5
   * - M1 to M7
     - top signals, none over the slices, and a dense M7 supply mesh over
       each slice
   * - M8, M9
     - top power mesh, fed at the points of the cluster's bump grid over the
       strip

The slice's abstract blocks M1 to M6 over its whole outline, and M7 over a
slice carries only supply, so no top signal crosses a slice. Over the banks
the top routes on M5 to M7.

Clock, reset, scan and power
----------------------------

Clock
~~~~~

The clock enters at the north edge centre. The slices and the top share one
mean register arrival. The top's tree therefore reaches each slice's clock
pin earlier than its own registers by that slice's insertion delay, taken
from the slice's timing view, and the slice budgets are derived on that
basis. Each slice's own tree is balanced so that its port registers sit near
its mean arrival. SRAM clock pins hang on the register tree, not on a
separate macro tree. Integrated clock gates (``ICGx1_ASAP7_75t_R`` in the
clock gate wrapper) gate wide data registers that load only under an enable,
and their test enable is ``scan_en``.

In each slice, every port of the four FIFO register files and the lane-mask
table is clocked through a clock gate of its own, enabled by that port's
access (``push``, ``pop``, or a table read or write). The macros' timing
views charge their clock pins' energy on every edge whether the port is
enabled or not, and the ports are accessed in less than half of the cycles.
The gates cut the slice's power in the sustained run from 58.2 mW to
43.2 mW. They are an RTL change after freeze, made from the power report
(the design review, row R3-3).

Reset
~~~~~

``rst_n`` is registered at the top and again at each slice's boundary before
it fans out. Its minimum length, and what the ports do during and after it,
are in the Reset section of the interface specification.

Scan
~~~~

Full scan replaces every flip-flop with a scan flip-flop. Each level has eight
chains. Die chain i runs from ``scan_in[i]`` through ``u_slice_0`` to
``u_slice_3`` in order, and then through the top's own segment to
``scan_out[i]``. Every slice's scan inputs are therefore driven as in the RTL,
where the die's ``scan_in`` feeds ``u_slice_0`` and each slice feeds the next,
and only the die's ``scan_out``, which the RTL ties to 0, takes a new driver.
The segment is stitched by location after the first placement. It starts near
``u_slice_3``'s scan outputs and ends at the die's scan outputs near the east
end of the north edge. Shift runs at 200 MHz.

Power
~~~~~

SLVT cells are at most 28% of the cells at each level. The SRAM read power
is 4 x 14 = 56 mW at the top and 4 x 3 + 6 = 18 mW per slice, 128 mW in all.
The slice's grid feeds its macros' M4 power pins from M5 and M6 straps. The
top reaches the slices' M6 straps through a dense M7 mesh over each slice
from the M8 and M9 mesh. The banks' M4 power pins run east and west at R0
and MY and are joined from the top's M5 straps.

The static IR drop is at most 3% per rail. It is divided as 2.0% for the top
and 1.0% for the slice, because a slice's cells see the drop of the top's
grid at the slice's straps plus the drop of the slice's own grid. The top's
grid carries the current of all four slices and of the store from the bumps,
and the slice's grid carries only its own current over at most 60 um. The
top's share must include the slices' current. The sign-off command takes a
hardened block's power from the block's own sign-off run by default, and the
top's run must be seen to draw that power at the slices' supply pins. Until
that is seen, the top's IR figure is treated as open. The release run draws
each slice at the 43.25 mW of the slice's own run.

Throughput and credits
----------------------

At 30% weight density a vector holds 32 x 0.3 = 9.6 nonzeros on average, and
a bitmask record is 5 + 9.6 = 14.6 bytes, which is 0.46 words per vector.

* Store: if no read is used by more than one slice, four slices need
  4 x 0.46 = 1.83 reads per cycle and the fill, which writes each tile once,
  0.46 writes. That is 2.3 of the 4 bank cycles per cycle. With the four
  slices in step the reads are used by all four, and the store is busy 0.9
  bank cycles per cycle.
* Extraction: at the planned width of 24, a vector holds more than 24 of 32
  nonzeros with a probability of 2.6e-8, so two-cycle records cost nothing
  measurable.
* Credits: a credit is spent at the grant (edge 2), and returns when the word
  leaves the FIFO stage (edge 7 or 8), through the slice's output register
  and the top's return register, to the arbiter at about edge 12. The loop
  is about 10 to 12 cycles, so 12 credits would cover one word per cycle. The
  64 credits leave about 52 words to absorb bank conflicts and fill writes.

The sustained runs (30% density, every tile decoded four times, fills running)
must reach at least 124 weights per cycle, with tiles of 12 to 40 vectors in
the workload run and with tiles of 12, 8 and 4 vectors in the extract run.
They report ``FIGURE weights_per_cycle``, and the extract run each tile
length's rate as ``FIGURE weights_per_cycle_N_vectors``.

Budgets and sign-off levels
---------------------------

The top's port budgets are the external delays in the integration notes,
counted from the mean clock arrival at the registers. At SS they leave, after
the 30 ps of setup uncertainty, 1,000 - 450 - 30 = 520 ps on the fill inputs,
570 ps on the descriptor and status ports and 470 ps on the leaf outputs. The
leaf figure covers the slice's clock-to-output, the slice pin, the band
buffer and the die pin, so every leaf output leaves the slice straight from a
register.

The slice has one constraint set for all four placements, two of them
mirrored. Its first budgets are derived in the document *Slice port budgets*.
After the first flat timing run with extracted parasitics across both levels
they are revised once from that run's figures, both versions are kept with the
reason, and the design is closed again.

.. list-table::
   :header-rows: 1

   * - level
     - sign-off configuration
     - routing
     - IR share
   * - ``wbd_slice``
     - ``signoff/wbd_slice.toml``
     - M1 to M6
     - 1.0%
   * - ``wbd``
     - ``signoff/wbd.toml``
     - M1 to M7, power on M8 and M9
     - 2.0%

The slice is signed off first, and the top is then signed off on the slice's
views. Where the sign-off command looks at one level only, the project's own
scripts cover the rest:

* flat timing across the top and all four slices in both modes at both
  corners, with extracted parasitics,
* a report of every slice port of every instance against the one budget set,
* utilization, the SLVT share, and the clock slew and skew across both levels,
* a scan shift simulation through every chain, and a short four-state
  simulation in which no control output is unknown after reset.
