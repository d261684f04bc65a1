Release 1.3: the top's clock tree, setup margin and hold buffers
================================================================

Release 1.3 lays out the top again on release 1.2's slice, RTL, constraints,
limits, budgets, outline and die. It brings the top's setup at SS from
+25.4 ps back to +84.6 ps, the top's hold buffers from 3,202 to
1,239, and the mean clock arrival at the top's registers at SS from
481.8 to 428.2 ps from an ideal edge. The slice was not changed: its
routed DEF is byte-equal to release 1.2's (``1811d100a4399ce4``).

Figures named *record* come from the record run, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of ``c0f6499`` with an empty
build folder, followed in the same clone by ``make clock-arrivals-top``,
``make hold-timing-top``, ``make clock-tree-top`` and ``make
clock-power-top``. Figures named *release* come from the release run of
``c1c7052`` (section Release run). The figures of release 1.2 come
from its release clone (commit ``2417541``), measured again with this
release's scripts where the table says so. The two density builds were made
in work trees of their own on the same synthesis and slice, at six threads.

Clock arrivals
--------------

``make clock-arrivals-top`` (``scripts/clock_arrivals.tcl``) loads the
routed top at one corner on sign-off's parasitics and measures the rising
clock at every clock pin, midway between its early and late arrival: the
top's own registers, the banks' pins and the slices' pins apart. It prints
the spread, the mean, the registers and the leaf buffers that set the
spread, and the clock arrivals at both ends of the five worst setup paths.
It fails when the registers spread over 60 ps, and ``make
test-clock-arrivals`` shows it failing on one register clocked 100 ps late.

.. list-table:: Clock arrival at the top's registers on sign-off's parasitics (ps)
   :header-rows: 1

   * - figure
     - 1.2 SS
     - 1.3 SS
     - 1.2 FF
     - 1.3 FF
   * - mean
     - 493.0
     - 464.8
     - 268.3
     - 248.5
   * - earliest to latest
     - 479.3 to 531.0
     - 452.1 to 483.1
     - 261.5 to 286.7
     - 240.6 to 263.3
   * - spread
     - 51.7
     - 31.0
     - 25.3
     - 22.8
   * - banks, spread
     - 17.2
     - 5.5
     - 15.1
     - 8.0
   * - slices' pins, mean
     - 218.3
     - 199.0
     - 128.0
     - 111.8
   * - mean from an ideal edge (top's views)
     - 481.8
     - 428.2
     - 263.3
     - 235.9

The arrivals are taken with the constraints' driving cell on ``clk``, so the
mean stands some 11 ps above the figure from an ideal edge that the top's
views record and that the integration notes give.

Release 1.2's worst setup path, ``g_queue[1].u_queue.head_start[0]`` to
``u_fetch.g_engine[3].word_credit[6]``, was said to launch 50 ps after the
mean and capture 43 ps before it. Measured midway, it launches 13.8 ps after
the mean and captures 6.6 ps before it, 20.4 ps of skew. The rest is the 5%
derate on some 320 ps of clock path on each side that the two registers do
not share: the paths part after ``clkbuf_3_0_0_clk``, 221 ps from the pin,
and sign-off credits back only the shared part (27.3 ps).

.. list-table:: Five worst setup paths at SS, with the clock arrivals at both ends from the registers' mean (ps)
   :header-rows: 1

   * - release
     - slack
     - launch
     - capture
     - path
   * - 1.2
     - 24.82
     - +13.8
     - -6.6
     - ``g_queue[1].u_queue.head_start[0]`` to ``u_fetch.g_engine[3].word_credit[6]``
   * - 1.2
     - 38.36
     - +13.8
     - -6.6
     - the same start to ``u_fetch.g_engine[3].word_credit[5]``
   * - 1.2
     - 42.35
     - +13.8
     - -6.2
     - the same start to ``u_fetch.g_engine[1].word_credit[6]``
   * - 1.2
     - 46.13
     - +13.8
     - -6.5
     - the same start to ``u_fetch.g_engine[3].word_credit[4]``
   * - 1.2
     - 47.61
     - +13.8
     - -8.1
     - the same start to ``u_fetch.g_engine[2].address[6]``
   * - 1.3
     - 83.75
     - +2.0
     - (clock gate)
     - ``u_interlock.readers[0][5]`` to the enable of ``u_fetch.g_engine[0].u_gate_beat``
   * - 1.3
     - 86.72
     - -7.7
     - +4.2
     - ``g_queue[2].u_queue.head_table`` to ``u_fetch.g_engine[3].remaining[1]``
   * - 1.3
     - 99.71
     - +2.0
     - +3.8
     - ``u_interlock.readers[0][5]`` to ``u_fetch.g_engine[2].address[6]``
   * - 1.3
     - 103.78
     - +7.9
     - -6.4
     - ``u_fetch.g_engine[1].word_credit[0]`` to ``u_fetch.g_engine[3].word_credit[5]``
   * - 1.3
     - 103.96
     - +2.0
     - +4.8
     - ``u_interlock.readers[0][5]`` to ``g_queue[2].u_queue.head_vectors[12]``

Causes of the spread
~~~~~~~~~~~~~~~~~~~~

The builder is bounded to 30 ps of skew, and reports that its reserve for
cells, legalizing and routing takes up that bound (``CTS-0911``). Each
candidate was checked on the clock stage of the release build, by reading
the arrivals of the planned groups and the banks after every step.

* The builder's estimate against extraction. The clock stage's placement
  estimates put the registers' mean within 10 ps of extraction, but the
  global routes of release 1.2 put it at 555.4 ps at SS and 307.4 ps at FF
  against sign-off's 493.0 and 268.3 ps. Estimates now foretell extraction
  from the kit's extraction rules at every stage of the top (layout hook
  ``foretell_extraction``), and on the release build's global routes the
  mean reads 462.7 ps against 464.8 ps extracted. This was the cause
  of the leaf outputs' hold buffers (section Hold buffers).
