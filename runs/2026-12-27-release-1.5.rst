Release 1.5: a tile's unused words
==================================

Release 1.4.1 repaired the empty cycles between short tiles, but a tile
whose words go on past its last record still held the next tile back by
about one cycle for every unused word. Release 1.5 changes the slice's RTL so
that a tile's unused words cost the next tile no cycle, adds the cases to the
testbench, and lays both levels out again once, with three changes to the
slice's global route stage that the new netlist needed.

Figures named *record* come from the record run, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of ``767075c`` with an empty
build folder, six threads for the layout and eight jobs for the sign-off
runs, and from the runs named below in the same clone. Figures named *dev*
come from development builds, named with their commit. Simulator figures
named *poppy* come from the simulator run on the RTL with ``+test=extract``;
sign-off's bench runs the same testbench in Verilator.

Cause
-----

The slice's FIFO issues one word a cycle, and every word of a tile, used or
not, entered the aligner's ring of four words. After the tile's last vector
the aligner dropped the unused words from the ring, at most two a cycle and
only those that the ring held, while the ring refilled at one word a cycle.
The next tile's first word reached the window only after every unused word
had been read out of the FIFO.

RTL change
----------

``810f674`` (``rtl/slice/wbd_aligner.v``, ``wbd_fifo.v``, ``wbd_slice.v``).
No record is longer than 33 bytes, so with k vectors left and the head at
byte b, the tile's records end within the word after the head for k = 1, and
for k = 2 within the one after that, or within the fourth word of the ring
when b is 31. Once the ring holds those words, the aligner *trims* the tile:

* it keeps those words, marks the last of them as the tile's end, and drops
  the tile's later words that it holds,
* if the input side is still on the tile and the FIFO holds all of the
  tile's unissued words, the FIFO skips them by its read address and returns
  their credits one a cycle after the issued ones (``skip``),
* the next tile's first word is issued in the same cycle.

Only registers decide a trim, so no decode path reaches the FIFO's macros.
A tile end may jump over up to four words of the ring. With four words kept
the record at the head must leave in the same cycle, so at byte 31 the trim
waits until the window is ready and holds a second word. A tile whose last
records take a word a cycle leaves the ring no word ahead of them, and is
trimmed only at its last vector; the next tile's first record then starts a
cycle late, which the interface specification's Records section states.

Testbench
---------

The ``extract`` run gained three cases (``810f674``, ``0485f05``):

.. list-table:: Empty cycles over the counted boundaries, poppy, seed 1
   :header-rows: 1

   * - records a tile, unused words
     - release 1.4.1's RTL, two streams
     - release 1.5
   * - 4, 1
     - 16 over 40, 28 over 40
     - 0, 0
   * - 8, 2
     - 60, 48 over 44
     - 0, 0
   * - 12, 3
     - 88, 112 over 44
     - 0, 0
   * - 24, 4
     - 132, 136 over 44
     - 0, 0
   * - 48, 8
     - 320, 328 over 44
     - 0, 0
   * - 64, 16
     - 664, 664 over 44
     - 0, 0
   * - 3 one-word records, 3 unused, worst boundary
     - 3
     - 1
   * - 4 one-word records, 5 unused, worst boundary
     - 5
     - 1

The sustained run with unused words (tiles of 33 to 36 vectors and 2 unused
words, of 24 to 27 vectors and 3) gave 122.95 and 116.58 weights a cycle on
release 1.4.1's RTL, and 127.42 at the lower of the two on release 1.5
(record, Verilator, ``FIGURE weights_per_cycle_unused_words``).

The first mutant run of the new RTL left a survivor in the trim bound of a
tile's last vector (``vectors_left != 16'd2`` stuck at 0), which only costs
cycles where a tile can be trimmed no earlier than its last vector. The
one-word-record case was added for it (``0485f05``): with that mutant it
shows 3 and 5 empty cycles at a boundary. The CI dry run of ``0485f05``
ended on one sign-off mutant run that could not start ("Text file busy",
while three other runs loaded the machine); the dry runs of ``e10c136`` and
``767075c`` passed in 10 minutes each.

Slice layout
------------

On release 1.4.1's flow the new slice read (dev, ``810f674``) +45.5 ps of
setup at SS against the release target of 63.4 ps: ``scan_in[7]`` to
``u_cmd.in_beat[26]/SI`` kept 26.0 ps of hold at FF with four delay cells,
one past the repair's margin and guard, three from the clock stage on the
placement's estimates. The layout's own global routes read the same hold
(26.1 ps). Development builds of the slice's global route stage, each judged
by sign-off's ``slack`` check:

.. list-table::
   :header-rows: 1

   * - build
     - change
     - setup SS
     - hold FF
   * - a
     - release 1.4.1's flow
     - +45.5 ps (``scan_in[7]``)
     - +3.7 ps
   * - b
     - delay cells of slow input ports taken out down to 6 ps past the
       guard, hold repaired again to 8 ps
     - +44.4 ps
     - +2.85 ps (delivery tree)
   * - c
     - hold repaired to 10 ps, the second hold repair to 6 ps
     - +56.4 ps (``scan_in[2]``, its two-fold input buffer alone on a long
       wire)
     - +3.8 ps
   * - d
     - as c, a cell put back where the port's setup gains under 2 ps
     - +56.5 ps
     - +3.8 ps
   * - e
     - as d, then a second setup repair of the whole slice
     - +66.5 ps (aligner input side)
     - +3.5 ps
   * - f
     - as d, then a four-fold input buffer on slow ports in place of the
       second setup repair (``0588b2d``, the release)
     - +68.9 ps
     - +4.25 ps
   * - g
     - as f, and the leaf outputs' buffers of the faster threshold swapped
       for the slower one where their setup allowed
     - +72.1 ps
     - +4.6 ps

Build b showed that the detailed route takes up to 4.2 ps from the global
routes' hold, and sign-off 1 ps more, so the stage now repairs hold to
10 ps. Build g was not kept: it rested on a reading of the top's leaf hold
that proved wrong (below), and it moved the slice's earliest leaf output
5 ps earlier, not later.

A record attempt was started at ``0485f05`` on the flow of build e. Its
slice passed sign-off (28 checks), and it was stopped during the top's
sign-off, once its density build at 0.72 had shown 2,010 hold cells, 826 of
them on ``u_slice_2``'s and ``u_slice_3``'s leaf outputs, against release
1.3's limits of 2,000 and 100.

Top hold cells
--------------

In that density build the routed top's hold repair found 797 leaf outputs
under its 5 ps margin (worst -0.44 ps) and put a delay cell on each. The
cause was the top's tree, not the slice: at 0.72 the tree builder put the
top's registers' mean at 572.2 ps at SS, against 490.7 ps at 0.68 and
462.6 ps at 0.70, and left ``u_slice_2`` and ``u_slice_3`` 9.8 and 6.5 ps
before the top's mean at FF (the layout's own extraction), where a leaf
output held by 0.6 ps without its cell. The slice trim only delays a slice,
in whole buffers that add some 17 ps at FF and 35 ps at SS, so it could not
bring either nearer. The slice of build e also put its leaf outputs 3.7 ps earlier against its
mean at FF than release 1.4.1's slice (its views' clock-to-output arcs less
its insertion delay), with 1,075 of its 1,156 leaf output buffers at the
faster threshold against 547, which build g tried to undo. On the release's
slice (build f) the three builds of the top put no cell on a leaf output
(``runs/hold_buffers/``), and the record build's slices lie 3.1 to 24.8 ps
after the top's mean at FF on sign-off's parasitics. A bidirectional slice trim, which
feeds a late slice from higher in the tree, was written and not used.

Scan enable to the slices
-------------------------

