Release 1.0
===========

Release 1.0 is commit ``b3e7b96``. Its design is that of ``086049e``, which
adds clock gates in front of the slice's SRAM clock pins (run record *Slice
SRAM clock gates*). ``b3e7b96`` adds only the figures that the record run of
``086049e`` wrote into ``runs/signoff.csv``, and the view check's miss on the
pending list.

Two runs were made, each from a clean clone with an empty build folder and a
lock folder beside it:

* The record run at ``086049e``: ``make signoff`` built both levels and ran
  the own checks. Its two sign-off runs had been asked for ``--record`` and
  ``--release`` together, which the command refuses, so they were run again
  by hand in the same clone with ``--record``, one level after the other.
* The release run at ``b3e7b96``: ``make signoff SIGNOFF_FLAGS=--release``,
  then ``make handoff``, ``make compare-views`` and ``make
  test-compare-views`` in the same clone. The release bars compare every
  recorded figure with the record.

Both runs built the same layouts, and the release run's record check found
every figure within its bar of the record (19 of 19 items at each level), so
the figures below are those of both. ``make signoff`` ended with exit 0.
``make handoff`` and ``make test-compare-views`` passed after it, and ``make
compare-views`` failed on the one port below.
Slack, power and IR figures that pass through the SRAM views rest on
typical-only models and are estimates.

.. image:: wbd.png
   :width: 100%

Sign-off
--------

::

   SIGNOFF PASS wbd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   port_skew/func/SS/clk 0.028573 ns (at most 0.05), u_status.g_slot[0].value[11]$_DFF_P_/CLK at 0.5007, mean 0.4722; 0 of 666 port registers over
   drop/VDD 1.334 % (at most 2), 9.34 mV at u_slice_0 (104.112, 35.855)
   drop/VSS 1.309 % (at most 2), 9.16 mV at u_slice_2 (520.776, 36.693)
   total 254.4 mW on the run test=workload, mode func, corner TT
   note: each wbd_slice counts with the 43.25 mW of its own run

.. list-table::
   :header-rows: 1

   * - figure
     - slice
     - top
   * - setup at SS, func (ps)
     - +68.4
     - +58.0
   * - hold at FF, func (ps)
     - +0.3
     - +11.0
   * - port skew at SS (ps)
     - 8.0
     - 28.6
   * - static IR drop, VDD and VSS (%)
     - 0.49, 0.56
     - 1.33, 1.31
   * - power in the sustained run (mW)
     - 43.2
     - 254.4
   * - cells of its own, buffers and ties aside
     - 20,296
     - 15,148
   * - hold buffers
     - not counted
     - 11,316
   * - coverage, lines and branches (%)
     - 100, 100
     - 100, 99.7
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - die (um2)
     - 12,662
     - 144,758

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
     - met: func setup +47.5 ps at SS, hold +6.7 ps at FF, shift setup
       +2481.0 ps at SS
     - leaf budget that leaves the top too little time: missed
   * - slice ports against the revised budgets
     - all inside, worst +0.9 ps (``u_slice_1`` leaf outputs at SS)
     - (same run)
   * - clock across the levels
     - met in both modes at SS and FF: slices within 14.7 ps of the top's
       mean, port registers within 17.5 ps
     - slice clocked late: missed
   * - slice utilization
     - 52.1% at the floorplan, 57.4% routed
     - too many cells: missed
   * - SLVT share
     - 0% at both levels
     - in CI (``make test-vt-share``)
   * - scan shift through every chain
     - 8 chains of 3,858 or 3,859 flops at the top, 816 in the slice
     - chain 5 cut: caught
   * - four-state reset check
     - no control output unknown after a 4-cycle reset
     - two resets removed: caught
   * - summed IR drop (``make ir-total``)
     - 1.82% VDD, 1.87% VSS
     - in CI (``make test-ir-total``)
   * - sustained rate
     - 128 weights a cycle
     - (sign-off bench)
   * - hand-off views against routed timing (``make compare-views``)
     - slice matches; top matches but for a falling ``desc_valid``, 7.85 ps
       optimistic in the view
     - view written with the driving cell: caught

The flat timing reports are in ``runs/flat/``, the clock across the levels in
``runs/clock_levels/``, the sign-off report lines in ``runs/signoff/``, and
the drop maps in ``runs/signoff/ir_map_VDD.png`` and ``ir_map_VSS.png``.

Open and weak
-------------

* ``view_desc_valid``: the top's SS view is 7.85 ps optimistic on a falling
  ``desc_valid`` (run record *Hand-off views and their check against routed
  timing*, section Release builds).
* ``mutant_prefix_valid``: one slice control mutant survives, as before.
* The slice's own hold margin at FF is +0.3 ps, on ``scan_in[2]``, and its
  worst port in flat timing has 0.9 ps of margin. Both passed.
* The top carries 11,316 hold buffers, against 7,407 in the second closure
  run.

Not run or not judged
---------------------

* The top's IR split by layer (``make ir-layers-top``) on this layout.
* The TT and FF hand-off views against routed timing, and shift mode.
* CI on the release commit is the landing's own run. Clean clones of
  ``086049e`` and of ``fa8c9a5``, which adds this record, passed ``.ci/run``
  with an empty home in 9 minutes each.
