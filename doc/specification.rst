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
under its estimate, at 20,213 cells with 6,528 registers. The extraction
width cannot bring it nearer, because it sets only the expansion network and
moves the total by less than 800 cells over its whole range. The top comes
out 8% over its estimate, at 15,178 cells with 4,754 registers, and the
sign-off size check of the closure run counts 15,148 without buffers and
ties. Many of the cells at both levels are inverters behind register
outputs, because the kit's flip-flops have an inverted output only. Layout
adds port, repair, clock and hold buffers to these counts. The routed top of
the closure run carries 8,861 hold buffers.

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
     - held by case analysis
   * - ``func``
     - ``clk`` on port ``clk``
     - 1.0 ns
     - ``scan_en`` = 0
   * - ``shift``
     - ``clk`` on port ``clk``
     - 5.0 ns
     - ``scan_en`` = 1

Setup uncertainty is 30 ps and hold uncertainty 10 ps in both modes. Setup is
timed at SS (0.63 V, 100 C) and hold at SS and FF, with 5% OCV on cells and
nets and 10% on the SRAMs, whose views are typical only. Every figure that
rests on those SRAM views is an estimate and is marked so in the run records.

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
* the command queue of four beats, with the mask table and two mask register
  sets, so the next tile's masks are ready at the tile boundary,
* the FIFO of four 64 x 64 two-port macros side by side, with a bypass for a
  word that arrives at an empty FIFO and a credit returned for every word,
* the aligner, which holds a 64-byte window of two words and a byte pointer,
  with two more words read ahead behind it, so the window can advance by two
  words in one cycle.

