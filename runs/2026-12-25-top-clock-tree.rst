The top's clock tree and hold buffers
=====================================

The top of commit ``3034cda`` carried 7,123 hold buffers in its routed
database (3,232 of them from the clock stage, the rest from repair after
routing), a fifth of its instances, and its registers' mean clock arrival
was 493.5 ps at SS. This record reads the tree, sorts the hold buffers by the
path they sit on, and gives what was changed and what was tried.

Where the latency goes
----------------------

A register behind a clock gate, on the worst setup path of the clock stage
(SS, late derate):

::

     2   33.1   54.6   66.2   90.8 ^ clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_R)
     3   27.3   43.8   64.8  155.6 ^ clkbuf_1_1__f_clk/Y (BUFx12f_ASAP7_75t_R)
     3   17.1   44.8   64.1  219.7 ^ clkbuf_2_1_0_clk/Y (BUFx8_ASAP7_75t_R)
     1    2.3   11.2   42.9  262.6 ^ clkbuf_3_3_0_clk/Y (BUFx12f_ASAP7_75t_R)
     1    2.3    9.6   22.2  284.8 ^ clkbuf_4_4_0_clk/Y (BUFx12f_ASAP7_75t_R)
     1    2.3    9.6   21.6  306.5 ^ clkbuf_5_6_0_clk/Y (BUFx12f_ASAP7_75t_R)
     1    2.3    9.7   21.6  328.1 ^ clkbuf_6_6_0_clk/Y (BUFx12f_ASAP7_75t_R)
     1    5.5   14.0   23.6  351.8 ^ clkbuf_7_3__f_clk/Y (BUFx12f_ASAP7_75t_R)
     3   19.4   33.8   34.2  386.0 ^ clkbuf_leaf_13_clk/Y (BUFx12f_ASAP7_75t_R)
     1    2.9   47.4   50.4  436.3 ^ u_crossbar.g_slice[2].u_gate_cross.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    12   20.5   36.1   44.5  480.8 ^ clkbuf_0_u_crossbar__01044_/Y (BUFx12f_ASAP7_75t_R)
    22   12.8   33.7   59.1  540.0 ^ clkbuf_leaf_1_u_crossbar__01044_/Y (BUFx8_ASAP7_75t_R)

The three upper levels, which cross the 834 um strip, take 65 ps each. Four
buffers that each drive one buffer add 90 ps to balance the ungated leaves
against the gated ones, and the clock gate with the tree behind it takes
150 ps. The slices' clock pins are reached at about 210 ps, one slice
insertion delay (287 ps at SS) ahead of the registers, so the builder
balances them against the same 500 ps.

The register latency cannot fall below the slice pins' arrival plus that
insertion delay. A trunk from the clock pin to a tap above each slice takes
about 100 ps at SS over up to 420 um, so a tree built around such a trunk
could bring the registers to about 390 ps, some 20% less, with a longer
shared part for the registers that talk to each slice. It was not built in
this round. Built with an own trunk and ``-clk_nets``, the builder leaves the
branches behind clock gates unbalanced, which the flow notes of the sign-off
command put at 84 ps of skew on an ASAP7 block with 72 gates. The top has 25
clock gates, and sign-off holds its port registers to 50 ps of skew.

Hold buffers by path
--------------------

.. list-table::
   :header-rows: 1

   * - path
     - hold buffers, routed ``3034cda``
   * - input ports (fill, descriptor, reset, scan) to registers and logic
     - 2,036
   * - slice leaf outputs to the leaf ports
     - 1,796
   * - scan links between the top's flops
     - 1,856
   * - register to register
     - 1,148
   * - logic to the store banks
     - 719

A buffer counts once for each kind of end that it reaches, so the rows add
to more than the 7,123. The port paths see the registers' mean arrival as their
reference and the whole derated tree on the other side. The scan links are
the cheapest to remove, since their order is free.

Change: scan links by clock leaf
--------------------------------

The top's segment of each chain is now reordered after the tree is built
(``flow/wbd/restitch.tcl``), so that flops on one clock leaf follow each
other and the leaves come in the order of their flops' mean place on the
segment. At the clock stage of the current layout this took the scan links
from 731 hold buffers to 122, and the stage from 3,232 to 2,762.

Builder settings tried
----------------------

Each try rebuilt the clock stage of the current placement (22 s a try), with
the number of hold buffers that the clock stage added.

.. list-table::
   :header-rows: 1

   * - settings
     - mean arrival at SS (ps)
     - hold buffers at the clock stage
   * - as built
     - 502.8
     - 3,232
   * - ``-max_slew 30``
     - 491.1
     - 3,079
   * - clusters of 48 sinks, 40 um
     - 503.6
     - 3,428
   * - buffers at most 120 um apart
     - 552.6
     - 2,980
   * - ``-max_slew 30`` and clusters of 48
     - 555.9
     - 3,738
   * - no inverters, ``-max_slew 25``
     - 545.1
     - 3,652
   * - as built, chains reordered by leaf
     - 502.8
     - 2,762

None of the builder settings shortened the tree by more than 12 ps, so the
tree stays as built, with the chains reordered.

What else moved the count
-------------------------

The closure work changed the top in three other ways that reach the hold
buffers. The slice was rebuilt on its new supply grid, and its leaf outputs
now leave it faster. The long scan links between slices are driven by fixed
repeaters, and the routing stages repair against the slice's budget views, so
that every path into a slice is held to its port budget. With all of these
the routed top of commit ``ad09379`` carries more hold buffers than before,
although the scan links carry a sixth of what they did.

.. list-table::
   :header-rows: 1

   * - path
     - ``3034cda``
     - ``ad09379``
   * - input ports to registers and logic
     - 2,036
     - 2,095
   * - slice leaf outputs to the leaf ports
     - 1,796
     - 4,503
   * - scan links between the top's flops
     - 1,856
     - 289
   * - register to register
     - 1,148
     - 2,200
   * - logic to the store banks
     - 719
     - 231

The two builds gave 7,123 and 8,861 hold buffers, most of the difference
on the leaf outputs. (An earlier version of this record gave 5,315 to
13,385 for builds with small changes, without naming them, so that range
is withdrawn.) Each leaf output's hold
check is taken against the register that the constraints pick as the mean
arrival, so its count follows the slices' clock offset from that register at
FF (up to 15 ps either way after the tree is trimmed) and the derated tree
behind both. The tree that would cut it is the trunk described above.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - ``3034cda``
     - ``ad09379``
   * - mean register arrival at SS, clock stage (ps)
     - 493.5
     - 506.8
   * - hold buffers in the routed top
     - 7,123
     - 8,861
   * - hold buffers on scan links
     - 1,856
     - 289
   * - clock network power of the top (mW)
     - 1.89
     - 2.08
