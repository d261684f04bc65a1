Release 1.6: unused words still arriving, and the slice's clock tree
====================================================================

Release 1.5 had the FIFO skip a tile's unused words, but two cases still
held the next tile back: a tile whose next-to-last record starts at byte 31
of a word and whose last word is the fourth of the ring, and a tile whose
unused words are not all stored in the FIFO when its last records are
decoded. Release 1.6 changes the slice's RTL for both, adds both to the
testbench, and lays both levels out again once. The new netlist moved the
slice's clock tree and scan inputs, so the slice's clock and global route
stages and the top's routed hold repair changed as well.

Figures named *record* come from the record run, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of ``5b037b2`` with an empty
build folder, six threads for the layout and ten jobs for the sign-off runs,
and from the runs named below in the same clone. Figures named *dev*
come from development builds, named with their commit. Simulator figures
named *poppy* come from the simulator run on the RTL with
``+test=short_tiles`` at seed 1; sign-off's bench runs the same testbench in
Verilator (``+test=extract`` holds the same cases).

Cause
-----

Case 1. With two vectors left and the head at byte 31, the tile's records
may reach the fourth word of the ring, so a trim keeps all four words. When
that fourth word was the tile's last and the newest word, the trim had
nothing to drop and was not made (``newest != trim_bound``); the input side
had already issued the tile's last word, so no skip was possible; and the
ring was full, so no word was taken. The record at byte 31 left in that
cycle and freed a slot, but the next tile's first word was read only in the
next cycle, one cycle late at every such boundary.

Case 2. The FIFO skipped a tile's words only when every unissued word of
the tile was already stored (``stored_words >= in_left``), a check made only
while the tile's last one or two records were decoded. Otherwise the tile
ended at its last vector with ``dropping`` set, and the ring dropped the
remaining words one a cycle as the FIFO issued them, as release 1.4.1 did,
so the stored unused words still stood between the next tile's first word
and the aligner.

RTL change
----------

``eb16761`` (``rtl/slice/wbd_aligner.v``, ``wbd_fifo.v``, ``wbd_slice.v``):

