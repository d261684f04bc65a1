Release 1.0.1
=============

Release 1.0.1 is commit ``4f13fec``, whose design, flow and sign-off
configurations are those of ``1922f50``. It is release 1.0 (``b3e7b96``)
with its hand-off corrected: the top's M9 strap ends cut back to the die by a
metal-only ECO, hand-off constraints that source no file, timing views that
are nowhere optimistic, and the top's scan chains shifted in the order that
was signed off. No cell moved.

Two runs were made:

* The record run, in a working build that held the 1.0 layout and its ECO
  stage: ``signoff run signoff/wbd-1.0.1.toml --record``. Every check
  passed but ``levels``, which found no run of the slice in that build
  folder, so power counted each slice at zero. Power,
  IR and levels were run again with ``--only power,ir,levels --record``
  beside the slice's run of release 1.0, which renewed ``power_mw`` at
  254.4 mW. Commit ``1922f50`` holds the figures.
* The release run, from a clean clone of ``1922f50`` with an empty build
  folder and the lock beside it: ``make signoff SIGNOFF_FLAGS=--release``,
  then ``make handoff``, ``make test-check-outline``, ``make
  test-handoff-constraints``, ``make compare-views`` and ``make
  test-compare-views`` in the same clone. Two recipes failed there for
  faults of their own, and their targets were run again in the same clone
  at ``4f13fec``, which mends them.

The clean build gave the routed top and slice of release 1.0 byte for byte
(``6_final.def`` of the top ``a0e2db7381138358``, of the slice
``3bb976824ffb1b08``, the start of their SHA-256), and the ECO stage gave
the record run's database (``6_1_eco.def`` ``0634e68098e39aaa``).

Sign-off
--------

::

   SIGNOFF PASS wbd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wbd-1.0.1: 31 passed; not applicable: antenna, rebuilt, faults
   PASS  frozen       23 of 23 items passed, 417 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   port_skew/func/SS/clk: pass 0.028573 ns (at most 0.05), u_status.g_slot[0].value[11]$_DFF_P_/CLK at 0.5007, mean 0.4722
   drop/VDD: pass 1.3339 % (at most 2), 9.34 mV at u_slice_0 (104.112, 35.855)
   drop/VSS: pass 1.2951 % (at most 2), 9.07 mV at u_slice_2 (520.776, 36.693)
   total 254.4 mW on the run test=workload, mode func, corner TT

``runs/signoff/`` holds both levels' report lines and the top's frozen,
goal, drop, skew and slack items. Every own check of ``make signoff``
passed but the two scan shift checks, which stopped before they ran because
the timer found no folder for its report in a clean build:

::

   /usr/bin/time: build/scan_sim/wbd_slice.time: No such file or directory
   make[1]: *** [scripts/sim.mk:40: scan-sim-slice] Error 125

Commit ``4f13fec`` makes the folder first, and both checks were run again in
the same clone at that commit (see Scan shift). The other own checks gave
release 1.0's figures exactly: the top's equivalence proof and its bad case,
flat timing (func setup +47.5 ps at SS, hold +6.7 ps at FF, worst slice port
+0.9 ps at ``u_slice_1`` leaf outputs), the clock across the levels (slices
within 14.7 ps, port registers within 17.5 ps), utilization (52.1% and
57.4%), the SLVT share (0%), the four-state check and the summed drop
(1.821% VDD, 1.858% VSS), each with its bad case.

Strap ends
----------

The top's M9 straps, 1.5 um wide every 2.5 um, ran from 9 nm below the die to
9 nm above it, as the grid script of 1.0 drew them. ``flow/wbd/eco.tcl`` reads the final stage,
shortens every supply wire that reaches past the die where its width stays
and no via at the cut end reaches out, shortens the supply pins alike, and
saves ``6_1_eco``. It moved no cell and touched no signal wire, so the final
stage's netlist and SPEF stay valid for it.

::

   Supply wires cut back to the die: 333
   Supply pins cut back to the die: 2
   Left outside the die, held by a via or its width: VSS M5, 85 shapes
   Left outside the die, held by a via or its width: VSS M2, 1 shapes
   Left outside the die, held by a via or its width: VSS M1, 1 shapes
   Left outside the die, held by a via or its width: VSS via, 256 shapes
   Left outside the die, held by a via or its width: VSS M3, 85 shapes
   Left outside the die, held by a via or its width: VSS M4, 76 shapes

.. list-table::
   :header-rows: 1

   * - shape
     - release 1.0
     - release 1.0.1
   * - M9 straps (333)
     - y from -0.009 to 173.619 um
     - y from 0 to 173.610 um
   * - LEF M9 pins
     - 333 reach 9 nm past the outline
     - all inside
   * - LEF M1 and M2 pins of VSS
     - 2 and 2 reach 9 nm below
     - unchanged
   * - LEF obstruction, every layer
     - y from -0.023 to 173.619 um
     - y from -0.023 to 173.610 um
   * - GDS extent of ``wbd``
     - (0, -0.023) to (833.814, 173.619)
     - (0, -0.023) to (833.814, 173.610)
   * - slice LEF and GDS
     - inside the outline
     - unchanged

