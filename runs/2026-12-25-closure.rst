Closure run
===========

One ``make signoff SIGNOFF_FLAGS=--record`` ran from a clean clone of commit
``ad09379`` with an empty build folder. It synthesized both levels, built
them to GDS, ran the sign-off command on the slice and on the top, then every
own check, and drew the pictures and drop maps. It ended with exit 2, because
the top's sign-off run failed one item of its ``clocks`` check. Every other
check of both runs and every own check passed. Slack and power figures that
pass through the SRAM views rest on typical-only models and are estimates.

.. image:: wbd.png
   :width: 100%

Sign-off
--------

::

   SIGNOFF PASS wbd_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL wbd (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, faults, record
   FAIL  clocks       9 of 10 items passed, 3584 s
           fail port_skew/func/SS/clk: 0.054552 ns (at most 0.05), u_fill.back_valid$_SDFF_PP0_/CLK at 0.5541, mean 0.4996; 4 of 668 port registers over
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  ir           2 of 2 items passed, 3954 s
           note: static, with ideal supplies: VDD at the 612 points of power.sources; VSS at the 576 points of power.sources

The clone has no lock folder beside it, so the lock check had nothing to
compare there; the lock of the working checkout passes.

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS, func (ps)
     - +46.4
     - +28.3
   * - hold at FF, func (ps)
     - +4.6
     - +8.4
   * - static IR drop, VDD and VSS (%)
     - 0.70, 0.92
     - 1.79, 1.76
   * - power (mW)
     - 58.2
     - 314.5
   * - cells of its own, buffers and ties aside
     - 20,198
     - 15,148
   * - coverage, lines and branches (%)
     - 100, 100
     - 100, 99.7
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - die (um2)
     - 12,662
     - 144,758

The top's equivalence and RTL checks pass with no stand-in, now that each
chain runs through the slices before the top's segment. The top's IR drop is
inside its 2.0% share and the sum of both levels inside 3% (``make ir-total``:
2.49% on VDD and 2.68% on VSS). The drop maps are ``signoff/ir_map_VDD.png``
and ``signoff/ir_map_VSS.png``. The worst VDD node is ``u_slice_0`` at
12.6 mV and the worst VSS node ``u_slice_2`` at 12.3 mV.

The miss
--------

Four port registers of the fill port, ``u_fill.back_valid`` the latest, are
clocked 54.6 ps after the registers' mean at SS, against sign-off's 50 ps
(34.4 ps at TT and 23.8 ps at FF). Their branch runs through
``clkbuf_7_0_0_clk``, a ``BUFx4`` that drives three buffers with a 102 ps
slew and takes 75.5 ps. The clock stage makes every ``BUFx4`` of the tree
with more than one load a ``BUFx12f``, but it did so before it fed the store
banks' clock buffers from higher in the tree, and that step hung two of them
on this buffer, which had one load when it was passed over. The resize now
runs after the banks are fed (``flow/wbd/clock.tcl``, after this run), and
the buffer becomes a ``BUFx12f``. On the rebuilt top a clocks-only sign-off
run passes every item, the worst port register 31.4 ps from the mean at SS,
and flat timing stays met (setup +48.1 ps at SS, every slice port inside its
budget, worst +28.2 ps, 7,407 hold buffers). That change has not been through
a whole run yet.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - bad case
   * - top equivalence (``make equiv-top``)
     - equivalent
     - second slice fed from the die's scan inputs: not equivalent
   * - flat timing, both modes, SS and FF
     - met: setup +28.5 ps at SS, hold +5.6 ps at FF, shift met
     - leaf budget that leaves the top too little time: missed
   * - slice ports against the revised budgets
     - all inside, worst +35.9 ps (``u_slice_2`` leaf outputs)
     - (same run)
   * - clock across the levels
     - met in both modes at SS and FF, slices within 10.5 ps of the top's mean and port registers within 17.2 ps
     - slice clocked late: missed
   * - slice utilization
     - 52.0% at the floorplan, 57.5% routed
     - too many cells: missed
   * - SLVT share
     - 0% at both levels
     - in CI (``make test-vt-share``), not in this run
   * - scan shift through every chain
     - 8 chains of 3,858 or 3,859 flops at the top, 816 in the slice
     - chain 5 cut: caught
   * - four-state reset check
     - no control output unknown after a 4-cycle reset
     - two resets removed: caught
   * - summed IR drop
     - 2.49% VDD, 2.68% VSS
     - in CI (``make test-ir-total``), not in this run
   * - sustained rate
     - 128 weights a cycle
     - (sign-off bench)

Second closure run
------------------

The same command ran from a clean clone of ``0cdf072``, the commit that
resizes the top's clock branch buffers after the bank clocks hang on the
tree, with a lock folder beside the clone. It ended with exit 0, and the
hand-off views, their comparison and its bad case passed after it.

::

   SIGNOFF PASS wbd_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS wbd: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   PASS  clocks       10 of 10 items passed, 2867 s
   port_skew/func/SS/clk: 0.031396 ns (at most 0.05), u_desc.vectors[12]$_DFF_P_/CLK at 0.4626, mean 0.494; 0 of 668 port registers over
   drop/VDD 1.7944 % (at most 2), 12.6 mV at u_slice_0 (104.112, 35.855)
   drop/VSS 1.7596 % (at most 2), 12.3 mV at u_slice_2 (520.776, 36.693)

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS, func (ps)
     - +46.4
     - +57.9
   * - hold at FF, func (ps)
     - +4.6
     - +9.0
   * - port skew at SS (ps)
     - within 50
     - 31.4
   * - power (mW)
     - 58.2
     - 314.2
   * - hold buffers
     - not counted
     - 7,407

Every own check passed: flat timing met in both modes (setup +48.1 ps at SS,
hold +5.6 ps at FF) with every slice port inside the revised budgets (worst
+28.2 ps, ``u_slice_2`` leaf outputs at SS), the clock across the levels
(slices within 8.9 ps of the top's mean, port registers within 19.1 ps),
utilization 52.0% and 57.5%, 0% SLVT, the scan shift of every chain, the
four-state reset check and the summed IR drop. This run closes the
closure work. The release that followed adds the slice's SRAM clock gates
(run record *Slice SRAM clock gates*) and is recorded in *Release 1.0*.

What led here
-------------

The first clean build stopped at the top's GDS merge, because the merge took
the slice's GDS only if it existed when make read its files (``640cc93``).
Later builds failed in turn on flat timing and on equivalence, and each was
fixed at its cause before this run.

* Reordering the top's chain segment by clock leaf first moved a functional
  buffer's input instead of the scan output port, and the top's equivalence
  check found four differing points. The port itself is moved now
  (``d89154b``).
* With M7 over the slices given to the supply mesh, the 208 um scan links from
  ``u_slice_0`` to ``u_slice_1`` and from ``u_slice_2`` to ``u_slice_3`` became
  chains of up to 14 small buffers, 19.7 ps outside the scan_out budget. They
  are driven by fixed repeaters now (``fdc8df8``).
* One slice input or another then came a few ps outside its budget in each
  build (``rst_n`` by 15.9 ps, ``fetch_data`` by 8.4 ps), because the top's
  repair saw only the whole path. Each slice's reset pin has its own
  repeaters, and the routing stages repair against budget views of the slice
  (``ad09379``).

Not run or not judged
---------------------

* The lock check of the clone (no lock folder beside it).
* The top's IR split by layer on this layout (``make ir-layers-top``), which
  needs about 36 GB beside a run; the split in the IR record is of the
  ``3034cda`` layout and of floorplan estimates.
* The hand-off views and their comparison (``make handoff``,
  ``make compare-views``) are not part of ``make signoff``.
