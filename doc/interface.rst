Como-WBD interface specification
================================

Como-WBD takes compressed weight tiles on its fill port, keeps them in a
32 KB store of two halves, and decodes each tile in up to four slices at once.
Each slice expands its records into 32-lane vectors of 8-bit weights and
drives them, gated by lane masks, onto its four leaf ports. This document
specifies what you see at the ports and registers of the top level ``wbd``
and of the slice partition ``wbd_slice``. Every figure that a test needs is
given here once.

Conventions
-----------

Every port is sampled and driven on the rising edge of ``clk``. A transfer on
a valid/ready interface happens in a cycle in which both valid and ready are
high at the clock edge. Once a sender raises valid, it holds valid and the
offered data unchanged until the transfer happens. Bit 0 is the least
significant bit. Byte ``i`` of a 256-bit word is bits ``8*i+7`` to ``8*i``.
Lane ``j`` of a vector is byte ``j``, and lane ``j`` of a lane mask is bit
``j``.

Two words describe a descriptor's progress:

* A descriptor is *captured* when it is transferred at the descriptor port
  into the holding register.
* A descriptor is *accepted* when the holding register's decision lets it
  enter the command path, or *rejected* when its holding register decides it
  with an error code. A rejected descriptor never enters the command path.
  Ordering rules are stated in terms of acceptance.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock, 1.0 GHz in functional mode
   * - ``rst_n``
     - in
     - 1
     - synchronous reset, active low
   * - ``fill_valid``
     - in
     - 1
     - a fill beat is offered
   * - ``fill_header``
     - in
     - 16
     - fill beat header
   * - ``fill_data``
     - in
     - 256
     - fill beat data
   * - ``fill_ready``
     - out
     - 1
     - the fill holding register can take a beat
   * - ``desc_valid``
     - in
     - 1
     - a descriptor is offered
   * - ``desc_data``
     - in
     - 64
     - descriptor
   * - ``desc_ready``
     - out
     - 1
     - the descriptor holding register can take a descriptor
   * - ``stat_valid``
     - out
     - 1
     - a status record is offered
   * - ``stat_data``
     - out
     - 64
     - status record
   * - ``stat_ready``
     - in
     - 1
     - the host takes the status record
   * - ``leafN_data``
     - out
     - 256
     - leaf port N (0 to 15): 32 lanes of 8-bit weights
   * - ``leafN_lane_valid``
     - out
     - 32
     - leaf port N: lane valid, one bit per lane
   * - ``leafN_strobe``
     - out
     - 1
     - leaf port N: a vector is delivered in this cycle
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - scan chain outputs

``fill_ready`` and ``desc_ready`` depend on registered state only. No output
depends combinationally on an input.

Leaf ports
----------

Leaf ports 0 to 15 stand in PE column order along the south edge. Slice ``s``
drives die leaf ports ``4*s`` to ``4*s+3``. In every cycle a leaf port shows
either a vector or nothing:

* When ``leafN_strobe`` is 1, lane ``j`` of ``leafN_data`` holds the decoded
  weight of lane ``j`` if ``leafN_lane_valid[j]`` is 1, and 0 otherwise.
* ``leafN_lane_valid`` is the lane mask that applies to this vector and this
  leaf port, which is the tail mask for the last vector of a tile and the
  body mask for every other vector.
* When ``leafN_strobe`` is 0, ``leafN_data`` and ``leafN_lane_valid`` are 0.

The four leaf ports of one slice strobe together, with the same weights and
their own masks. A tile's vectors leave in record order, one vector a cycle
for records of one cycle. Weights are bytes, decoded alike for both formats.

Fill port
---------

A fill beat is a 16-bit header and a 256-bit data word. The header's kind
field selects one of four beats.

.. list-table:: Fill header
   :header-rows: 1

   * - kind (15:14)
     - beat
     - other header fields
     - data
   * - 0
     - weight word
     - 13: publish, 9:0: word address, 12:10 ignored
     - 32 bytes of compressed weights
   * - 1
     - register write
     - 7:0: register address, 13:8 ignored
     - 31:0: value, the rest ignored
   * - 2
     - readback request
     - 7:0: register address, 13:8 ignored
     - ignored
   * - 3
     - mask-table write
     - 5:0: layer, 11:8: slice mask, the rest ignored
     - one mask-table entry (see `Mask table`_)

Fill beats are processed one at a time in port order. A beat that must wait
holds every later fill beat behind it. The holding register takes two beats,
so one more beat can be transferred behind a beat that waits.

