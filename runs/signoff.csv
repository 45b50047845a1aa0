name,figure,value
fsc_slice,bench_carve_cycles,4272
fsc_slice,bench_frame_done_cycles,4286
fsc_slice,bench_lanes,2
fsc_slice,bench_passthrough_latency,2
fsc_slice,cell_area_um2,4863.74
fsc_slice,core_area_um2,19536.1
fsc_slice,die_area_um2,20019.4
fsc_slice,excepted_endpoints,0
fsc_slice,exceptions,2
fsc_slice,hold_slack_ns,0.009809
fsc_slice,period_ns,0.943
fsc_slice,power_mw,54.585
fsc_slice,setup_slack_ns,0.013989
fsc_slice,synth_cells,23407
fsc_slice,timed_endpoints,29282
fsc_slice,wire_length_um,203172
