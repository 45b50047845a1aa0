rtl/common/fsc_clock_gate.v
rtl/common/fsc_sram_256x128.v
rtl/common/fsc_sram_256x64.v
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
sim/models/fakeram_256x64.v
sim/models/fakeram_256x128.v
tb/fsc_slice_tb.sv
