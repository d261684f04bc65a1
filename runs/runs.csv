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
