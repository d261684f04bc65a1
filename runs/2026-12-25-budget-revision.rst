Budget revision, leaf band supply and the top's whole sign-off
==============================================================

The slice port budgets were revised once from the first flat timing run, the
slice was rebuilt with the revision (``make handoff-slice``, commit
``2928ab9``), and the top was rebuilt on its new views with a new power grid
under the slices (``e988b2a``). The top's first whole sign-off run on that
layout failed five checks, and two layout fixes and one testbench fix
followed (``baecd41``, ``9b3fa67``, ``5f09b90``). The figures below name the
run that made them. Slack and power figures that pass through the SRAM views
rest on typical-only models and are estimates.

.. image:: wbd.png
   :width: 100%

Budget revision
---------------

The first flat run (``runs/flat/first/``) put 15 slice port groups outside the
first budget set at SS, by up to 62.6 ps, although flat setup and hold were
met. The slice, timed alone on its routed database, had 117 to 153 ps of
slack on every one of those groups, so the boundary moved into the slice
(``doc/budgets.rst`` gives both sets and the reason).

.. list-table::
   :header-rows: 1

   * - ports
     - first budget (ps)
     - revised budget (ps)
     - worst margin, first run (ps)
     - worst margin, final layouts (ps)
   * - fetch, command, reset inputs
     - 580
     - 640
     - -35.1 (``rst_n``)
     - +63.8
   * - ``scan_in``
     - 580
     - 680
     - -62.1
     - +92.4
   * - ``scan_out``
     - 530
     - 560
     - -12.8
     - +5.4
   * - leaf outputs
     - 640
     - 720
     - -62.6
     - +56.6

The rebuilt slice closed at +24.5 ps setup at SS and +6.9 ps hold at FF in the
flow, and its whole sign-off with ``--record`` gives ``SIGNOFF PASS``: +36.6 ps
setup at SS, +6.2 ps hold at FF, 0.82% drop on VDD and 0.93% on VSS.

Leaf band supply
----------------

The first top layout fed the leaf band's rails only from the channels between
the slices, and the band dropped 30.4% on VDD and 18.6% on VSS. Thin M5 feeds
now stand between the leaf columns about every 10.8 um (152 in all), each
joining the rails to the M6 straps over the band. In the next whole sign-off
run the band dropped about 2 mV, and the worst drop moved to the north edge::

    OPEN  ir   drop/VDD 3.0664 % (at most 2), 21.5 mV at u_desc.start[5]$_DFF_P_ (401.949, 173.61)
               drop/VSS 4.9889 % (at most 2), 34.9 mV at hold27783 (401.679, 173.34)

The cells there sat in the three rows under the north pins, where the M5
straps stop about 0.4 um short of the pins, so the rails of those rows were
fed only from the ends of the fill pin span. The drop stepped from 5 mV to
35 mV within the last micron of the die. Those three rows are now cut.

Clock port skew
---------------

The same run failed the port skew at SS::

    FAIL  clocks  port_skew/func/SS/clk: 0.05954 ns (at most 0.05),
                  u_status.occupancy[3]$_SDFF_PP0_/CLK at 0.538, mean 0.4785; 16 of 668 port registers over

All 177 registers between 530 and 540 ps hung below one ``BUFx4`` that the
tree builder had placed on a branch with four loads (25 fF, 110 ps slew, 64 ps
of delay). Every ``BUFx4`` of the top's tree with more than one load is now a
``BUFx12f``; those with one load, which the builder uses as delays, stay.

Functional checks
-----------------

* gatesim: from an all-ones start the slice's front check in the expansion
  stage fired on the first clock edge, before any reset had acted. The check
  now waits for a first reset. The slice's netlist did not change.
* structure: 20 constant status bits and 7 unread descriptor and fill header
  bits, each reserved by the interface specification, are listed with their
  reasons.
* equiv and rtl: the stitched top segment ahead of ``u_slice_0`` makes that
  slice's 8 scan inputs differ from the RTL, and the command's list of
  inserted ports takes die ports only. These stay open with a reason that
  starts with 'tool:', and ``make equiv-top`` stands in: the routed top with
  that link undone is proved equal to the RTL with ``scan_en`` at 0.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - setup SS (ps)
     - hold FF (ps)
     - drop VDD / VSS
     - verdict
   * - top, first layout, timing and layout groups
     - +22.0
     - +6.6
     - 30.4% / 18.6%
     - IR failed
   * - top with band feeds, whole sign-off
     - pass
     - pass
     - 3.07% / 4.99%
     - FAIL: gatesim, equiv, rtl, structure, clocks, levels, record; ir open
   * - top with the north rows cut and the tree buffers, whole sign-off
     - +60.9
     - +8.3
     - 8.23% / 7.37%
     - FAIL on ir and record; 26 checks pass with DRC and LVS; equiv and rtl open (tool rows)
   * - flat timing, final layouts
     - +24.5
     - +6.9
     -
     - every slice port inside the revised budgets

Lines from the top run with ``--record`` on the final layout::

    PASS  slack        36 of 36 items passed
    PASS  clocks       port_skew/func/SS 0.026517 ns (at most 0.05), 0 of 668 port registers over
    PASS  lvs, drc     (drc: 210483 markers in 15 rules that stock blocks break too, not judged)
    FAIL  ir           drop/VDD 1.9017 % (at most 2), 13.3 mV at u_store.u_bank_2 (451.487, 130.464)
                       drop/VSS 1.5661 % (at most 2), 11 mV at u_store.u_bank_1 (382.367, 130.464)
                       nothing fails under the pending row wbd:ir:*: remove the row
    FAIL  levels       wbd_slice: no run of its own has judged this GDS

That drop was low for the wrong reason. The run had found no slice run that
had judged the slice's GDS (the slice's GDS had been rewritten with the same
layout while it ran), so it drew no slice power: 80.4 mW in all. ``make
signoff`` at ``4038d18`` ran the slice first, and the top's run then drew each
slice at its own 57.9 mW, 312.1 mW in all::

    FAIL  ir       drop/VDD 8.2287 % (at most 2), 57.6 mV at u_slice_0 (104.112, 34.377)
                   drop/VSS 7.3747 % (at most 2), 51.6 mV at u_slice_2 (520.776, 36.693)
    FAIL  record   power_mw: 312.11, recorded as 80.431
    SIGNOFF FAIL wbd (not signed off): 26 passed; failed: ir, record; open: equiv, rtl

This is the case of review row R2-4. The slices draw 4.6 W/mm2, and the drop
builds up in the M8 and M9 mesh, whose 1.6 um straps have 0.401 ohm a square
in sign-off's rules: cells in the leaf band under ``u_slice_0`` already read
up to 27 mV. The kit allows at most 2.0 um on M8, so the next grid gives each
net two 1.5 um straps in every 10 um pitch on M8 and M9 and feeds each bump
on both. The drops of both levels add to 9.05% on VDD and 8.31% on VSS
(``make ir-total``). Every own check of ``make signoff`` passed but
``ir-total``.

As a first attempt the M8 and M9 straps now repeat every 5 um, 1.5 um wide,
in place of 1.6 um every 10 um (the kit takes at most 2.0 um on M8), and each
bump feeds every strap of its net under its pad. The top's whole sign-off on
that grid passes DRC, LVS, slack, clocks and power, and drops 6.15% on VDD
and 5.27% on VSS; with the slice's drop the sums are 6.97% and 6.20%. Flat
timing on this layout is unchanged in slack (+24.5 ps and +6.9 ps) with a
worst port margin of 5.4 ps.

What was not run here: a whole top run with the final list of open items,
which ``make signoff`` makes next.
