Hold buffers of the top
=======================

The routed top of release 1.0 (``b3e7b96``, design of ``086049e``) carries
11,316 hold buffers, 930 um2 of cells, beside its own 15,148 cells. This run
sorts them by path, takes the hold checks that placed them apart term by
term, and compares the repair's view of hold with sign-off's. No flow
setting, constraint or RTL was changed. Every figure comes from the release
layout in the build folder and from the release run's sign-off folder, with
the scripts of commit ``1819d18``, unless a row says otherwise.

Nearly three quarters of the buffers sit on the slices' leaf outputs, and the
global route stage placed every one of them. That stage counts port delays
from a register chosen before any wire is estimated, which happened to be one
of the latest registers of the tree. The layout tool also times an output's
hold against the reference's late arrival, where sign-off takes its early
one. At sign-off the leaf outputs hold by 81.5 ps or more at FF, and a typical
bit would still hold by about 55 ps with its buffers taken out.

Hold buffers by path
--------------------

``make hold-buffers-top HOLD_STAGE=STAGE`` (``scripts/hold_buffers.tcl``)
follows each buffer forward and back through buffers, and through up to eight
gates, to the ports, registers, banks and slice pins at its ends. A buffer
whose ends fall in several classes counts in the first class of the table
(the mixed column). ``make test-hold-buffers`` adds a buffer with an open
output, which the sort must refuse.

.. list-table::
   :header-rows: 1

   * - path class
     - clock stage
     - global route
     - detailed route
     - routed top
     - area (um2)
     - mixed
   * - slice leaf outputs to die ports
     - 0
     - 8,032
     - 0
     - 8,032
     - 655.3
     - 0
   * - other slice outputs
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - die inputs to slices
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - die inputs to top registers and banks
     - 2,180
     - 0
     - 149
     - 2,329
     - 201.1
     - 704
   * - top register to register
     - 404
     - 109
     - 223
     - 736
     - 56.3
     - 54
   * - scan links
     - 114
     - 37
     - 68
     - 219
     - 17.5
     - 6
   * - other
     - 0
     - 0
     - 0
     - 0
     - 0
     - 0
   * - all
     - 2,698
     - 8,178
     - 440
     - 11,316
     - 930.2
     -

The stage columns are the differences between the saved databases
``4_cts``, ``5_1_global_route`` and ``5_2_route``; the flow's log of the
release run gives the same totals (2,689 and 9 at the clock stage, 8,165, 12
and 1 at global route, 440 at detailed route). The leaf buffers fall on
``u_slice_0`` to ``u_slice_3`` as 1,473, 3,593, 2,498 and 468, in the order
of the slices' clock offsets on the global routes at FF (+5.2, -16.0, -8.4
and +7.5 ps from the top's mean).

Builds with small changes
-------------------------

.. list-table::
   :header-rows: 1

   * - commit
     - change against the build before
     - hold buffers
     - record
   * - ``3034cda``
     - M8 and M9 straps every 5 um
     - 7,123
     - *The top's clock tree and hold buffers*
   * - ``ad09379``
     - repair on budget views, reset repeaters, fixed scan repeaters
     - 8,861
     - *Closure run*
   * - ``0cdf072``
     - clock branch buffers sized after the bank clocks
     - 7,407
     - *Closure run*, section Second closure run
   * - ``086049e``
     - clock gates in front of the slice's SRAMs
     - 11,316
     - *Release 1.0*

Over the last three builds the count ran from 7,407 to 11,316. The figures of
5,315 and 13,385 quoted in the README and the closure record name no commit or
run, so they could not be checked. One full rebuild of both levels was made
here by mistake, from synthesis with four threads instead of six (``make
hold-buffers-top THREADS=4`` before the target stopped depending on the
stages). Its netlists and DEF equal the release's byte for byte, so the flow
is repeatable and the spread comes from the changes themselves.

Reference registers
-------------------

The constraints count every port delay from the register that the sign-off
helper finds nearest the registers' mean clock arrival. Each session makes
its own choice when it reads the constraints.

