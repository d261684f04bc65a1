name,figure,value
wbd,bench_cycles,3255
wbd,bench_latency_cycles,16
wbd,bench_steady_end_ns,2944
wbd,bench_steady_start_ns,466
wbd,bench_weights_per_cycle,128
wbd,cell_area_um2,4018.15
wbd,core_area_um2,143858
wbd,die_area_um2,144758
wbd,excepted_endpoints,0
wbd,exceptions,2
wbd,hold_slack_ns,0.001446
wbd,period_ns,1
wbd,power_mw,251.896
wbd,setup_slack_ns,0.084562
wbd,synth_cells,15170
wbd,timed_endpoints,32976
wbd,wire_length_um,556577
wbd_slice,bench_cycles,3255
wbd_slice,bench_latency_cycles,16
wbd_slice,bench_steady_end_ns,2944
wbd_slice,bench_steady_start_ns,466
wbd_slice,bench_weights_per_cycle,128
wbd_slice,cell_area_um2,4382.84
wbd_slice,core_area_um2,12092.5
wbd_slice,die_area_um2,12662.4
wbd_slice,excepted_endpoints,0
wbd_slice,exceptions,2
wbd_slice,hold_slack_ns,0.005663
wbd_slice,period_ns,1
wbd_slice,power_mw,43.1609
wbd_slice,setup_slack_ns,0.067811
wbd_slice,synth_cells,20306
wbd_slice,timed_endpoints,29658
wbd_slice,wire_length_um,222932
