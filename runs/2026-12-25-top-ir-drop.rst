The top's static IR drop
========================

The top's sign-off run on the grid of commit ``3034cda`` dropped 6.15% on VDD
and 5.27% on VSS against the top's 2.0% share, worst at the slices' supply
pins. This record gives the diagnosis and the two attempts after the first
(M8 and M9 straps every 5 um, from 8.23% and 7.37%). The diagnosis and the
estimates were made with ``scripts/ir_layers.tcl`` (``make ir-layers-top``),
which solves one rail with the instance powers and bump feed points of a
sign-off run. As drawn it gives the sign-off figure exactly on VDD (6.15%)
and 5.21% on VSS. The figures of record are the sign-off command's.

Where the drop lies
-------------------

Each slice draws 57.9 mW, 83 mA a rail. The worst node of each rail is a
slice, ``u_slice_0`` at 43.0 mV on VDD and ``u_slice_2`` at 36.9 mV on VSS,
while the worst top cell (in the leaf band) sees 15 mV. Solving the VDD rail
of the ``3034cda`` layout again with one level at a time made ideal gave
this split.

.. list-table::
   :header-rows: 1

   * - level made ideal
     - worst drop (%)
   * - none (as drawn)
     - 6.15
   * - M8, V8 and M9 (the mesh)
     - 4.21
   * - M7 and V7
     - 4.53
   * - V6
     - 6.03
   * - M6
     - 0.67
   * - M6 and V6
     - 0.63
   * - every layer
     - 0.00

Nearly all of the drop lies on M6, although the top has no M6 over the
slices. The M6 in question is the slices' own pin straps. The analysis
draws each slice's current at the centre of each of its M6 pin straps: the
current report puts one node on each of the 11 VDD straps at x = 104.112 um
in ``u_slice_0``, the centre of its outline, and every strap's current runs
along it into that node.

::

   M6,99.2000,34.3770,M6,104.1120,34.3770,3.833e-03
   M6,104.1120,34.3770,M6,110.0000,34.3770,3.543e-03
   M6,99.2000,61.3770,M6,104.1120,61.3770,4.667e-03

The nearest M7 straps (0.544 um every 10.8 um) cross the pin at 99.2 and
110.0 um, so 3.8 mA runs 4.9 um along a strap of 0.288 um at 1.32 ohm a
micron, about 25 mV. The slice itself spreads its current over its whole
grid, so the real drop is lower, but the figure of record is this model's,
and the grid must meet it.

.. image:: signoff/ir_map_VDD_before.png
   :width: 100%

The map above is the VDD drop of the ``3034cda`` run, blue at 0 and red at
43.0 mV, each slice filled with its pins' drop.

Attempts
--------

Attempt 2 made M7 over the slices a dense mesh, 0.288 um straps with a VDD
and a VSS strap every 1.152 um and a pair straddling each slice's centre
line, joined to every M6 pin and every M8 strap that it crosses. The top
routes no signal over the slices, so the mesh costs no track. The M6 run into
the centre node falls to under 0.6 um.

Attempt 3 worked on the slice's grid and the bump contact. The slice's M6
straps became 0.416 um wide and repeat every 2.7 um for each net, which
halves the current of each pin strap and lowers its resistance by 2.9 times,
and each VDD bump feeds all four VDD straps under its 16 um pad instead of
the inner two. The slice was rebuilt and passes its own sign-off run, with
its drop at 0.70% and 0.92% (from 0.82% and 0.93%).

The estimates were solved on the floorplan of each change, with the slices'
and banks' powers of the ``3034cda`` run (304 of its 312 mW, the rest being
cells that later stages add). The same estimate of the unchanged floorplan
gave 6.15%, the sign-off figure.

.. list-table::
   :header-rows: 1

   * - step
     - cause addressed
     - VDD (%)
     - VSS (%)
     - source
   * - grid of ``3034cda``
     - (first attempt: M8 and M9 every 5 um)
     - 6.15
     - 5.27
     - sign-off run
   * - attempt 2
     - M6 run from sparse M7 straps into the centre node
     - 2.96
     - 2.44
     - floorplan estimate
   * - attempt 3
     - current a pin strap carries, and the bump's contact with M9
     - 1.80
     - 1.72
     - floorplan estimate
   * - attempt 3, routed
     - (as above)
     - 1.79
     - 1.76
     - closure run, sign-off

Closure run
-----------

The closure run (``runs/2026-12-25-closure.rst``, commit ``ad09379``) passes
the top's IR check at 1.79% on VDD and 1.76% on VSS, and ``make ir-total``
adds the slice's 0.70% and 0.92% to 2.49% and 2.68% against 3%.

::

   VDD: worst drop 12.6 mV (1.79 %) over 2596771 pins
     u_slice_0: 12.6 mV (1.79 %)
     u_slice_1: 9.9 mV (1.42 %)
   VSS: worst drop 12.3 mV (1.76 %) over 2596771 pins
     u_slice_2: 12.3 mV (1.76 %)
     u_slice_3: 12.1 mV (1.73 %)

.. image:: signoff/ir_map_VDD.png
   :width: 100%

The worst nodes are still the slices' pins, now within 0.2% of the share on
VDD. ``u_slice_0`` lies between two VDD bump columns, 21 um and 29 um from its
centre line, where ``u_slice_2`` has a bump 4 um from its own. The split of
this layout's drop by layer was not run (``make ir-layers-top`` needs about
36 GB).
