Top level: first placement, clock tree and routing
==================================================

The top was floorplanned, placed, given its clock tree, routed and streamed
to GDS on the views of the routed slice partition (``make`` targets of the
top level in ``flow/wbd/wbd.mk``), then timed and checked by the sign-off
command's timing and layout groups alone (``--only timing`` and ``--only
layout``). The whole top-level sign-off run, with DRC, LVS and the levels
check, has not been made. Figures that rest on the typical-only SRAM views are
estimates.

.. image:: wbd.png
   :width: 100%

Floorplan
---------

The die is 830.79 x 173.61 um (4.79:1). From south to north: the leaf band
(5.40 um), the slices (62.10 um), the crossbar band (21.06 um) and the store
(84.00 um). The banks stand in two back-to-back R0/MY pairs around a 36 um
fill gap. Channels between the slices are 4.21 to 4.64 um.

A first trial of the store region with each pair's pins facing a channel
between its banks overflowed 3,835 global-route tracks against 1,171 for the
back-to-back pairs (1.1% against 0.3% of the die over capacity), on the same
netlist and flow, so the back-to-back pairs were kept (design review DR-12).

Results
-------

.. list-table::
   :header-rows: 1

   * - stage
     - setup slack at SS (ps)
     - hold slack at FF (ps)
     - note
   * - placement, ideal clocks
     - +18.9
     -
     - 4,753 scan flops, eight chains through the four slices
   * - global route, before the tree
     - -15.4
     -
     - two endpoints
   * - sign-off timing group, routed and extracted
     - +22.0
     - +6.6
     - skew 46 ps, clock latency 493 ps at SS, port skew 29 ps

Lines from the sign-off command's layout group::

    PASS  placement, macros, grid, routing (0 router violations), power
    FAIL  ir   drop/VDD 30.422 % (at most 2), 213 mV at output16499 (521.181, 0.27)
               drop/VSS 18.567 % (at most 2), 130 mV at output16332 (522.585, 0)
    power 314.2 mW, of which 301.0 mW in macros (the four slices at their own
    sign-off power and the four store banks)

The IR drop fails. Its worst points are the leaf port buffers in the 5.4 um
band along the south edge. The band's M1 and M2 rails are fed only from the
channels between the slices, because the M5 straps were kept off the leaf pin
spans, so the buffers' current runs along up to 200 um of thin rail. The
slices' own current is drawn at their supply pins (review case R2-4), which
is why the macro power includes them. The next grid must feed the band from
above, for example by short M3 and M4 stubs from the slices' straps between
the leaf pin columns.

Flat timing across the top and its four slices (``make flat-timing``, see
``runs/flat/summary.txt``) meets setup and hold in both modes at both corners:
+7.1 ps setup at SS and +6.7 ps hold at FF in ``func``.

What was not run: the top's DRC and LVS, the levels check, and the whole
top-level sign-off run.
