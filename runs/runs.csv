date,level,stage,commit,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,note
2026-12-25,wbd_slice,floorplan,f6b21fb,,,,,,6337,first full run; area is cells taps and macros as the flow reports it
2026-12-25,wbd_slice,place,f6b21fb,49.6,0,,,,6595,estimated wires at SS
2026-12-25,wbd_slice,clock,f6b21fb,63.7,0,8.1,,,6866,estimated wires at SS and FF
2026-12-25,wbd_slice,global_route,f6b21fb,38.1,0,9.3,0,,6912,after repair; 5 edges 1 track over the adjusted capacity
2026-12-25,wbd_slice,route,f6b21fb,,,,,0,6912,router markers; antenna 0
2026-12-25,wbd_slice,final,f6b21fb,68.8,0,8.3,,0,6912,extracted at SS TT FF
2026-12-25,wbd_slice,signoff,f6b21fb,83.5,0,8.0,,0,6863,FAIL ir 1.69% VDD 1.80% VSS; mutants 80%; record; area is cells and macros without taps
2026-12-25,wbd_slice,floorplan,2047bef,,,,,,6337,FIFO macro straps at 1.08 um
2026-12-25,wbd_slice,place,2047bef,43.7,0,,,,6595,estimated wires at SS
2026-12-25,wbd_slice,clock,2047bef,31.6,0,8.2,,,6961,estimated wires at SS and FF
2026-12-25,wbd_slice,global_route,2047bef,32.8,0,8.9,0,,7012,after repair; 7 edges 1 track over the adjusted capacity
2026-12-25,wbd_slice,route,2047bef,,,,,0,7012,router markers; antenna 0
2026-12-25,wbd_slice,final,2047bef,36.0,0,8.2,,0,7012,extracted at SS TT FF
2026-12-25,wbd_slice,signoff,2047bef,56.5,0,7.7,,0,6964,ir 0.68% VDD 0.63% VSS; whole sign-off fails only record
2026-12-25,wbd,place,cd7ce9d,18.9,0,,,,,first top run on the routed slice's views; 4753 scan flops
2026-12-25,wbd,global_route,cd7ce9d,-15.4,,,,,,before the tree; two endpoints
2026-12-25,wbd,signoff,cd7ce9d,22.0,0,6.6,,,,timing group alone; layout group fails ir 30.4% VDD 18.6% VSS
2026-12-25,wbd_slice,floorplan,2928ab9,,,,,,6336,revised budgets
2026-12-25,wbd_slice,place,2928ab9,34.8,0,,,,6591,estimated wires at SS
2026-12-25,wbd_slice,clock,2928ab9,36.0,0,8.0,,,6869,estimated wires at SS and FF
2026-12-25,wbd_slice,global_route,2928ab9,15.2,0,8.0,0,,6921,after repair
2026-12-25,wbd_slice,route,2928ab9,,,,,0,6921,router markers; antenna 0
2026-12-25,wbd_slice,final,2928ab9,24.5,0,6.9,,0,6921,extracted at SS TT FF
2026-12-25,wbd,floorplan,e988b2a,,,,,,64753,leaf band fed between the leaf columns; 152 feeds
2026-12-25,wbd,place,e988b2a,77.4,0,,,,66131,estimated wires at SS
2026-12-25,wbd,clock,e988b2a,19.9,0,8.1,,,66420,3611 hold buffers
2026-12-25,wbd,global_route,e988b2a,3.6,0,,0,,66692,no gcell edge short of tracks
2026-12-25,wbd,route,e988b2a,,,,,0,66692,router markers; antenna 0
2026-12-25,wbd,final,e988b2a,15.3,0,8.7,,0,66692,extracted at SS and FF
2026-12-25,flat,final,e988b2a,15.3,0,3.6,,,,top and four slices flat; every slice port inside the revised budgets
2026-12-25,wbd_slice,signoff,baecd41,36.6,0,6.2,,0,6872,SIGNOFF PASS with record; ir 0.82% VDD 0.93% VSS
2026-12-25,wbd,signoff,e988b2a,,,,,0,,band feeds; FAIL gatesim equiv rtl structure clocks (port skew 59.5 ps) levels record; ir 3.07% VDD 4.99% VSS at the north edge
2026-12-25,wbd,floorplan,5f09b90,,,,,,64751,three rows under the north pins cut
2026-12-25,wbd,clock,5f09b90,37.1,0,8.0,,,66397,19 clock branch buffers made BUFx12f; 3420 hold buffers
2026-12-25,wbd,global_route,5f09b90,32.0,0,,0,,66742,no gcell edge short of tracks
2026-12-25,wbd,final,5f09b90,51.2,0,8.5,,0,66742,extracted at SS and FF
2026-12-25,wbd,signoff,5f09b90,60.9,0,8.3,,0,4690,25 checks pass incl drc lvs; equiv rtl open as tool rows; ir 1.90% VDD 1.57% VSS drawn without slice power (levels found no slice run); area is cells without macros
2026-12-25,flat,final,5f09b90,24.5,0,6.9,,,,every slice port inside the revised budgets; worst margin 5.8 ps
2026-12-25,wbd,signoff,4038d18,60.9,0,8.3,,0,4690,make signoff; FAIL ir 8.23% VDD 7.37% VSS with 312 mW (slices drawn) and record (power); equiv rtl open as tool rows
2026-12-25,wbd,final,3034cda,49.7,0,8.5,,0,,M8 and M9 straps every 5 um
2026-12-25,wbd,signoff,3034cda,,,,,0,,M8 and M9 every 5 um; drc lvs slack clocks power pass; ir 6.15% VDD 5.27% VSS (first attempt; was 8.23% 7.37%)
2026-12-25,wbd_slice,signoff,ad09379,46.4,0,4.6,,0,,closure run (make signoff from a clean clone); SIGNOFF PASS; IR 0.70% VDD 0.92% VSS
2026-12-25,wbd,signoff,ad09379,28.3,0,8.4,,0,,closure run; SIGNOFF FAIL on clocks port_skew func SS 54.6 ps (limit 50); IR 1.79% VDD 1.76% VSS; equiv rtl pass; 8861 hold buffers
2026-12-25,wbd_slice,signoff,0cdf072,46.4,0,4.6,,0,,second closure run (make signoff --record from a clean clone); SIGNOFF PASS; IR 0.70% VDD 0.92% VSS; 58.2 mW
2026-12-25,wbd,signoff,0cdf072,57.9,0,9.0,,0,,second closure run; SIGNOFF PASS; port skew 31.4 ps SS; IR 1.79% VDD 1.76% VSS; 314.2 mW; 7407 hold buffers; all own checks pass
2026-12-25,wbd_slice,signoff,086049e,68.4,0,0.3,,0,,record run of the release design (SRAM clock gates) from a clean clone; SIGNOFF PASS; IR 0.49% VDD 0.56% VSS; 43.3 mW
2026-12-25,wbd,signoff,086049e,58.0,0,11.0,,0,,record run of the release design; SIGNOFF PASS; port skew 28.6 ps SS; IR 1.33% VDD 1.31% VSS; 254.4 mW; 11316 hold buffers
2026-12-26,wbd,signoff,1922f50,58.0,0,11.0,,0,,record run of configuration wbd-1.0.1 on the strap-end ECO stage; every check passed but levels (no slice run in that folder); power ir levels rerun with --record: 254.4 mW
2026-12-26,wbd_slice,signoff,1922f50,68.4,0,0.3,,0,,release 1.0.1 run (make signoff --release from a clean clone); SIGNOFF PASS 29; IR 0.49% VDD 0.56% VSS; 43.2 mW
2026-12-26,wbd,signoff,1922f50,58.0,0,11.0,,0,,release 1.0.1 run, configuration wbd-1.0.1 on the ECO stage; SIGNOFF PASS 31; frozen 23 of 23; IR 1.33% VDD 1.30% VSS; 254.4 mW; 11316 hold buffers
2026-12-26,wbd,global_route,926b435,,,,,,,release 1.1 attempt 2: constraints on estimated wires and repair to the margin only; 2923 hold buffers routed (none on leaf outputs); sign-off timing alone: setup +67.4 ps SS hold +5.9 ps FF
2026-12-26,wbd,signoff,535604c,65.7,0,5.7,,0,4438,release 1.1 attempt 3 record run (81f79d5); SIGNOFF PASS 29; 2859 hold buffers; 253.76 mW; clock network 2.26 mW over 1.0's 1.88
2026-12-26,wbd,floorplan,0cb0098,,,,,,64751,release 1.1: rows one row height inside the die; every supply shape inside
2026-12-26,wbd,clock,0cb0098,52.0,0,8.0,,,66375,estimated wires at SS and FF; 2742 hold buffers; no clock branch sized up
2026-12-26,wbd,global_route,0cb0098,36.6,0,8.4,0,,66468,after repair to the margin only; 2839 hold buffers
2026-12-26,wbd,route,0cb0098,,,,,0,66468,router markers; antenna 0; no hold buffer added
2026-12-26,wbd,final,0cb0098,56.3,0,6.9,,0,66468,extracted at SS and FF; reference read on the extracted wires
2026-12-26,flat,final,0cb0098,56.3,0,2.0,,,,every slice port inside its budgets; worst setup margin 95.2 ps; worst hold side 10.9 ps
2026-12-26,wbd,signoff,0cb0098,69.0,0,8.5,,0,4416,release 1.1 record run; SIGNOFF PASS 29; port skew 15.2 ps SS; IR 1.33% VDD 1.29% VSS; 253.4 mW; clock network 1.917 mW; 2839 hold buffers
2026-12-26,wbd_slice,signoff,77a33d0,56.2,0,3.7,,,,release 1.2 trial slack check: constraints on estimated wires and margin-only hold repair; 3204 hold cells; worst setup at scan_in[6]
2026-12-26,wbd_slice,signoff,77a33d0,60.9,0,6.6,,,,release 1.2 trial slack check: constraints on estimated wires and default hold repair; 3904 hold cells
2026-12-26,wbd_slice,signoff,77a33d0,67.8,0,5.7,,,,release 1.2 trial slack check: setup repaired to 35 and 30 ps with margin-only hold repair; 3282 hold cells; kept
2026-12-26,wbd_slice,clock,7532d1d,50.9,0,8.0,,,6906,release 1.2: constraints on estimated wires; reference u_aligner.slot_2[114]
2026-12-26,wbd_slice,global_route,7532d1d,40.8,0,8.0,,,6924,after repair to 30 ps setup and the 8 ps hold margin only
2026-12-26,wbd_slice,final,7532d1d,43.4,0,5.7,,0,6924,extracted at SS TT FF by the layout tool; 3282 hold cells
2026-12-26,wbd,clock,7532d1d,37.7,0,8.1,,,66364,release 1.2: register clock slew aimed at 60 ps at SS; clock network estimate 1.82 mW
2026-12-26,wbd,global_route,7532d1d,22.4,0,8.3,0,,66480,3201 hold buffers
2026-12-26,wbd,final,7532d1d,17.7,0,8.0,,0,66480,extracted by the layout tool; 3202 hold buffers (207 on leaf outputs)
2026-12-26,flat,final,7532d1d,24.8,0,6.0,,,,sign-off's parasitics and reference register; worst slice port setup margin 48.2 ps; hold side 12.9 ps
2026-12-26,wbd_slice,signoff,7532d1d,67.8,0,5.7,,0,4383,release 1.2 record run (clean clone); SIGNOFF PASS 28; IR 0.48% VDD 0.54% VSS; 43.16 mW
2026-12-26,wbd,signoff,7532d1d,25.4,0,8.6,,0,4429,release 1.2 record run (clean clone); SIGNOFF PASS 29; port skew 15.5 ps SS; IR 1.33% VDD 1.29% VSS; 253.2 mW; clock network 1.791 mW
2026-12-26,wbd,final,c0f6499,69.6,0,5.4,,0,66070,release 1.3 record run; extracted by the layout tool; 1239 hold cells (none on leaf outputs); estimates foretell extraction
2026-12-26,flat,final,c0f6499,67.7,0,1.3,,,,release 1.3 record run; sign-off's parasitics; worst slice port setup margin 94.5 ps; hold side 13.7 ps
2026-12-26,wbd_slice,signoff,c0f6499,67.8,0,5.7,,0,4383,release 1.3 record run (clean clone); SIGNOFF PASS 28; slice DEF byte-equal to release 1.2
2026-12-26,wbd,signoff,c0f6499,84.6,0,1.4,,0,4018,release 1.3 record run (clean clone); SIGNOFF PASS 29; port skew 18.2 ps SS; IR 1.33% VDD 1.29% VSS; 251.9 mW; clock network 1.684 mW
2026-12-27,wbd_slice,signoff-timing,569a207,61.7,0,5.4,,,,trial merge of both RTL changes (not on main); signoff --only timing; setup under the release target of 63.4 ps at the repair margins 35 and 30 ps
2026-12-27,wbd_slice,signoff-timing,569a207,70.4,0,3.6,,,,the same trial merge with the repair margins 45 and 40 ps of 04acf55; signoff --only timing
2026-12-27,wbd,signoff-timing,8a9053d,102.0,0,4.8,,,,signoff --only timing on the development build; electrical failed: desc_valid meets logic with no buffer (removed by the placement's setup repair)
2026-12-27,wbd_slice,signoff,86d18ed,70.4,0,3.6,,0,4457,first record attempt (clean clone); SIGNOFF PASS 28; the top's run stopped on a build folder that a stopped earlier attempt still wrote to
2026-12-27,wbd,final,2c596d5,64.5,0,5.2,,0,66082,release 1.4 record run; extracted by the layout tool; 1027 hold cells (none on leaf outputs); input ports buffered again at placement: 3
2026-12-27,flat,final,2c596d5,86.7,0,1.5,,,,release 1.4 record run; sign-off's parasitics; worst slice port setup margin 105.1 ps; hold side 3.1 ps; scan_en timed in shift (156.6 ps)
2026-12-27,wbd_slice,signoff,2c596d5,70.4,0,3.6,,0,4457,release 1.4 record run (clean clone); SIGNOFF PASS 28
2026-12-27,wbd,signoff,2c596d5,94.5,0,1.5,,0,4031,release 1.4 record run (clean clone); SIGNOFF PASS 29; port skew 28.6 ps SS; IR 1.34% VDD 1.30% VSS; 253.9 mW; clock network 1.767 mW; clock-levels and the 1.3 mean arrival target missed
2026-12-27,wbd_slice,signoff-timing,3718403+clusters40,78.0,0,-0.8,,,,slice tree in clusters of 40 before the input hold guard (development build); signoff --only timing; hold misses at scan_in[3] at FF; insertion 282.5 ps SS
2026-12-27,wbd_slice,signoff-timing,78ebe2e,64.1,0,4.2,,,,slice tree in clusters of 40 with the input hold guard of 6 ps (development build); signoff --only timing; 4461 um2 and 43.31 mW by signoff --only placement,power
2026-12-27,wbd,signoff-timing,78ebe2e,96.2,0,2.6,,,,top on the slice of 78ebe2e (development build); signoff --only timing; clock-levels met; top mean at SS from an ideal edge 485.7 ps (view)
2026-12-27,wbd_slice,signoff-timing,78ebe2e+icg4,47.2,0,5.0,,,,trial (not kept): every slice clock gate ICGx4 before the tree; insertion 288.3 ps SS at the clock stage; setup misses the release target at scan_in[7] (five hold buffers)
2026-12-27,wbd_slice,signoff-timing,78ebe2e+icg4,70.0,0,0.6,,,,trial (not kept): ICGx4 gates and hold repaired at global route only; hold misses the release target at g_port[1].data[200] to tree_data[192]/SI
2026-12-27,wbd_slice,signoff-timing,78ebe2e+icg4,51.7,0,4.9,,,,trial (not kept): ICGx4 gates and only the input ports' hold left to global route; setup misses the release target at scan_in[7]
2026-12-27,wbd_slice,signoff,78ebe2e,64.1,0,4.2,,0,4461,record attempt of 78ebe2e (clean clone); SIGNOFF PASS 28; stopped after the top's run
2026-12-27,wbd,signoff,78ebe2e,,,,,,,record attempt of 78ebe2e (clean clone); clocks failed: port skew 51.5 ps at u_fill.back_valid at SS (at most 50); stopped before the project checks
2026-12-27,wbd_slice,final,f04b31d,40.9,0,4.7,,0,7002,release 1.4.1 record run; extracted by the layout tool; area is cells taps and macros as the flow reports it
2026-12-27,wbd,final,f04b31d,75.4,0,5.0,,0,66012,release 1.4.1 record run; extracted by the layout tool; 1156 hold cells (none on leaf outputs); clock stage mean at SS 472.6 ps (slew aim 55)
2026-12-27,flat,final,f04b31d,76.9,0,1.1,,,,release 1.4.1 record run; sign-off's parasitics; worst slice port setup margin 92.7 ps; hold side 6.8 ps; scan_en in shift 113.4 ps
2026-12-27,wbd_slice,signoff,f04b31d,64.1,0,4.2,,0,4461,release 1.4.1 record run (clean clone); SIGNOFF PASS 28; insertion 282.5 ps SS; IR 0.51% VDD 0.61% VSS; 43.31 mW
2026-12-27,wbd,signoff,f04b31d,105.4,0,1.1,,0,3960,release 1.4.1 record run (clean clone); SIGNOFF PASS 29; port skew 38.0 ps SS; IR 1.33% VDD 1.29% VSS; 253.1 mW; clock network 1.689 mW; clock-levels met; the 1.3 mean arrival target missed at 487.6 ps
2026-12-27,wbd_slice,signoff,810f674,45.5,0,3.7,,0,,release 1.5 dev build a (new RTL on release 1.4.1's flow); sign-off slack check only; scan_in[7] kept 26.0 ps of hold at FF with four delay cells
2026-12-27,wbd_slice,signoff,uncommitted,44.4,0,2.85,,0,,release 1.5 dev build, flow between 810f674 and 841b7bb, b (slow ports' surplus delay cells taken out; hold repaired again to 8 ps); sign-off slack check only; hold at the delivery tree
2026-12-27,wbd_slice,signoff,uncommitted,56.4,0,3.8,,0,,release 1.5 dev build, flow between 810f674 and 841b7bb, c (global route hold to 10 ps; second hold repair to the 6 ps floor); sign-off slack check only; scan_in[2] input buffer on a long wire
2026-12-27,wbd_slice,signoff,uncommitted,56.5,0,3.8,,0,,release 1.5 dev build, flow between 810f674 and 841b7bb, d (as c; a delay cell put back where setup gains under 2 ps); sign-off slack check only
2026-12-27,wbd_slice,signoff,841b7bb,66.5,0,3.5,,0,,release 1.5 dev build e (as d; second setup repair of the whole slice); sign-off slack check only; layout of the stopped record attempt of 0485f05
2026-12-27,wbd_slice,signoff,0588b2d,68.9,0,4.25,,0,,release 1.5 dev build f (as d; four-fold input buffer on slow ports); sign-off slack check only; equals the record layout
2026-12-27,wbd_slice,signoff,uncommitted,72.1,0,4.6,,0,,release 1.5 dev build g, 0588b2d with one more proc, (as f; leaf output buffers swapped to the slower threshold where setup allowed); sign-off slack check only; not kept
2026-12-27,wbd,final,0485f05,,,,,,,release 1.5 density build at 0.72 on the slice of dev build e; 2010 hold cells of which 826 on u_slice_2 and u_slice_3 leaf outputs; top mean 572.2 ps at SS; not kept
2026-12-27,wbd_slice,signoff,e10c136,68.9,0,4.25,,0,4454,release 1.5 second record attempt (clean clone); SIGNOFF PASS 28; 43.30 mW; IR 0.51% VDD 0.52% VSS
2026-12-27,wbd,signoff,e10c136,100.7,0,5.0,,0,3961,release 1.5 second record attempt (clean clone); SIGNOFF PASS 29; flat timing failed u_slice_3 scan_en in shift at SS (margin -113.5 ps); release 1.3 mean arrival met at 428.5 ps; stopped
2026-12-27,wbd_slice,final,767075c,57.4,0,5.8,,0,6995,release 1.5 record run; extracted by the layout tool; area is cells taps and macros as the flow reports it
2026-12-27,wbd,final,767075c,66.5,0,7.2,,0,65958,release 1.5 record run; extracted by the layout tool; 967 hold cells (none on leaf outputs); clock stage mean at SS 457.5 ps; scan_en to the slice pins 283 to 377 ps on the layout's extraction
2026-12-27,flat,final,767075c,92.4,0,4.3,,,,release 1.5 record run; sign-off's parasitics; worst slice port setup margin 86.3 ps; hold side 9.4 ps; scan_en in shift 236.8 ps
2026-12-27,wbd_slice,signoff,767075c,68.9,0,4.25,,0,4454,release 1.5 record run (clean clone); SIGNOFF PASS 28; insertion 277.2 ps SS; IR 0.51% VDD 0.52% VSS; 43.30 mW
2026-12-27,wbd,signoff,767075c,103.4,0,4.4,,0,3906,release 1.5 record run (clean clone); SIGNOFF PASS 29; port skew 29.4 ps SS; IR 1.33% VDD 1.29% VSS; 252.9 mW; clock network 1.831 mW; clock-levels met; release 1.3 mean arrival met at 429.1 ps; make signoff exit 0
2026-12-27,wbd,final,767075c,,,,,,,release 1.5 density builds at 0.68 and 0.72 (flow of 1abfcb1): 1069 and 990 hold cells, none on leaf outputs; clock stage mean at SS 460.6 and 473.1 ps
2026-12-27,wbd_slice,signoff,eb16761,50.0,0,4.4,,,,release 1.6 dev a: release 1.5's flow on the new RTL; scan_in[6] binds (two-fold input buffer on a long wire to three delay cells); clock stage mean 338.8 ps SS
2026-12-27,wbd_slice,signoff,745efb1,63.9,0,6.0,,,,release 1.6 dev b: six-fold input buffer tried beside the four-fold one; 34 swapped; views insertion 307.0 ps SS
2026-12-27,wbd,signoff,745efb1,66.1,0,6.2,,,,release 1.6 top on dev slice b: flat +66.0/+6.1 ps; mean at SS from an ideal edge 519.4 ps against 481.8 (missed); hold cells 987 and 1268/1036 at densities 0.68/0.72
2026-12-27,wbd_slice,signoff,3624dd3,62.2,0,5.5,,,,release 1.6 dev c: slice tree without the eight-fold buffer (clock stage mean 293.5 ps SS); scan_in[0] binds behind a two-fold slew buffer (135 ps slew)
2026-12-27,wbd,signoff,3624dd3,89.6,0,-13.6,,,,release 1.6 top on dev slice c: hold missed at FF through a delay cell to u_fetch.g_engine[3].beat_data; not analysed (slice replaced)
2026-12-27,wbd_slice,signoff,e44b0b3,72.1,0,5.2,,,,release 1.6 dev d: every two- or three-fold buffer on a slow input's latest path tried at four- and six-fold; views insertion 271.7 ps SS
2026-12-27,wbd,signoff,e44b0b3,99.2,0,-0.5,,,,release 1.6 top on dev slice d: hold -0.5 ps at FF (u_fetch.g_engine[0].select_from[0] to u_crossbar.g_slice[0].reading_from[0]; +5.8 ps on the router's extraction); mean at SS from an ideal edge 449.5 ps
2026-12-27,wbd,signoff,bf307a1,99.2,0,5.6,,,,release 1.6 dev e: routed hold repair at 8 ps; flat +83.5/+5.3 ps; spread 39.6/26.1 ps; hold cells 728
2026-12-27,wbd,final,bf307a1,,,,,,,release 1.6 density builds at 0.68 and 0.72: 1103 and 1250 hold cells (1018 and 1050 at die inputs); none on leaf outputs; clock stage mean at SS 521.5 and 556.4 ps
2026-12-27,wbd_slice,signoff,8e59d91,72.1,0,5.2,,0,4478,release 1.6 first record run (clean clone); SIGNOFF PASS 28; mutants 29 of 30 (FIFO stored[6] survivor); make signoff exit 0
2026-12-27,wbd,signoff,8e59d91,99.2,0,5.6,,0,3933,release 1.6 first record run (clean clone); SIGNOFF PASS 29; make signoff exit 0; layout equal to the record's
2026-12-27,wbd_slice,signoff,5b037b2,72.1,0,5.2,,0,4478,release 1.6 record run (clean clone); SIGNOFF PASS 28; insertion 271.7 ps SS; IR 0.61% VDD 0.62% VSS; 43.50 mW; mutants 30 of 30 and 20 of 20
2026-12-27,wbd,signoff,5b037b2,99.2,0,5.6,,0,3933,release 1.6 record run (clean clone); SIGNOFF PASS 29; port skew 29.2 ps SS; IR 1.34% VDD 1.30% VSS; 253.7 mW; clock network 1.614 mW; clock-levels met; mean at SS from an ideal edge 449.5 ps; make signoff exit 0
