Release 1.2: hand-off on sign-off's parasitics, the slice's hold and the top's clock power
==========================================================================================

Release 1.2 hands off the parasitics that sign-off timed, gives the slice
+5.7 ps of hold at FF where release 1.1 had +0.3 ps, and brings the
top's clock network to 1.791 mW in the sustained run, under release
1.0's 1.882 mW. The RTL, both levels' constraints, the limits, the slice's
budgets and outline, the die and the testbench are those of release 1.1. Both
levels were laid out again, and both pass sign-off.

Hand-off parasitics
-------------------

Release 1.1 handed off the layout tool's own extraction. Sign-off extracts
again with the kit's via resistances, and on the layout's extraction the
slice's hold at FF read -0.30 ps where sign-off read +0.3 ps. The hand-off now
takes each level's SPEF from its sign-off run. Sign-off writes one file for
each corner, and at both levels the three are equal byte for byte apart from
their date line, so one SPEF a level is handed off with the comparison beside
it (``LEVEL_parasitics.txt``). The flow's netlist is handed off, since it
equals sign-off's ``layout/final.v`` in every port, cell and pin and differs
only in tap and fill cells.

The slice's timing views are now written on the same extraction. A make rule
runs sign-off's extraction alone (``--only parasitics``, about 70 s) whenever
the slice's routed DEF changes, and ``make handoff`` fails unless the whole
sign-off run's SPEF equals it. The top's views, the layout side of the view
comparison and flat timing read the sign-off runs' SPEF too.

``make check-handoff-timing``, part of ``make handoff``, times each level and
the flat design from the hand-off folder alone, with the hand-off constraints
of each mode and corner, and compares worst setup, worst hold and every port
with sign-off within 0.5 ps. A level's reference is its sign-off run's worst
slack and the project's timing of sign-off's layout and SPEF at each port.
The flat reference is a flat session of the flow's netlists on sign-off's
SPEF under the top's hand-off constraints. Its bad case puts the layout's own
slice SPEF in a copy of the folder, and fails on the slice's ports at FF.

In the record run every row matched to 0.000 ps (worst setup and hold in ps,
each read reference / hand-off; every port of each row matched as well):

::

   comparison                  worst setup (ps)       worst hold (ps)  ports port (ps)
   wbd_slice func SS         67.811 /    67.811    21.598 /    21.598   1486    +0.000
   wbd_slice func TT        141.501 /   141.501    13.944 /    13.944   1486    +0.000
   wbd_slice func FF        171.593 /   171.593     5.663 /     5.663   1486    +0.000
   wbd_slice shift FF      1421.594 /  1421.594     5.663 /     5.663   1486    +0.000
   wbd func SS               25.437 /    25.437    24.155 /    24.155   5049    +0.000
   wbd func FF              290.780 /   290.780     8.580 /     8.580   5049    +0.000
   wbd shift FF            2690.780 /  2690.780     8.580 /     8.580   5049    +0.000
   flat func SS              24.816 /    24.816    21.526 /    21.526   5049    +0.000
   flat func FF             290.629 /   290.629     6.038 /     6.038   5049    +0.000
   flat shift FF           2690.629 /  2690.629     6.038 /     6.038   5049    +0.000
   Every design, mode and corner of the hand-off matches within 0.5 ps

The other eight rows match in the same way. The bad case first expected the
slice's worst setup at FF to move, as it did on release 1.1's layout (by
0.73 ps). On this layout the layout tool's SPEF moves the slice's worst setup
and hold at FF by less than 0.5 ps, and its ports by more (2.8 ps at
``cmd_credit_return``), so the case failed although the check caught the SPEF:

::

   DIFFERS: wbd_slice func FF bad: cmd_credit_return setup: project 349.585754, hand-off 346.771790
   FAIL: the check failed without naming the slice's worst setup at FF

The case now expects any difference of the slice at FF, and passes.

The view comparison then found the slice's FF model 0.018 ps early at
``credit_return``'s falling edge, more than the writer's rounding that the
views were raised by. The views are now raised by 0.03 ps, and every view of
both levels compares with no optimism.

The slice's hold at its cause
-----------------------------

The slice's clock and routing stages read the constraints before any wire
was estimated, and its repairs padded hold with the layout tool's default,
which keeps slack in hand past the margin. The top's flow had been corrected
for both in release 1.1. The slice's stages now read the constraints once the
wires are estimated, each stage's report names its reference register, and
hold is padded only under the margin. Three builds of the slice were judged
by sign-off's slack check alone:

.. list-table:: Slice builds, sign-off's slack check
   :header-rows: 1

   * - build
     - setup, SS (ps)
     - hold, FF (ps)
     - hold cells
     - worst setup path
   * - release 1.1
     - +68.4
     - +0.3
     - 3,929
     - ``scan_in[6]`` to ``u_fifo.in_data[240]``
   * - constraints on estimates, margin-only hold repair
     - +56.2
     - +3.7
     - 3,204
     - ``scan_in[6]``, behind a smaller input buffer
   * - constraints on estimates, default hold repair
     - +60.9
     - +6.6
     - 3,904
     - ``scan_in[6]``
   * - margin-only hold repair, setup repaired to 35 and 30 ps (release)
     - +67.8
     - +5.7
     - 3,282
     - internal

The estimates read setup some 20 ps worse than sign-off, so with a setup
margin of 10 ps the repairs left the aligner's head paths and the padded scan
inputs at 50 to 60 ps. The release repairs setup to 35 ps at the clock stage
and 30 ps after global routing. A fourth build that kept every cell from a
smaller size in the setup repairs read +50.1 ps and was not kept.

Every stage now counts the port delays from a register within 2.3 ps of the
registers' mean at SS and 1.6 ps at FF, on sign-off's parasitics of the
routed slice (``make reference-registers-slice``):

.. list-table:: Reference register of each slice stage, arrival against the registers' mean on sign-off's parasitics (ps)
   :header-rows: 1

   * - stage
     - register
     - SS
     - FF
   * - clock
     - ``u_aligner.slot_2[114]``
     - -1.6
     - -1.1
   * - global route
     - ``u_aligner.slot_2[114]``
     - -1.6
     - -1.1
   * - detailed route
     - ``u_back.u_deliver.g_port[3].data[77]``
     - -2.3
     - -1.6
   * - final
     - ``u_back.u_deliver.gating_vector[19]``
     - +1.0
     - +0.6
   * - sign-off at SS
     - ``u_aligner.slot_1[6]``
     - 0.0
     -
   * - sign-off at FF
     - ``u_back.u_deliver.g_port[1].tree_data[9]``
     -
     - 0.0

The layout's stages hold SS and FF in one session, so each picks the register
nearest the mean at both corners, and none is sign-off's own at either. The
slice's worst hold at FF in sign-off is now at its reset input ``rst_n``
(+5.7 ps), and its scan inputs hold by 9.4 to 19.2 ps there. Its worst setup is
internal, ``u_aligner.rec_bytes[139]`` to ``u_back.u_decode.decode_run_sum[68]``.


Release 1.1's stages named no register, and read the constraints with the
clock tree but no wires.

Why flat timing read the top's hold lower
-----------------------------------------

Flat timing of release 1.1 read +2.0 ps of hold at the top's ``stat_data[24]``
against +8.5 ps in the top's sign-off. Both time the same die output with
the same budget, counted from the register nearest the registers' mean clock
arrival. Flat timing reads the slices' netlists, so its mean takes in the
slices' registers as well, and at FF that mean lay 9.1 ps later than the
top's own (261.0 ps against 251.9 ps, ``make hold-timing-top`` in the release
1.1 run). The reference register moved later with it, and so did the
output's hold window. The slices' SRAMs are derated by a further 10% in flat
timing as well. Flat timing now counts the die's port delays from the register
that the top's sign-off names for each mode and corner, as the hand-off
constraints do. In release 1.2 the two means lie 5.3 ps apart (273.6 ps
against 268.3 ps). Flat timing's worst hold, +6.0 ps, now lies inside the
slices, on a scan link from ``u_deliver`` to ``u_expand``, and the die's
outputs hold by more.

.. list-table:: Worst hold at FF (ps)
   :header-rows: 1

   * - level and mode
     - 1.1 sign-off
     - 1.1 hand-off files
     - 1.1 flat timing
     - 1.2 sign-off
     - 1.2 hand-off files
     - 1.2 flat timing
   * - slice, func
     - +0.3
     - -0.30
     - \-
     - +5.7
     - +5.7
     - \-
   * - slice, shift
     - +0.3
     - not timed
     - \-
     - +5.7
     - +5.7
     - \-
   * - top, func
     - +8.5
     - not timed
     - +2.0
     - +8.6
     - +8.6
     - +6.0
   * - top, shift
     - +8.5
     - not timed
     - +2.0
     - +8.6
     - +8.6
     - +6.0

