First synthesis and the extraction width
========================================

The slice was synthesized at full size at four extraction widths on the same
RTL, at the SS corner with the project's synthesis script (registers kept, scan
not yet swapped). The width sets only the expansion network, so it moves the
total by less than 800 cells.

.. list-table::
   :header-rows: 1

   * - ``EXTRACT_WIDTH``
     - cells
     - registers
     - area (um2, with macros)
     - estimated slack (ps)
   * - 16
     - 19,401
     - 6,440
     - 5,659.3
     - +1
   * - 20
     - 20,045
     - 6,472
     - 5,718.8
     - +2
   * - 24
     - 20,021
     - 6,504
     - 5,731.8
     - 0
   * - 27
     - 20,181
     - 6,528
     - 5,754.7
     - +4

Width 27 comes nearest the plan's 22,000 cells a slice, so it is the chosen
value (``wbd_pkg::EXTRACT_WIDTH``). It also takes every bitmask record of up to
27 nonzeros in one cycle, the most that one 32-byte word can supply.

The slice stays about 8% under its estimate. Three units hold three quarters of
it at width 27: expansion 5,444 cells, delivery 5,007 and the aligner 4,710.
Delivery is mostly the three vector stages that the fixed latency needs and
the output inverters that the scan flops' inverted outputs require. Nothing
was added to reach the estimate.

The top alone, with the slices as black boxes, is 13,349 cells before scan and
port buffers, against its estimate of 14,000.

The slack figures are the synthesis tool's layout estimate, without scan and
with ideal clocks. The estimate's worst path at width 27 ends at a leaf output
port.