.. list-table::
   :header-rows: 1

   * - session
     - reference register
     - offset from the mean at FF (ps)
   * - clock stage, placement estimates, SS and FF
     - ``u_status.g_flight[1].position[5][0]``
     - +0.1
   * - global route stage, read on ``4_cts`` without wires
     - ``u_status.g_slot[0].value[11]``
     - +18.9 placed, +23.8 on the global routes
   * - detailed route and final stages, read without wires
     - ``u_crossbar.g_slice[0].stationed_data[100]``
     - -1.1 on the global routes, -3.1 extracted
   * - sign-off, FF (SS and TT)
     - ``u_crossbar.g_slice[2].crossed_data[32]``
       (``u_store.write_word[248]``, ``u_fill.head_data[241]``)
     - 0.0
   * - flat timing, FF
     - ``u_slice_2/u_cmd.g_stage[2].value[31]``
     - nearest the mean of both levels, which lies 7.4 after the top's own

None of the flow's registers is sign-off's, and none of sign-off's three is
flat timing's. The routing stages read the constraints on a database with no
parasitics, where the tree's mean lies at 273 ps at SS instead of 474 ps, so
the choice is close to random. At global route it fell on the register that
the clock stage reports as the latest of the tree, 28.9 ps after the mean at
SS on the global routes. The clock stage row comes from a session that loads
``4_cts``, estimates placement wires and then reads the constraints, as the
stage does after its tree; it is not kept as a script. The global route,
sign-off and flat rows come from ``make hold-timing-top``, the detailed route
row from ``scripts/hold_timing.tcl`` in the flow session without
``HOLD_REFERENCE`` on ``5_1_global_route`` (estimated wires) and on
``5_2_route`` (``6_final.spef``).

Terms of three hold checks at FF
--------------------------------

``make hold-timing-top HOLD_SIGNOFF=FOLDER``, with the release run's sign-off
folder, times the global route database against that stage's reference with
its estimated wires, and the routed top in OpenROAD as sign-off does. It
reproduces sign-off's hold slack at all 16,488 endpoints to 0.005 ps. Each named path
is timed again without derates and without uncertainty, and those slack
changes are the derate and uncertainty terms. ``make test-hold-timing`` shows
that the sign-off session stops without the sign-off parasitics.

.. list-table::
   :header-rows: 1

   * - term (ps)
     - leaf bit, global route
     - leaf bit, sign-off
     - fill bit, sign-off
     - register pair, sign-off
   * - endpoint
     - ``leaf5_data[108]``
     - ``leaf5_data[108]``
     - ``u_fill.head_data[86]``
     - ``stationed_data[75]/SI``
   * - reference after the mean
     - +23.8
     - 0.0
     - 0.0
     - none
   * - launch clock at the slice pin or register
     - 124.0
     - 100.7
     - 234.2 (reference)
     - 231.3
   * - capture clock, as timed
     - 335.5 (reference, late)
     - 234.2 (reference, early)
     - 273.8
     - 266.9
   * - uncertainty
     - 10.0
     - 10.0
     - 10.0
     - 10.0
   * - derate term
     - 30.1
     - 6.0
     - 29.1
     - 1.7
   * - common path credit
     - 6.7
     - 0.0
     - 0.0
     - 35.2
   * - repair margin
     - 8
     - none
     - none
     - none
   * - hold buffers on the path
     - 3, 48.0
     - 3, 48.1
     - 3, 40.2
     - 0
   * - slack
     - 32.3
     - 103.0
     - 13.2
     - 11.0
   * - slack without the hold buffers
     - -15.7
     - +55.0
     - -27.0
     - 11.0

The register pair is ``u_crossbar.g_slice[0].stationed_data[208]`` to
``stationed_data[75]``, a scan link on one clock leaf and sign-off's worst
hold path. The worst functional one, ``crossed_data[195]`` to
``stationed_data[195]`` of ``g_slice[2]``, holds by 16.3 ps with 8.7 ps of
derate and 23.7 ps of credit.

The leaf bit's 70.7 ps between the two views splits as follows, each step
timed by ``scripts/hold_timing.tcl`` on the global route netlist with
``HOLD_REFERENCE`` and ``HOLD_PARASITICS`` set.

