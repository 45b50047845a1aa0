{
  "top": "fsc_top",
  "files": [
    "rtl/common/fsc_clock_gate.v",
    "rtl/common/fsc_sram_256x128.v",
    "rtl/common/fsc_sram_256x64.v",
    "rtl/common/fsc_sync2.v",
    "rtl/slice/fsc_column_map.v",
    "rtl/slice/fsc_frame_write.v",
    "rtl/slice/fsc_gather.v",
    "rtl/slice/fsc_lane_step.v",
    "rtl/slice/fsc_project.v",
    "rtl/slice/fsc_recip_table.v",
    "rtl/slice/fsc_request_fifo.v",
    "rtl/slice/fsc_slice.v",
    "rtl/slice/fsc_slice_control.v",
    "rtl/slice/fsc_up_port.v",
    "rtl/slice/fsc_voxel_update.v",
    "rtl/top/fsc_axi_master.v",
    "rtl/top/fsc_command_launch.v",
    "rtl/top/fsc_frame_control.v",
    "rtl/top/fsc_frame_setup.v",
    "rtl/top/fsc_ingress.v",
    "rtl/top/fsc_list_writer.v",
    "rtl/top/fsc_pass_through.v",
    "rtl/top/fsc_register_file.v",
    "rtl/top/fsc_reset_sync.v",
    "rtl/top/fsc_scroll_engine.v",
    "rtl/top/fsc_snapshot_rx.v",
    "rtl/top/fsc_status_tx.v",
    "rtl/top/fsc_top.v",
    "rtl/top/fsc_up_stage.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.893,
      "target_ns": 0.893
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "hresetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fsc_tb",
    "files": [
      "tb/fsc_model_pkg.sv",
      "tb/fsc_bench_pkg.sv",
      "tb/fsc_ahb_master.sv",
      "tb/fsc_axi_memory.sv",
      "tb/fsc_depth_source.sv",
      "tb/fsc_pt_isp.sv",
      "tb/fsc_pt_monitor.sv",
      "tb/fsc_pt_npu.sv",
      "tb/fsc_tb.sv"
    ],
    "inc": [
      "tests/cases"
    ],
    "plusargs": [
      "+test=workload +seed=1",
      "+test=reset_clk +seed=2",
      "+test=reset_hclk +seed=3",
      "+test=reset_commit +seed=4",
      "+test=framing +seed=5",
      "+test=axi_stall +seed=6",
      "+test=axi_error +seed=7",
      "+test=overflow +seed=8",
      "+test=registers +seed=9",
      "+test=scroll +seed=10",
      "+test=rules +seed=11",
      "+test=readout +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/fsc_model_pkg.sv",
  "macros": [
    "fsc_slice",
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/top/config.mk",
    "sdc": [
      "constraints/top/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
