Scan shift through the routed top
=================================

Until this run the top's scan shift was simulated on the placed netlist
(``3_place``). The clock stage then reorders each chain's own segment by
clock leaf, and hold repair puts buffers on the scan links after it, so the
chain order of release 1.0 had never been shifted. The sign-off command's
equivalence check holds ``scan_en`` at 0 and leaves ``scan_out`` out, so it
does not cover these links either.

``make scan-sim-top`` now shifts the routed top (``build/wbd/results/6_final.v``)
with the routed slice (``build/wbd_slice/results/6_final.v``) under each of
``u_slice_0`` to ``u_slice_3``. Both netlists are byte for byte those of the
release 1.0 build, identified by the start of their SHA-256:

.. list-table::
   :header-rows: 1

   * - netlist
     - stage
     - SHA-256
   * - ``wbd``
     - ``6_final`` (routed, with fill and tap cells)
     - ``d3983e95562c1128``
   * - ``wbd_slice``
     - ``6_final`` (routed, with fill and tap cells)
     - ``08229f82a8fcdb62``

Cause and fix
-------------

The first run on the routed top, with the script of commit ``3b552e8``,
failed on every chain after its last flop:

::

   SCAN FAULT: wbd chain 0 stops at net net23793 after 3858 flip-flops, short of scan_out[0]
   ...
   ERROR: tb/scan_shift_tb.sv:61: chain 0: scan_out[0] stays unknown through 256 cycles

From the clock stage on, the top's netlist drives each ``scan_out`` bit
through an assignment from an internal net (``assign scan_out[3] =
\u_status._0030_ ;``), and the trace did not follow assignments. The
placed netlist has none. Commit ``cb1905a`` takes an assignment as a
buffer in the trace, and makes ``6_final`` the default of
``SCAN_TOP_STAGE``. Commit ``a5d2ea2`` adds the count of buffers on each
chain's own links to the trace's report.

The size of the routed top was no problem. It holds 2,541,794 fill cells
and 7,906 tap cells (107 MB of Verilog, no decap cells), which the script
already gives empty models. Run by hand on the run's own file list, the
simulator alone took 3.7 s and 1.5 GB.

Result
------

All eight chains shift at the routed top, at commit ``a5d2ea2`` with ``make
scan-sim-top THREADS=6 SIM_THREADS=4``:

::

   wbd chain 3: 3859 flip-flops, 3867 inversions (u_slice_0, u_slice_1, u_slice_2, u_slice_3, then 595 own flip-flops, 93 buffers, 0 inverters)
   Chain 3: first known bit after 3859 cycles, inverted, 257 of 257 bits as sent; netlist: 3859 flip-flops, inverted
   SCAN CHECK PASS: every chain of wbd shifts as its netlist says

The same own flops are on each chain at both stages, but 2,297 of the
4,746 links between them are new in the routed netlist, and the buffers on
those links doubled.

.. list-table:: The top's own segments, placed and routed
   :header-rows: 1

   * - chain
     - own flops
     - output
     - buffers, placed
     - buffers, routed
     - links kept from placed
   * - 0
     - 594
     - not inverted
     - 76
     - 80
     - 197 of 593
   * - 1
     - 594
     - not inverted
     - 75
     - 50
     - 222 of 593
   * - 2
     - 594
     - not inverted
     - 51
     - 87
     - 230 of 593
   * - 3
     - 595
     - inverted
     - 56
     - 93
     - 315 of 594
   * - 4
     - 594
     - not inverted
     - 38
     - 91
     - 410 of 593
   * - 5
     - 594
     - not inverted
     - 44
     - 136
     - 357 of 593
   * - 6
     - 594
     - not inverted
     - 45
     - 145
     - 328 of 593
   * - 7
     - 595
     - inverted
     - 39
     - 166
     - 390 of 594

Every chain also passes the four slices' 816 flops, 3,858 or 3,859 in all.
The links kept were counted once from the trace's flop order at both
stages, outside make.

Time and memory
---------------

Each run was timed with ``/usr/bin/time -v``, which ``scripts/sim.mk`` now
writes beside the run's folder. The peak is that of the largest process
(the simulator or the trace). The simulator ran with 4 threads.

.. list-table::
   :header-rows: 1

   * - run (commit ``a5d2ea2``)
     - wall time
     - peak memory
   * - slice, routed
     - 3.7 s
     - 0.25 GB
   * - slice, routed, chain 3 cut
     - 7.9 s
     - 0.24 GB
   * - top, placed (``SCAN_TOP_STAGE=3_place``)
     - 7.8 s
     - 0.59 GB
   * - top, placed, chain 5 cut
     - 9.1 s
     - 0.59 GB
   * - top, routed
     - 45.9 s
     - 1.50 GB
   * - top, routed, chain 5 cut
     - 79.7 s
     - 1.50 GB

Most of the routed top's time is the trace reading 2.6 million statements,
twice in the cut run. ``make scan-sim-top`` took 2 min 6 s in all.

Bad case
--------

The bad case stays on the routed netlist. It ties the scan input of flop 298
of chain 5's own 594 (``u_crossbar.g_slice[0].stationed_data[17]$_DFF_P_``)
to 0 in a copy, and both the trace and the simulation report it:

::

   SCAN FAULT: wbd chain 5 stops at net _01686_ after 3561 flip-flops, short of scan_out[5]
   ERROR: tb/scan_shift_tb.sv:83: chain 5: 1949 bits differ from the pattern, the first in cycle 299

What stays unchecked
--------------------

The shift runs with zero delay, so shift-mode setup and hold on the new
links and the ``scan_en`` tree are left to the sign-off command's ``shift``
mode. The capture cycle and fault coverage are not simulated. The trace
holds the slices' order and the count of own flops, not the order of the own
flops that the clock stage chose. During the first make run the slice's
views were rewritten because their copied dates were older than the
slice's final database. They came out byte for byte equal to the release's,
and no layout stage of either level was run again.
