Como-WBD design review
======================

The specification was reviewed before design work, and each later change to
the architecture was reviewed again. Each finding below was shown on a
concrete case. The table gives that case, its severity, the change made or the
reason for none, and the test or run that covers it. A row stays open until
its covering test or run has passed.

Test runs are those of the top-level testbench (``+test=NAME``). The models
are the Murphi models that ``make model`` runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 27 20 6

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - DR-1
     - A descriptor for all four slices on an idle store. With one grant per
       bank per cycle the four first reads are spread over four cycles, and
       the last slice strobes at cycle 20, or 21 with a two-cycle first
       record.
     - high
     - A bank read is delivered to every slice whose next word it is and
       which holds a credit.
     - ``test=latency`` (``FIGURE latency_cycles``, each slice alone and all
       four, every first-record type)
     - closed: latency run, worst 16
   * - DR-2
     - Half 0 holds layer L and is read while the refill for L+2 waits. Once
       the last word of L is fetched the half has no readers but is still
       published, and a descriptor for L+2 accepted then decodes L's words
       without an error. In the other order a reuse of L is lost.
     - high
     - Each half has an epoch that toggles on publication. Descriptors name
       it, the last one of an epoch releases the half, fills wait for the
       release and the readers, and a descriptor out of order gets an error
       completion.
     - interlock model, ``test=interlock`` (refill and reuse in both orders,
       with skewed port timing)
     - closed: models and interlock run pass
   * - DR-3
     - At 30% density the last record of a tile ends past byte 32 in 42% of
       tiles, so the next tile needs words w+2 and w+3 while the window moves
       one word per cycle. With 12-vector tiles the rate falls to 123.6
       weights per cycle.
     - medium
     - Two words are read ahead behind the window, which can advance two
       words in one cycle.
     - ``test=extract`` (a tile whose last record ends at byte 63, and the
       workload with tiles of 12, 8 and 4 vectors,
       ``FIGURE weights_per_cycle_12_vectors`` and the 8 and 4 figures),
       ``test=workload`` (tiles of 12 to 40 vectors)
     - closed: extract run, 128.00 weights per cycle with tiles of 12, 8 and
       4 vectors, workload run 128.00
   * - DR-4
     - A bitmask record of n nonzeros is 5 + n bytes against 32 bytes of
       supply per cycle, so a width of 28 or more cannot deliver every vector
       within the width at one per cycle. Raw vectors take two cycles at any
       width.
     - medium
     - ``EXTRACT_WIDTH`` is held to 16 to 27 and run-length records to 15
       pairs, so every one-cycle record is at most 32 bytes. The pointer loop
       carries its hold term.
     - ``test=extract`` (back-to-back vectors of ``EXTRACT_WIDTH`` nonzeros
       at one a cycle, and of one more at two cycles), the pointer loop's
       placed slack in the run record
     - closed: extract run passes
   * - DR-5
     - A fill word and a descriptor for the same idle half arrive in one
       cycle. Both pass their checks, the fill overwrites word 0 before the
       fetch reads it, and the tile decodes a mix of two fills.
     - high
     - Both ports capture into holding registers and decide from registered
       state. The descriptor is decided first when both touch one half in a
       cycle.
     - ``test=interlock`` (both ports offering one half in one cycle, in both
       epochs)
     - closed: interlock run passes
   * - DR-6
     - A descriptor with an empty slice mask or a zero length adds a reader
       that never leaves, so the next fill into that half, and every
       configuration beat behind it, stalls until reset. A tile that crosses
       word 511 counts a reader on one half only.
     - medium
     - Fields are checked on acceptance. A bad descriptor gets an error
       completion, counts no reader and sends no command.
     - ``test=errors`` (each malformed descriptor, then a fill and a good
       descriptor that must complete)
     - closed: errors run passes
   * - DR-7
     - The aligner ends a tile by vector count and the fetch by word count,
       so a length one word too long shifts every later tile on that slice.
       Counts of 63 make 68- and 127-byte records, and an error found in
       decode pops the next tile's first word.
     - medium
     - The aligner counts the tile's words and never takes one beyond them.
       Type and count are range-checked at the pointer stage, and popcount
       and overrun mismatches are format errors.
     - ``test=errors`` (each malformed record and a wrong tile length, each
       followed by a good tile that must decode exactly)
     - closed: errors run passes
   * - DR-8
     - The first word into an empty FIFO takes the bypass, is never popped
       and returns no credit. After 64 tiles that each start on an idle
       slice, the slice hangs.
     - medium
     - A credit is returned for every word that leaves the FIFO stage,
       popped or bypassed.
     - ``test=credits`` (more than 64 short tiles, each on an idle slice,
       with the credit count checked at the end), credit model
     - closed: credits run passes
   * - DR-9
     - If a ready depended on the offered beat, the fill path would have
       1,000 - 450 - 450 - 30 = 70 ps at SS for two port buffers, the header
       decode and the half compare.
     - high
     - Readies come from registered state only, behind the holding
       registers of DR-5.
     - placed and signed-off timing of the ``fill_*`` and ``desc_*`` paths in
       ``func`` at SS
     - closed: the top's sign-off in the closure run passes setup at SS
       (+28.3 ps), and flat timing gives +28.5 ps
   * - DR-10
     - MY reverses each leaf port's bit order in ``u_slice_2`` and
       ``u_slice_3``. Undoing it at the top needs 289 crossing wires per
       47.5 um port, and the 5 um band has about 104 M4 and 78 M6 tracks.
     - medium
     - The tie-off input ``mirror`` makes the slice drive logical leaf k on
       port 3-k with lane and bit order reversed, in the leaf output
       multiplexer.
     - ``test=lanes`` (every die leaf port's lane order in both
       orientations), the top's routed leaf band with no crossing, seen in
       the layout picture
     - closed: lanes run passes, and the top is routed with straight leaf
       wires
   * - DR-11
     - With the slice clock pins balanced to the top's register latency,
       slice registers are clocked one slice insertion delay (100 to 200 ps)
       late. Near slices then need that much hold delay on 257 fetch bits at
       FF, and every slice output loses it in setup.
     - medium
     - The top's tree reaches each slice's clock pin early by the slice's
       insertion delay from its timing view, and the slice budgets are
       derived on that basis.
     - flat timing across both levels with the per-instance port report,
       and ``make clock-levels``
     - closed: after the one budget revision every slice port of every
       instance is inside the budgets at SS and FF in both modes, and in the
       closure run each slice's mean arrival is within 7.2 ps of the top's at
       SS and 10.5 ps at FF
   * - DR-12
     - With the banks in two mirrored pairs, about 1,280 bus wires cross each
       inner bank, where M6 is the only horizontal signal layer (1,312 tracks
       before straps), and they must leave pin channels that already hold
       1,046 bank pins.
     - medium
     - The review's fix, rotating the banks R90, is withdrawn (R2-1). The
       pairs stand over a crossbar band of about 20 um, which adds about 730
       M4 and M6 tracks, so the crossing uses about 63% of 2,040 tracks. Each
       pin channel is 20 um wide for its 790 descending wires. The trial route
       overflowed three times as many tracks with this arrangement as with
       each pair's banks back to back (3,835 against 1,171), and the pairs
       were placed back to back around a 36 um fill gap.
     - the top's trial floorplan through global and detailed route of the
       store region, with its congestion map and picture
     - closed: whole top routed with 0 router violations
   * - R2-1
     - The R90 banks of the DR-12 fix. ASAP7 fins and gates run in one fixed
       direction on fixed grids, so a bank turned by 90 degrees could not be
       built from real bitcells, even though its abstract views pass DRC and
       LVS.
     - high
     - The banks are placed R0 and MY in two mirrored pairs, and only R0,
       R180, MX and MY are used. The north band becomes about 105 um high
       and the die about 790 x 170 um (4.6:1). The slice's aspect is chosen
       at RTL freeze to bring the strip to about 5:1.
     - the floorplan check script, which rejects any other orientation
     - closed: target check fails on a turned macro
   * - R2-2
     - The half is published when its publishing word is captured. The word
       then waits up to four cycles behind reads for its bank, and a
       descriptor accepted at once reads that address before the write and
       gets the old epoch's word.
     - high
     - The half is published in the cycle after its publishing word is
       written into its bank.
     - ``test=interlock`` (a publishing word held behind reads to its bank,
       with a waiting descriptor whose tile holds that word)
     - closed: models and interlock run pass
   * - R2-3
     - A descriptor with the release flag is rejected. If it released, a
       stale descriptor with the wrong epoch would release the current epoch
       and let a fill overwrite words that later descriptors expect. If it did
       not, the plan gave no other way to free the half, and the next fill
       into it waited until reset.
     - medium
     - A rejected descriptor never releases its half. A ``release_only``
       descriptor releases an epoch without a tile.
     - ``test=interlock`` (a rejected release, then a release-only
       descriptor and a fill that must proceed)
     - closed: interlock and errors runs pass
   * - R2-4
     - The top's IR share of 2.0% must carry the slices' current, but the
       sign-off command takes a hardened block's power from the block's own
       sign-off run. If the top's run does not draw that power at the slices'
       supply pins, the top's grid is judged without most of its load and
       passes on a low figure.
     - high
     - None in the design. The top's IR figure counts only once its run is
       seen to draw the slices' power at their supply pins, and it stays
       open until then.
     - the top's IR-drop run, with the current at the slices' supply pins
       read from its report
     - closed: the closure run draws each slice at its own run's 58.24 mW
       (314.5 mW in all at the top), and the top drops 1.79% on VDD and 1.76%
       on VSS (R3-2). One earlier run read 1.90% because it found no slice
       run and drew no slice power (80 mW against 312 mW), which is this
       case.
   * - R2-5
     - A run-length record whose zero runs carry weights past lane 31, for
       example 15 pairs with a zero run of 2 (45 lanes), or one pair with a
       zero run of 255. Taken at 5 bits the lane index wraps into low lanes,
       and the plan's format errors did not catch it.
     - medium
     - A run-length record whose sum of (zero run + 1) exceeds 32, computed
       at full width, is a format error.
     - ``test=errors`` (sums of 32 and 33, and a zero run of 255)
     - closed: errors run passes
   * - R2-6
     - A descriptor waits for its half to be published while the fill port
       carries a table write for its layer ahead of the publishing word.
       Ordered by capture, the descriptor came first and would use the old
       masks, although the host placed the new masks ahead of the tile's
       data.
     - medium
     - Table writes and descriptors are ordered by entry to the command path.
       A waiting descriptor uses every table write that precedes its half's
       publishing word, and whether it sees a later one is free.
     - ``test=interlock`` (table writes before and after the publishing
       word, with a waiting descriptor)
     - closed: interlock run passes

   * - R3-1
     - The top's scan segment stood between the die's ``scan_in`` and
       ``u_slice_0``. In the netlist the first slice's eight scan inputs were
       then driven by top flops, and in the RTL by the die's ports, so the
       sign-off equivalence and RTL checks of the top failed on those pins in
       functional mode.
     - high
     - Each chain runs through ``u_slice_0`` to ``u_slice_3`` first and then
       through the top's segment to ``scan_out``, which the RTL ties low.
       Every slice input is driven as in the RTL.
     - the top's sign-off ``equiv`` and ``rtl`` checks, ``make scan-sim-top``,
       and the target check's bad case with a top flop ahead of
       ``u_slice_0``
     - closed: both checks pass in the closure run with no stand-in
   * - R3-2
     - The top's IR analysis draws each slice's 83 mA at the centre of each
       of its 11 M6 pin straps. With M7 straps 10.8 um apart, 3.8 mA ran
       4.9 um along each 0.288 um pin into that node, and the top dropped
       6.15% against its 2.0% share. With M6 made ideal it dropped 0.67%.
     - high
     - A dense M7 mesh over each slice with a pair straddling its centre
       line, the slice's M6 straps at 0.416 um every 2.7 um, and every VDD
       strap under a bump's pad fed.
     - the top's and the slice's sign-off ``ir`` checks and ``make ir-total``
     - closed: 1.79% and 1.76% at the top, 2.49% and 2.68% summed, in the
       first closure run, and 1.33%, 1.31%, 1.82% and 1.87% in the release
       run
   * - R3-3
     - In the slice's sustained run each FIFO register file drew 5.4 mW,
       because its timing view charges 1.345 pJ on every edge of both clock
       pins whether the port is enabled or not. The four drew 21.6 mW of the
       slice's 58.2 mW, while the write and read ports are used in less than
       half of the cycles. The lane-mask table drew 2.7 mW, and it is used
       only when a layer's masks are written or loaded.
     - medium
     - Each register file port and the table are clocked through a clock gate
       of their own, enabled by the port's access. The tree builder clocks
       each gate as a register, and the clock stage moves the gate up the
       tree until its macro sits near the registers' mean arrival.
     - the slice's sign-off ``power``, ``bench``, ``gatesim``, ``equiv`` and
       ``mutants`` checks, and flat timing
     - closed: the slice draws 43.2 mW in its sign-off power check of the release run

   * - R4-1
     - The clock tree's slew aim was judged on estimates of one build for
       each of three placements, and the builder's result moves between
       placements: on release 1.1's slice the same aim gave 1.59 to 2.10 mW,
       and the slice's rebuild alone moved the tree without the aim from 1.95
       to 2.15 mW. An estimate some 0.1 mW under 1.882 mW is inside that
       spread, so a later rebuild or ECO can miss again.
     - medium
     - The target is claimed only on sign-off's own clock network figure of
       the release build, and the run record gives the estimate of all three
       builds beside it.
     - the release run's sign-off ``power`` check and ``make clock-tree-top``;
       ``make clock-power-top`` on the three builds
     - closed: sign-off gives 1.791 mW in the record and release runs; the
       three builds estimate 1.83, 1.69 and 1.66 mW
   * - R4-2
     - The clock stage's slice offsets add one insertion delay written with an
       ideal edge at the slice's clock pin, while the view's own clock tree
       path rises with the pin's slew (242 to 256 ps at SS for 0 to 40 ps).
       With larger leaf clusters a slice can sit later than the stage reports
       and eat the hold side of its ports.
     - medium
     - None in the flow. The offsets are judged by flat timing, which times
       the slices' own trees.
     - ``make clock-levels`` at SS and FF in both modes, and the flat port
       report's hold side
     - closed: the slices lie within 16.0 ps of the top's mean and their port
       registers within 16.5 ps, and every slice port holds by 12.9 ps or
       more at FF. In release 1.3 the clock stage takes the insertion delay
       at the pin's slew, and its offsets match flat timing within 0.1 ps at
       FF on sign-off's parasitics. The trim still only adds delay, so a
       slice that the builder leaves late stays late (R5-1).
   * - R4-3
     - The slew aim was first explained as room under sign-off's 60 ps limit,
       but no register slew had been measured with it. If the aim only
       loosened edges, the resize rule for small branch buffers, which keys
       on the slowest ``BUFx12f`` slew, would move with it.
     - low
     - The register clock slews were measured: the mean stays at 40 ps at SS
       and 27 ps at TT with and without the aim, and the tree has fewer cells
       and levels. The clock script and the floorplan say so. The resize
       threshold rose from 51.8 to 59.5 ps and sized up no branch; it was
       not capped.
     - sign-off's ``clocks`` check (slew and port skew) of the release run
     - closed: 39.9 ps of clock slew at TT (release 1.1: 32.6 ps) and 15.5 ps
       of port skew at SS, against 60 ps and 50 ps. In release 1.3 the
       threshold is capped at a fifth over the slew aim, and a smallest
       buffer that drives two or more tree cells is sized up whatever its
       slew on the estimates (R5-2).
   * - R5-1
     - In flat timing of the release 1.3 candidate on sign-off's parasitics,
       ``u_slice_0`` ``scan_in[0]`` arrives 10.9 ps before its budget's
       minimum delay at FF and 8.1 ps before it at SS. Release 1.2 read
       +12.9 and +40.1 ps on the same inputs, and the slice port target asks
       for at least 0 ps. The global route stage's setup repair, now run to
       60 ps and no longer followed by a hold repair, rebuilt each
       ``scan_in`` path from two or three BUFx2 into one BUFx6f
       (``rebuffer591`` on bit 0). The top's own timing still shows 8.8 ps of
       hold at the pin against the slice's view, which is above the routed
       stage's 5 ps margin, so no stage pads the path again. The budget counts
       from the die's mean, and the later slices put that mean 9.6 ps after
       the top's own at FF, against 5.3 ps in release 1.2. Hold at the slice
       register itself is met by 7.6 ps.
     - high
     - The budget views raise the hold check of each budgeted slice input to
       the slice's insertion delay plus the input's minimum delay, as they
       already raise the setup check. The routed stage's hold repair then
       pads these paths (commit ``eacccce``).
     - ``make flat-timing`` (the hold side of every slice port at SS and FF
       in both modes) and ``make release-targets``
     - closed: in the release 1.3 record run every slice port holds by
       13.7 ps or more at FF (``u_slice_1`` ``fetch_data``), and the
       ``scan_in`` ports by 15.7 ps
   * - R5-2
     - The branch buffer ``clkbuf_6_1_0_clk`` is a BUFx4 that drives
       ``clkbuf_7_2__f_clk`` and the clock buffers of ``u_store.u_bank_1``
       and ``u_store.u_bank_2``. On the clock stage's placement estimates it
       slews 48.1 ps at SS into 9.8 fF, which is under the aim itself, so the
       resize rule passes it by at any threshold near the aim. The global
       routes read 59.6 ps into 13.2 fF and a stage delay of 90 ps, and
       extraction reads 62.9 ps. The five latest leaves of the top hang below
       it. On sign-off's parasitics ``u_reset.port_enable`` and
       ``u_reset.reset_n`` sit 41.2 ps after the mean at SS, where sign-off
       allows 50 ps for port registers and release 1.2 read 15.5 ps. The
       registers spread over 52.1 ps against the 60 ps target, and sign-off's
       worst hold at FF is 0.7 ps at ``u_store.u_bank_1/wd_in[81]``, against
       8.6 ps in release 1.2 and 5.4 ps on the flow's own extraction. With
       the buffer at BUFx12f on the same extraction, the spread falls to
       29.3 ps, ``u_reset.port_enable`` comes to +4.1 ps, and banks 1 and 2
       move from +37 ps to -4 ps.
     - high
     - The bank clocks are tuned one by one towards the mean, with a delay
       buffer or a higher feed, and no longer load that branch (commit
       ``9b1fc1d``). On the flow's extraction the registers then spread over
       25.6 ps at SS. Sizing up every smallest buffer that drives two or more
       tree cells, as proposed, sized two and widened the spread to 44.3 ps,
       because the builder balances with those buffers, so the resize rule
       keeps to the slew threshold.
     - ``make clock-arrivals-top`` at SS and FF, sign-off's ``clocks`` check
       (port skew) and its hold at FF
     - closed: on sign-off's parasitics of the release 1.3 record run the
       registers spread over 31.0 ps at SS, the banks lie 8.3 to 13.8 ps
       before the mean and the port skew is 18.2 ps. The worst hold at FF is
       +1.4 ps, on a register path, not at a bank
   * - R5-3
     - The slew aim of 50 ps was chosen from one clock stage build per aim on
       one placement. Aims of 60, 55, 50, 45 and 40 ps gave means of 507, 471,
       453, 492 and 442 ps at SS with trees of 11, 10, 10, 12 and 12 levels,
       so the mean follows the builder's topology more than the aim. The power
       estimates of 60, 55 and 50 ps differ by 0.03 mW, well inside the
       builder's spread of R4-1. The sweep recorded neither the registers'
       spread nor the hold cells, and 50 ps gave the most hold cells of the
       five at the clock stage (1,300 against 1,115 to 1,186). With the same
       aim the 0.72 density build put the mean at 486.8 ps at the clock stage
       and 495.3 ps on its extraction. That is later than release 1.2's
       492.7 ps in sign-off, from which the 481.8 ps target was taken, so
       that build would likely miss a target that is judged on one build
       only. The 0.68 build read 461.2 ps.
     - medium
     - The aim is judged on the clock stage of all three placements, with the
       mean, the spread, the latest port register, the hold cells and the
       clock power of each, and the worst build decides. The mean target
       binds the worst of the three builds, as the hold buffer targets do.
     - ``make clock-power-top`` and ``make clock-arrivals-top`` on the three
       builds, with their table in the release 1.3 run record
     - open: the three release 1.3 builds put the registers' mean at 464.5,
       460.9 and 497.6 ps at SS on their own extraction (this measure read
       493.0 ps on release 1.2), and the aim was not judged on all three
   * - R5-4
     - The top's estimates come near extraction only through the layout hook
       that reads the kit's extraction rules for them. A tool without that
       command prints one line and goes on, and no check compares the
       stages' estimates with extraction. On the candidate's global routes
       without the rules, the registers' mean at SS reads 506.9 ps, against
       463.2 ps with them and 463.7 ps on extraction. Worst setup then reads
       39.7 ps instead of 78.8 ps, so the stage's repair to 60 ps would work
       on a shortfall that extraction does not show, and worst hold reads
       -3.5 ps. ``u_slice_2`` reads -26.4 ps from the top's mean at SS
       instead of -8.5 ps. On the clock stage's placement estimates the mean
       moves from 457.8 to 470.0 ps and ``u_slice_3`` reads +30.5 ps at FF
       instead of +17.6 ps, so the trim ahead of each slice and the reference
       register are chosen on other figures.
     - medium
     - The routed stage compares the global route stage's mean arrival at SS
       with its own extraction and stops when they differ by more than
       10 ps. The top's settings carry layer values fitted to the kit's
       extraction rules, in commands that both tools read, so that a tool
       without the rules starts near extraction and the hook only refines
       the estimates.
     - the routed stage's comparison in its report, and a global route run
       without the hook, in which the comparison must fail
     - open: the estimates are compared with extraction only in the run
       record (462.7 ps on the global routes against 464.8 ps on sign-off's
       parasitics); no stage stops on a gap
   * - R5-5
     - Hold repair with the kit's delay cells overshoots its margin by about
       one cell. Of the candidate's 1,319 hold cells, 1,310 stand in 769
       chains, and 871 are HB3xp67 with a median delay of 28.4 ps at FF. On
       extraction 717 of them lie on paths with 30 to 40 ps of hold at FF and
       443 on paths with 20 to 30 ps, against repair margins of 8 and 5 ps.
       The clock stage's own estimates already put the same paths at 20 to
       40 ps, so the repair's step causes this and routing does not. About
       289 cells could be removed with every path keeping 8 ps. Setup does
       not suffer, since no hold cell lies on a path with less than 60 ps at
       SS, but the die input class holds 1,067 cells against its limit of
       1,200.
     - low
     - After each hold repair, a pass replaces the largest delay cell of a
       chain by a smaller one, or removes it, wherever the path keeps the
       margin at FF.
     - ``make hold-buffers-top`` on the three builds, with the die input
       class against 1,200
     - open: no pass trims the chains; the target of 1,200 die-input cells
       is met with 1,077, 923 and 980 in the three builds
   * - R6-1
     - With slice 0's command queue full, a descriptor accepted about 30
       cycles before a mask-table write for its layer reached the fill head
       decoded with the new masks, because the write was pushed first once
       room freed. A table write that waited at the head for slice 0 let a
       later descriptor for slice 1 decode with the old masks. The RTL took
       entry to the command path to be the push into the top's queue.
     - high
     - A descriptor is accepted at its decision and then waits for room,
       holding the holding register. One register orders a waiting
       descriptor against the table write at the fill head, and a table
       write enters each named slice's queue once that queue has room and no
       earlier descriptor waits for it.
     - ``test=tables`` (both cases on every slice, a descriptor one edge
       before, with and after a table write, and one decided between two
       waiting writes)
     - closed: tables run on the RTL and both levels' netlists
   * - R6-2
     - Twelve tiles of two one-cycle bitmask records for all four slices
       left the slice in pairs with 7 empty cycles between pairs: a tile
       command left the slice's queue only when its mask set was free, about
       ten cycles after the aligner began the tile two ahead. Tiles of about
       4 vectors gave 121.5 weights a cycle at 30% density.
     - medium
     - A tile command leaves for the aligner's slot. Masks are read in tile
       order once the tile's set is free, at the latest as the last vector
       of the tile two ahead leaves the expansion stage, and a table write
       waits for the reads ahead of it.
     - ``test=extract`` (empty cycles between tiles of 2 to 8 one-cycle
       records, a mix of one-record tiles, a table write behind short tiles,
       and the sustained rate with 12, 8 and 4-vector tiles)
     - closed: no empty cycle at any counted boundary, 128.00 weights a
       cycle at each tile length (release 1.4 and 1.4.1 record runs); tiles
       with unused words are R6-6
   * - R6-3
     - Both modes held ``scan_en`` by case analysis, so no sign-off or flat
       run timed the path from the die's ``scan_en`` through its buffer tree
       to the scan flops' and clock gates' test enables, and the slice port
       ``scan_en`` was never held to a budget.
     - medium
     - The ``shift`` constraints leave ``scan_en`` free. Its tree is timed
       as data over the 5 ns shift period, and the integration notes ask
       the tester to change it only at the shift rate. Since the layout
       times ``scan_en`` over five cycles, a tree built for slew and load
       alone reached one slice pin 113.5 ps past its shift budget in a
       record attempt of release 1.5, so the top's clock and routing stages
       bound the way from the die's pin to each slice pin at 560 ps.
     - sign-off's ``shift`` timing at both levels, and the flat per-instance
       port report in ``shift``
     - closed: in the release 1.6 record run both levels' sign-off time
       ``shift`` with ``scan_en`` free, and flat timing puts the slice pin
       ``scan_en`` at least 260.4 ps inside its budget at SS and 411.0 ps at
       FF on every instance
   * - R6-4
     - The release 1.4 slice netlist's clock tree reached its registers
       304.3 ps after its clock pin at SS, against 262.3 ps in release 1.3,
       with the same clock gates: the builder drew one more branching level
       between the root and the gates' leaf buffers. The top's tree reaches
       each slice pin early by that delay, and ``u_slice_3`` sat 41.9 ps
       after the top's mean at FF.
     - medium
     - The slice's tree is built in sink clusters of up to 40, which takes
       out the extra level (insertion 282.5 ps at SS, 155.3 ps at FF). The
       top's tree aims at a 55 ps slew. Since release 1.6 the slice's tree
       uses only the four- and twelve-fold buffers: on that netlist the
       eight-fold one gave the delivery stage's gated registers slower
       leaves and the views 307.0 ps at SS, against 271.7 ps without it.
     - ``make clock-levels`` at SS and FF in both modes, ``make
       release-targets``
     - closed: the slices lie within 13.3 ps of the top's mean at SS and
       20.0 ps at FF, and the top's registers' mean at SS from an ideal edge
       is 449.5 ps against 481.8 ps (release 1.6 record run); release 1.4.1
       read 487.6 ps, and the slice's clock gates at four-fold drive were
       tried there and not kept
   * - R6-5
     - Sign-off times each corner alone and counts port delays from the
       register nearest that corner's mean arrival; the layout loads SS and
       FF together and takes the register nearest the mean over both. On
       the slice of release 1.4.1 sign-off's register at FF came 4.8 ps
       earlier, and ``scan_in[3]`` missed hold by 0.8 ps at FF in sign-off
       while the layout's repair had held it to 8 ps.
     - medium
     - The slice's global route repairs the input ports' hold with their
       minimum delays 6 ps lower, and reads the constraints again after.
     - the slice's sign-off hold at FF, and ``make release-targets``
       (at least 3 ps)
     - closed: +5.2 ps in both modes (release 1.6 record run), where the
       global route also takes out the delay cells that a slow input port
       carries past 6 ps beyond the guard; the top and the output ports keep
       no such guard
   * - R6-6
     - Twelve tiles of n one-cycle bitmask records, each followed by P
       whole words that no decoded record reads, for all four slices: every
       boundary left about P empty cycles (664 over 44 boundaries with
       n = 64 and P = 16), because every word of a tile entered the
       aligner's ring, which refills at one word a cycle, and the aligner
       dropped the unused ones there. Tiles of about 26 vectors with 3
       unused words gave 116.6 weights a cycle at 30% density.
     - medium
     - Once a tile's last one or two records are known to end within the
       words that the aligner holds, it keeps those, drops its later words
       at once and has the FIFO skip the tile's stored words, returning
       their credits one a cycle; the next tile's first word is read in
       the same cycle.
     - ``test=extract`` (empty cycles after 1 to 16 unused words of random
       bytes or further records, tiles of 4 to 64 records, at most one after
       tiles of one-word records, and the sustained rate with 2 and 3 unused
       words a tile)
     - closed: no empty cycle at any counted boundary after unused words,
       one at most after one-word records (interface specification,
       Records), 127.42 weights a cycle with unused words (release 1.5
       record run); release 1.4.1's RTL leaves 16 to 664 empty cycles a case
       and 116.58 weights a cycle; the two cases that release 1.5 left are
       R6-7
   * - R6-7
     - Two cases of release 1.5. Twelve tiles of 8 or 12 one-cycle bitmask
       records whose next-to-last starts at byte 31 of a word, each with 2
       unused words: every boundary left one empty cycle, since the ring then
       kept all four words, the fourth was the tile's last, and the full ring
       took no word in that cycle. On an idle block, a tile of 8 records in
       3 words and 16 unused words, then a tile of 8: the second tile's first
       vector came 3 cycles past the first tile's first vector plus its
       length and one cycle (poppy), since the FIFO skipped unused words only
       when all of them were stored and otherwise the ring dropped them one a
       cycle.
     - medium
     - The FIFO skips a tile's stored unused words by its read address and
       drops those still to come as they arrive; a tile ending on a format
       error or at its last vector with words still to drop skips them the
       same way. With four words kept and the newest the tile's last, the
       next tile's first word is read beside the record at byte 31, which
       leaves in that cycle.
     - ``test=extract`` (the boundary count with the next-to-last record at
       byte 31, 8 and 12 records; the next tile's first vector after 16 to
       300 unused words still arriving, and after a format error, against
       the first tile's length; a full FIFO of unused words)
     - closed: none of the 44 counted boundaries of either byte-31 case has
       an empty cycle, and in every case of words still arriving the next
       tile's first vector lies within its bound (poppy, seed 1, and
       sign-off's bench on the RTL and both levels' netlists in the release
       1.6 record run); release 1.5's RTL leaves 44 empty cycles in each
       byte-31 case and comes 1 to 20 cycles past the bound, and 100 cycles
       against 56 after a full FIFO of unused words

The review also checked these and found them sound: the throughput at 30%
density, 64 credits against a loop of about 12 cycles, the store address
split, the clock-gate test enable, the reset skew
between the levels, the slice size at 52% utilization, 1,156 south pins at
about 0.16 um pitch, the 470 ps leaf path, the derated bank read of 240 ps,
bus stages of about 100 um, and the division of the IR drop. Their
derivations are in the Como-WBD specification.