Each cycle the aligner reads the header byte at the pointer, takes the
record length from it, and adds it to the pointer. This add is the one-cycle
recurrence that sets the record rate. The loop holds only the length add, the
window advance and its hold term (a two-cycle record, or a window that lacks
the record's bytes). The header's type and count are range-checked beside the
loop. The aligner counts each tile's words and never takes a word beyond
them. When a tile reaches its vector count, the aligner drops the rest of its
words and the next tile's first record follows with no empty cycle.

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
last. The slice reads a tile's entry when the tile's command leaves its
command queue and keeps it in one of the two mask register sets. A table
write therefore never changes the masks of a tile whose command has left the
queue. The table is not cleared by reset.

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

A two-cycle first record costs two more edges, one for the tile's second word,
which a 33-byte record needs, and one for the second expansion pass. The
testbench's latency run times each slice alone and all four together with
every type of first record. Its worst case in the closure run is 16 edges,
against the limit of 20.

Timing inside a stage
~~~~~~~~~~~~~~~~~~~~~

Every stage is limited to about 12 to 15 levels of simple cells at SS. The
bank read leaves 1,000 - 240 - 30 = 730 ps after the derated clock-to-output
of 218 ps + 10% for the 4:1 crossbar multiplexer, its wires and the crossbar
register's setup. The longest bus run, from the store to the pin group of
``u_slice_0`` or ``u_slice_3``, is about 230 um, and the station register
splits it into stages of about 100 to 130 um.

Floorplan
---------

The die is a strip between the cluster L2 to the north and the PE array to the
south. The four slices stand in one row along the south side, west to east in
PE column order. ``u_slice_0`` and ``u_slice_1`` are placed R0, and
``u_slice_2`` and ``u_slice_3`` are mirrored about the vertical axis (MY). A
slice's fetch, command, credit, completion, clock, reset and scan pins stand
on its north edge at its east end. After mirroring, the pins of all four
slices face the store in the middle. A top-level row band of 5 um under the
slices holds the leaf port buffers, and each die leaf pin stands directly
below its slice pin.

Mirroring reverses the order of a slice's south pins, and the 5 um band has
no room to cross 289 wires per port back. The slice therefore has a tie-off
input ``mirror``, set by a tie cell at the top for the two mirrored copies.
With ``mirror`` at 1 the slice drives its leaf port 3-k with logical leaf
port k and reverses the lane and bit order, in the leaf output multiplexer
that the delivery tree already has. Every die leaf port then shows the same
pin order.

Store placement
~~~~~~~~~~~~~~~

The north band holds the store in the middle. The four banks are placed R0
and MY in two pairs that stand back to back, R0 west and MY east, on either
side of a 36 um fill gap, so that the two inner banks face the gap with their
pin edges and the outer banks face the crossbar band's ends. ASAP7 fins and
gates run in one fixed direction on fixed grids, so a macro turned by 90
degrees could not be built from real bitcells, even though its abstract views
pass DRC and LVS. Only R0, R180, MX and MY are used, and the floorplan check
rejects any other orientation. The fill input pins stand at the north edge
centre, in the gap. A crossbar band of 21 um under the banks holds the
crossbar, arbiter, parser and fill registers, and the fetch buses run east and
west in it to each slice's north edge.

The arrangement with each pair's pins facing a channel between its two banks
was tried on the same netlist and flow. It overflowed about three times as
many global-route tracks (3,835 against 1,171), and the back-to-back pairs
were kept. The run record *Top level: first placement, clock tree and
routing* gives the figures.

Slice size
~~~~~~~~~~

Utilization is standard-cell area plus macro area over core area. It is
measured on the floorplan after scan insertion and again after routing by the
project's own script.
After routing it is held to at most 60%, because the clock tree, the scan
stitching and timing repair add about 15% to the cell area. The sign-off
command's closing notes for ASAP7 give 8 to 24%, and 24% would bring the slice
to 59%.

* Cells: 22,000 at an average of 0.156 um2 give 3,430 um2. The average
  assumes one scan flip-flop (0.36 um2) in five cells and logic cells of
  about 0.10 um2.
* Macros: 4 x 8.36 x 28.0 + 33.25 x 46.8 = 936 + 1,556 = 2,492 um2.
* Slice: (3,430 + 2,492) / 0.52 = 11,390, about 11,400 um2, for example
  190 x 60 um, which fits the 46.8 um mask table.

Pins and channels
~~~~~~~~~~~~~~~~~

Slice signal pins are on M5 along the north and south edges.

* South edge: 1,156 leaf pins on 190 um give a mean pitch of 0.164 um, which
  is 3.4 M5 tracks of 0.048 um, so each pin can stand on every third track.
  The four ports of a slice are 47.5 um wide each.
* North edge: 256 + 1 fetch, 48 + 1 command, 4 returns and completions, 17
  scan, and clock, reset and ``mirror`` come to 330 pins. On every second M5
  track (0.096 um) they take about 32 um at the slice's east end.
* Channels between slices: every slice pin stands on the north or south edge,
  so a channel carries no signal. The channels are plain (a placement
  blockage, because rows narrower than 14 um beside a macro get no tap
  cells) and 10 um wide, 2 um inside the 12 um limit.
* Bank pin channel: a pair has 2 x 523 = 1,046 signal pins on M4 facing its
  channel. The wires that go down to the crossbar band are 512 read bits, the
  256 write bits that both banks take from one fill bus, and 22 controls, 790
  in all. The vertical layers M3, M5 and M7 give 27.8 + 20.8 + 15.6 = 64
  tracks per um, so 790 wires at about 65% use need 19 um, and the channel
  is 20 um.
* Fill gap: 274 fill wires at the same use need about 7 um, and the gap
  between the pairs is 10 um.

The store row is then 4 x 33.25 + 2 x 20 + 10 = 183 um wide.

Crossbar band
~~~~~~~~~~~~~

The multiplexers of ``u_slice_0`` and ``u_slice_1`` stand under the western
pair and those of ``u_slice_2`` and ``u_slice_3`` under the eastern pair. The
widest cut of the north band then runs across an inner bank. Each pair's 512
read bits cross it to reach the other pair's multiplexers, and the 256-bit
fill bus crosses it to reach the outer pair, so about 1,280 wires cross. Over
a bank at R0 or MY the macro blocks M1 to M4, which leaves M6 as the only
horizontal signal layer there, with 84.0 / 0.064 = 1,312 tracks. At about 65%
use the crossing needs 1,280 / 0.65 = 1,970 tracks, so the band must add
about 660. M2 in the band is left to its cells, and M4 and M6 give
20.8 + 15.6 = 36.5 tracks per um, so the band needs 18 um and is made
20 um. The cut then has 1,312 + 730 = 2,040 tracks and uses 63% of them
before power straps. The trial floorplan of the store region must show that
this routes.

Die size
~~~~~~~~

* Height: the north band is 84 (banks) + 20 (crossbar band) + 1 (halo), about
  105 um. With the 60 um slice and the 5 um leaf band the die is
  105 + 60 + 5 = 170 um high.
* Width: 4 x 190 + 3 x 10 = 790 um.
* Aspect: 790 / 170, about 4.6:1, which fits the strip.

The outline is fixed at RTL freeze from the measured slice area at 52%
utilization. The slice's aspect is chosen then to bring the strip to about
5:1. For a slice of area S and height h the die is 4 S / h + 30 um wide and
h + 110 um high, and 5:1 gives 5 h^2 + 520 h - 4 S = 0. At S = 11,400 um2
that is a slice of about 201 x 56.7 um and a die of about 834 x 167 um.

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
     - top signals, with only M7 over the slices
   * - M8, M9
     - top power mesh, fed at the points of the cluster's bump grid over the
       strip

The top has no horizontal signal layer over the slices, so no bus may cross
a slice. Over the banks the top routes on M5 to M7.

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
that is seen, the top's IR figure is treated as open. The closure run draws
each slice at the 58.24 mW of the slice's own run.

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

The sustained run (30% density, every tile decoded four times, fills running)
must reach at least 124 weights per cycle and reports it as
``FIGURE weights_per_cycle``.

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