* The resize of small branch buffers. It sized up no branch in release 1.2
  or in this release. The threshold is now capped at a fifth over the slew
  aim (review row R4-3).
* The bank clock buffers. They are fed one after another, and on one build
  two of them joined a BUFx4 that also fed five leaves. That buffer slewed
  48 ps on the placement's estimates and 63 ps on extraction, and put the
  five leaves 41 ps after the mean and two banks 37 ps late; bank write data
  then held by 0.7 ps at FF against the banks' 50 ps hold time. Each bank
  clock is now tuned in two passes towards the mean, from its own net or one
  level up, with or without a delay buffer, and the choice is held against
  repair (review row R5-2). On that build the registers' spread on the
  flow's extraction fell from 52.0 to 26.2 ps at SS.
* The slices' clock pin trims. They added no buffer in release 1.2 or here.
  Their offsets now take the slice's insertion delay at the pin's slew, and
  match flat timing within 0.1 ps at FF (review row R4-2).
* Setup and hold repair near the tree, and detailed placement after it.
  Across the repairs and the detailed placement of the clock stage the
  banks and four gated groups moved by 1.4 ps at most.
* The tree's non-default rule was not varied.

The slew aim sets the tree's depth and with it the mean. An aim of 50 ps at
SS replaces 60 ps. At the clock stage of the release build, on estimates
that foretell extraction, aims of 60, 55, 50, 45 and 40 ps put the mean at
507, 471, 453, 492 and 442 ps at SS, for 1.73, 1.74, 1.71, 1.88 and 1.91 mW
in the estimate. The figures do not fall steadily with the aim, since the
builder's topology moves with it (review row R5-3).

Setup
-----

Setup is repaired to 60 ps at the clock and global route stages, and to
50 ps on the router's own extraction after detailed routing; release 1.2
used 10, 5 and 5 ps. Sign-off reads +84.6 ps at SS in the record run
(release 1.2: +25.4 ps), and flat timing +67.7 ps (+24.8 ps).

