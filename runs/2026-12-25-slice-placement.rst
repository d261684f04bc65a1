Slice partition: first floorplan and placement
==============================================

The slice was synthesized at full size, floorplanned, given its scan flops,
placed and stitched into eight chains (``make place-slice``), then timed at
SS in ``func`` with ideal clocks and estimated wires. The placed netlist was
proved equal to the RTL (``make equiv-slice``), and the early sign-off of the
placed DEF passed every group that it judges.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 201.1 x 59.9 um
   * - utilization at the floorplan, after the scan swap
     - 52.0%
   * - utilization after placement
     - 54.5%
   * - scan chains
     - eight, of 813 to 814 flops
   * - worst setup slack
     - +53.5 ps (``scan_out[0]``, a chain end far from its pin)
   * - aligner pointer loop (``head_word[0]`` to ``head_word[1]``)
     - +110 ps, arriving at 827 ps, about 22 cells deep

The pointer recurrence, the loop that sets the record rate, keeps 110 ps after
placement, so no RTL change was needed for it. The FIFO macros stand in two
facing pairs along the north edge and the lane-mask table in the north-east
corner, next to the fetch and command pins. The leaf pins run west to east
along the south edge on M5.

These figures were made on the RTL before the extraction width was set to 27;
the routed slice's figures are in the slice's sign-off record.