What stays outside lies on the bottom row. The top's rows start on the
die's south edge, so the lowest row's VSS rail (M1 and M2, 18 nm wide and
centred on the edge), its V1 cuts, the 85 via stacks from that rail to M5,
and the layouts of the cells in the row (gate, gate cut, local
interconnect, V0 and M1) reach 5 to 23 nm below the die. Cutting the rail
would halve its width, and the stacks are that row's only supply. Only a
floorplan whose rows start inside the die removes them, so ``make
check-outline`` fails on the top and the item is on the pending list
(``outline_bottom_row``). The slice's core starts 1.08 um inside its outline
and passes.

``make check-outline``, which ``make handoff`` runs, in the release run
(the 13 obstruction lines of the top, one a layer, are left out here):

::

   Every shape of wbd_slice lies inside its outline
   OUTLINE MISSED: wbd LEF obstruction shapes on M9: 1 reach up to 23 nm past the outline, such as obstruction (0.0, -0.023, 833.814, 173.61)
   OUTLINE MISSED: wbd LEF pin shapes on M1: 2 reach up to 9 nm past the outline, such as pin VSS (833.796, -0.009, 833.814, 0.009)
   OUTLINE MISSED: wbd LEF pin shapes on M2: 2 reach up to 9 nm past the outline, such as pin VSS (833.796, -0.009, 833.814, 0.009)
   GDS build/handoff/wbd/wbd.gds: wbd spans (0,-0.023;833.814,173.61), die (0,0;833.814,173.61)
   OUTLINE MISSED: wbd GDS layer 19/0: 4019 shapes reach up to 9 nm past the die, in BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R, FILLER_ASAP7_75t_R and others
   OUTLINE MISSED: wbd GDS layer 10/0: 4011 shapes reach up to 22 nm past the die, in BUFx2_ASAP7_75t_R, BUFx4_ASAP7_75t_R, FILLER_ASAP7_75t_R and others
   OUTLINE MISSED: wbd GDS layer 21/0: 23161 shapes reach up to 9 nm past the die, in VIA_via1_2_833814_18_1_23161_36_36
   OUTLINE MISSED: wbd GDS layer 50/0: 170 shapes reach up to 23 nm past the die, in VIA_VIA45, VIA_VIA45_1_2_58_58, wbd

No M9 shape is listed any more. So ``make handoff`` ends with an error, as
it must while the item is open. Its other steps passed, and the bad case of
the check (``make test-check-outline``, one slice pin moved 0.5 um across
the west edge) is described under Scan shift with the other targets run
again.

The configuration ``signoff/wbd-1.0.1.toml`` judges the ECO stage. Its
``[frozen]`` table starts from the final stage of 1.0 and keeps the netlist,
clock tree, placement, base layers, pins, pin order and outline, and every
layer from M1 to M8 with its vias. M9 is left out of ``layers`` because the
sign-off command compares the layers that are listed there and the ECO
changes M9. Its goals allow no cell added, removed, resized or moved and no
net rerouted but the two supplies.

::

   frozen netlist: pass 0 changes
   frozen clock_tree: pass 0 changes
   frozen placement: pass 0 changes
   frozen base_layers: pass 0 changes
   frozen pins: pass 0 changes
   frozen layer/M1 to layer/V8: pass 0 changes each
   goals cells_added, cells_removed, cells_resized, cells_moved: pass 0 (at most 0)
   goals nets_rerouted: pass 2 (at most 2)

Figures that moved
------------------

Every recorded figure of the top equals release 1.0's. Between the two
release runs only these items of the top's report changed:

.. list-table::
   :header-rows: 1

   * - item
     - release 1.0
     - release 1.0.1
   * - ``ir`` drop/VDD
     - 1.334 %, 9.338 mV
     - 1.3339 %, 9.337 mV
   * - ``ir`` drop/VSS
     - 1.309 %, 9.16 mV
     - 1.2951 %, 9.07 mV
   * - markers of the kit's stock deck (listed, not judged)
     - 430,191
     - 430,331
   * - ``frozen`` and the ECO's goals
     - not applicable
     - 23 and 5 items passed

Only the ECO differs between the two runs' inputs, so it moved the VSS drop
by 0.09 mV, whose worst point stays at ``u_slice_2``'s supply pins. The 140 further stock markers are all of rule
``V7.M8.AUX.2``, on layers that the frozen check found unchanged; their
cause was not traced. The grid and routing checks passed with the same
items as in 1.0, and every timing, power and size figure is unchanged.

Views and constraints
---------------------

The top's SS view was 7.85 ps optimistic at a falling ``desc_valid``. The
model writer follows no arc from one output of a cell to another, and the
latest routed path passes a full adder from ``A`` to ``CON`` to ``SN``. Each
view session now times every port with and without those arcs and raises
the model's tables by the difference and by one 0.01 ps rounding step
(``scripts/pad_view.py``). The top's layout stages read the slice's models
as written, byte for byte those of 1.0, so the top was not rebuilt.

