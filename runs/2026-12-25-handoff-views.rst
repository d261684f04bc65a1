Hand-off views and their check against routed timing
====================================================

The top level had no abstract or timing view of its own. Its views are now
written by ``flow/wbd/views.tcl``, one session a corner, from the functional
constraints without the driving cell, and ``make handoff`` gathers the
GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF and both modes' SDC of the
slice and the top into one folder. Each view at SS was then compared once with
its own level's routed timing (``make compare-views``, commits ``53e3f74`` and
``b92d11c``). The runs used the routed layouts in the build folder at commit
``8ba4764``, identified by the start of their SHA-256:

.. list-table::
   :header-rows: 1

   * - level
     - ``6_final.odb``
     - ``6_final.spef``
     - view at SS
   * - ``wbd_slice``
     - ``4d24b92dea69b09e``
     - ``cdc448813d66b08c``
     - ``bb92eef233b6a6d1``
   * - ``wbd``
     - ``470dadbe6a437314``
     - ``536b1cdd71eae73f``
     - ``f46179a0921f7eb2``

Each top view took 6.5 s and 1.5 GB, and each comparison under 3 s. The views
written through ``make`` were byte for byte those of the direct runs.

What was compared
-----------------

Each level was timed at SS with its SPEF and the constraints that its view was
written from: the slice's functional SDC read as for a view, which leaves
out the driving cell, and the top's functional SDC without
``set_driving_cell``, both with ``scan_en`` freed under a
five-cycle multicycle. The same constraints were then put on the view, linked
in a wrapper with the level's ports and its LEF. For every port bit the
script takes times counted from the clock edge at ``clk``, so that they do
not depend on the external delays: the latest and earliest arrival that an
input may have, and the latest and earliest arrival that an output has. The
difference is the slack that the view gives less the slack of the routed
level, so a positive figure is slack that the view promises and the layout
lacks. It also compares the insertion delay recorded beside the view with
the mean clock arrival of the routed level. A difference above 5 ps, or a
port timed on one side only, fails.

Both views matched. Inputs agree to 0.01 ps. At the outputs the view is the
more pessimistic on both sides: its latest arrival is up to 1.4 ps later and
its earliest arrival up to 0.6 ps earlier than the routed level's.

.. list-table::
   :header-rows: 1

   * - level
     - port groups
     - bits
     - worst setup difference (ps)
     - worst hold difference (ps)
   * - ``wbd_slice``
     - 8 input groups (fetch, command, reset, scan, ``mirror``)
     - 311
     - -0.01 (``fetch_data[91]``)
     - -0.00
   * - ``wbd_slice``
     - 8 output groups (leaf, credit, done, ``scan_out``)
     - 1,168
     - -0.85 (``leaf1_data[188]``)
     - -0.41 (``leaf1_data[13]``)
   * - ``wbd_slice``
     - clock insertion
     - 1
     - +0.00 (286.9 ps)
     -
   * - ``wbd``
     - 9 input groups (fill, descriptor, ``stat_ready``, reset, scan)
     - 342
     - +0.00
     - -0.01 (``fill_data[8]``)
   * - ``wbd``
     - 8 output groups (leaf, ready, status, ``scan_out``)
     - 4,679
     - -1.36 (``stat_data[23]``)
     - -0.64 (``scan_out[5]``)
   * - ``wbd``
     - clock insertion
     - 1
     - +0.01 (449.1 ps)
     -

Lines from the top's comparison::

    group                  dir     bits      setup       hold  worst ports
    leaf*_data             out     4096      -1.14      -0.34  leaf0_data[133] leaf11_data[63]
    scan_out               out        8      -1.18      -0.64  scan_out[0] scan_out[5]
    stat_data              out       44      -1.36      -0.51  stat_data[10] stat_data[23]
    clock insertion        -          -      +0.01          -  view 449.1 ps, layout 449.1 ps
    Ports not compared: 54
    The view of wbd matches its routed timing within 5.0 ps

Release builds
--------------

