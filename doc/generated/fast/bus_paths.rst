.. written by scripts/bus_tables.py from run FT4 (top) and run FS9 (slice), the top's final.def of 2026-12-24 01:19 UTC, commit e454b28-dirty; make bus-tables rewrites it

The figures are from the flat run on the routed top of run FT4 and the routed slice of run FS9, with extracted parasitics at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50

   * - Bus
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - Pass-through forward
     - 126.9
     - 198.4
     - ``u_pt_west.out_data[101]`` to ``u_pt_east.out_data[101]``
   * - Stage-2 clock-gate enable
     - 137.5
     - 332.8
     - ``u_pt_west.out_valid`` to ``u_pt_east.u_data_gate.u_icg/ENA``
   * - Credit return
     - 132.3
     - 290.5
     - ``u_pt_east.out_credit[0]`` to ``u_pt_west.out_credit[0]``
   * - Pass-through entry, west pins to stage 1
     - 3.5
     - 15.8
     - ``pt_in_data[317]`` to ``u_pt_west.out_data[317]``
   * - Pass-through exit, stage 2 to east pins
     - 25.7
     - 50.3
     - ``u_pt_east.out_data[128]`` to ``pt_out_data[128]``
   * - Beat broadcast
     - 103.0
     - 98.3
     - to slice 7, ``u_ingress.dn_beat_index[5]`` to ``u_slice7/u_frame_write.index[5]``
   * - Commands
     - 88.5
     - 116.0
     - to slice 6, ``u_command_launch.dn_cmd_data[72]`` to ``u_slice6/u_control.cmd_data[72]``
   * - Slice reset
     - 122.3
     - 199.9
     - to slice 6, ``slice_rst`` to ``u_slice6/reset_q``
   * - ``up_hold``, stage to slice
     - 229.8
     - 128.1
     - to slice 4, ``u_up_stage4.hold`` to ``u_slice4/u_up_port.hold``
   * - ``up_taken``, stage to slice
     - 122.9
     - 115.5
     - to slice 5, ``u_slice5/u_up_port.head_valid`` to ``u_slice5/u_up_port.u_head_gate.u_icg/ENA``
   * - Up word, slice to stage
     - 344.6
     - 39.4
     - from slice 4, ``u_slice4/u_up_port.up_tag[7]`` to ``u_up_stage4.tag[7]``
   * - Up chain, stage to stage
     - 174.3
     - 14.0
     - ``u_up_stage6.valid`` to ``u_up_stage5.data[35]``
   * - Hold of the up chain, list writer to the stages
     - 112.0
     - 84.1
     - ``u_list_writer.up_hold`` to ``u_up_stage7.hold``
   * - Status
     - 155.2
     - 69.8
     - from slice 7, ``u_slice7/u_control.st_done`` to ``u_frame_control.done_flags[7]``
   * - Scan in, functional mode
     - 39.0
     - 61.0
     - to slice 7, ``scan_in[30]`` to ``u_slice7/u_control.cmd_all``
   * - Scan out, functional mode
     - 86.7
     - 69.9
     - from slice 7, ``u_slice7/u_up_port.g_entry[3].data[52]`` to ``scan_out[29]``
   * - Scan in, shift mode
     - 5,246.0
     - 61.0
     - to slice 7, ``scan_in[30]`` to ``u_slice7/u_control.cmd_all``
   * - Scan out, shift mode
     - 5,293.7
     - 69.9
     - from slice 7, ``u_slice7/u_up_port.g_entry[3].data[52]`` to ``scan_out[29]``

Over these buses setup keeps at least 3.5 ps and hold at least 14.0 ps. The stage-2 enable keeps 137.5 ps, above the 30 ps that the design review asks for, so stage 2 stays gated. The run's worst setup slack in the functional mode at SS is 1.7 ps, from ``m_axi_rid[2]`` to ``u_axi_master.r_id[2]``, and its worst hold slack at FF is 9.2 ps, from ``u_pt_east.out_data[148]`` to ``u_pt_east.out_data[238]``.
