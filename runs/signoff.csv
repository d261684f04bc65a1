name,figure,value
wbd,bench_cycles,3255
wbd,bench_latency_cycles,16
wbd,bench_steady_end_ns,2944
wbd,bench_steady_start_ns,466
wbd,bench_weights_per_cycle,128
wbd,bench_weights_per_cycle_12_vectors,128
wbd,bench_weights_per_cycle_4_vectors,128
wbd,bench_weights_per_cycle_8_vectors,128
wbd,bench_weights_per_cycle_unused_words,127.54
wbd,cell_area_um2,3932.69
wbd,core_area_um2,143858
wbd,die_area_um2,144758
wbd,excepted_endpoints,0
wbd,exceptions,1
wbd,hold_slack_ns,0.005552
wbd,period_ns,1
wbd,power_mw,253.745
wbd,setup_slack_ns,0.099167
wbd,synth_cells,15411
wbd,timed_endpoints,37789
wbd,wire_length_um,514191
wbd_slice,bench_cycles,3255
wbd_slice,bench_latency_cycles,16
wbd_slice,bench_steady_end_ns,2944
wbd_slice,bench_steady_start_ns,466
wbd_slice,bench_weights_per_cycle,128
wbd_slice,bench_weights_per_cycle_12_vectors,128
wbd_slice,bench_weights_per_cycle_4_vectors,128
wbd_slice,bench_weights_per_cycle_8_vectors,128
wbd_slice,bench_weights_per_cycle_unused_words,127.54
wbd_slice,cell_area_um2,4478.45
wbd_slice,core_area_um2,12092.5
wbd_slice,die_area_um2,12662.4
wbd_slice,excepted_endpoints,0
wbd_slice,exceptions,1
wbd_slice,hold_slack_ns,0.005226
wbd_slice,period_ns,1
wbd_slice,power_mw,43.4984
wbd_slice,setup_slack_ns,0.072104
wbd_slice,synth_cells,20865
wbd_slice,timed_endpoints,36475
wbd_slice,wire_length_um,230330