Weight words and the store
~~~~~~~~~~~~~~~~~~~~~~~~~~

The store holds 1,024 words of 256 bits. Word address ``A[9:0]`` selects bank
``A[1:0]`` and row ``{A[9], A[8:2]}``, and ``A[9]`` is the half. A weight
word is written only while its half is open (see `Half interlock`_). Reads of
the store have priority over fill writes, but a fill word that has waited
four cycles for its bank while its half was open takes the bank in the next
cycle.

Each bank reads one word a cycle. The read goes to every slice whose next word
it is and which holds a word credit, so slices that decode one tile together
share every read. When slices ask one bank for different words, the bank
serves them round robin. Each bank keeps a pointer, which is slice 0 after
reset. It serves the first asking slice at or after the pointer in slice order
(0, 1, 2, 3, then 0 again), and the pointer then moves to the slice after the
one served. A slice fetches its tile's words in order, one a cycle at most.

The publish flag marks the last word of a fill. The half is published in the
cycle after that word is written into its bank, and every earlier word of
the fill port has been written by then because weight words are written in
port order. A descriptor can never read a word of the new epoch before it
is written.

Register writes and readback
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register write takes effect when the beat reaches the head of the fill
holding register. A readback request places one readback record in the
status queue, and waits while the queue has no room. A readback returns the
register's value in the cycle in which its record is placed. A completion is
counted in ``DONE_COUNT`` or ``ERROR_COUNT`` from the second cycle after its
record is placed, so a readback placed in the next cycle does not count it.
A write to a read-only or unknown register, a readback of an unknown register
and a mask-table write with an empty slice mask each place a configuration
error record in the status queue instead, and change nothing.

.. list-table:: Registers (32 bits)
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x00
     - ``ID``
     - read
     - 0x5742_4401
     - block identifier and version
   * - 0x01
     - ``CAPABILITY``
     - read
     - see contents
     - 7:0: extraction width ``EXTRACT_WIDTH``, 15:8: slices (4), 23:16: FIFO words per slice (64)
   * - 0x02
     - ``SCRATCH``
     - read and write
     - 0
     - free for the host
   * - 0x03
     - ``HALF_STATE``
     - read
     - 0x0004_0004
     - for half h (h = 0, 1) at bit ``16*h``: 0: epoch, 1: published, 2: released, 13:8: readers
   * - 0x04
     - ``DONE_COUNT``
     - read
     - 0
     - completions with code 0, modulo 2^32
   * - 0x05
     - ``ERROR_COUNT``
     - read
     - 0
     - completions with a nonzero code, modulo 2^32
   * - 0x06
     - ``CREDITS``
     - read
     - 0x4040_4040
     - word credits that the top holds for slice s in bits ``8*s+6 : 8*s``

Bits that the table does not name read as 0.

Mask-table writes
~~~~~~~~~~~~~~~~~

A mask-table write replaces the entry of one layer in the mask table of each
slice named by its slice mask. It enters the command path of each of those
slices when it reaches the head of the fill holding register. See
`Command path and ordering`_ for what it is ordered against.

Descriptor port
---------------

.. list-table:: Descriptor (64 bits)
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 9:0
     - ``start``
     - word address of the tile's first word, whose bit 9 names the half
   * - 19:10
     - ``length``
     - words in the tile, 1 to 512
   * - 35:20
     - ``vectors``
     - vectors in the tile, 1 to 65,535
   * - 41:36
     - ``layer``
     - mask-table entry for the tile
   * - 43:42
     - ``format``
     - 0 for INT8 and 1 for FP8, with 2 and 3 reserved
   * - 44
     - ``epoch``
     - the half's epoch after the publishing word of the tile's fill
   * - 45
     - ``release``
     - the last descriptor of this epoch
   * - 49:46
     - ``slices``
     - slice mask, in which bit s selects slice s
   * - 50
     - ``release_only``
     - release the epoch without a tile
   * - 55:51
     - reserved
     - ignored
   * - 63:56
     - ``tag``
     - returned in the completion

Every selected slice decodes the whole tile, so one tile is decoded up to
four times from one read of each word. Each descriptor gets exactly one
completion record. ``desc_ready`` is 0 in the cycle after every capture, so
the port takes at most one descriptor every two cycles.

Field checks
~~~~~~~~~~~~

A descriptor is checked in its holding register. It is rejected with code 1
(field error) if any of these hold, unless ``release_only`` is set:

* ``slices`` is 0,
* ``length`` is 0 or greater than 512,
* ``start[8:0] + length`` is greater than 512, so that the tile would leave
  its half,
* ``vectors`` is 0,
* ``format`` is 2 or 3.

A release-only descriptor is held to the epoch rule alone and its other
fields are ignored. A rejected descriptor counts no reader, sends no command
and never releases its half, whatever its ``release`` bit says. To free a half
after a rejected release, send a release-only descriptor.

Half interlock
~~~~~~~~~~~~~~

Each half has an epoch bit, a state and a reader count. After reset both halves
are released at epoch 0 with no readers.

.. list-table:: Half states
   :header-rows: 1

   * - state
     - meaning
     - left when
   * - released
     - fill words may be written once the reader count is 0 (the half is *open*)
     - the publishing word is written: the epoch toggles and the half is published
   * - published
     - descriptors of the current epoch are accepted
     - a descriptor with ``release`` or ``release_only`` is accepted

A descriptor in the holding register that passes its field checks is decided
against the state of its half ``h = start[9]`` and its epoch bit ``e``:

.. list-table::
   :header-rows: 1

   * - half state
     - ``e`` equals the half's epoch
     - outcome
   * - published
     - yes
     - accepted
   * - published
     - no
     - rejected, code 2 (the next epoch of a half that is not released)
   * - released
     - yes
     - rejected, code 2 (a released epoch)
   * - released
     - no
     - waits in the holding register until the half is published, then accepted

An accepted tile descriptor adds one reader to its half for each selected
slice. A reader is removed when that slice's last word of the tile has been
read from the store. An accepted descriptor with ``release`` or
``release_only`` set moves the half to released after the descriptor's own
readers are added. A fill word for a half waits while the half is published,
has readers, or has a publishing word that has left the fill holding register
but has not yet published the half.

The holding registers make the outcome depend only on the order of beats on
each port, never on when beats reach the two ports. When a descriptor and a
fill word concern the same half in one cycle, the descriptor is decided
first. Because a descriptor is only accepted on a published half and a fill
word is only written into an open half, a tile never reads a mix of two
epochs.

A waiting descriptor holds every later descriptor behind it, and a waiting
fill word holds every later fill beat. To avoid a deadlock, the host must keep
taking status records, and must see the descriptor that releases an epoch
transferred before it offers the first fill word that refills its half. A
descriptor may be offered before the fill words that it waits for. Those fill
words must then come before any refill whose releasing descriptor stands
behind it on the descriptor port.

An accepted descriptor also waits for room in the command queue of each
selected slice. This wait never changes its outcome.

Status port
-----------

Completions, readback data and configuration errors leave through one status
queue of eight records. A descriptor is captured only while the queue has room
for its completion, counting the completions of all captured descriptors that
have not yet completed. A stalled ``stat_ready`` therefore stops the
descriptor port, and then the fill port at its next readback request or
configuration error, and never loses a record.

Every record has its kind in bits 63:60. Bits that a kind does not name
are 0.

.. list-table:: Completion (kind 1)
   :header-rows: 1

   * - bits
     - field
   * - 7:0
     - ``tag`` of the descriptor
   * - 11:8
     - code
   * - 15:12
     - slices that found a format error
   * - 16
     - half of the descriptor (``start[9]``)
   * - 17
     - epoch of the descriptor
   * - 18
     - the descriptor released its half

.. list-table:: Readback (kind 2)
   :header-rows: 1

   * - bits
     - field
   * - 31:0
     - register value
   * - 39:32
     - register address

.. list-table:: Configuration error (kind 3)
   :header-rows: 1

   * - bits
     - field
   * - 11:8
     - code
   * - 39:32
     - register address, or 0 for a mask-table write
   * - 41:40
     - fill kind of the beat

.. list-table:: Codes
   :header-rows: 1

   * - code
     - record
     - meaning
   * - 0
     - completion
     - every selected slice decoded the tile without error
   * - 1
     - completion
     - field error (see `Field checks`_)
   * - 2
     - completion
     - epoch error (see `Half interlock`_)
   * - 3
     - completion
     - one or more slices found a format error (see `Records`_)
   * - 4
     - configuration error
     - unknown register address
   * - 5
     - configuration error
     - write to a read-only register
   * - 6
     - configuration error
     - mask-table write with an empty slice mask

