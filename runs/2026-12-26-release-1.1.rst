Release 1.1: hold recovery at the top
=====================================

Release 1.1 is the top of release 1.0 laid out again with 2,839 hold buffers
in place of 11,316, none of them on the slices' leaf outputs, and with every
row, rail and strap inside the die. The RTL, both levels' constraints, the
limits, the slice's budgets and outline, the die and the testbench are those
of release 1.0. The slice was rebuilt from the same inputs, its routed DEF
equals release 1.0's byte for byte (``3bb976824ffb1b08``), and it passed its
own sign-off again.

Causes
------

The diagnosis of the 1.0 layout (*Hold buffers of the top*) found the global
route stage counting port delays from a register chosen before any wire was
estimated, 23.8 ps after the registers' mean at FF. Reading the constraints
once the wires are estimated was the first attempt. It brought the reference
near the mean, and before repair every leaf port then held by 26.2 ps or more
at FF in the stage's own view, with the median bit of each of the 16 leaf
ports between 30.7 and 49.3 ps. The repair still placed 4,333 hold buffers,
3,434 of them on leaf outputs.

The cause was the layout tool's hold repair itself. By default it keeps slack
in hand beyond the margin at ends that already meet it, so it padded ports
that held by 26 ps against a margin of 8 ps. With the option that pads only
the ends under the margin, the same repair needs a few dozen buffers. From the
clock stage of attempt 3 (``make hold-repair-trial`` at ``2a9e7c9``):

::

   Trial default: 7242 hold buffers after the repair, worst hold 10.93 ps
   Trial missed_only: 2858 hold buffers after the repair, worst hold 8.36 ps

The release changed only the clock tree after that (see Clock power). The
trial adds 4,444 buffers the first way and 60 the second, on top of the clock
stage's 2,798. The tools README
names the option and what a move to another layout tool drops.

Changes
-------

* The clock stage reads the constraints on the placement's estimates of the
  built tree, the global route stage on the placement's estimates before it
  routes (the router weighs nets by their slack), the detailed route stage on
  the global routes' estimates, and the final stage on the extracted wires.
  Each stage's report names the register that the port delays count from.
* Each of the top's three hold repairs pads only the ends under its margin
  (8, 8 and 5 ps, unchanged). The slice keeps its own flow.
* The top's rows start one row height above the die's south edge and end one
  row height below its north edge. The slices and banks keep their heights,
  so the leaf band holds 19 rows. The grid script stops on any supply shape
  past the die (``check_supplies_in_die``, whose bad case draws an M9 strap
  9 nm below the die).
* The clock stage sizes up a branch buffer of the smallest size only where it
  slews slower than the slowest of the strongest buffers (see Clock power).
* The strap-end ECO stage of release 1.0.1 and its configuration are gone.
  The final stage is handed off, and ``signoff/wbd.toml`` judges it.

Attempts
--------

Each attempt was judged at the clock stage and after global routing, with the
hold buffers sorted by path class (``runs/hold_buffers/``).

.. list-table::
   :header-rows: 1

   * - build
     - clock stage
     - global route
     - routed
     - leaf outputs
     - input ports
     - register to register
     - scan links
   * - release 1.0 (``b3e7b96``)
     - 2,698
     - 10,876
     - 11,316
     - 8,032
     - 2,329
     - 736
     - 219
   * - attempt 1: constraints on estimated wires
     - 2,474
     - 6,807
     - not routed
     - 3,434
     - 2,297
     - 816
     - 254
   * - attempt 2: and the repair to the margin only (``926b435``)
     - 2,798
     - 2,923
     - 2,923
     - 0
     - 2,611
     - 203
     - 109
   * - attempt 3: and constraints before the global route (``535604c``)
     - 2,798
     - 2,858
     - 2,859
     - 0
     - 2,582
     - 176
     - 101
   * - release 1.1: and clock branches sized by slew (``0cb0098``)
     - 2,742
     - 2,839
     - 2,839
     - 0
     - 2,521
     - 221
     - 97

Attempt 1's floorplan also placed the macros one row higher than intended,
which was mended before attempt 2. Attempt 2 read the global route stage's
constraints only after routing, so the router weighed no net by its slack, and
attempt 3 restores that. Attempt 3 met every target but the clock network's
power, which the release mends. The class counts are those of the sort at the
last stage that each attempt reached.

Builds with small changes
-------------------------

