Verification
============

Como-WBD is verified against its interface specification. A self-checking
testbench drives the top level with the four slices as RTL and checks every
leaf port and status record. A reference model writes a golden case for it,
and two Murphi models check the half interlock, the status queue and the
fetch credits. The sign-off command runs the testbench on the RTL and on the
netlists and judges its coverage and the mutants that it catches. Two short
scripts of the project cover what the command does not: a shift through every
scan chain of the layouts, and a four-state run through reset.

Testbench
---------

``tb/wbd_tb.sv`` drives the ports of ``wbd`` from queues of fill beats and
descriptors and predicts every leaf vector and status record from its own
model of the specification. Each run is one entry of the bench's plusargs in
``design.json``, and it passes when its last line is ``BENCH PASS``. The slice
has no bench of its own. Its sign-off configuration tests it where it stands,
as the four instances ``dut.u_slice_0`` to ``dut.u_slice_3`` of the same
bench.

.. list-table:: Testbench runs
   :header-rows: 1

   * - run
     - what it shows
   * - ``workload``
     - 30% weight density, tiles of 12 to 40 vectors, every tile decoded by
       all four slices while the other half is refilled, with
       ``FIGURE weights_per_cycle``
   * - ``latency``
     - no contention, each slice alone and all four together, each
       first-record type, with ``FIGURE latency_cycles`` for the worst case,
       then the store's round-robin order after reset, seen in the edge of
       each contending slice's first strobe
   * - ``extract``
     - vectors of exactly ``EXTRACT_WIDTH`` nonzeros at one a cycle, one more
       at two cycles, and tiles whose last record ends late in the window,
       then the short-tile cases below
   * - ``reset``
     - the minimum reset from a random start state, in mid-traffic and while
       a descriptor waits, and the first accesses as soon as the readies allow
   * - ``interlock``
     - reuse and refill of a half in both orders, far apart in time, and a
       fill word and a descriptor for one half in the same cycle
   * - ``errors``
     - each malformed descriptor and record, each followed by a good tile
       that must decode exactly, including tiles whose last record ends at
       the tile's last byte and run-length records whose last pair is the
       first past lane 31
   * - ``credits``
     - more than 64 tiles, each started on an idle slice
   * - ``status``
     - register writes and readbacks, their errors, and long stalls of
       ``stat_ready``
   * - ``tables``
     - mask-table writes during traffic, in the same cycle as a descriptor,
       and after a tile has started, then the command path order while a
       slice's command queue is full: a descriptor accepted before a table
       write on each slice, a table write that waits for room in one slice
       while the other slices it names go on, a descriptor taken one edge
       before, together with and one edge after a table write, and a
       descriptor decided between two table writes that wait in turn
   * - ``lanes``
     - every lane singled out at every die leaf port, with body and tail
       masks, in both slice orientations, and run-length records of 1 to 14
       pairs ending on chosen lanes
   * - ``random``
     - random gaps, stalls, table rewrites and resets (seed 7)
   * - ``golden``
     - the reference model's case, matched record for record

The sign-off command takes twelve runs at most, so the short-tile cases run
inside ``extract``. You can also run them alone with ``+test=short_tiles``.
They are:

* for 2, 3, 4, 6 and 8 one-cycle records a tile, twelve such tiles behind a
  long tile, sent back to back to all four slices. A boundary counts when
  the next descriptor was captured at least 16 cycles before the tile's last
  vector, which covers the latency, and a counted boundary must have no
  empty cycle,
* tiles of one to three records, some of two cycles, each on another layer
  than the tile before, whose masks are checked while empty cycles are
  allowed,
* a table write taken while short tiles of its layer wait behind a long
  tile, after which the tiles ahead of it must show the layer's old masks
  and the tiles behind it the new ones,
* twelve tiles of n one-cycle bitmask records of 0 to 8 nonzeros, each
  followed by P whole words that no decoded record reads (random bytes or
  more records past the vector count), for (n, P) = (4, 1), (8, 2),
  (12, 3), (24, 4), (48, 8) and (64, 16), twice each, one descriptor a tile
  for all four slices on layers 0 and 1 in turn. Boundaries count as above,
  and a counted boundary must have no empty cycle,
