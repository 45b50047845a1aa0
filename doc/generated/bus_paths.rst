.. written by scripts/bus_tables.py at commit 3128546 from run T30 (top) and run S21 (slice), the flat run of the top's final.def of 2026-12-24 23:34 UTC at commit 8f31c38; make bus-tables rewrites it

The figures are from the flat run on the routed top of run T30 and the routed slice of run S21, with extracted parasitics at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50

   * - Bus
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - Pass-through forward
     - 199.4
     - 116.9
     - ``u_pt_west.out_data[8]`` to ``u_pt_east.out_data[8]``
   * - Stage-2 clock-gate enable
     - 208.7
     - 270.6
     - ``u_pt_west.out_valid`` to ``u_pt_east.u_data_gate.u_icg/ENA``
   * - Credit return
     - 114.7
     - 398.8
     - ``u_pt_east.out_credit[1]`` to ``u_pt_west.out_credit[1]``
   * - Pass-through entry, west pins to stage 1
     - 74.7
     - 0.6
     - ``pt_out_credit[2]`` to ``u_pt_east.out_credit[2]``
   * - Pass-through exit, stage 2 to east pins
     - 37.0
     - 37.1
     - ``u_pt_east.out_data[124]`` to ``pt_out_data[124]``
   * - Beat broadcast
     - 181.2
     - 60.9
     - to slice 7, ``u_ingress.dn_beat_data[52]`` to ``u_slice7/u_frame_write.write_data[52]``
   * - Commands
     - 166.1
     - 72.4
     - to slice 7, ``u_command_launch.dn_cmd_data[33]`` to ``u_slice7/u_control.cmd_data[33]``
   * - Slice reset
     - 209.4
     - 73.1
     - to slice 7, ``slice_rst`` to ``u_slice7/reset_q``
   * - ``up_hold``, stage to slice
     - 298.5
     - 134.8
     - to slice 4, ``u_up_stage4.hold`` to ``u_slice4/u_up_port.hold``
   * - ``up_taken``, stage to slice
     - 147.6
     - 159.9
     - to slice 3, ``u_up_stage4.valid`` to ``u_slice3/u_up_port.total[2]``
   * - Up word, slice to stage
     - 459.9
     - 32.3
     - from slice 0, ``u_slice0/u_up_port.up_data[87]`` to ``u_up_stage0.data[87]``
   * - Up chain, stage to stage
     - 299.9
     - 12.8
     - ``u_up_stage1.valid`` to ``u_up_stage0.data[29]``
   * - Hold of the up chain, list writer to the stages
     - 268.2
     - 41.9
     - ``u_list_writer.up_hold`` to ``u_up_stage7.hold``
   * - Status
     - 171.2
     - 76.6
     - from slice 7, ``u_slice7/u_control.st_done`` to ``u_frame_control.done_flags[7]``
   * - Scan in, functional mode
     - 147.9
     - 72.7
     - to slice 7, ``scan_in[31]`` to ``u_slice7/u_control.cmd_op[1]``
   * - Scan out, functional mode
     - 150.1
     - 65.9
     - from slice 7, ``u_slice7/u_up_port.up_data[106]`` to ``scan_out[30]``
   * - Scan in, shift mode
     - 5,304.9
     - 72.7
     - to slice 7, ``scan_in[31]`` to ``u_slice7/u_control.cmd_op[1]``
   * - Scan out, shift mode
     - 5,307.1
     - 65.9
     - from slice 7, ``u_slice7/u_up_port.up_data[106]`` to ``scan_out[30]``

Over these buses setup keeps at least 37.0 ps and hold at least 0.6 ps. The stage-2 enable keeps 208.7 ps, above the 30 ps that the design review asks for, so stage 2 stays gated. The run's worst setup slack in the functional mode at SS is 24.5 ps, from ``u_slice0/g_lane[1].u_project.s4_y[11]`` to ``u_slice0/g_lane[1].u_project.s5_v_high[25]``, and its worst hold slack at FF is 0.6 ps, from ``pt_out_credit[0]`` to ``u_pt_east.out_credit[0]``.