The release commit was built twice more with the placement density changed,
each in a work tree of its own on the same synthesis and slice.

.. list-table::
   :header-rows: 1

   * - build
     - clock stage
     - routed
     - area (um2)
   * - density 0.70 (release)
     - 2,742
     - 2,839
     - 239.4
   * - density 0.68
     - 1,745
     - 1,893
     - 166.4
   * - density 0.72
     - 2,519
     - 2,578
     - 203.2

The worst of the three is the release itself. The same changes gave 2,923,
2,331 and 2,821 at attempt 2, and 2,859, 2,411 and 2,762 at attempt 3.

Targets
-------

``make release-targets`` (``scripts/release_targets.py``) measures the targets
on the release build and the two committed density sorts.

.. list-table::
   :header-rows: 1

   * - target
     - release 1.0
     - release 1.1
   * - hold buffers in the routed top, worst of three builds, at most 4,000
     - 11,316
     - 2,839
   * - setup margin of every slice port in flat timing, at least 20 ps
     - 0.9 ps (``u_slice_1`` leaf outputs, SS)
     - 95.2 ps (``u_slice_3`` ``cmd_credit_return``, SS)
   * - hold side of every slice port in flat timing, inside its budget
     - 13.4 ps (``u_slice_0`` ``scan_in``, FF, inputs only)
     - 10.9 ps (``u_slice_2`` ``fetch_data``, FF, every port)
   * - top cell area, no worse
     - 5,161.8 um2
     - 4,416.0 um2
   * - clock network power, no worse
     - 1.882 mW
     - 1.917 mW, missed
   * - power of the sustained run, no worse
     - 254.4 mW
     - 253.4 mW

``make release-targets`` in the release clone:

::

   Hold buffers of build density_0.68: 1893 (scan links 79, die inputs to top registers and banks 1799, top register to register 15)
   Hold buffers of build density_0.72: 2578 (scan links 157, die inputs to top registers and banks 2341, top register to register 80)
   Hold buffers of build build: 2839 (scan links 97, die inputs to top registers and banks 2521, top register to register 221)
   Hold buffers, worst build: 2839, wanted at most 4000
   Slice ports, func SS: worst setup margin 95.2 ps (u_slice_3 cmd_credit_return), wanted at least 20 ps
   Slice ports, func FF: worst hold 10.9 ps (u_slice_2 fetch_data[*]), wanted at least 0 ps
   cell_area_um2: 4416.0196, baseline 5161.7574
   clock_power_mw: 1.9171, baseline 1.8817
   TARGET MISSED: clock_power_mw 1.9171 over the baseline 1.8817
   power_mw: 253.4101, baseline 254.4275

Every target is met but the clock network's power (see Clock power), which
stays on the pending list, so ``make release-targets`` and with it ``make
signoff`` end with an error. Shift mode gives 539.0 ps and more of setup
margin at every corner.

Clocks
------

The slices' clock pins and registers against the mean arrival at the top's own
registers, from the final stage's report, and the port registers of each
slice against the mean over both levels, from ``make clock-levels``. Sign-off
counts from the register nearest the mean, which lies within a tenth of a
picosecond of it.

.. list-table::
   :header-rows: 1

   * - corner
     - figure
     - release 1.0
     - release 1.1
   * - SS
     - top's mean arrival
     - 465.0 ps
     - 469.9 ps
   * - SS
     - slice clock pins
     - 191.8 to 208.7 ps
     - 210.2 to 215.7 ps
   * - SS
     - slice registers from the top's mean
     - -12.8 to +4.1 ps
     - +0.7 to +6.3 ps
   * - SS
     - slice port registers from the mean
     - -17.5 to +14.6 ps
     - -8.2 to +12.1 ps
   * - FF
     - top's mean arrival
     - 246.9 ps
     - 251.9 ps
   * - FF
     - slice clock pins
     - 103.0 to 115.8 ps
     - 112.6 to 121.9 ps
   * - FF
     - slice registers from the top's mean
     - -2.4 to +10.4 ps
     - +2.2 to +11.6 ps
   * - FF
     - slice port registers from the mean
     - -9.7 to +12.1 ps
     - -5.4 to +9.6 ps

Sign-off's own check of the top's 666 port registers puts the worst 15.2 ps
from the mean at SS and 13.3 ps at FF, against 28.6 ps at SS in release 1.0
and a limit of 50 ps.