Release 1.1's hand-off files were the layout tool's SPEF, and only the
slice's functional hold was timed on them. Flat timing times both levels
together, so its worst figure, wherever it lies, stands in the top's rows
(at ``stat_data[24]`` in release 1.1, inside the slices in release 1.2). The
hand-off's flat session reads +6.0 ps as well.

The top's clock power
---------------------

Release 1.1's tree held 358 cells and drew 1.917 mW. Its ungated part, 180
cells, drew two thirds of that. The builder reached the slice pins near the
root, so that their 262 ps of insertion delay would line up with the top's
registers, and delayed the rest by chains of single-load buffers, 61 of them
in the ungated part, 33 of them of the strongest size.

``make clock-power-top`` estimates the tree's power at any stage with the
activity of the last sign-off run: each tree cell takes its branch's toggle
rate. On release 1.1 it read 1.950 mW at the clock stage and 1.957 mW on the
final stage, against sign-off's 1.917 mW, and it ranks trees where the layout
tool's default activity did not. Three attempts were made on the structure.

* A trunk of seven hand-placed ``BUFx12f`` cells fed the four slice pins, and
  the registers' tree was delayed at its root by a chain of ``BUFx4`` cells
  until the slices lined up. The registers' own tree still drew most of the
  power, and the estimate at the clock stage read 1.915 mW, and 1.896 mW with
  the slew aim below, on release 1.1's slice (1.950 mW before).
* Single-load buffers of the tree were to take a smaller size where their
  delay stayed within 2 ps. None qualified: a smaller size adds 13 to 15 ps at
  SS.
* The builder was given a slew aim for register clock pins, 60 ps at SS, in
  place of the libraries' own. On the rebuilt slice, three placements
  (density 0.68, 0.70 and 0.72) took 252 to 374 cells in 9 to 11 levels
  where the libraries' aim gave 403 to 427 cells in 11 to 13 levels, and the
  estimate at the clock stage fell from 1.98, 2.15 and 2.04 mW to 1.68, 1.82
  and 1.64 mW. The
  mean slew at the register clock pins stayed at 40 ps at SS and 27 ps at TT.
  This is the release.

.. list-table:: The top's clock tree in sign-off's power check (mW)
   :header-rows: 1

   * - part and role
     - 1.1 cells
     - 1.1 power
     - 1.2 cells
     - 1.2 power
   * - ungated branches
     - 119
     - 0.918
     - 84
     - 0.803
   * - ungated delays (one load)
     - 61
     - 0.371
     - 46
     - 0.311
   * - gated branches and delays
     - 153
     - 0.607
     - 219
     - 0.656
   * - clock gates
     - 25
     - 0.021
     - 25
     - 0.021
   * - all
     - 358
     - 1.917
     - 374
     - 1.791

The 1.2 tree has fewer ``BUFx12f`` cells (123 against 191) and more ``BUFx8``
cells (140 against 23). ``make clock-tree-top`` gives the table by cell size.


The new tree is later at the clock pin: the mean arrival at the top's own
registers from an ideal edge is 481.8 ps at SS, 341.6 ps at TT and 263.3 ps
at FF, against 435.3, 310.0 and 239.5 ps in release 1.1 (the top's
``wbd_<corner>_insertion.tcl``). The chip's tree must reach the pin earlier by
the difference, as the integration notes say.

The review of the change (rows R4-1 to R4-3 of the design review) asked for
the target to be claimed on sign-off's own figure of the release build, for
the slices' offsets to be judged by flat timing, and for the register slews
to be measured. Sign-off gives 1.791 mW. The three builds' estimates
at the final stage, with the record run's activity, are 1.828 mW for the release build and 1.688 and 1.662 mW at density 0.68 and 0.72 (``make clock-power-top``, with the activity of a trial sign-off of the release layout); the estimate reads 2% over sign-off's figure on this tree, as it did on release 1.1's.

Hold buffers
------------

``make hold-buffers-top`` sorts the routed top's hold buffers by path
(``runs/hold_buffers/``). The two other builds change only the placement
density.