A setup repair to 60 ps on the global routes rebuilt the top's paths into
the slices' ``scan_in`` from two or three BUFx2 into one BUFx6f, and on a
candidate build they arrived 10.9 ps ahead of their minimum delay at FF in
flat timing, while the slice's own hold check at its pin still passed
(review row R5-1). The budget views that the routing stages read now raise
each budgeted input's hold check to the slice's insertion delay plus the
input's minimum delay, as they raised its setup check, and the routed stage
pads those paths.

Hold buffers
------------

The hold repairs of the top may now use the kit's delay cells (HB1xp67 to
HB4xp67), which give two to three times a BUFx2's delay in one cell of about
the same area. Every other repair keeps them barred. The global route stage
no longer repairs hold; the clock stage repairs it on estimates and the
routed stage on the router's extraction.

.. list-table:: Hold buffers of the routed top by class
   :header-rows: 1

   * - class
     - 1.2 release build
     - 1.2 at 0.68
     - 1.2 at 0.72
     - 1.3 release build
     - 1.3 at 0.68
     - 1.3 at 0.72
   * - die inputs to top registers and banks
     - 2,252
     - 1,978
     - 2,560
     - 1,077
     - 923
     - 980
   * - top register to register
     - 663
     - 330
     - 204
     - 112
     - 55
     - 47
   * - slice leaf outputs to die ports
     - 207
     - 1,258
     - 185
     - 0
     - 0
     - 0
   * - scan links
     - 72
     - 123
     - 93
     - 50
     - 50
     - 51
   * - other
     - 8
     - 5
     - 0
     - 0
     - 0
     - 0
   * - all
     - 3,202
     - 3,694
     - 3,042
     - 1,239
     - 1,028
     - 1,078

``scripts/hold_buffers.tcl`` sorts each build (``runs/hold_buffers``).
``scripts/hold_endpoints.py`` walks each chain to the cells it ends at:

.. list-table:: Hold cells by the cells their chains end at
   :header-rows: 1

   * - end
     - 1.2 release build
     - 1.3 release build
     - 1.3 at 0.68
     - 1.3 at 0.72
   * - ``u_fill.back_data``
     - 1,131
     - 407
     - 514
     - 402
   * - ``u_fill.head_data``
     - 652
     - 410
     - 260
     - 320
   * - all other ends
     - 1,419
     - 422
     - 254
     - 356

In release 1.2 the other ends included 633 on the crossbar's registers and
207 on the die's output ports and their buffers; in the release 1.3 build one
chain ends on a crossbar register and none at an output port.

The slices' leaf outputs were padded because the global routes read the
top's tree some 60 ps late at SS against extraction, while the slices'
insertion delay stands fixed in their views. The register from which the
port delays count was then read too late, and every leaf output looked early
against it. In release 1.2's build at density 0.68 that stage padded 1,206
leaf outputs of ``u_slice_2``. With estimates that foretell extraction, no
build pads a leaf output.

The die inputs' requirement
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-timing-top`` takes each named path apart at FF on sign-off's
parasitics, on the same path timed without derates. A typical fill port bit
(``fill_data[86]`` to ``u_fill.back_data[86]``):

.. list-table:: Hold at FF of ``fill_data[86]`` into ``u_fill.back_data[86]`` (ps)
   :header-rows: 1

   * - part
     - release 1.2
     - release 1.3
   * - reference register's clock (launch)
     - 262.25
     - 242.73
   * - capture register's clock
     - 272.74
     - 255.08
   * - capture after the reference
     - 10.49
     - 12.35
   * - 5% derates on both clock paths
     - 30.92
     - 29.16
   * - uncertainty
     - 10.00
     - 10.00
   * - hold time
     - 6.03
     - 4.63
   * - requirement
     - 57.44
     - 56.14
   * - the input path's own delay
     - 20.86
     - 20.36
   * - hold cells
     - 62.51 (5)
     - 65.06 (2)
   * - slack
     - 25.93
     - 29.28

