name,figure,value
fsc_slice,bench_carve_cycles,4272
fsc_slice,bench_frame_done_cycles,4286
fsc_slice,bench_lanes,2
fsc_slice,bench_passthrough_latency,2
fsc_slice,cell_area_um2,4860.99
fsc_slice,core_area_um2,18426.2
fsc_slice,die_area_um2,18895.7
fsc_slice,excepted_endpoints,0
fsc_slice,exceptions,2
fsc_slice,hold_slack_ns,0.012383
fsc_slice,period_ns,0.943
fsc_slice,power_mw,54.6669
fsc_slice,setup_slack_ns,0.016039
fsc_slice,synth_cells,23407
fsc_slice,timed_endpoints,29282
fsc_slice,wire_length_um,202139
