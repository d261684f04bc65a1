Slice port budgets
==================

The slice partition ``wbd_slice`` is hardened once and placed four times, two
copies at R0 and two mirrored. One constraint set must close in all four
placements, so every slice port carries one budget, which is the external
delay that the top may spend on its side of the boundary. This page derives
the first budget set from the specification and then gives the one revision
that followed the first flat timing run with extracted parasitics across both
levels. The slice is built with the revised set, and both versions stay here
with the reason.

How a budget counts
-------------------

A budget counts from the mean clock arrival at the registers, as sign-off
measures it, and not from the clock pin. The top's clock tree reaches each
slice's clock pin early by the slice's own insertion delay, so the slice's
registers and the top's registers share one mean arrival (the design review,
row DR-11). A path from a top register to a slice register therefore splits
into a top part and a slice part that both count from the same edge, and the
budget is the point between them.

In functional mode you have 970 ps between two edges, the 1.0 ns period less
30 ps of setup uncertainty. In shift mode you have 4970 ps.

Figures
-------

The top's part is estimated from the kit's slow libraries (SS, 0.63 V, 100 C)
with the 5% late derate. The slice's part is measured on the first placement of
the slice at SS, with ideal clocks and estimated wires, and includes the
register's setup time where the path ends in the slice.

.. list-table::
   :header-rows: 1

   * - element
     - figure
     - basis
   * - register clock to output
     - 90 ps
     - scan flop and its polarity inverter, light load
   * - repeated wire on M6
     - 60 ps per 100 um
     - BUFx6f every 150 to 200 um gives 63 ps (RVT) and 49 ps (LVT)
   * - top register setup
     - 40 ps
     - scan flop at SS
   * - top leaf buffer into the die pin
     - 40 ps
     - BUFx4 into 5 fF
   * - port register away from the mean arrival
     - 30 ps
     - the project's target for port registers across the levels
       (``make clock-levels``), taken once on each side, inside sign-off's
       limit of 50 ps

The first budgets take the fetch station and the command queue registers to
stand up to about 400 um from the slice's north pins, so the top's fetch and
command part is 90 + 4 x 60 + 30 = 360 ps. Leaf outputs leave the slice on its
south edge and reach their die pins through one buffer in the top's leaf band,
where the specification's leaf budget of 500 ps takes over.

First functional budgets
------------------------

Each side keeps half of the spare time, which is 970 ps less both parts. The
budget is the top's part plus its half, rounded to 10 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - top part
     - slice part
     - spare
     - budget
   * - ``fetch_*``, ``cmd_*``, ``rst_n``, ``scan_en``, ``scan_in`` (inputs)
     - 360 ps
     - 150 + 30 ps
     - 430 ps
     - 580 ps
   * - ``mirror`` (input)
     - 0 ps
     - 378 + 30 ps
     - 562 ps
     - 280 ps
   * - ``credit_return``, ``cmd_credit_return``, ``done_*``, ``scan_out`` (outputs)
     - 240 + 40 + 30 ps
     - 193 + 30 ps
     - 437 ps
     - 530 ps
   * - ``leaf*`` (outputs)
     - 40 + 500 ps
     - 196 + 30 ps
     - 204 ps
     - 640 ps

The slice parts are the worst of each group: ``scan_in`` to the first scan flop
of its chain (fetch and command inputs take 121 ps and 128 ps), and a leaf
strobe register to its pin. ``mirror`` is driven by a tie cell and never
changes while the clock runs, so the top's part is 0. Its slice part is long
because it selects the leaf order at every delivery register without a register
of its own.

The leaf budget leaves the die's leaf path at 196 + 40 = 236 ps from the mean
arrival to the die pin, inside the 470 ps that the die's own 500 ps budget
allows.

First shift budgets
-------------------

In shift mode the same parts share 4970 ps, and the die's ports have 2.0 ns,
which replaces the 500 ps in the leaf row.

.. list-table::
   :header-rows: 1

   * - ports
     - top part
     - slice part
     - spare
     - budget
   * - inputs but ``mirror``
     - 360 ps
     - 180 ps
     - 4430 ps
     - 2580 ps
   * - ``mirror``
     - 0 ps
     - 408 ps
     - 4562 ps
     - 2280 ps
   * - outputs but ``leaf*``
     - 310 ps
     - 223 ps
     - 4437 ps
     - 2530 ps
   * - ``leaf*``
     - 2040 ps
     - 226 ps
     - 2704 ps
     - 3390 ps

Revision from the first flat run
--------------------------------

