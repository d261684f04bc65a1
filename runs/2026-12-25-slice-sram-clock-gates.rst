Slice SRAM clock gates
======================

The slice's power check in the closure run gave 58.2 mW in the sustained
workload, of which the configured SRAM read power is 18 mW and the cells and
macros of the layout the other 40.2 mW. Summed from the check's table of
instances, the four FIFO register files drew 22.1 mW of that and the
lane-mask table 2.8 mW. Their timing views charge 1.345 pJ on each rising and
each falling edge of every clock pin, whether the port is enabled or not, so
each register file paid 2.7 mW a port on every cycle. In the same workload
the FIFO's write and read ports are used in less than half of the cycles, and
the table only when a layer's masks are written or loaded.

Change
------

Each register file port and the table are now clocked through a clock gate
of their own (the clock gate wrapper, ``ICGx1_ASAP7_75t_R``), enabled by the
port's access: ``push`` for the write ports, ``pop`` for the read ports, and
a table read or write for the table. The macros keep their own enables, and
their models hold the read data when not enabled, so the function is
unchanged. The gates' test enable is ``scan_en``.

In the clock stage the SRAM clock pins are no longer taken off the tree and
hung on buffers of their own, because they now sit behind their gates. The
tree builder clocks each gate as a sink and puts a ``BUFx12f`` behind it. The
stage then moves each gate's clock input up the tree while that brings its
macro nearer the registers' mean arrival. In the build at ``086049e`` the
nine SRAM clocks end between 6.5 ps before and 9.4 ps after the mean at SS,
as the clock stage estimates them; one gate was moved up a level.

The nine gates add about 9 um2 of cells, and the flow sized the slice's core
from the cell area, so the first build came out 0.27 um wider (12,679 um2
against 12,662). The outline was fixed at RTL freeze, so the core is now held
at its 222 rows of 3,736 sites, and utilization on the floorplan rises from
52.0% to 52.1%.

Results
-------

Both columns are whole sign-off runs of both levels from clean clones: the
second closure run at ``0cdf072`` and the record run at ``086049e``.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - FIFO register files (mW)
     - 22.11
     - 9.74
   * - lane-mask table (mW)
     - 2.82
     - 0.23
   * - flip-flops (mW)
     - 7.59
     - 7.61
   * - clock buffers (mW)
     - 2.91
     - 2.86
   * - other logic and clock gates (mW)
     - 4.82
     - 4.80
   * - slice power, with 18 mW of SRAM read power (mW)
     - 58.24
     - 43.25
   * - slice IR drop, VDD and VSS (%)
     - 0.70, 0.92
     - 0.49, 0.56
   * - top power, four slices included (mW)
     - 314.2
     - 254.4
   * - top IR drop, VDD and VSS (%)
     - 1.79, 1.76
     - 1.33, 1.31
   * - IR drop of both levels, VDD and VSS (%)
     - 2.49, 2.68
     - 1.82, 1.87
   * - slice setup at SS, func (ps)
     - +46.4
     - +68.4
   * - slice hold at FF, func (ps)
     - +4.6
     - +0.3
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - coverage, lines and branches (%)
     - 100, 100
     - 100, 100

The groups are summed from the power check's per-instance table
(``power/instances.tsv`` of each run) at TT, as the check reads the workload.
The figures rest on the SRAMs' typical-only views and are estimates.

The slice's worst hold path at FF is now ``scan_in[2]`` to the scan input of
``u_aligner.slot_2[176]``, at +0.3 ps. Its input counts from the register
that the constraints take as the mean arrival, which this build clocks
136 ps from the pin at FF, and the path has one buffer. In flat timing the
same pin is driven by the previous slice's ``scan_out`` or by the die's
``scan_in`` through the top's repeaters, and the slices' worst hold there is
+6.7 ps.
