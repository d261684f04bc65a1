Como-WBD integration notes
==========================

Como-WBD is delivered as one hard block, ``wbd``, for each cluster. It stands
in a strip between the cluster L2 to the north and the PE array to the south,
takes fill beats and descriptors from the north, and drives 16 leaf ports of
four PE columns each along its south edge. Inside it, four copies of the
hardened slice ``wbd_slice`` stand in one row along the south side. You
instantiate ``wbd`` only. The slices, their mirror ties and their scan
stitching are internal to it.

The ports, their formats and their behaviour are specified in the Como-WBD
interface specification. These notes cover what you need to place, connect,
time and power the block.

Instantiating the block
-----------------------

Drive every input. In functional use:

* hold ``scan_en`` at 0,
* drive ``scan_in[7:0]`` from the chip's scan controller, or tie them to 0
  where the cluster has no scan access,
* drive ``stat_ready`` from the host. Holding it at 1 is allowed where the
  host never stalls. A low ``stat_ready`` eventually stops the descriptor
  port and then the fill port, and no status record is lost.

The leaf ports need no handshake. Die leaf port N feeds PE columns 4N to
4N+3, and every leaf port shows lane 0 in bits 7:0, whether its slice is
mirrored or not. Connect each one straight down to its PE columns.

Clock and reset
---------------

The block has one clock, ``clk``, at 1.0 GHz in functional mode and 200 MHz
in scan shift. It has no other clock domain and no asynchronous input. Bring
every signal from another domain into the ``clk`` domain before it reaches a
port of the block.

The clock pin stands at the north edge centre. The block's Liberty view gives
its insertion delay at each corner. Balance the chip's tree so that the
clock arrives at the block's pin early by that delay, because every port
budget below is counted from the mean clock arrival at the block's
registers.

``rst_n`` is synchronous and active low. Drive it from a register in the
``clk`` domain. It is registered once at the top and once more at each
slice. Its minimum length and the behaviour of the ports during and after
reset are given in the Reset section of the interface specification. A reset
leaves the store and the mask tables as they were. After power-up both hold
unknown data, so write every layer's masks before its first descriptor.

The hardened slice
------------------

``wbd_slice`` is hardened once and placed four times, west to east in PE
column order. The two eastern copies are mirrored about the vertical axis so
that every slice's north pins face the store in the middle. A tie cell at the
top sets each copy's ``mirror`` input, and with ``mirror`` at 1 the slice
reverses its leaf ports and their bit order. The top then wires every slice
pin straight down to its die pin.

.. list-table::
   :header-rows: 1

   * - instance
     - orientation
     - ``mirror``
     - die leaf ports
   * - ``u_slice_0``
     - R0
     - 0
     - 0 to 3
   * - ``u_slice_1``
     - R0
     - 0
     - 4 to 7
   * - ``u_slice_2``
     - MY
     - 1
     - 8 to 11
   * - ``u_slice_3``
     - MY
     - 1
     - 12 to 15

Every macro, in the slices and in the store, is placed R0 or MY. The block
uses no rotated macro, because ASAP7 fins and gates run in one fixed
direction.

Scan
----

The block has eight scan chains. Chain i runs from ``scan_in[i]`` through
``u_slice_0``, ``u_slice_1``, ``u_slice_2`` and ``u_slice_3`` in that order,
and then through the top's own flip-flops to ``scan_out[i]``. The ``scan_in``
pins stand on the north edge above ``u_slice_0``'s scan inputs, and the
``scan_out`` pins at the east end of the north edge. Shift runs
at 200 MHz with ``scan_en`` at 1. The chains are stitched in the layout, so
take their lengths and order from the hand-off netlist, not from the RTL, in
which ``scan_out`` is tied to 0. The ASAP7 scan flip-flop has only an
inverted output, so the data is inverted at each flip-flop of a chain. The
clock gates pass the clock while ``scan_en`` is 1.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``. Its power mesh is on M8
and M9 and is fed at the points of the cluster's bump grid that fall on the
strip. Tell the block's owners before you move or remove a bump over the
strip, because the IR analysis assumes all of them.

The static IR drop inside the block is at most 3% per rail, counted from the
bumps, 2.0% in the top's grid and 1.0% in each slice's grid. The drop in the
package and bumps comes on top of that and is the chip's.

The SRAMs' read power is 56 mW in the store and 18 mW in each slice, 128 mW
in all. The logic power is taken from the testbench's sustained workload and
is given in the run records.

Layers
------

.. list-table::
   :header-rows: 1

   * - layer
     - use inside the block
   * - M1 to M6
     - slice signals and slice grid
   * - M1 to M7
     - top signals
   * - M8, M9
     - power mesh

The LEF obstructs M1 to M9 over the whole outline. The chip connects to the
block only at its signal pins and at the supply straps on M9.

Outline and pins
----------------

The outline is fixed at RTL freeze from the measured slice area. It is
planned at about 790 x 170 um and will be brought to about 5:1. The LEF gives
the final outline and every pin position.

Fill, descriptor, status, clock, reset and scan pins stand on the north edge,
the fill pins and the clock at its centre. The 4,624 leaf pins stand along
the south edge, each directly below its slice pin. Inside a slice the four
leaf ports are about 47.5 um wide each, and there is a 10 um channel between
slices.

Port budgets
------------

A budget is the external delay that the chip may use, counted from the mean
clock arrival at the block's registers. Minimum delays are 0 ps. The block is
timed with every input driven by ``BUFx4_ASAP7_75t_R`` and every output
loaded with 5 fF.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - direction
     - budget in ``func``
   * - fill
     - ``fill_valid``, ``fill_header``, ``fill_data``, ``fill_ready``
     - in, out
     - 450 ps
   * - descriptor
     - ``desc_valid``, ``desc_data``, ``desc_ready``
     - in, out
     - 400 ps
   * - status and readback
     - ``stat_valid``, ``stat_data``, ``stat_ready``
     - out, in
     - 400 ps
   * - leaf N (N = 0 to 15)
     - ``leafN_data``, ``leafN_lane_valid``, ``leafN_strobe``
     - out
     - 500 ps
   * - reset
     - ``rst_n``
     - in
     - 400 ps
   * - scan
     - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 400 ps

In ``shift`` mode every port has a budget of 2.0 ns. ``fill_ready`` and
``desc_ready`` come from registers, and no output depends combinationally on
an input, so the chip's paths into and out of the block meet a register on
each side.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed
tools.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - ``wbd`` with the four slices merged in, the stream for the chip's
       DRC and LVS
   * - LEF
     - abstract of ``wbd``: outline, pins, blockages, supply straps
   * - Liberty
     - timing model of ``wbd`` at SS, TT and FF, one file a corner
   * - netlist
     - Verilog of ``wbd`` and ``wbd_slice`` after routing, with scan and the
       clock tree
   * - SPEF
     - parasitics of ``wbd`` and of ``wbd_slice`` at each corner
   * - SDC
     - constraints of ``wbd`` for ``func`` and ``shift``, and the slice's one
       constraint set with its revision record

Each Liberty view is written in a session with only its own corner loaded,
and with no driving cell on the inputs, so that your own driver is timed once.
The SRAM views are typical only, so figures that pass through the banks are
estimates. To time the block flat with the chip, read the netlists, link
``wbd``, and read the slice's SPEF once for each of the four instances.