The first flat run timed the routed top with all four routed slices, each
slice's SPEF read on its instance, at SS and FF in both modes. It met setup and
hold everywhere, but 15 port groups lay outside the first budget set at SS. The
top's part of those paths had come out longer than its estimate, while the
slice, timed alone on its routed database with the first set, kept 117 to
153 ps on every one of those groups. The revision therefore moves the boundary
into the slice by the top's excess plus about 20 ps, and leaves every other
budget as it was.

.. list-table::
   :header-rows: 1

   * - ports
     - first budget
     - top's part in the first flat run
     - slice slack alone, first budget
     - revised budget
   * - ``fetch_*``, ``cmd_*``, ``rst_n``, ``scan_en``
     - 580 ps
     - 615.1 ps (``rst_n`` of ``u_slice_0``)
     - 129.9 ps
     - 640 ps
   * - ``scan_in``
     - 580 ps
     - 642.1 ps (``u_slice_3``)
     - 132.0 ps
     - 680 ps
   * - ``mirror``
     - 280 ps
     - 0 ps (tie cell)
     - 153.4 ps
     - 280 ps
   * - ``credit_return``, ``cmd_credit_return``, ``done_*``
     - 530 ps
     - 444.7 ps (``cmd_credit_return`` of ``u_slice_0``)
     - 231.6 ps
     - 530 ps
   * - ``scan_out``
     - 530 ps
     - 542.8 ps (``u_slice_0``)
     - 150.9 ps
     - 560 ps
   * - ``leaf*``
     - 640 ps
     - 702.6 ps (``leaf0_lane_valid`` of ``u_slice_1``)
     - 116.9 ps
     - 720 ps

For an input the top's part is the latest arrival at the slice pin. For an
output it is the period less the setup uncertainty less the earliest required
time at the pin. The causes were these:

* ``rst_n`` leaves one reset register at the top and reaches the four slices,
  830 um apart, through one buffer tree.
* A slice's ``scan_in`` is driven by the ``scan_out`` of the slice before it,
  so its arrival includes that slice's own output path and about 200 um of
  channel-to-channel wire with hold buffers.
* The top's hold repair put buffers on the leaf outputs of ``u_slice_1``
  (four on the worst one, 140 ps at SS), ahead of the die's leaf buffers.

The shift budgets move by the same amounts (2640, 2680, 2560 and 3470 ps),
because the top's parts are the same wires. The flat shift run had more than
2.4 ns of slack and needed no change of its own.

The slice was rebuilt from synthesis with the revised set, and the top was
rebuilt on its new views. Flat timing of the closure run puts every port of
every instance inside the revised set at SS and FF in both modes. The first
flat run after the revision, on an earlier top layout, had the same
outcome.

.. list-table::
   :header-rows: 1

   * - run
     - setup, func SS
     - hold, func FF
     - ports outside the budget
     - worst port margin at SS
   * - first flat run, first budgets
     - 7.1 ps
     - 6.7 ps
     - 15 groups, worst -62.6 ps
     - -62.6 ps
   * - flat run of the closure run, revised budgets
     - 28.5 ps
     - 5.6 ps
     - none
     - 35.9 ps (leaf outputs of ``u_slice_2``)

The first run's reports are in ``runs/flat/first/``. ``runs/flat/`` holds
those of the current release's run.

Scan enable
-----------

The ``func`` constraints hold ``scan_en`` at 0, so its 640 ps budget there
times nothing. The ``shift`` constraints leave it free, and its tree is timed
as data over the 5 ns shift period against the 2640 ps budget, because the
tester changes ``scan_en`` only while the clock runs at the shift rate. The
die gives ``scan_en`` 2000 ps in ``shift``, which leaves the top 640 ps from
the die's pin to each slice pin. The layout times ``scan_en`` over five
cycles, so its clock and routing stages bound that way at 560 ps: a tree
built for slew and load alone took 757.6 ps to one slice (design review
R6-3).

Hold
----

Every minimum delay is 0 ps, as at the die's ports. The slice therefore repairs
hold against an input that changes right at the mean arrival, which also covers
the fastest top register at FF. Its global route repairs the inputs' hold 6 ps
past the margin, because sign-off at FF counts the delays from the register
nearest that corner's mean, a few picoseconds earlier than the register that
the layout's sessions, with SS and FF loaded together, count from (design
review R6-5). On an input whose setup lies under 75 ps there, such as the
scan inputs between their 680 ps budget and that repair, the stage then
takes out the delay cells that the port carries past 6 ps beyond the guard,
and gives each two- or three-fold buffer on the port's latest path that is
not such a delay cell (its input buffer, or a slew buffer) the four- or
six-fold one, whichever gives the port more setup.

Drivers and loads
-----------------

Every slice input is driven by ``BUFx4_ASAP7_75t_R`` and every output is loaded
with 5 fF, as at the die's ports. The top buffers each bus near the slice's
pins, so the slice sees one buffer input and a short wire.
