Release 1.4.1: the slice's clock tree and the top's clock latency
=================================================================

Release 1.4 met every sign-off check at both levels but missed two of the
project's own clock targets: ``make clock-levels`` put ``u_slice_3`` +41.9 ps
after the top's mean at FF (+36.8 ps at SS, ``u_slice_2`` +36.4 ps), against
30 ps, and ``make release-targets`` put the top's registers' mean at SS from
an ideal edge at 484.9 ps, against release 1.3's target of at most 481.8 ps.
Release 1.4.1 keeps release 1.4's RTL, limits, budgets, outline and die and
lays both levels out again with three flow changes: the slice's clock tree
is built in sink clusters of up to 40, the slice's global route repairs the
input ports' hold 6 ps past its margin, and the top's clock tree aims at a
55 ps slew.

Figures named *record* come from the record run, ``make signoff
SIGNOFF_FLAGS=--record`` from a clean clone of ``f04b31d`` with an empty
build folder, six threads for the layout and eight jobs for the sign-off
runs, and from the runs named below in the same clone. Figures named *dev* come from development builds of the same flow
files, named with their commit. Clock stage figures are the stage's own
estimates at SS, with clock wires estimated on M5.

Cause
-----

The release 1.4 slice netlist has the same 39 clock gates as release 1.3's,
each with the same registers behind it; 522 registers hang on the ungated
tree against 489. Rebuilt from release 1.3's commit (``c1c7052``) in a
scratch build, release 1.3's slice put its registers' mean at 285.8 ps at
the clock stage, and release 1.4's at 328.2 ps. The tree builder gave the
new netlist 332 leaf buffers against 312 and a path depth of 7 to 9 against
6 to 7: between the root buffer and the clock gates' leaf buffers it drew two
branching levels where it had drawn one. The gates that drive 257 to 517
registers each (the aligner's slots, the decoder, the lane gating) are the
latest branches, so the extra level added about 40 ps to every register.
The top's tree reaches each slice's clock pin early by the slice's
insertion delay, which the slice's views record.

Slice tree
----------

Trials of the clock stage's tree alone on release 1.4's slice placement
(``clock_tree_synthesis`` and the SRAM clock balancing, then the mean at SS
and FF):

.. list-table::
   :header-rows: 1

   * - tree
     - leaf buffers
     - mean, SS / FF
     - note
   * - as release 1.4
     - 332
     - 328.0 / 182.4 ps
     - two branching levels above the gates
   * - clusters of up to 40
     - 302
     - 306.0 / 166.5 ps
     - one branching level; register slew 43.6 ps as before
   * - clusters of up to 36, 48, 64
     - 241, 296, 278
     - 338.2, 325.7, 303.3 ps at SS
     - at 64 the registers' clock slews at 62 ps
   * - clusters of 40 with a 60 ps slew aim, or 100 um between buffers
     - 224, 302
     - 301.2, 319.9 ps at SS
     - the slew aim left 25.1 ps of skew
   * - BUFx16f and BUFx24 added to the tree's cells
     - 253
     - 320.1 ps at SS
     -
   * - gates copied where the proof allows
     - 332
     - 328.0 ps at SS
     - no gate was copied
   * - every gate ICGx2, or ICGx4, with clusters of 40
     - 298, 219
     - 351.0, 288.0 ps at SS
     - see the second attempt below

The builder's result does not move smoothly with the cluster size, so the
size was taken where the branching level is gone, not as a best of the list.
The flow builds the slice's tree in clusters of up to 40 (``78ebe2e``). The
slice's insertion delay in its views fell from 304.3 to 282.5 ps at SS,
200.9 ps at TT and 155.3 ps at FF (dev).

Input ports' hold
-----------------

On that tree the slice's sign-off timing read ``scan_in[3]`` to
``u_aligner.slot_3[52]/SI`` at -0.8 ps of hold at FF (dev, setup +78.0 ps).
Sign-off times each corner alone and counts the port delays from the
register nearest that corner's mean arrival. The layout's sessions load SS
and FF together, and take the register nearest the mean over both. On this
layout sign-off's register at FF was reached 4.8 ps earlier than the
layout's, and the router's own extraction read the path at +3.0 ps with the
layout's register. The global route stage now repairs the input ports' hold
with their minimum delays lowered by 6 ps, and reads the constraints again
afterwards. The slice's sign-off timing then read +64.1 ps of setup at SS and
+4.2 ps of hold at FF (dev), with cell area 4,461.2 um2 and 43.31 mW.

Two further attempts at the slice's tree
----------------------------------------

The top's registers' mean stayed at 485.7 ps on the slice of ``78ebe2e``
(below), so the slice's insertion delay was attacked twice more, with the
clock gates at four-fold drive, which in the trial above took the mean to
288.0 ps at SS at the clock stage. Neither was kept:

* Gates resized before the tree, hold repaired at the clock stage and at
  global route as before: setup +47.2 ps at SS at ``scan_in[7]`` to
  ``u_cmd.in_beat[16]/SI``, against the release target of 63.4 ps. Five
  hold buffers stood on that path, four from the clock stage, and the
  router's extraction read its hold at +29.5 ps at FF: the placement's
  estimates put the capture register, on the ungated tree, too early
  against the reference register.
* The same with hold repaired at global route only: setup +70.0 ps, hold
  +0.6 ps at FF on ``g_port[1].data[200]`` to ``g_port[1].tree_data[192]/SI``,
  against the target of 3 ps. With only the input ports' hold left to the
  global route: setup +51.7 ps, again five buffers on ``scan_in[7]``, now
  all from the global route.

Each layout of the scan inputs' paths sits between the 680 ps setup budget
and the hold repair, and the estimates of the gated and ungated trees
against each other decide how many buffers each gets.

Top clock latency
-----------------

On the slice of ``78ebe2e`` the top was laid out again (dev): sign-off
timing +96.2 ps setup and +2.6 ps hold at FF, every slice within 19.8 ps of
the top's mean at SS and 17.1 ps at FF in ``make clock-levels``, but the
top's registers' mean at SS from an ideal edge was 485.7 ps in its timing
view. The top's tree is balanced to the slices, so its registers follow the
slice pins' arrival plus the slices' insertion delay, less the builder's own
offset. On the same placement the clock stage put the mean at 482.8, 481.2,
472.6 and 464.9 ps at SS for slew aims of 45, 50, 55 and 60 ps, the
registers' clock slewing at up to 44.1, 47.6, 45.3 and 58.6 ps. The tree now
aims at 55 ps (``f04b31d``).

The record attempt of ``78ebe2e``
---------------------------------

A record run of ``78ebe2e`` (clusters of 40 and the input guard, the top's
tree still at 50 ps) was started first, with ten sign-off jobs. Its slice
passed sign-off (28 checks) with the development build's figures, but the
top's sign-off failed its ``clocks`` check::

  fail port_skew/func/SS/clk: 0.051515 ns (at most 0.05), u_fill.back_valid$_SDFF_PP0_/CLK at 0.5495, mean 0.498; 16 of 665 port registers over

The run was stopped there, before its project checks, and its figures are
kept only here and in ``runs/runs.csv``.

Record run
----------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of ``f04b31d``::

  SIGNOFF PASS wbd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS wbd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The slice's layout equals the development build of ``78ebe2e``: slice DEF
``86264321035faea9``, top DEF ``9209fa19f8c3c0f9`` (first 16 digits of
SHA-256).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4
     - release 1.4.1
   * - slice insertion delay, SS / TT / FF
     - 304.3 / 219.8 / 171.4 ps
     - 282.5 / 200.9 / 155.3 ps
   * - slice setup, SS / hold, FF
     - +70.4 / +3.6 ps
     - +64.1 / +4.2 ps
   * - slice cell area, power
     - 4,457.2 um2, 43.47 mW
     - 4,461.2 um2, 43.31 mW
   * - slice IR drop, VDD / VSS
     - 0.41 / 0.39%
     - 0.51 / 0.61%
   * - top setup, SS / hold, FF
     - +94.5 / +1.5 ps
     - +105.4 / +1.1 ps
   * - top cell area, power
     - 4,030.5 um2, 253.9 mW
     - 3,960.2 um2, 253.1 mW
   * - top clock network, port skew at SS
     - 1.767 mW, 28.6 ps
     - 1.689 mW, 38.0 ps
   * - top registers' mean at SS from an ideal edge
     - 484.9 ps
     - 487.6 ps
   * - slices after the top's mean, SS / FF
     - +10.0 to +36.8 / +16.4 to +41.9 ps
     - +7.8 to +16.6 / +10.9 to +24.9 ps
   * - flat timing, func setup SS / hold FF
     - +86.7 / +1.5 ps
     - +76.9 / +1.1 ps
   * - worst slice port, setup margin / hold side
     - 105.1 / 3.1 ps
     - 92.7 / 6.8 ps
   * - ``scan_en`` in shift at SS, worst margin
     - 156.6 ps (``u_slice_0``)
     - 113.4 ps (``u_slice_3``)
   * - hold cells, three builds
     - 1,027, 1,270, 1,099
     - 1,156, 1,214, 967
   * - summed IR drop, VDD / VSS
     - 1.75 / 1.68%
     - 1.85 / 1.90%

The worst slice port setup margin lies at ``u_slice_0`` ``scan_in[3]`` in
``func`` at SS, and the worst hold side at ``u_slice_2`` ``fetch_data`` at
FF. The slice's hold at FF lies at ``u_fifo.in_data[73]``, its setup at SS at
``scan_in[5]``. The top's hold at FF lies at ``desc_data[12]`` to
``u_desc.length[2]``. The three builds of the top are the record layout and
the same commit at placement densities of 0.68 and 0.72
(``runs/hold_buffers/``); the build at 0.68 puts 88 hold cells on
``u_slice_3``'s leaf outputs, under the limit of 100.

Project checks
--------------

In the same ``make signoff`` the top's equivalence proof, flat timing,
``make clock-levels`` at SS and FF in both modes, utilization (52.2% at the
floorplan, 57.5% routed), the SLVT share (0% at both levels), the scan shift
of every chain at both levels, the four-state reset check, the summed IR drop
and every bad case passed. ``make release-targets`` missed one target, and
``make signoff`` exited 2::

  TARGET MISSED: mean clock arrival 487.6 ps at SS after 481.8 ps

Every other release target was met: the slice's setup (64.1 ps against
63.4 ps), hold (4.2 ps against 3 ps), cell area (4,461.2 against
4,487.8 um2) and power (43.31 against 43.68 mW), the top's setup (105.4 ps
against 60 ps), flat setup (76.9 ps against 55 ps), the top's registers'
spread (49.3 ps at SS, 23.7 ps at FF, against 60 ps), clock network
(1.689 mW against 1.882 mW), cell area and power. In that run the check
still read the density builds' sorts of release 1.4. Run again in the clone
with this release's sorts (1,214 and 967 hold cells), it gave the same one
miss, with 1,214 hold cells in the worst build.

