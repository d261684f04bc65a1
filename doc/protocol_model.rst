Protocol models
===============

The half interlock, the status queue and the per-slice word credits are
checked by two Murphi models before their RTL is written. Both models follow
the interface specification (sections *Half interlock*, *Status port* and
*Slice partition ports*) and are sized at the smallest configuration in which
requests collide: two halves, two slices and, in the fetch model, two banks.
Any state that a model does not expect, such as a second completion for one
descriptor or a credit returned beyond the full count, is an error.

Running the models
------------------

You run every model with::

    make -C model model

The target installs Debian's ``rumur`` package when it is missing, generates
one checker per case in ``build/model/``, compiles it with ``cc -O2 -mcx16``
and runs it on four threads with a limit of five minutes. Each case prints
its result, state count and time, and the target ends with a line of passed
and failed cases. The full run takes about eight minutes. A case that cannot
be built, runs out of time, or fails for another reason than the one it
expects counts as failed. The counterexample of a case is the full trace in
``build/model/CASE.log``.

Set ``THREADS`` or ``TIME_LIMIT`` on the make command line to change the
thread count or the limit. To run one case, name it as the target, for
example ``make -C model fetch``.

Interlock model
---------------

``model/wbd_interlock.m`` models the fill and descriptor ports with their
holding registers, the write of a fill word and the publish one cycle after
it, the epoch decision, the reader counts, the completion order and the
status queue. Each step is one Murphi rule, so the model tries every order
of events on the two ports. Where two decisions read the same registered
state in one cycle, the model has a joint rule for the pair:

* a fill word written while the next fill beat is decided,
* a descriptor captured while a readback record is placed.

.. list-table:: Interlock model size
   :header-rows: 1

   * - item
     - model
     - design
   * - halves, words per half
     - 2, 2
     - 2, 512
   * - slices
     - 2
     - 4
   * - status queue entries
     - 2
     - 8
   * - commands queued per slice
     - 1
     - 4

The host sends fill words of whole fills (the last word publishes),
readback requests, tile descriptors for slice masks 1 to 3 with or without
``release``, descriptors with a field error, with or without ``release``,
and release-only descriptors, each with either epoch. It takes status
records whenever it chooses, so ``stat_ready`` can stall for any time.

The host predicts each descriptor's code from the order of its own
descriptors alone, and the fill generation that an accepted descriptor must
read. The model checks these properties:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - a fill word is written only into a half that is released, has no readers and has no publish on its way
   * - data
     - every word that a slice reads carries the fill generation on which its descriptor was accepted, and that generation is the one the host named
   * - outcome
     - every decision gives the code that the host predicted, so the outcome never depends on the timing between the ports
   * - order
     - completions leave in capture order, with exactly one completion for each descriptor
   * - status queue
     - records and reserved completions never exceed the queue
   * - deadlock
     - see below

For deadlock the host may at any point stop sending. It then sends only the
fill words that a captured descriptor waits for, a release-only descriptor
for a fill word that waits for a release, and it keeps taking status
records. A state from which no step can be taken before everything has
drained is a deadlock. This is checked under the host rule below. The same
model with a free host, which may break the rule, is checked for every
property but deadlock.

**Host rule.** The host sends the descriptor that releases an epoch before
the first fill word that refills its half, and it keeps taking status
records. A descriptor may be sent before the fill that it waits for. The
model's host sends a beat when its port transfers it, so a release that is
offered but not yet captured does not yet allow the refill. Because the
descriptor holding register holds one descriptor, nothing can be captured
behind a waiting descriptor, and this rule is enough. When the host breaks
it, the model gives this deadlock: two fill words for half 1
(the second publishes), then a third fill word for half 1 without its
release, then a tile descriptor for half 0 at epoch 1. The third fill word
waits for a release that can only arrive behind the descriptor, and the
descriptor waits for half 0 to be published by fill words that wait behind
the third word.

Fetch model
-----------

``model/wbd_fetch.m`` models the fetch pipeline cycle by cycle. Every
decision in a cycle reads the registered state of the cycle's start. It
contains the epoch decision, the per-slice tile queues and fetch positions,
the credit counters, the round-robin pointer, the bank address registers,
the fill holding and write registers with their wait count, the three bus
registers (crossbar, station and slice input), the slice FIFO with its
bypass, the FIFO read stage, the registered credit return and the aligner's
word position. One bank read is delivered to every slice whose next word it
is and which holds a credit.

.. list-table:: Fetch model size
   :header-rows: 1

   * - item
     - model
     - design
   * - banks, words per half and bank
     - 2, 1
     - 4, 128
   * - slices
     - 2
     - 4
   * - credits and FIFO words per slice
     - 2
     - 64
   * - commands queued per slice
     - 2
     - 4
   * - forced write after
     - 1 waiting cycle
     - 4 waiting cycles

The forced write is checked after one waiting cycle because with two credits
a slice reads at most two words a loop, so no bank is read for more than two
cycles in a row. The host sends fills under the host rule and descriptors
that name the epoch that will be accepted, each with ``release``. The first
slice's aligner may stall in any cycle, and the second takes a word in every
cycle.