``make handoff``, ``make compare-views`` and ``make test-compare-views`` ran
again after ``make signoff`` in the clean clones of the second closure run
(``0cdf072``) and of the release build (``086049e``).

At ``0cdf072`` both views matched, as above: inputs within 0.01 ps, outputs
up to 1.11 ps more pessimistic, and the top's insertion 449.0 ps on both
sides.

At ``086049e`` the slice's view matched (outputs up to 0.75 ps more
pessimistic, insertion 260.5 ps on both sides), and so did the top's at every
port but one::

    desc_valid             inp        1      +7.85      -0.00  desc_valid
    TARGET MISSED: wbd desc_valid setup differs by +7.85 ps at desc_valid
    clock insertion        -          -      -0.05          -  view 423.4 ps, layout 423.4 ps
    Error: compare_views.tcl, 226 the view of wbd differs from its routed timing in 1 places by more than 5.0 ps

The routed block takes a falling ``desc_valid`` until 957.86 ps after the
clock edge, and the view until 965.71 ps. The rising input matches at
969.47 ps. The latest falling path runs from the port through an input
buffer and three buffers to the occupancy counter of ``u_status``, through
the sum outputs of two ``FAx1`` full adders, to ``u_status.occupancy[2]``
with 75.2 ps of slack at the 400 ps budget. The view's setup table for a
falling input starts at 4.29 ps, where the layout needs 12.14 ps. A sum
output is neither positive nor negative unate in its inputs, and that is the
likely place where the two timings part, but the cause inside the timing
model writer was not traced. The bad case failed as it must in both clones. The miss is on
the pending list, and the integration notes tell the integrator how much to
allow at that port.

The driving cell and the bad view
---------------------------------

The sign-off command's notes warn that a view written from constraints with
``set_driving_cell`` counts the clock port's driver into every arc. Here it
did not: the top's SS view written from the full functional SDC came out byte
for byte equal to the one written without the driver. Only the recorded
insertion moved, from 449.1 ps to 490.1 ps, because the mean arrival then
includes the 41 ps ``BUFx4`` in front of ``clk``. A chip balanced to that
figure would reach the block's registers 41 ps late, so the comparison checks
the insertion too, and that view is its bad case (``make
test-compare-views``), which fails as it must::

    clock insertion        -          -     +41.01          -  view 490.1 ps, layout 449.1 ps
    TARGET MISSED: wbd clock insertion differs by +41.01 ps
    Error: compare_views.tcl, 226 the view of wbd differs from its routed timing in 1 places by more than 5.0 ps

The slice's FF view, given once in place of its SS view, failed in every
group, by up to 277 ps (``scan_out`` setup) and 237 ps (``scan_out`` hold).

Not compared
------------

* The TT and FF views, and shift mode. They are written by the same script
  and differ only in the corner.
* Input slews other than zero and loads other than 5 fF: each arc was read at
  one point of its table.
* Paths between registers inside a level, which a view does not hold, and the
  views' pin capacitances, limits and power.
* Port bits that neither side times, the reserved bits without loads or
  drivers: 6 bits of ``cmd_data`` in the slice, and 27 bits of ``desc_data``,
  ``fill_header`` and ``stat_data`` at the top.
* The slice's views inside the top. The top's routed timing and its view both
  use the slice's SS view, so the top's comparison does not test it. The
  slice's own comparison does.

No port arc of either level passes through an SRAM. A trace of both routed
levels at SS found no path from a port into an SRAM pin or from an SRAM to a
port, so the arcs rest on the kit's cell libraries alone. The insertion
delays include the SRAMs' clock pin loads from their typical-only views and
are estimates to that extent.

Seen and left
-------------

Each level is extracted once with the kit's one set of RC rules, so each
hands off one SPEF, which serves every corner. The top's LEF reaches below
its outline: its obstructions start at y = -0.023 um and its M9 supply pins
run from -0.009 to 173.619 um, against an outline of 0 to 173.610 um. The
cause was not traced.