The largest part is the derate on the two clock paths, which the minimum
input delay counts from the reference register's clock taken early while the
capture register is taken late. It scales with the tree's insertion delay,
which the shorter tree cut by 27.4 ps at FF. Clocking the
input registers early by plan was tried and not kept (section Attempts). The
repair's margin and the delay cells' step leave each chain some 25 ps over
its need (review row R5-5).

Attempts that were not kept
---------------------------

* The fill port's head and back registers, the store's write register, the
  mask table and the banks clocked early by plan, fed from higher in the tree
  with delay buffers towards 25 ps before the mean at FF, within sign-off's
  window at SS. The input registers' hold buffers fell, but their outputs
  then needed hold buffers into the registers that stayed at the mean (the
  head word into ``u_store.write_word`` took 1,401 on one build). On the
  flow that was released, the early groups gave 924 die-input and 185
  register-to-register hold buffers against 1,049 and 88, and the flow's
  setup fell from 94 to 68 ps. The descriptor register was in the first
  trials and left out, since it feeds the queues directly.
* Hold repair at the global route stage on placement estimates, inside the
  router's incremental session. The repair still padded 1,107 ends, on the
  global routes' wires.
* Every smallest tree buffer that drives two or more tree cells sized up
  whatever its slew (review row R5-2). It sized two branches and widened the
  registers' spread on the flow's extraction from 25.6 to 44.3 ps, since the
  builder balances with those buffers.

The clock tree
--------------

.. list-table:: The top's clock tree in sign-off's power check, by part, size and role (mW)
   :header-rows: 1

   * - part, cell and role
     - 1.2 cells
     - 1.2 power
     - 1.3 cells
     - 1.3 power
   * - ungated ``BUFx12f`` branches
     - 23
     - 0.322
     - 18
     - 0.285
   * - ungated ``BUFx12f`` delays (one load)
     - 26
     - 0.181
     - 14
     - 0.102
   * - ungated ``BUFx8`` branches and delays
     - 18
     - 0.155
     - 18
     - 0.133
   * - ungated ``BUFx4`` branches
     - 53
     - 0.389
     - 77
     - 0.453
   * - ungated ``BUFx4`` delays
     - 10
     - 0.067
     - 9
     - 0.074
   * - gated branches and delays
     - 219
     - 0.656
     - 216
     - 0.616
   * - clock gates
     - 25
     - 0.021
     - 25
     - 0.021
   * - all
     - 374
     - 1.791
     - 377
     - 1.684

``make clock-tree-top`` gives the table. The three builds estimate 1.73, 1.86
and 1.84 mW at their final stage with release 1.2's activity
(``make clock-power-top``); the estimate reads 3% over sign-off's figure on
the release build.

.. list-table:: The three builds' trees (the router's own extraction, and the clock stage's estimates)
   :header-rows: 1

   * - build
     - mean at SS, clock stage
     - mean at SS, extracted
     - spread at SS / FF, extracted
     - clock power estimate
   * - release build (0.70)
     - 454.1 ps
     - 464.5 ps
     - 25.6 / 18.8 ps
     - 1.73 mW
   * - density 0.68
     - 452.7 ps
     - 460.9 ps
     - 35.9 / 31.5 ps
     - 1.86 mW
   * - density 0.72
     - 486.9 ps
     - 497.6 ps
     - 26.4 / 22.1 ps
     - 1.84 mW

The latency that the chip's tree must meet is the mean arrival at the top's
registers from an ideal edge at ``clk``: 428.2 ps at SS, 305.0 ps at TT and
235.9 ps at FF (release 1.2: 481.8, 341.6 and 263.3 ps; release 1.1: 435.3,
310.0 and 239.5 ps), from the top's views in the record clone.

Sign-off, flat timing and area
------------------------------