* four tiles of three or four records of ``EXTRACT_WIDTH`` nonzeros, one
  word each, with three or five unused words, whose words wait in the FIFO
  behind a long tile of one-nonzero records. Each boundary may have one
  empty cycle and no more (interface specification, Records),
* twelve tiles of 8 and of 12 one-cycle bitmask records whose next-to-last
  record starts at byte 31 of a word and whose last ends in the next word,
  each followed by 2 unused words, counted as above with no empty cycle
  allowed,
* on an idle block with no fill, a tile A of n one-cycle records and P words
  of random bytes, then a tile B of 8 records, one descriptor each for all
  four slices, for (n, P) = (8, 16), (8, 30), (16, 24), (16, 40), (32, 48),
  (8, 100) and (4, 300), and twice more with A ending on a format error (a
  record of type 3 before record 3 of 8 and record 6 of 16). The store sends
  each slice A's words and then B's one a cycle, so B's first vector may
  come at most A's length plus one cycle after A's first (the cycle for a
  first word that passes the FIFO's macros),
* on an idle block, a tile of 118 one-byte records (run-length, no pairs)
  and 100 words of random bytes, then a tile of 8 records. A ring word
  leaves the FIFO only every 32 cycles, so the FIFO is full (64 words) when
  the first tile is trimmed, with more unused words still to come. The
  second tile must decode exactly, and its first vector may come at most the
  first tile's length less 64 plus 16 cycles after the first tile's last,
* the workload with tiles of 12, 8 and 4 vectors, each held to the
  specification's sustained rate. Each prints
  ``FIGURE weights_per_cycle_N_vectors``, and the run prints the lowest as
  ``FIGURE weights_per_cycle``,
* the workload with tiles of 33 to 36 vectors followed by 2 unused words and
  of 24 to 27 vectors followed by 3, each held to the sustained rate, with
  the lower printed as ``FIGURE weights_per_cycle_unused_words``.

Reference and protocol models
-----------------------------

``model/wbd_model.py`` is an executable model of the specification. Its
``golden`` command writes the fill, descriptor, leaf and status files in
``tests/cases/`` that the ``golden`` run replays, and its ``check`` command
tells you whether those files still match the model.
``model/test_wbd_model.py`` tests the model itself.

The Murphi models have a page of their own, *Protocol models*. You run them
with ``make model``, outside continuous integration.

Sign-off checks
---------------

The sign-off command judges the function with these checks:

* ``bench`` runs every testbench run on the RTL.
* ``gatesim`` runs them on the synthesized and on the final netlist, from
  three random start states and from all ones.
* ``coverage`` needs 90% of the RTL's lines and branches over all runs.
* ``mutants`` draws 30 mutants over all modules and 20 more in the control
  logic, and the runs must catch 85% and 70% of them.

Continuous integration runs ``bench`` and ``mutants`` on every change
(``make ci-bench``). ``coverage`` joins them at RTL freeze.

Scan shift simulation
---------------------

You run the scan shift of the routed slice with ``make scan-sim-slice`` and
that of the routed top with ``make scan-sim-top``. The top's netlist holds the
slices as black boxes, so the slice's routed netlist is simulated under each
of the four instances. The top's chains are reordered by clock leaf in the
clock stage and get hold buffers after it, so only the routed netlist
(``6_final``) has the order that is handed over. ``SCAN_SLICE_STAGE`` and
``SCAN_TOP_STAGE`` choose other saved stages (``6_final`` for both by
default). The results are in ``build/scan_sim/``, with the time and peak
memory of each run in a ``.time`` file beside its folder.

The script first reads the netlist and traces each chain from
``scan_in[i]`` through buffers, inverters, assignments and scan flops to
``scan_out[i]``. At the top it counts each slice's chain as traced in the
slice's netlist. It reports each chain's length, inversions and the buffers
on its own links, and a fault if a chain breaks, ends at another output,
passes a flop twice, or leaves a flop on no chain. At the top every chain
must pass ``u_slice_0`` to ``u_slice_3`` in order and then the top's own
flops.

Then the simulator runs the netlist in four states with zero delay, with the
PDK's cell models and the memory models. The low-threshold cells have no
model in the PDK, so each runs as its regular-threshold twin, and the
physical-only cells (fill, tap and decap) are empty. ``scan_en`` is held at 1
with a 5 ns clock and every other input at 0. Each chain is fed a
pseudo-random sequence of its own. Every flop starts unknown, so the first
known bit at ``scan_out[i]`` shows the chain's length. That length must equal
the traced flop count, the following 256 bits or more must repeat the
sequence, and their polarity must match the traced inversions. The kit's scan
flop has only an inverting output, so a chain inverts once per flop.

The table gives the chains of release 1.0 as shifted at commit ``a5d2ea2``
with ``make scan-sim-slice scan-sim-top THREADS=6 SIM_THREADS=4``.

.. list-table:: Chains of release 1.0
   :header-rows: 1

   * - netlist
     - chains
     - flops per chain
     - output
   * - ``wbd_slice``, routed
     - 0 to 7
     - 816
     - not inverted
   * - ``wbd``, routed
     - 0, 1, 2, 4, 5, 6
     - 594 own and 4 x 816 in the slices, 3,858 in all
     - not inverted
   * - ``wbd``, routed
     - 3 and 7
     - 595 own and 4 x 816 in the slices, 3,859 in all
     - inverted

Each target then cuts one chain halfway in a copy of the netlist, by tying a
flop's scan input to 0 (chain 3 in the slice, chain 5 in the top's own
segment), and fails unless both the trace and the simulation report the cut.