.. list-table:: Hold buffers of the routed top, by path class
   :header-rows: 1

   * - class
     - 1.1, 0.70
     - 1.1, 0.68
     - 1.1, 0.72
     - 1.2, 0.70
     - 1.2, 0.68
     - 1.2, 0.72
   * - die inputs to top registers and banks
     - 2,521
     - 1,799
     - 2,341
     - 2,252
     - 1,978
     - 2,560
   * - top register to register
     - 221
     - 15
     - 80
     - 663
     - 330
     - 204
   * - slice leaf outputs to die ports
     - 0
     - 0
     - 0
     - 207
     - 1,258
     - 185
   * - scan links
     - 97
     - 79
     - 157
     - 72
     - 123
     - 93
   * - other
     - 0
     - 0
     - 0
     - 8
     - 5
     - 0
   * - all
     - 2,839
     - 1,893
     - 2,578
     - 3,202
     - 3,694
     - 3,042

The slice carries 3,282 hold cells against 3,929 in release 1.1, so it adds
none to the count. The worst build, 3,694, is inside the target of 4,000.
The smaller tree spreads its branches wider, and the paths between the top's
registers take three times the buffers. The leaf outputs are padded at the
global route stage: in the build at 0.68 that stage put 1,206 buffers on
``u_slice_2``'s leaf outputs and 52 on ``u_slice_3``'s, while its reference
register lies within 0.1 ps of the mean at SS and FF, and the slices' offsets
at the final stage are +2.4 and +2.1 ps at FF. The cause was not found.


Port margins
------------

The per-instance port report of flat timing (``runs/flat/``) holds every port
of every slice instance against the slice's budgets:

.. list-table:: Worst slice port margins in flat timing (ps)
   :header-rows: 1

   * - side
     - release 1.1
     - release 1.2
     - target
   * - setup, func SS
     - 95.2 (``u_slice_3`` ``cmd_credit_return``)
     - 48.2 (``u_slice_3`` ``scan_out``)
     - at least 20
   * - setup, func FF
     - not kept
     - 156.3 (``u_slice_2`` ``leaf3_data``)
     - at least 20
   * - hold, func SS
     - not kept
     - 40.1 (``u_slice_0`` ``scan_in``)
     - at least 0
   * - hold, func FF
     - 10.9 (``u_slice_2`` ``fetch_data``)
     - 12.9 (``u_slice_0`` ``scan_in``)
     - at least 0

Shift mode's margins are larger at every port. ``make clock-levels`` puts the
slices' registers within 16.0 ps of the top's mean arrival and their port
registers within 16.5 ps, against 30 ps (release 1.1: 15.8 and 12.1 ps).


Area and power
--------------

.. list-table:: Area and power in sign-off (record run)
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
     - release 1.2
     - target
   * - slice cell area (um2)
     - 4,443.3
     - 4,443.3
     - 4,382.8
     - at most 4,487.8 (1.1 plus 1%)
   * - slice power, sustained run (mW)
     - 43.25
     - 43.25
     - 43.16
     - at most 43.68
   * - top cell area (um2)
     - 5,161.8
     - 4,416.0
     - 4,428.6
     - at most 5,161.8
   * - top with its slices, sustained run (mW)
     - 254.4
     - 253.4
     - 253.2
     - at most 254.4
   * - top clock network (mW)
     - 1.882
     - 1.917
     - 1.791
     - at most 1.882


Sign-off
--------

Two runs were made, each from a clean clone with an empty build folder and
the lock beside it. The record run, at ``7532d1d``, ran ``make signoff
SIGNOFF_FLAGS=--record`` and gave ``SIGNOFF PASS`` for the slice (28 checks)
and the top (29); ``2417541`` holds its figures. Both levels' routed DEFs
equal those of the working build (slice ``1811d100a4399ce4``, top
``e55a8e553cf302ab``).

