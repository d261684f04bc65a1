First slice sign-off and the FIFO supply straps
===============================================

The slice partition was built from its synthesized netlist to GDS and its
hand-off views at commit ``f6b21fb`` (``make handoff-slice``) and then signed
off in full (``make signoff-slice``). Every stage closed, and sign-off passed
everything but three checks: the static IR drop, the mutants and the run
record. This record covers the IR drop, which a change to the power grid
fixed. The mutants are a testbench matter, and the record check needs a
committed sign-off row.

.. image:: wbd_slice.png
   :width: 100%

The picture shows the routed slice after the fix, drawn from the final DEF
with ``scripts/picture.tcl`` and reduced to 1,200 pixels and 128 colours. The
four FIFO macros stand along the north edge, west of the lane-mask table.

First run
---------

Setup slack is at SS and hold slack is the worst over the stage's corners.
Stage areas are the flow's figure (cells, taps and macros), and the sign-off
area is cells and macros without taps.

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack (ps)
     - TNS (ps)
     - hold slack (ps)
     - overflow
     - DRC
     - area (um2)
   * - floorplan
     -
     -
     -
     -
     -
     - 6,337
   * - placement
     - +49.6
     - 0
     -
     -
     -
     - 6,595
   * - clock tree
     - +63.7
     - 0
     - +8.1
     -
     -
     - 6,866
   * - global route
     - +38.1
     - 0
     - +9.3
     - 0
     -
     - 6,912
   * - detailed route
     -
     -
     -
     -
     - 0
     - 6,912
   * - final, extracted
     - +68.8
     - 0
     - +8.3
     -
     - 0
     - 6,912
   * - sign-off
     - +83.5
     - 0
     - +8.0
     -
     - 0
     - 6,863

Overflow counts tracks beyond a layer's whole capacity. Against the router's
reduced capacity, five edges carried one track too many, and the detailed
route cleared them. The sign-off report failed on these items::

  ir       drop/VDD  1.6854 % (at most 1), 11.8 mV at u_fifo.u_ram_0 (98.248, 46.848)
  ir       drop/VSS  1.8004 % (at most 1), 12.6 mV at u_fifo.u_ram_3 (151.438, 46.848)
  mutants  all       80 % (at least 85), 24 of 30 caught
  record   run       runs/signoff.csv has no row for wbd_slice

Cause
-----

The worst drop on both nets lay inside the FIFO macros. A FIFO macro
(``fakeregfile_64x64``) is 8.36 um wide and takes 8.5 mW in the workload. Its
supply pins are 18 horizontal M4 bars a net, 96 nm wide and 8.17 um long. The
core's M5 straps stand 5.4 um apart, so only one strap of each net crossed each
FIFO macro, and the macro's current ran up to 7 um along the M4 bars to that
strap. M4 of that width has about 5 ohm/um. The lane-mask table, 33.25 um
wide, is crossed by six straps of each net, and its drop stayed within the
limit.

Fix
---

The power grid now gives the FIFO macros a grid of their own. M5 straps,
0.12 um wide, stand 1.08 um apart over each macro, eight of each net. Each
strap is joined by vias to all 18 M4 bars of its net and to the M6 straps that
cross the macro, and the core's M5 straps are left out over these macros. The
rest of the grid is unchanged. The slice was built again from the floorplan
with the same netlist and checked with the sign-off checks ``ir``, ``power``,
``grid``, ``routing``, ``placement``, ``macros``, ``slack``, ``clocks`` and
``electrical``, all of which passed.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - FIFO straps
   * - IR drop on VDD
     - 1.69% (11.8 mV, in ``u_fifo.u_ram_0``)
     - 0.68% (4.7 mV, top cell row)
   * - IR drop on VSS
     - 1.80% (12.6 mV, in ``u_fifo.u_ram_3``)
     - 0.63% (4.4 mV, top cell row)
   * - power (workload, TT)
     - 58.2 mW
     - 58.4 mW
   * - setup slack (func, SS)
     - +83.5 ps
     - +56.5 ps
   * - hold slack (func, FF)
     - +8.0 ps
     - +7.7 ps
   * - router markers
     - 0
     - 0
   * - signal wire length
     - 218,799 um
     - 219,963 um
   * - placed cells
     - 26,466
     - 27,464
   * - cell area
     - 4,371 um2
     - 4,471 um2
   * - clock insertion delay (SS, TT, FF)
     - 290.3, 206.8, 159.7 ps
     - 294.3, 211.6, 164.6 ps

The worst drop now lies in the top cell row, away from the macros. The new
straps take M5 tracks over the macros, so the placer, which weighs routing
demand, places the cells differently. The tightest spot of the global route
moved to over ``u_fifo.u_ram_0`` (104% of what the detailed router can fill,
against 103% over the same macro before), and seven edges carried one track
over the reduced capacity. The detailed route is again free of markers. Setup
slack fell by 27 ps on a path from the aligner to the decoder
(``u_aligner.rec_bytes[91]`` to ``u_back.u_decode.decode_run_sum[48]``), and
hold repair added 980 buffers. The rebuild ran the layout with six threads. A
rebuild with the old grid, also at six threads, reproduced every stage figure
of the first run, so these changes come from the grid alone. The stage
figures of the rebuild are in ``runs.csv``.

Whole sign-off of the fixed slice
---------------------------------

The whole sign-off then ran on the rebuilt slice. Of its 34 checks, 27 passed
and six had nothing to judge. Only the record check failed, because no
sign-off row has been recorded yet::

  record   run       runs/signoff.csv has no row for wbd_slice: run once with --record, and commit it

The mutants check passed with 28 of 30 caught (93.3%), and 18 of 20 in control
logic, on the testbench as it stood in the working tree, which had changed
since ``f6b21fb``. DRC found no violation beyond the kit's stock markers, on 36
of the die's 147 windows that the check draws.

Not checked
-----------

* IR drop and power are estimates, because the SRAMs have typical views only
  and their power is the Liberty figure plus the specification's read power.
  SRAM timing paths are estimates for the same reason.
* The top level has not been rebuilt on the new slice views. The slice's
  insertion delay grew by 4 to 5 ps at every corner, which the top's clock
  tree takes from the views.
* The static drop of the slice and the top together, whose shares are 1.0%
  and 2.0%, has not been analysed.
* The record check fails until a sign-off run writes its row with
  ``--record`` and the row is committed.