The simulation leaves out timing. Shift-mode setup and hold, and the
``scan_en`` tree's slew, are judged by the sign-off command in the ``shift``
mode. It also leaves out the capture cycle, test patterns and fault coverage,
and it checks the top only at the stage that you name.

Four-state reset simulation
---------------------------

You run it with ``make x-sim``. The simulator runs the top-level RTL of
``design.json`` with the memory models and the PDK's clock-gate model, from a
state in which every register and memory is unknown. The testbench holds
every input idle and ``rst_n`` low for 4 cycles, the minimum length that the
interface specification gives. From the end of reset it checks, at every falling
edge, that each control output is 0 or 1:

.. list-table:: Control outputs checked
   :header-rows: 1

   * - level
     - outputs
   * - ``wbd``
     - ``fill_ready``, ``desc_ready``, ``stat_valid``, ``leafN_strobe``,
       ``leafN_lane_valid``
   * - each ``u_slice_s``
     - ``credit_return``, ``cmd_credit_return``, ``done_valid``,
       ``done_error``, ``leafK_strobe``, ``leafK_lane_valid``

After 40 idle cycles it writes the masks of layer 0 in every slice, writes
and publishes one word that holds a bitmask record of two nonzeros, sends one
descriptor for all four slices, and idles for 40 more cycles. The masks come
first because the mask table is not reset. The run passes when no control
output was unknown, the completion arrived with code 0, and every leaf port
strobed. The results are in ``build/x_sim/``.

The target then removes one reset in a copy of the RTL, in turn the status
queue's occupancy at the top and the FIFO's word count in the slice, and
fails unless each run reports an unknown output. The first shows as an
unknown ``desc_ready`` while idle. The second shows only when the first word
reaches the slices, as an unknown ``credit_return``, which is why the run
includes a transaction.

The run leaves out data outputs (``leafN_data``, ``stat_data``) and internal
state. RTL simulation is optimistic about unknowns, since an ``if`` on an
unknown condition takes its ``else`` branch. The netlist runs of ``gatesim``
therefore remain the stronger check. Longer traffic, resets in
mid-traffic and random start states are covered by the ``reset`` and
``random`` runs of the testbench.
