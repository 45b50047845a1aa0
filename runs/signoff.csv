name,figure,value
fsc_slice,bench_carve_cycles,4272
fsc_slice,bench_frame_done_cycles,4286
fsc_slice,bench_lanes,2
fsc_slice,bench_passthrough_latency,2
fsc_slice,cell_area_um2,4832.92
fsc_slice,core_area_um2,19536.1
fsc_slice,die_area_um2,20019.4
fsc_slice,excepted_endpoints,0
fsc_slice,exceptions,2
fsc_slice,hold_slack_ns,0.011225
fsc_slice,period_ns,0.943
fsc_slice,power_mw,36.7707
fsc_slice,setup_slack_ns,0.026687
fsc_slice,synth_cells,23362
fsc_slice,timed_endpoints,29282
fsc_slice,wire_length_um,201173
fsc_slice_fast,bench_carve_cycles,4272
fsc_slice_fast,bench_frame_done_cycles,4285
fsc_slice_fast,bench_lanes,2
fsc_slice_fast,bench_passthrough_latency,2
fsc_slice_fast,cell_area_um2,4866.29
fsc_slice_fast,core_area_um2,19536.1
fsc_slice_fast,die_area_um2,20019.4
fsc_slice_fast,excepted_endpoints,0
fsc_slice_fast,exceptions,2
fsc_slice_fast,hold_slack_ns,0.011897
fsc_slice_fast,period_ns,0.893
fsc_slice_fast,power_mw,39.0293
fsc_slice_fast,setup_slack_ns,0.003308
fsc_slice_fast,synth_cells,23137
fsc_slice_fast,timed_endpoints,29282
fsc_slice_fast,wire_length_um,203424
fsc_top,bench_carve_cycles,4272
fsc_top,bench_frame_done_cycles,4286
fsc_top,bench_lanes,2
fsc_top,bench_passthrough_latency,2
fsc_top,carve_cycles_at_two_lanes,4272
fsc_top,cell_area_um2,8744.19
fsc_top,core_area_um2,200430
fsc_top,die_area_um2,203592
fsc_top,excepted_endpoints,2048
fsc_top,exceptions,14
fsc_top,hold_slack_ns,-0.005453
fsc_top,max_delays_ns,0.943
fsc_top,period_ns,0.943
fsc_top,power_mw,317.73
fsc_top,setup_slack_ns,0.059452
fsc_top,synth_cells,28769
fsc_top,timed_endpoints,46594
fsc_top,wire_length_um,1.49186e+06
fsc_top_fast,bench_carve_cycles,4272
fsc_top_fast,bench_frame_done_cycles,4285
fsc_top_fast,bench_lanes,2
fsc_top_fast,bench_passthrough_latency,2
fsc_top_fast,carve_cycles_at_two_lanes,4272
fsc_top_fast,cell_area_um2,8118.99
fsc_top_fast,core_area_um2,200430
fsc_top_fast,die_area_um2,203592
fsc_top_fast,excepted_endpoints,2048
fsc_top_fast,exceptions,14
fsc_top_fast,hold_slack_ns,-0.026474
fsc_top_fast,max_delays_ns,0.893
fsc_top_fast,period_ns,0.893
fsc_top_fast,power_mw,338.385
fsc_top_fast,setup_slack_ns,0.029797
fsc_top_fast,synth_cells,29027
fsc_top_fast,timed_endpoints,46594
fsc_top_fast,wire_length_um,1.48907e+06