The mean arrival target has now been missed by three different attempts
(the slice's tree, the slice's clock gates, the top's slew aim) and stays on
the pending list at 487.6 ps, the figure of the signed-off layout; the
development build of ``78ebe2e`` read 485.7 ps but its top failed sign-off's
port skew. The top's tree is balanced to the slices, whose clock pins it
reaches about 190 to 200 ps after the die's clock pin at SS, and the
builder's result moves by tens of picoseconds between placements: the clock
stage estimated 472.6 ps for this layout, and its timing view reads
487.6 ps.

Hand-off and views
------------------

In the record run's clone, ``make -j2 handoff`` passed: the hand-off
constraints give the project's slack at every port at both levels, SS, TT and
FF, in both modes (every comparison +0.000 ps), the hand-off folder timed
alone matches sign-off at both levels and flat (every row +0.000 ps), the
three corners' SPEF files are equal at each level, the two netlists are
equal, and every LEF and GDS shape lies inside its level's outline. The
slice's hold at FF on the hand-off files is +4.2 ps, as in sign-off. ``make
compare-views`` found no view optimistic at any level, corner or mode, with a
worst pessimism of 1.09 ps (top, SS, ``stat_data[17]``). The top's mean clock
arrival from an ideal edge is 487.6, 345.1 and 265.2 ps at SS, TT and FF.

Not run for this release: a separate ``--release`` run, the hold breakdown
of ``make hold-timing-top``, and the clock network estimates of the density
builds.

The work trees of the trials are not kept. The flow of the clock gate
attempts differed from ``78ebe2e`` only in the slice's clock stage: every
``ICGx1`` swapped for ``ICGx4`` before the tree, and the hold repair there
removed, or kept with the input ports' minimum delays raised out of its
reach.
