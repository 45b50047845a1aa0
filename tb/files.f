+incdir+tests/cases
rtl/common/fsc_clock_gate.v
rtl/common/fsc_sram_256x128.v
rtl/common/fsc_sram_256x64.v
rtl/common/fsc_sync2.v
rtl/slice/fsc_column_map.v
rtl/slice/fsc_frame_write.v
rtl/slice/fsc_gather.v
rtl/slice/fsc_lane_step.v
rtl/slice/fsc_project.v
rtl/slice/fsc_recip_table.v
rtl/slice/fsc_request_fifo.v
rtl/slice/fsc_slice.v
rtl/slice/fsc_slice_control.v
rtl/slice/fsc_up_port.v
rtl/slice/fsc_voxel_update.v
rtl/top/fsc_axi_master.v
rtl/top/fsc_command_launch.v
rtl/top/fsc_frame_control.v
rtl/top/fsc_frame_setup.v
rtl/top/fsc_ingress.v
rtl/top/fsc_list_writer.v
rtl/top/fsc_pass_through.v
rtl/top/fsc_register_file.v
rtl/top/fsc_reset_sync.v
rtl/top/fsc_scroll_engine.v
rtl/top/fsc_snapshot_rx.v
rtl/top/fsc_status_tx.v
rtl/top/fsc_top.v
rtl/top/fsc_up_stage.v
sim/models/fakeram_256x64.v
sim/models/fakeram_256x128.v
tb/fsc_model_pkg.sv
tb/fsc_bench_pkg.sv
tb/fsc_ahb_master.sv
tb/fsc_axi_memory.sv
tb/fsc_depth_source.sv
tb/fsc_pt_isp.sv
tb/fsc_pt_npu.sv
tb/fsc_pt_monitor.sv
tb/fsc_tb.sv