.. list-table::
   :header-rows: 1

   * - step
     - slack of ``leaf5_data[108]`` (ps)
   * - global routes, the stage's reference
     - 32.3
   * - global routes, sign-off's reference
     - 58.8
   * - extracted wires (``5_2_route_repair.spef``), the stage's reference
     - 54.0
   * - extracted wires, sign-off's reference
     - 74.5
   * - routed top, sign-off's wires and reference, in the layout tool
     - 72.6
   * - routed top in OpenROAD, as sign-off
     - 103.0

So the reference choice takes about 26 ps, the wire estimate about 21 ps and
the timers' treatment of the reference about 30 ps. The layout tool takes the
reference's late arrival for an output hold check and gives back the common
path, while OpenROAD takes its early arrival, as it does for an input's launch.
The estimate places the tree itself 43 ps later at FF than extraction (mean
290.2 against 246.9 ps).

Estimate against sign-off
-------------------------

The global route view (the stage's reference, estimated wires, 5_1 netlist)
against sign-off's extracted timing of the routed top at FF:

.. list-table::
   :header-rows: 1

   * - endpoints
     - mean slack, global route (ps)
     - mean slack, sign-off (ps)
     - gap, range (ps)
     - correlation
   * - 50 worst by the global route view
     - 13.4
     - 18.3
     - +4.9, -1.0 to +15.4
     - 0.09
   * - 50 worst by sign-off
     - 18.2
     - 13.9
     - -4.3, -17.4 to +2.4
     - 0.53
   * - 50 worst leaf ports by the global route view
     - 26.5
     - 81.9
     - +55.4, +55.1 to +61.9
     - -0.78
   * - 50 worst leaf ports by sign-off
     - 26.5
     - 81.7
     - +55.2, +55.0 to +55.4
     - 0.34

On register endpoints the estimate misses by up to 17 ps either way and hardly
ranks them, against repair margins of 8 and 5 ps. On the leaf ports it is
55 ps pessimistic, almost the same for every port. The 440 buffers of the
detailed route stage stand between the two netlists and blur the register
rows by a few ps.

The reading checked
-------------------

.. list-table::
   :header-rows: 1

   * - statement
     - finding
   * - every port delay counts from one register's clock pin
     - holds
   * - a port's hold check sets the whole launch clock path against that register's
     - holds
   * - 10 ps of hold uncertainty
     - holds
   * - about 25 ps of derate over 254 ps with little common credit
     - holds in the flow's timer (30.1 and 6.7 ps) and for inputs at sign-off
       (29.1 ps); for outputs sign-off counts 6.0 ps
   * - the slice's offset from the reference, up to about 15 ps
     - too small where the buffers were placed: the stage's reference lay
       23.8 ps late and ``u_slice_1`` 16.0 ps early, about 40 ps in all
   * - the repair's 8 ps margin and whatever the routing stages add
     - holds; global route uses 8 ps too, detailed route 5 ps and pads 1,033
       narrow endpoints with 440 buffers
   * - 45 to 60 ps against 25 to 30 ps of clock-to-output and wire
     - holds only in the global route stage's view; at sign-off the leaf bit
       needs no buffer
   * - a trunk trims the derate term by about 4 ps
     - not measured; the whole derate term of a leaf output at sign-off is 6 ps
   * - the spread between the slices shows overshoot too
     - holds: the spread follows the slices' clock offsets, and the worst leaf
       port after the stage's repair holds by 26.1 ps in its own view, against
       8 ps asked
   * - the budget views raise only the slices' input checks
     - holds; no output budget reaches the repair

Not run or not judged
---------------------

* Shift mode and the SS and TT corners were not taken apart. The leaf ports'
  sign-off hold at SS is 160 ps or more.
* The clock stage's reference was found by a session outside the scripts.
* The setup cost of the leaf buffers at SS was not measured again.
* No fix was tried. Reading the constraints again once wires are estimated,
  and repairing output hold against the reference's early arrival, are the
  two that the figures point to.