No planned offset, trunk or shorter tree was needed to meet the targets, so
the specification's clocking is unchanged and no clocking review was held.

Clock power
-----------

Attempt 3's sign-off put the clock network at 2.26 mW against release 1.0's
1.88 mW, over the target, although the sustained run's power fell to
253.76 mW. The tree builder had left its smallest buffer on 98 branches with
several loads, where 1.0's placement gave 42, and the clock stage gave every
such branch the strongest size. That rule came from a 1.0 build in which one
such buffer slewed at 110 ps and made registers 60 ps late. On attempt 3's
placement the slowest of them slewed at 44 ps at SS on the placement's
estimates, no slower than the strongest buffers' 51.8 ps. The clock stage now
sizes up only the branches past the slowest slew of the strongest buffers,
which is none here, one in the density 0.68 build and none in the 0.72 one.
With the same tables and a default activity at TT, the layout tool read the
tree's power as 2.35 mW on release 1.0, 2.62 mW on attempt 3 and 2.25 mW on
the release. Sign-off, with the sustained run's activity, put the release at
1.917 mW, still 1.9% over release 1.0, so that estimate ranked the release
wrongly. The gated branches toggle with their enables, which the default
activity does not know.

A third attempt estimated the clock wires on M5 in the clock stage, as the
kit's notes suggest for a tree whose wires the platform prices at 51 ohm/um.
It changed nothing: the built tree, the hold buffers and the final timing were
those of the release, because the layout tool prices clock wires by the
layers on which they will be routed. The target stays on the pending list
(``release_clock_power``) with its best figure, 1.917 mW. What limits it is
the tree that the builder draws on this placement: its ungated part holds
176 buffers, 92 of them the smallest size, where release 1.0's held 122 with
14 of the smallest size. A trial that left the smallest size out of the
builder's cells gave a tree of 384 buffers (201 ``BUFx12f`` and 183
``BUFx8``), larger than the release's, and was not signed off. The tree's skew
bound was not changed.

Reference registers
-------------------

Each stage of the flow now names the register that its port delays count
from. None of them is sign-off's at SS or TT, since each session chooses on its
own wires and corners, but all lie near the mean, and the final stage, which
reads the extracted wires, chose sign-off's register at FF.

.. list-table::
   :header-rows: 1

   * - session
     - reference register
   * - clock stage, placement estimates, SS and FF
     - ``u_status.done_count[5]``
   * - global route stage, placement estimates, SS and FF
     - ``u_status.entry_tag[3][6]``
   * - detailed route stage, global route estimates, SS and FF
     - ``u_status.g_flight[1].position[5][1]``
   * - final stage, extracted wires, SS and FF
     - ``u_fetch.g_engine[1].beat_data[18]``
   * - sign-off, SS, TT and FF
     - ``u_status.oldest[7]``, ``u_fetch.g_engine[0].beat_data[6]``,
       ``u_fetch.g_engine[1].beat_data[18]``

``make hold-timing-top``, on the record run's sign-off folder, times the
global route database against that stage's register and the routed top as
sign-off does. The global route stage's register lies 1.4 ps before the mean
at FF (23.8 ps after it in release 1.0), and sign-off's at FF lies on the
mean. The named paths at FF:

.. list-table::
   :header-rows: 1

   * - endpoint
     - hold buffers
     - slack, global route (ps)
     - slack, sign-off (ps)
     - derate term, sign-off (ps)
   * - ``leaf5_data[108]``
     - 0 (3 in 1.0)
     - 33.9
     - 72.8
     - 4.4
   * - ``u_fill.head_data[86]``
     - 3, 47.9 ps
     - 21.5
     - 21.8
     - 29.9
   * - ``g_slice[0].stationed_data[75]`` (scan)
     - 0
     - 20.7
     - 19.9
     - 2.2
   * - ``g_slice[2].stationed_data[195]``
     - 0
     - 22.2
     - 22.6
     - 11.9
   * - ``u_status.entry_code[5][0]`` (scan, sign-off's worst in attempt 2)
     - 1, 22.6 ps
     - 28.2
     - 25.5
     - 25.5

Sign-off's worst hold end at FF is now ``u_desc.length[7]``, from the input
port ``desc_data[17]``, at +8.5 ps.

Strap ends and outline
----------------------

The grid script now ends with ``check_supplies_in_die``, which stops the
floorplan on any VDD or VSS shape past the die; ``make test-top-flow-checks``
draws an M9 strap 9 nm below the die and sees it stop there. The straps still
reach 9 nm past the core, which now lies one row height inside the die, so
the M9 straps run from 0.261 to 173.349 um. ``make check-outline``, which
``make handoff`` runs, in the release clone:

::

   GDS build/handoff/wbd_slice/wbd_slice.gds: wbd_slice spans (0,0;203.904,62.1), die (0,0;203.904,62.1)
   Every shape of wbd_slice lies inside its outline
   GDS build/handoff/wbd/wbd.gds: wbd spans (0,0;833.814,173.61), die (0,0;833.814,173.61)
   Every shape of wbd lies inside its outline

In release 1.0.1 the top's GDS spanned (0,-0.023) to (833.814,173.61). The
pending row ``outline_bottom_row`` is gone, and ``make handoff`` passes. The
hand-off constraints match the project's at every port within 0.5 ps at
every mode and corner.

Sign-off
--------

Two runs were made. The record run, at ``0cb0098`` in a working build, ran
``signoff run signoff/wbd.toml --record`` on the top beside the slice's own
run, and gave ``SIGNOFF PASS`` with 29 checks; ``bff3015`` holds its figures.
The release run, from a clean clone of ``bff3015`` with an empty build folder
and the lock beside it, ran ``make signoff SIGNOFF_FLAGS=--release``, then
``make handoff`` and the other targets named below in the same clone. It
rebuilt the record run's top (``6_final.def`` ``e18d7904a5f9db4a``) and the
slice of release 1.0 (``3bb976824ffb1b08``).

::

   SIGNOFF PASS wbd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS wbd: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   slack setup/func/SS: pass 0.069002 ns (at least 0)
   slack hold/func/FF: pass 0.008455 ns (at least 0), desc_data[17] to u_desc.length[7]$_DFF_P_/D
   ir drop/VDD: pass 1.3291 % (at most 2), 9.3 mV at u_slice_0 (104.112, 35.855)
   ir drop/VSS: pass 1.2883 % (at most 2), 9.02 mV at u_slice_2 (520.776, 36.693)
   power total: pass 253.4 mW on the run test=workload, mode func, corner TT

``runs/signoff/`` holds both levels' report lines and the top's items. Every
recorded figure equals the record run's. The project's own checks of ``make
signoff`` passed but the release targets: the top's equivalence proof and its
bad case, flat timing (func setup +56.3 ps at SS, hold +2.0 ps at FF, at the
top's ``stat_data[24]``), the clock across the levels, utilization, the SLVT
share, both scan shift checks, the four-state check, the summed drop (1.816%
VDD, 1.851% VSS), and each one's bad case. ``make handoff`` passed, with the
outline check and the hand-off constraints, and so did ``make
test-check-outline``, ``make test-handoff-constraints``, ``make
compare-views``, ``make test-top-flow-checks`` and ``make
check-power-sources``. Every view of both levels is 0.00 ps optimistic at
SS, TT and FF in both modes, and at most 1.38 ps pessimistic.

``make test-compare-views`` failed at ``bff3015``. Its optimistic bad case
waited for the miss at ``desc_valid`` that release 1.0's FF model showed;
on this layout the model as written is optimistic by the writer's rounding
at other inputs, and the comparison caught that, but the case's pattern
missed it:

::

   TARGET MISSED: wbd FF func desc_data setup is optimistic by 0.01 ps at desc_data[17] fall
   FAIL: the comparison stopped on the optimistic view without the expected miss

Commit ``24f9ed9`` takes any setup optimism in that case, and the target then
passed in the same clone.

Not run or not judged
---------------------

* The repair margins of 8, 8 and 5 ps were kept. On the release layout the
  global route view against sign-off at FF, for the 50 worst register ends by
  either, differs by -11.8 to +10.7 ps and hardly ranks them (r = 0.07 and
  0.16), so the 8 ps margin stays. On the leaf ports the view is 38.2 ps
  pessimistic, almost the same for every port (it was 55 ps in 1.0).
* The layout tool still times an output's hold against the reference's late
  arrival, about 30 ps more pessimistic than sign-off. With the margin-only
  repair this costs no buffer, because every leaf port holds by 26 ps or more
  in its view.
* Input ports keep 2,521 hold buffers, which sign-off needs: a fill bit held
  by -27 ps without its buffers on release 1.0. A planned early clock at the
  input registers would remove most of them and was not tried.