``make compare-views`` in the release run, every corner and mode of both
levels:

::

   Summary: wbd_slice  SS  func   worst optimism  0.00 ps, worst pessimism  0.82 ps (leaf3_data[16] setup fall)
   Summary: wbd        SS  func   worst optimism  0.00 ps, worst pessimism  1.25 ps (desc_ready setup fall)
   Summary: wbd        TT  func   worst optimism  0.00 ps, worst pessimism  0.92 ps (stat_valid setup fall)
   Summary: wbd        FF  func   worst optimism  0.00 ps, worst pessimism  0.70 ps (stat_valid setup fall)
   Summary: wbd_slice  FF  shift  worst optimism  0.00 ps, worst pessimism  0.38 ps (scan_out[0] setup fall)

.. list-table:: Worst optimism of each view, in ps
   :header-rows: 1

   * - level
     - SS
     - TT
     - FF
   * - ``wbd``, release 1.0
     - 7.85
     - 5.06
     - 3.29
   * - ``wbd``, release 1.0.1
     - 0
     - 0
     - 0
   * - ``wbd_slice``, release 1.0
     - 0.01
     - 0.01
     - 0.01
   * - ``wbd_slice``, release 1.0.1
     - 0
     - 0
     - 0

Shift mode gave the functional figures at every corner. ``make
test-compare-views`` failed, as it must, on its three bad views: the top's
view written with the driving cell, the FF model as written (3.29 ps
optimistic at ``desc_valid``) and a view made 6 ps pessimistic at one
check.

The hand-off constraints name the register that the sign-off helper takes as
the mean arrival, one file for each mode and corner, since the helper picks
another register at SS, TT and FF and in each mode.

::

   comparison                  worst setup (ps)       worst hold (ps)  ports port (ps)  largest at
   wbd_slice func SS         63.326 /    63.326    11.339 /    11.339   1486    +0.000  -
   wbd_slice func FF        167.152 /   167.152    -0.295 /    -0.295   1486    +0.000  -
   wbd func SS               48.464 /    48.464    27.305 /    27.305   5049    +0.000  -
   wbd func FF              308.643 /   308.643    11.114 /    11.114   5049    +0.000  -
   wbd shift FF            2712.973 /  2712.973    12.020 /    12.020   5049    +0.000  -
   Every comparison matches within 0.5 ps

All twelve comparisons (both levels, both modes, SS, TT and FF) matched to
0.000 ps at every port. ``make test-handoff-constraints`` moved the
``mirror`` output's maximum delay by 1 ps in a copy and the comparison
failed on it:

::

   DIFFERS: wbd_slice func SS bad: mirror setup: project 148.273666, hand-off 147.273697

These sessions read the layout's own SPEF, so their slack is not sign-off's.
The slice's hold at FF reads -0.295 ps there, where sign-off, which extracts
the layout again, gives +0.3 ps.

Scan shift
----------

``make scan-sim-top`` now shifts every chain of the top's released netlist
with the routed slice netlist under each slice. The run record *Scan shift
through the routed top* gives the chains, the time and memory and the bad
case.

In the release clone at ``4f13fec`` (``make scan-sim-slice scan-sim-top``,
then ``make test-check-outline``):

::

   SCAN CHECK PASS: every chain of wbd_slice shifts as its netlist says
   SCAN FAULT: wbd_slice chain 3 stops at net u_aligner._00442_ after 408 flip-flops, short of scan_out[3]
   wbd chain 7: 3859 flip-flops, 3859 inversions (u_slice_0, u_slice_1, u_slice_2, u_slice_3, then 595 own flip-flops, 166 buffers, 0 inverters)
   SCAN CHECK PASS: every chain of wbd shifts as its netlist says
     wbd: Elapsed (wall clock) time (h:mm:ss or m:ss): 0:43.46
     wbd: Maximum resident set size (kbytes): 1491012
   SCAN FAULT: wbd chain 5 stops at net _01686_ after 3561 flip-flops, short of scan_out[5]
   ERROR: tb/scan_shift_tb.sv:83: chain 5: 1949 bits differ from the pattern, the first in cycle 299
   OUTLINE MISSED: wbd_slice LEF pin shapes on M5: 1 reach up to 500 nm past the outline, such as pin clk (-0.5, 1.0, 0.1, 1.2)
   The outline check caught the pin outside the slice

The top's shift ran on its released netlist (``6_1_eco.v``, which equals the
final stage's) and took 43 s and 1.5 GB; the cut copy took 75 s. In the
release run at ``1922f50`` the bad case of the outline check had failed for
another reason: its pattern also matched a ``DIRECTION`` line, which it broke
instead of moving a pin, and the check rightly passed that copy. Commit
``ab4327e`` takes the first ``RECT`` statement.

Not checked
-----------

The views are compared against the layout's own extraction, and sign-off
extracts again with its own tool, which moves the slice's FF hold from
+0.3 to -0.30 ps under the hand-off SPEF. No separate shift-mode view is
written.