The model checks ownership and data as the interlock model does, and also:

* no slice is read without a credit and no FIFO overflows,
* credits and words in flight add up to the full count, which is restored
  when the pipeline is idle,
* every word reaches the aligner once and in order,
* a fill write that has waited its limit takes its bank in the next cycle,
* after the host stops, the pipeline drains to idle.

Results
-------

.. list-table::
   :header-rows: 1

   * - case
     - result
     - states
     - time
   * - ``interlock``
     - pass
     - 9,442,304
     - 39 s
   * - ``interlock_free_host``
     - pass
     - 12,338,176
     - 54 s
   * - ``fetch``
     - pass
     - 12,652,320
     - 240 s

The fetch model is the one near the limit. Every cover point of both models
is reached, among them a descriptor waiting for its publish, a status queue
full of records, a descriptor port held by reserved completions, a read
shared by both slices, two slices fetching one half out of step, a word on
the bypass, a full FIFO and a fill write forced while a read wants its bank.

Each property was also weakened on purpose, and each weakened case must fail
with the message below. These cases run in the same target.

.. list-table::
   :header-rows: 1

   * - case
     - weakened rule
     - caught by
   * - ``interlock_host_breaks_rule``
     - host refills before it releases
     - deadlock
   * - ``interlock_queue_of_one``
     - status queue of one entry
     - deadlock
   * - ``interlock_fill_ignores_readers``
     - fill word waits only for the release
     - ownership
   * - ``interlock_reader_removed_early``
     - reader removed after the tile's first word
     - data
   * - ``interlock_publish_before_write``
     - publish when the word leaves the holding register
     - ownership
   * - ``interlock_rejected_release_releases``
     - rejected descriptor with ``release`` releases its half
     - outcome
   * - ``interlock_readback_ignores_reservations``
     - readback counts only placed records
     - status queue
   * - ``interlock_readback_and_capture_share_entry``
     - readback and a descriptor captured in one cycle both take the last entry
     - status queue
   * - ``interlock_rejection_answered_at_once``
     - rejected completion placed ahead of earlier ones
     - order
   * - ``interlock_open_without_publish_check``
     - fill open rule without the publish check
     - ownership
   * - ``fetch_no_forced_write``
     - reads always win the bank
     - forced write
   * - ``fetch_reader_removed_at_first_grant``
     - reader removed when the first word is granted
     - data
   * - ``fetch_publish_before_write``
     - publish when the word enters the write register
     - ownership
   * - ``fetch_bypass_returns_no_credit``
     - bypassed word returns no credit
     - credits when idle
   * - ``fetch_bypass_credit_lost_unwatched``
     - the same, with the credit checks off
     - deadlock
   * - ``fetch_bypass_overtakes_fifo``
     - bypass taken with words in the FIFO
     - word order
   * - ``fetch_shared_read_without_credit``
     - shared read delivered without a credit
     - credits
   * - ``fetch_credit_at_fifo_write``
     - credit returned when the word enters the FIFO
     - FIFO overflow
   * - ``fetch_read_stage_overwritten``
     - FIFO read into a full read stage
     - word order
   * - ``fetch_open_without_publish_check``
     - fill open rule without the publish check
     - ownership
   * - ``fetch_fill_ignores_readers``
     - fill word waits only for the release
     - ownership

Findings
--------

The models found one fault in the rules as first written. A fill word was
allowed into a half that is released and has no readers. In the cycle in
which the publishing word is written, the half is still released, so the
first word of the next fill can pass and be written after the publish, into
the published half. A legal host reaches this by sending the release early
and the next fill straight behind the publishing word. Both models now make
a fill word wait while a publishing word for its half has left the holding
register and not yet published it, and both cases marked "fill open rule
without the publish check" keep the fault as a weakened case.

These points were decided while writing the models and are stated in the
interface specification:

* A rejected descriptor is decided at once, but its completion still waits
  behind the completions of descriptors captured before it.
* A readback or configuration error record is placed only while the queue
  has room after every reserved completion, including that of a descriptor
  captured in the same cycle.
* An accepted descriptor waits for room in the command queue of each
  selected slice. The wait never changes its outcome.
* When a descriptor and a fill word concern one half in one cycle, either
  order gives the same outcome. Deciding the descriptor first only saves a
  cycle for a fill that waits for its release.
* A waiting descriptor holds one reserved entry, so the status queue needs
  at least two entries. With one entry a readback ahead of the publishing
  word deadlocks.

What the models leave out
-------------------------

The interlock model leaves out format errors and code 3, mask-table writes
and the command path order, configuration error records (which take the
queue like readback records), register contents, reset and the fetch
timing. Field errors are one flag, not the separate field checks, and the
fill holding register holds one beat, where the design's takes two. The fetch
model leaves out rejections and the status queue, several descriptors on one
epoch, stalls of the second aligner, record decoding (the aligner takes
whole words), and the FIFO macro's one-cycle read latency, which is folded
into the FIFO read stage. Neither model checks latency or throughput.