A second record run, of ``e10c136`` (the release's slice flow), gave
``SIGNOFF PASS`` for the slice (28 checks) and the top (29), and every
release target but one was met, release 1.3's mean clock arrival among them
(428.5 ps at SS from an ideal edge, against 481.8 ps). Flat timing failed::

  TARGET MISSED: u_slice_3 scan_en in shift at SS, margin -113.5 ps

The layout times ``scan_en`` over five cycles, while each slice's shift
budget (2640 ps) leaves the top 640 ps after the die's 2000 ps. The tree
that the place stage's slew and load repair built reached ``u_slice_3`` in
757.6 ps through ten buffers of 80 to 95 ps each, and ``u_slice_0`` in
636.8 ps (margin 4.1 ps). In release 1.4.1 the same flow had left 113.4 ps
at the worst slice. The clock and routing stages now give each slice's
``scan_en`` pin a maximum delay from the die's pin, without clock latency,
that aims at 560 ps (``1abfcb1``, proc ``bound_slice_scan_enable``): the
port's input delay, the aim, and the setup uncertainty with the slice's own
setup time at the pin, measured under a first bound of 2000 ps. The
development build reached the pins in 283 to 377 ps on the layout's
extraction. That run ended with ``make signoff`` exiting 2 on this miss; its
figures are kept here and in ``runs/runs.csv``.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``767075c``
(the flow of ``1abfcb1`` and the hold cell sorts of its three builds)::

  SIGNOFF PASS wbd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wbd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

and ``make signoff`` exited 0. The layouts equal the development builds of
``0588b2d`` and ``1abfcb1``: slice DEF ``68391e3ca0e87074``, top DEF
``304375bce93d37ce`` (first 16 digits of SHA-256).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4.1
     - release 1.5
   * - slice insertion delay, SS / TT / FF
     - 282.5 / 200.9 / 155.3 ps
     - 277.2 / 197.2 / 152.1 ps
   * - slice setup, SS / hold, FF
     - +64.1 / +4.2 ps
     - +68.9 / +4.3 ps
   * - slice cell area, power
     - 4,461.2 um2, 43.31 mW
     - 4,454.1 um2, 43.30 mW
   * - slice cells after synthesis
     - 20,343
     - 20,549
   * - slice IR drop, VDD / VSS
     - 0.51 / 0.61%
     - 0.51 / 0.52%
   * - top setup, SS / hold, FF
     - +105.4 / +1.1 ps
     - +103.4 / +4.4 ps
   * - top cell area, power
     - 3,960.2 um2, 253.1 mW
     - 3,906.0 um2, 252.9 mW
   * - top clock network, port skew at SS
     - 1.689 mW, 38.0 ps
     - 1.831 mW, 29.4 ps
   * - top registers' mean from an ideal edge, SS / TT / FF
     - 487.6 / 345.1 / 265.2 ps
     - 429.1 / 306.6 / 237.4 ps
   * - slices after the top's mean, SS / FF
     - +7.8 to +16.6 / +10.9 to +24.9 ps
     - -3.2 to +22.1 / +3.1 to +24.8 ps
   * - flat timing, func setup SS / hold FF
     - +76.9 / +1.1 ps
     - +92.4 / +4.3 ps
   * - worst slice port, setup margin / hold side
     - 92.7 / 6.8 ps
     - 86.3 / 9.4 ps
   * - ``scan_en`` in shift at SS, worst margin
     - 113.4 ps (``u_slice_3``)
     - 236.8 ps (``u_slice_0``)
   * - hold cells, three builds
     - 1,156, 1,214, 967
     - 967, 1,069, 990
   * - summed IR drop, VDD / VSS
     - 1.85 / 1.90%
     - 1.84 / 1.81%

The worst slice port setup margin lies at ``u_slice_0`` ``scan_in[4]`` in
``func`` at SS, and the worst hold side at ``u_slice_1`` ``fetch_data`` at
FF. The slice's setup at SS binds at ``scan_in[1]``, its hold at FF between
two registers of the delivery tree. The top's hold at FF lies at
``u_store.write_word[198]`` to bank 1's write data, its setup at SS at a
fetch engine's clock gate. The three builds of the top are the record
layout and ``1abfcb1`` at placement densities of 0.68 and 0.72
(``runs/hold_buffers/``); none puts a hold cell on a leaf output, and they
carry 824, 717 and 868 at die inputs. Flat timing's worst path at SS runs
inside each slice's aligner, from ``head_word`` to ``in_left`` (+92.4 ps).

Project checks
--------------

In the same ``make signoff`` the top's equivalence proof, flat timing with
every slice port inside the budget set in both modes at SS and FF,
``make clock-levels`` at SS and FF in both modes (every slice within 30 ps
of the top's mean, port registers within 19.8 ps), utilization (52.4% at the
floorplan, 57.4% routed), the SLVT share (0% at both levels), the scan shift
of every chain at both levels, the four-state reset check, the summed IR
drop, ``make release-targets`` and every bad case passed. Every release
target was met: the slice's setup (68.9 ps against 63.4 ps), hold (4.3 ps
against 3 ps), cell area (4,454.1 against 4,487.8 um2) and power (43.30
against 43.68 mW), the top's setup (103.4 ps against 60 ps), flat setup
(92.4 ps against 55 ps), the top's registers' spread (41.8 ps at SS,
24.4 ps at FF, against 60 ps), their mean at SS from an ideal edge (429.1 ps
against 481.8 ps), clock network (1.831 against 1.882 mW), the hold cells of
the three builds (1,069 at most, none on leaf outputs), cell area and power.

The mean arrival target, which three attempts of release 1.4.1 had missed,
is met by this layout's tree: the builder reached the slice pins about
190 ps after the die's clock pin at SS, as before, but the registers' mean
fell with it. The clock stage estimated 457.5 ps for the registers' mean
with the clock pin's latency, and the other two builds 460.6 and 473.1 ps;
the target's figure is taken from an ideal edge on sign-off's parasitics.
The result still moves by tens of picoseconds between placements, as the
stopped density build at 0.72 (572.2 ps) showed.

Coverage stays over the bars, with three lines and one branch of the slice
never reached: the aligner's jump over four words at a tile's end
(``wbd_aligner.v`` lines 329 to 331). The slice's mutants are caught 30 of
30 and 19 of 20 in control, the survivor being ``prefix_valid``'s reset
(pending list); the top's 30 of 30 and 20 of 20.

Hand-off and views
------------------

In the record run's clone, ``make -j2 handoff`` passed in 13 minutes: the
hand-off constraints give the project's slack at every port at both levels,
SS, TT and FF, in both modes (every comparison +0.000 ps), the hand-off
folder timed alone matches sign-off at both levels and flat (every row
+0.000 ps), and every LEF and GDS shape lies inside its level's outline. The
slice's hold at FF on the hand-off files is +4.3 ps, as in sign-off. ``make
compare-views`` found no view optimistic at any level, corner or mode, with
a worst pessimism of 1.31 ps (top, SS, ``stat_ready`` hold). The top's mean
clock arrival from an ideal edge is 429.1, 306.6 and 237.4 ps at SS, TT and
FF.

Not run for this release: a separate ``--release`` run, the hold breakdown
of ``make hold-timing-top``, and the clock network estimates of the density
builds.

The work trees of the development builds and of the density builds are not
kept. The ``trim_input_hold`` step with its floor, the input buffer step and
the scan enable bound are in the flow; the second setup repair of build e,
the output buffer swap of build g and the bidirectional slice trim are
described here only.