Completions leave in the order in which descriptors were captured, rejected
ones included. A completion is placed only after every completion of an
earlier captured descriptor. A readback or configuration error record is
placed only while the queue has room after counting every reserved
completion, including that of a descriptor captured in the same cycle.
Readback and configuration error records leave in fill order.
The order between a completion and a fill-side record is free. A completion
of code 0 or 3 is placed in the queue when every selected slice has delivered
the tile's last vector or ended the tile on a format error.

Command path and ordering
-------------------------

Each slice has one ordered command path from the top. Tile commands enter it
when their descriptor is accepted. Mask-table writes enter it when their fill
beat reaches the head of the fill holding register. When both enter in one
cycle, the table write goes first. The path keeps its order up to the slice,
which reads the masks of every tile ahead of a table write before it writes
the table, so:

* a descriptor accepted after a table write uses the new masks,
* a table write never changes the masks of a tile whose command has left the
  slice's command queue,
* a descriptor that waits for its half to be published uses every table
  write that precedes the publishing word in the fill stream. Whether it sees
  a table write that follows the publishing word is free. To be sure of the
  old masks, send such a write only after the descriptor's completion.

Records
-------

A tile is ``length`` words of records, read as bytes in order (word 0 byte 0
first). Each record gives one vector of 32 lanes. A record starts with a
header byte, whose bits 7:6 give its type and bits 5:0 its count.

.. list-table::
   :header-rows: 1

   * - type
     - count
     - body
     - bytes
   * - 0 bitmask
     - nonzero lanes, 0 to 28
     - 4-byte lane mask (byte 1 holds lanes 0 to 7, bit j of byte b holds lane ``8*(b-1)+j``), then ``count`` weight bytes for the set lanes in increasing lane order
     - 5 + count
   * - 1 run-length
     - pairs, 0 to 15
     - ``count`` pairs of (zero run, weight): ``zero run`` zero lanes, then one lane holding the weight
     - 1 + 2 x count
   * - 2 raw
     - 32
     - 32 weight bytes, lane 0 first
     - 33
   * - 3
     - reserved
     -
     -

Lanes that a record does not set are 0. The first pair of a run-length record
starts at lane 0.

A record takes one cycle of the slice if it is a bitmask record of at most
``EXTRACT_WIDTH`` nonzero lanes or a run-length record, and two cycles if it
is raw or a bitmask record with more. ``EXTRACT_WIDTH`` is read from the
``CAPABILITY`` register.

A tile ends when its ``vectors`` records have been decoded. The rest of its
words are dropped, and the next tile's first record starts at byte 0 of its
own first word, with no empty cycle between the two tiles. A first record
can start one cycle later when the tile before it took its words as fast as
they arrived, so that the slice held none of them ahead of its records at
that tile's end: a 33-byte first record, and any first record when that
tile left unused words after its last record.

Format errors
~~~~~~~~~~~~~

Each of these is a format error in the record where it is found:

* type 3,
* a bitmask count above 28, a run-length count above 15, or a raw count other
  than 32,
* a bitmask count that differs from the number of set bits in its lane mask,
* a run-length record in which the sum of (zero run + 1) over its pairs is
  above 32, computed at full width, so that a weight would fall past lane 31,
* a record that extends past the tile's last word, or would start past it
  because the words end before the tile's ``vectors`` records.

On a format error the slice delivers the vectors of the records before it,
delivers nothing for the failing record and the tile's later records, drops
the tile's remaining words, reports the error, and goes on with the next
tile, which decodes exactly.

Latency
-------

Latency is counted in clock edges. The edge at which a descriptor is captured
is edge 0, and the latency is the number of the first edge after which the
tile's first vector shows a strobe on its leaf ports. Without contention it is
14 for a first record of one cycle, 16 for a first record of 33 bytes (a raw
record, or a bitmask record of 28 nonzeros), and 15 for a two-cycle bitmask
record of at most 27 nonzeros, which exists only with an ``EXTRACT_WIDTH``
below 27. It must not exceed 20 for any first record or slice.

Mask table
----------

Each slice has a table of 64 entries, one a layer, addressed by the
descriptor's ``layer``. An entry holds eight 32-bit masks, ordered by the
slice's leaf ports in die order (port k of slice s is die leaf port ``4*s+k``):

.. list-table::
   :header-rows: 1

   * - entry bits
     - mask
   * - ``32*k+31 : 32*k``
     - body mask of leaf port k (k = 0 to 3)
   * - ``128+32*k+31 : 128+32*k``
     - tail mask of leaf port k, for the tile's last vector

The table is not cleared by reset. Write an entry before a descriptor uses its
layer.

Reset
-----

