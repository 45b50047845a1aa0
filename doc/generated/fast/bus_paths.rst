.. written by scripts/bus_tables.py at commit cd60114 from run FT9 (top) and run FS9 (slice), the flat run of the top's final.def of 2026-12-24 11:57 UTC at commit 1259f1b-dirty; make bus-tables rewrites it

The figures are from the flat run on the routed top of run FT9 and the routed slice of run FS9, with extracted parasitics at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50

   * - Bus
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - Pass-through forward
     - 108.5
     - 188.3
     - ``u_pt_west.out_data[153]`` to ``u_pt_east.out_data[153]``
   * - Stage-2 clock-gate enable
     - 136.9
     - 352.5
     - ``u_pt_west.out_valid`` to ``u_pt_east.u_data_gate.u_icg/ENA``
   * - Credit return
     - 161.3
     - 280.3
     - ``u_pt_east.out_credit[1]`` to ``u_pt_west.out_credit[1]``
   * - Pass-through entry, west pins to stage 1
     - 33.4
     - 31.3
     - ``pt_in_data[28]`` to ``u_pt_west.out_data[28]``
   * - Pass-through exit, stage 2 to east pins
     - 35.9
     - 12.6
     - ``u_pt_east.out_data[185]`` to ``pt_out_data[185]``
   * - Beat broadcast
     - 122.0
     - 94.5
     - to slice 7, ``u_ingress.dn_beat_data[61]`` to ``u_slice7/u_frame_write.write_data[61]``
   * - Commands
     - 111.0
     - 109.2
     - to slice 7, ``u_command_launch.dn_cmd_data[104]`` to ``u_slice7/u_control.cmd_data[104]``
   * - Slice reset
     - 161.7
     - 144.1
     - to slice 7, ``slice_rst`` to ``u_slice7/reset_q``
   * - ``up_hold``, stage to slice
     - 193.6
     - 171.9
     - to slice 0, ``u_up_stage0.hold`` to ``u_slice0/u_up_port.hold``
   * - ``up_taken``, stage to slice
     - 119.4
     - 167.4
     - to slice 1, ``u_slice1/u_up_port.head_valid`` to ``u_slice1/u_up_port.u_head_gate.u_icg/ENA``
   * - Up word, slice to stage
     - 347.6
     - 46.6
     - from slice 7, ``u_slice7/u_up_port.head_valid`` to ``u_up_stage7.valid``
   * - Up chain, stage to stage
     - 194.4
     - 12.6
     - ``u_up_stage5.valid`` to ``u_up_stage4.data[57]``
   * - Hold of the up chain, list writer to the stages
     - 155.4
     - 94.1
     - ``u_list_writer.fill[1]`` to ``u_up_stage6.hold``
   * - Status
     - 172.8
     - 67.1
     - from slice 7, ``u_slice7/u_control.st_ready`` to ``u_frame_control.ready_flags[7]``
   * - Scan in, functional mode
     - 103.2
     - 64.9
     - to slice 7, ``scan_in[30]`` to ``u_slice7/u_control.cmd_all``
   * - Scan out, functional mode
     - 116.7
     - 68.2
     - from slice 7, ``u_slice7/u_up_port.g_entry[3].data[52]`` to ``scan_out[29]``
   * - Scan in, shift mode
     - 5,310.2
     - 64.9
     - to slice 7, ``scan_in[30]`` to ``u_slice7/u_control.cmd_all``
   * - Scan out, shift mode
     - 5,323.7
     - 68.2
     - from slice 7, ``u_slice7/u_up_port.g_entry[3].data[52]`` to ``scan_out[29]``

Over these buses setup keeps at least 33.4 ps and hold at least 12.6 ps. The stage-2 enable keeps 136.9 ps, above the 30 ps that the design review asks for, so stage 2 stays gated. The run's worst setup slack in the functional mode at SS is 13.0 ps, from ``u_slice4/g_lane[1].u_project.s3_correction[2]`` to ``u_slice4/g_lane[1].u_project.s4_y[3]``, and its worst hold slack at FF is 5.7 ps, from ``u_axi_master.read_address[18]`` to ``m_axi_araddr[22]``.