.. list-table:: Release 1.2 and 1.3 at the top (record run)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3
   * - sign-off setup, func SS
     - +25.4 ps
     - +84.6 ps
   * - sign-off hold, FF
     - +8.6 ps
     - +1.4 ps
   * - flat timing, func setup SS / hold FF
     - +24.8 / +6.0 ps
     - +67.7 / +1.3 ps
   * - slice ports, worst setup margin
     - 48.2 ps
     - 94.5 ps (``u_slice_0`` ``scan_in``, SS)
   * - slice ports, worst hold side
     - 12.9 ps
     - 13.7 ps (``u_slice_1`` ``fetch_data``, FF)
   * - slices from the top's mean (``make clock-levels``)
     - within 16.0 ps
     - within 21.5 ps
   * - port skew, SS (sign-off)
     - 15.5 ps
     - 18.2 ps
   * - clock slew at TT (sign-off)
     - 39.9 ps
     - 36.3 ps
   * - cell area
     - 4,428.6 um2
     - 4,018.1 um2
   * - power with the slices, sustained run
     - 253.2 mW
     - 251.9 mW
   * - clock network
     - 1.791 mW
     - 1.684 mW
   * - IR drop at the top, VDD / VSS
     - 1.33 / 1.29%
     - 1.33 / 1.29%

The top's hold at FF fell to +1.4 ps, on ``u_fetch.g_engine[2].beat_data[26]``.
The routed stage repairs hold to 5 ps on the router's own extraction, which
reads some 4 ps more than sign-off's on these paths.

Runs
----

The record run gave ``SIGNOFF PASS`` for the slice (28 checks) and the top
(29 checks), with the slice's DEF ``1811d100a4399ce4`` and the top's
``f2bd1d602fac1bfd``. Its ``make signoff`` then exited 2: ``make
release-targets`` stopped on a prerequisite named by a variable that make had
not read yet (``/wbd_SS_insertion.tcl``), and ``make test-release-targets``
missed its slice case, because the top's new targets ran first and stopped on
the missing file. Commit ``c1c7052`` mended both, and in the record clone,
pulled to that commit, ``make release-targets`` met every target and ``make
test-release-targets`` caught every bad case. Every other own check of the
record run passed.

Release run
-----------

The release run, ``make signoff SIGNOFF_FLAGS=--release`` from a clean clone
of ``c1c7052`` with an empty build folder, gave ``SIGNOFF PASS`` for the
slice (29 checks) and the top (30 checks) under the release bars, every
recorded figure equal to the record run's, and ``make signoff`` exited 0
with every own check and release target met. It rebuilt the same layouts
(slice ``1811d100a4399ce4``, top ``f2bd1d602fac1bfd``). In the same clone:

* ``make -j2 handoff`` passed in 14 minutes. The hand-off folder timed alone
  matched sign-off to 0.000 ps at both levels and for the flat design, at SS,
  TT and FF in both modes, every port included.
* ``make compare-views`` passed: no view is optimistic, and the worst
  pessimism is 1.21 ps (the top's ``stat_data[17]`` at SS).
* ``make release-targets`` met every target of releases 1.1, 1.2 and 1.3.

A first release run, from ``1078af3`` before the fix, was stopped during
the slice's flow and started again from ``c1c7052``; its build folder was
discarded. The first record run stopped when the machine's disk filled with
old work trees, which were removed before the run was repeated.

Not checked
-----------

* The slew aim was swept on the release build's clock stage only, and the
  build at density 0.72 puts the mean at 497.6 ps at SS on its own
  extraction, against 464.5 ps for the release build by the same measure.
* The tree's non-default rule was not varied.
* The early clocks by plan were judged on the layout tool's own figures and
  hold cell counts, not by sign-off.

Review
------

The clocking changes were reviewed, and the findings stand in the design
review table as rows R5-1 to R5-5. R5-1 and R5-2 were fixed in the flow and
closed on the record run. R5-3 (the slew aim rests on one build for each
aim), R5-4 (the estimates foretell extraction only through a command that
OpenROAD lacks) and R5-5 (the delay cells overshoot their margin by about one
cell) stay open with their reasons. R4-2 and R4-3 are closed at their cause.