``rst_n`` is synchronous and active low. It is registered once at the top and
once more at each slice's boundary. Its minimum length is 4 cycles, which
covers both reset registers and the credit and completion returns from the
slices to the top. A reset clears every holding register, queue, credit
count, interlock state, register and pipeline stage. It leaves the store and
the mask tables as they were.

``fill_ready`` and ``desc_ready`` are 0 from the second cycle in which
``rst_n`` is 0 until the third cycle after it returns to 1, and 1 in that
third cycle. If edge R is the first edge that samples ``rst_n`` at 1, the
first beat can be transferred at edge R+3. A beat captured in the first cycle
of reset is lost. No status record is offered from the third cycle of reset,
and no leaf port strobes from the fourth, because the slices see the reset one
register later than the top and their outputs are registered. Both stay quiet
until new work is accepted.

Scan
----

In shift mode (``scan_en`` = 1, clock at 200 MHz) the flip-flops form eight
chains from ``scan_in[i]`` to ``scan_out[i]``. Each chain runs through
``u_slice_0`` to ``u_slice_3`` in order and then through the top's own
flip-flops. In functional mode ``scan_en`` is 0. The chains are stitched in the
layout, so in the RTL each slice ties its ``scan_out`` to 0 and the top passes
``scan_in`` to ``u_slice_0`` and takes ``scan_out`` from ``u_slice_3``.

Slice partition ports
---------------------

``wbd_slice`` is hardened once and placed four times. It has one parameter,
``EXTRACT_WIDTH``, whose default is the chosen width.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - description
   * - ``clk``
     - in
     - 1
     - clock
   * - ``rst_n``
     - in
     - 1
     - reset from the top's reset register, registered again inside
   * - ``mirror``
     - in
     - 1
     - tie-off: 1 for the copies placed mirrored
   * - ``fetch_valid``
     - in
     - 1
     - a fetched word arrives from the top's station register
   * - ``fetch_data``
     - in
     - 256
     - fetched word
   * - ``cmd_valid``
     - in
     - 1
     - a command beat arrives
   * - ``cmd_data``
     - in
     - 48
     - command beat
   * - ``credit_return``
     - out
     - 1
     - one word credit back: a word left the FIFO stage, popped, bypassed
       or dropped at its tile's end (those dropped come back one a cycle)
   * - ``cmd_credit_return``
     - out
     - 1
     - one command beat left the slice's command queue
   * - ``done_valid``
     - out
     - 1
     - a tile has ended
   * - ``done_error``
     - out
     - 1
     - with ``done_valid``: the tile ended on a format error
   * - ``leafK_data``, ``leafK_lane_valid``, ``leafK_strobe``
     - out
     - 256, 32, 1
     - slice leaf port K (0 to 3), as the die's leaf ports
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 8, 8
     - scan

Because the slice registers its ``rst_n`` once more, its outputs are 0 from
the third cycle in which its ``rst_n`` is 0, and they stay 0 until new work
arrives. The minimum length of its reset is the top's (see `Reset`_).

Every output of the slice comes straight from a register. The top keeps 64
word credits and 4 command credits for each slice. It sends a word only with a
word credit and a command beat only with a command credit, so the slice never
refuses either.

.. list-table:: Command beat (48 bits)
   :header-rows: 1

   * - bits
     - tile command (kind 0)
     - table beat (kind 1)
   * - 47:46
     - 0
     - 1
   * - 9:0
     - words in the tile, 1 to 512
     - 
   * - 25:10
     - vectors
     - 
   * - 31:26
     - layer
     - 
   * - 31:0
     -
     - one 32-bit mask
   * - 37:32
     -
     - layer
   * - 40:38
     -
     - mask index: 0 to 3 body masks, 4 to 7 tail masks of leaf ports 0 to 3
   * - 45:41
     - 0
     - 0

A mask-table write reaches a slice as eight table beats in index order, and
the slice writes its table row on the beat of index 7. A tile command reaches
the slice before the tile's first word.

With ``mirror`` at 1, the slice drives its leaf port ``3-k`` with logical leaf
port ``k`` and reverses the bit order. Bit ``b`` of ``leaf(3-k)_data`` then
carries bit ``255-b`` of logical port ``k``, and bit ``j`` of
``leaf(3-k)_lane_valid`` carries lane valid ``31-j``. The top wires a mirrored
slice's leaf port ``p`` straight down to die leaf port ``4*s+3-p`` with its
bits reversed, which the mirror undoes, so every die leaf port shows lane 0 in
bits 7:0.