::

   SIGNOFF PASS wbd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wbd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   slack setup/func/SS: pass 0.025437 ns (at least 0), g_queue[1].u_queue.head_start[0]$_DFFE_PP_/QN to u_fetch.g_engine[3].word_credit[6]$_SDFF_PP1_/D
   slack hold/func/FF: pass 0.00858 ns (at least 0), u_crossbar.g_slice[3].crossed_data[234]$_DFF_P_/QN to u_crossbar.g_slice[2].crossed_data[66]$_DFF_P_/SI
   clocks slew/func/TT: pass 39.908 ps (at most 60), u_fetch.g_engine[2].beat_data[44]$_DFF_P_/CLK; 0 of 4754 pins over
   clocks port_skew/func/SS/clk: pass 0.015453 ns (at most 0.05), u_fill.back_valid$_SDFF_PP0_/CLK at 0.5082, mean 0.4927; 0 of 666 port registers over
   ir drop/VDD: pass 1.3266 % (at most 2), 9.29 mV at u_slice_0 (104.112, 35.855)
   ir drop/VSS: pass 1.2857 % (at most 2), 9 mV at u_slice_2 (520.776, 36.693)
   power total: pass 253.2 mW on the run test=workload, mode func, corner TT

In the same clone every own check of ``make signoff`` passed with its bad
case: the top's equivalence proof, flat timing, the clock across the levels,
utilization (52.1% and 56.9%), the SLVT share, both scan shift checks, the
four-state check, the release targets and the summed drop (1.81% VDD, 1.82%
VSS). The record commit still held release 1.1's sorts of the two density
builds, so its release targets read those; the release commit holds release
1.2's. ``make handoff``, ``make compare-views``, ``make test-compare-views``,
``make test-handoff-constraints``, ``make test-release-targets``, ``make
test-clock-power``, ``make test-check-outline``, ``make test-top-flow-checks``,
``make check-power-sources`` and ``make hold-timing-top`` passed. ``make
test-handoff-timing`` failed on its expectation (see Hand-off parasitics) and
passed with the corrected one.

The release run, from a clean clone of ``2417541``, ran ``make signoff
SIGNOFF_FLAGS=--release``, then ``make -j2 handoff``, ``make compare-views``,
``make release-targets`` and the other targets below in the same clone. It
rebuilt the record run's layouts byte for byte, and every recorded figure
equals the record run's.

::

   SIGNOFF PASS wbd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   Hold buffers, worst build: 3694, wanted at most 4000
   clock_power_mw: 1.7908, baseline 1.8817
   Slice hold, func FF: 5.7 ps, wanted at least 3 ps
   Release targets met

``make signoff`` exited 0, with every own check and its bad case passing.
``runs/signoff/`` holds both levels' report lines and items
(``scripts/signoff_excerpt.py``), and ``runs/flat/`` and
``runs/clock_levels/`` the flat port tables and the clock across the levels
of the record run, which the release run repeats.

In the same clone ``make -j2 handoff`` passed (the hand-off constraints and
the hand-off folder timed alone matched to 0.000 ps in every row, and every
shape lies inside its outline), and so did ``make compare-views`` (0.00 ps of
optimism at every corner and mode, at most 1.08 ps of pessimism), ``make
release-targets``, ``make clock-tree-top``, ``make
reference-registers-slice``, ``make test-compare-views``, ``make
test-handoff-constraints``, ``make test-release-targets``, ``make
test-clock-power``, ``make test-check-outline``, ``make test-top-flow-checks``,
``make check-power-sources`` and ``make hold-timing-top``, each with the
figures given above. ``make test-handoff-timing`` passed after a pull to
``cee7b0a``, which holds the corrected expectation.

Not run or not judged
---------------------

* The clock network power of the builds at density 0.68 and 0.72 is the
  estimate only; neither build was signed off.
* The clock stage's slice offsets still add an insertion delay written with an
  ideal edge at the slice's pin (review row R4-2); the slices are judged by
  ``make clock-levels`` instead.
* The resize threshold for small branch buffers rose with the tree from
  51.8 to 59.5 ps and was not capped (review row R4-3); it sized up no buffer.
* The cause of the leaf-output hold buffers at the global route stage (1,206
  on ``u_slice_2`` in the build at 0.68) was not found.
* The top's setup at SS fell from +69.0 to +25.4 ps. The worst path launches
  from a register 50 ps after the mean arrival and is captured 43 ps before
  it, on branches of the new tree.
* The hand-off flat comparison takes as its reference a flat session of the
  flow's netlists on sign-off's parasitics with the top's hand-off
  constraints, not ``make flat-timing``, which also derates the slices'
  SRAMs by a further 10%.
* A planned early clock at the top's input registers, which carry 2,252 hold
  buffers, was not tried.