* A skip no longer needs all of the tile's unissued words to be stored. The
  FIFO skips the stored ones by its read address and drops those still to
  come as they arrive (a count of 10 bits, so a tile may have more unused
  words than the FIFO's 64), the word captured in the skip's cycle first,
  and returns their credits one a cycle. While it drops, no word is stored
  or passed to the aligner.
* A tile that ends with words still to drop (a format error, or a last
  vector that found the ring too short to trim) skips in the same way; the
  ring then drops every word that it holds or receives in that cycle and
  stops dropping.
* The trim also stands when the ring's newest word is the tile's last and
  the kept bound. The record at byte 31 leaves in that cycle, so the word
  read with the trim has a slot.

Only registers decide a trim or a skip. The aligner's ``stored_words`` input
is gone; ``skip_words`` is the 10-bit count of the tile's unissued words.

Testbench
---------

The ``extract`` run (and ``short_tiles``) gained three tasks (``eb16761``,
``2b7735d``):

* ``check_unused_words`` with the next-to-last record at byte 31 of a word
  and 2 unused words, twelve tiles of 8 and of 12 one-cycle records, counted
  as the other boundary cases,
* ``check_unused_arriving``: on an idle block with no fill, a tile A of n
  one-cycle records and P words of random bytes, then a tile B of 8 records,
  one descriptor each for all four slices. The store sends each slice A's
  words and then B's one a cycle, so B's first word reaches a slice A's
  length after A's first, and B's first vector may come at most A's length
  plus one cycle after A's first vector (the cycle for a first word that
  passes the FIFO's macros). Two cases end A on a format error.
* ``check_full_unused`` (``2b7735d``, after the first record run, below): a
  tile of 118 one-byte records and 100 unused words, which fills the FIFO
  (64 words) before it is trimmed, then a tile of 8 records.

.. list-table:: poppy, seed 1
   :header-rows: 1

   * - case
     - release 1.5's RTL
     - release 1.6
   * - 8 records, next-to-last at byte 31, 2 unused
     - 44 empty cycles over 44 boundaries
     - 0 over 44
   * - 12 records, next-to-last at byte 31, 2 unused
     - 44 over 44
     - 0 over 44
   * - A of 8 records and 16 unused words: B's first vector after A's,
       against the bound
     - 23 against 20
     - 19 against 20
   * - 8 and 30
     - 37 against 34
     - 33 against 34
   * - 16 and 24
     - 40 against 30
     - 28 against 29
   * - 16 and 40
     - 55 against 46
     - 45 against 46
   * - 32 and 48
     - 79 against 59
     - 57 against 58
   * - 8 and 100 (more than the FIFO holds)
     - 107 against 104
     - 103 against 104
   * - 4 and 300
     - 303 against 302
     - 302 against 303
   * - 8 and 16, format error at record 3
     - 21 against 20
     - 19 against 20
   * - 16 and 40, format error at record 6
     - 49 against 46
     - 45 against 46

The tiles' random bytes differ between the two columns, so some bounds
differ by a word. With the skip at a tile's end while dropping taken out of
release 1.6's RTL (a scratch copy), the two format-error cases read 21 against
20 and 49 against 46, and every other case passed: those two cases are what
shows that part. Random runs at 60 seeds and ``short_tiles`` runs at 20 seeds
passed on the new RTL. The two one-word-record cases still allow and show one
empty cycle at a boundary, as the interface specification's Records section
allows.

Slice layout
------------

The slice's layout on release 1.5's flow (dev, ``eb16761``) read +50.0 ps of
setup at SS against the release target of 63.4 ps, at ``scan_in[6]``, whose
two-fold input buffer drove a long wire to three delay cells by its chain's
first register. Its clock tree also came out later: the mean arrival at SS
rose from 303.1 to 338.8 ps at the clock stage, and the views' insertion from
277.2 to 307.0 ps. The top's tree balances its registers against the
slices', so the top's mean from an ideal edge read 519.4 ps against release
1.3's target of 481.8 ps. Development builds, each judged by sign-off's
``slack`` check and, for the clock, by the views' insertion:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - slice setup SS, hold FF
     - clock
   * - a
     - release 1.5's flow (``eb16761``)
     - +50.0 ps (``scan_in[6]``), +4.4 ps
     - 338.8 ps at the clock stage
   * - b
     - a six-fold input buffer tried beside the four-fold one on slow
       ports (``745efb1``); the four-fold one read 0.7 ps slower than the
       two-fold one on ``scan_in[6]``, the six-fold one 21.4 ps faster
     - +63.9 ps (``scan_in[6]``), +6.0 ps
     - as a; 307.0 ps in the views, and the top on this slice 519.4 ps
   * - c
     - as b, the tree built without the eight-fold buffer (``3624dd3``)
     - +62.2 ps (``scan_in[0]``: a two-fold slew buffer drove 15.5 fF to its
       chain's first register, 135 ps of slew there), +5.5 ps
     - 293.5 ps at the clock stage
   * - d
     - as c, every two- or three-fold buffer on a slow port's latest path
       tried at four- and six-fold (``e44b0b3``)
     - +72.1 ps, +5.2 ps
     - 281.6 ps at the final stage, 271.7 ps in the views; the top on this
       slice 449.5 ps

The top built on slice b read +66.1 ps of setup and +6.2 ps of hold in
sign-off and +66.0 / +6.1 ps flat, with 987 hold cells, and its density
builds 1,268 and 1,036; its only miss was the mean clock arrival.

The tree builder had driven the delivery stage's gated registers from
eight-fold leaves of about 24 registers under eight-fold branches, 167 ps
from their clock gate, against 135 ps from twelve-fold leaves of about 38 on
release 1.5's tree; every other branch was delayed to match. Without the
eight-fold buffer it takes twelve-fold leaves and branches and keeps the
four-fold buffer for delays.

Top layout
----------

On slice c the top's sign-off read +89.6 ps of setup and -13.6 ps of hold at
FF (dev), between ``u_crossbar.g_slice[2].reading`` and a fetch engine's beat
register through a delay cell; it was not analysed, since slice c was
replaced. On slice d it read +99.2 ps of setup and -0.5 ps of hold at FF
(dev), at ``u_fetch.g_engine[0].select_from[0]`` to
``u_crossbar.g_slice[0].reading_from[0]``, which the router's extraction
timed at +5.8 ps with the same cells and wires. The routed stage now repairs
hold to 8 ps on that extraction (``bf307a1``): +99.2 / +5.6 ps (dev), five
more delay cells.

The density builds at 0.68 and 0.72 and the base build of ``bf307a1`` carry
728, 1,103 and 1,250 hold cells in the routed top, 634, 1,018 and 1,050 at
die inputs and none on the leaf outputs (``runs/hold_buffers/``).

Record runs
-----------

A first record run from a clean clone of ``8e59d91`` (twelve sign-off jobs)
gave ``SIGNOFF PASS`` at both levels and ``make signoff`` exited 0 in 74
minutes, but its mutant draw left one slice mutant alive (29 of 30): bit 6
of the FIFO's stored count stuck at 0 where a skip takes the stored words
while more unused words are still to come. That bit is set only with all 64
words stored, which no run had reached (63 at most). The ``extract`` run
gained a case that fills the FIFO (``2b7735d``): with the mutant it hangs,
on release 1.5's RTL the next tile starts 100 cycles after the full tile's
last vector against a bound of 56, and on release 1.6 after 41. No other
mutant survived at either level, so the pending row of release 1.5's
``prefix_valid`` mutant went (``5b037b2``), and the record run was made again
at ``5b037b2``; it passed at both levels and ``make signoff`` exited 0 in 78
minutes. Its layout is the first run's: both levels' DEFs are equal
(slice ``ba1a35270706b46d``, top ``d79d1d4f837cb7ed``, the start of their
SHA-256), as are those of the development build of ``bf307a1``.

.. list-table:: Record
   :header-rows: 1

   * - figure
     - release 1.5
     - release 1.6
   * - sign-off
     - PASS, 28 and 29 checks
     - PASS, 28 and 29 checks
   * - slice setup SS / hold FF
     - +68.9 / +4.3 ps
     - +72.1 / +5.2 ps
   * - slice cell area, power
     - 4,454.1 um2, 43.30 mW
     - 4,478.5 um2, 43.50 mW
   * - slice insertion SS / TT / FF
     - 277.2 / 197.2 / 152.1 ps
     - 271.7 / 194.2 / 150.6 ps
   * - slice IR VDD / VSS
     - 0.51 / 0.52%
     - 0.61 / 0.62%
   * - slice cells (synthesis), coverage, mutants
     - 20,549; 99.3 / 99.5%; 30 of 30, 19 of 20
     - 20,865; 100 / 100%; 30 of 30, 20 of 20
   * - top setup SS / hold FF
     - +103.4 / +4.4 ps
     - +99.2 / +5.6 ps
   * - top cell area, power with the slices
     - 3,906.0 um2, 252.9 mW
     - 3,932.7 um2, 253.7 mW
   * - clock network
     - 1.831 mW
     - 1.614 mW
   * - top IR VDD / VSS, summed with the slice
     - 1.33 / 1.29%, 1.84 / 1.81%
     - 1.34 / 1.30%, 1.95 / 1.92%
   * - top coverage, mutants
     - 99.6 / 99.5%; 30 of 30, 20 of 20
     - 100 / 99.7%; 30 of 30, 20 of 20
   * - flat func SS setup / FF hold
     - +92.4 / +4.3 ps
     - +83.5 / +5.3 ps
   * - slice ports: setup margin, hold side, ``scan_en`` in shift
     - 86.3, 9.4, 236.8 ps
     - 61.0 (``u_slice_3`` ``credit_return``), 10.6 (``u_slice_1``
       ``fetch_data``, FF), 260.4 ps (``u_slice_3``)
   * - clock across the levels: slices against the top's mean, SS / FF
     - -3.2 to +22.1 / +3.1 to +24.8 ps
     - +4.5 to +13.3 / +8.8 to +20.0 ps
   * - port registers against the top's mean
     - within 19.8 ps
     - within 13.1 ps
   * - top registers at SS: mean from an ideal edge, spread
     - 429.1 ps, 41.8 ps
     - 449.5 ps, 39.6 ps (26.1 ps at FF)
   * - hold cells in the routed top, three builds
     - 967, 1,069, 990
     - 728, 1,103, 1,250
   * - utilization, floorplan / routed
     - 52.4 / 57.4%
     - 52.6 / 57.6%
   * - sustained rate with unused words
     - 127.42 weights a cycle
     - 127.54 weights a cycle

The flat timing's worst path at SS runs inside each slice, from the
aligner's ``vectors_left`` to the FIFO's ``credits_owed`` (+83.5 ps), and its
worst hold at FF from a command queue's head to a fetch engine's beat
register. In sign-off the slice's setup at SS binds at ``scan_in[7]`` and its
hold at FF at ``scan_in[0]``, both at their chains' first registers; the
top's setup at SS binds between a fetch engine's command and word credits,
and its hold at FF at the same fetch engine beat register as flat timing.
The top's port skew is 29.2 ps.

Project checks
--------------

In the same ``make signoff`` the top's equivalence proof, flat timing with
every slice port inside the budget set in both modes at SS and FF,
``make clock-levels`` at SS and FF in both modes, utilization, the SLVT
share (0% at both levels), the scan shift of every chain at both levels,
the four-state reset check, the summed IR drop, ``make release-targets`` and
every bad case passed. Every release target was met: the slice's setup
(72.1 ps against 63.4 ps), hold (5.2 ps against 3 ps), cell area (4,478.5
against 4,487.8 um2) and power (43.50 against 43.68 mW), the top's setup
(99.2 ps against 60 ps), flat setup (83.5 ps against 55 ps), the top's
registers' spread (39.6 ps at SS, 26.1 ps at FF, against 60 ps), their mean
at SS from an ideal edge (449.5 ps against 481.8 ps), the clock network
(1.614 against 1.882 mW), the top's cell area (3,932.7 against 4,472.9 um2)
and power (253.7 against 255.7 mW), and the hold cells of the three builds.

In the first record run's clone (``8e59d91``, whose layout and sign-off
extraction equal the record's, the extraction but for the date in its
header) ``make -j2 handoff`` took 14 minutes and
passed: the hand-off constraints give the project's slack at every port of
both levels at SS, TT and FF in both modes, the hand-off folder timed alone
matches sign-off to 0.000 ps at each level and flat, and no LEF or GDS shape
lies outside its outline. ``make compare-views`` then passed: no view is
optimistic, and the worst pessimism is 0.85 ps at the slice (SS) and
1.31 ps at the top (SS). The top's timing views give 449.5, 324.0 and
251.8 ps of insertion at SS, TT and FF.

Open and noticed
----------------

* Nothing is open: ``signoff/pending`` holds no row.
* The slice's area and power lie 9.3 um2 and 0.18 mW under their release
  targets.
* The top's routed repair and sign-off extract differently: 6.3 ps of hold on
  one crossbar register of a development build, and a top built on slice c
  read -13.6 ps of hold at FF in sign-off, which was not analysed. The
  repair's 8 ps margin covers the first; no check compares the two
  extractions path by path.
* The density builds put the top's mean clock arrival at 521.5 and 556.4 ps
  at SS at the clock stage, against 466.6 ps for the release build.
* The tests of unused words still arriving measure the next tile against
  the first tile's first vector and length, since the bench sees only the
  die's ports.
