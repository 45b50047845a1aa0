.. written by scripts/bus_tables.py at commit 7ea47e5 from run T32 (top) and run S22 (slice), the flat run of the top's final.def of 2026-12-25 16:04 UTC at commit 7ea47e5; make bus-tables rewrites it

The figures are from the flat run on the routed top of run T32 and the routed slice of run S22, with extracted parasitics at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50

   * - Bus
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - Pass-through forward
     - 134.1
     - 148.2
     - ``u_pt_west.out_data[39]`` to ``u_pt_east.out_data[39]``
   * - Stage-2 clock-gate enable
     - 200.1
     - 262.6
     - ``u_pt_west.out_valid`` to ``u_pt_east.u_data_gate.u_icg/ENA``
   * - Credit return
     - 104.8
     - 401.7
     - ``u_pt_east.out_credit[0]`` to ``u_pt_west.out_credit[0]``
   * - Pass-through entry, west pins to stage 1
     - 60.1
     - -5.5
     - ``pt_out_credit[1]`` to ``u_pt_east.out_credit[1]``
   * - Pass-through exit, stage 2 to east pins
     - 25.8
     - 39.1
     - ``u_pt_east.out_data[384]`` to ``pt_out_data[384]``
   * - Beat broadcast
     - 158.1
     - 59.0
     - to slice 6, ``u_ingress.dn_beat_data[52]`` to ``u_slice6/u_frame_write.write_data[52]``
   * - Commands
     - 152.3
     - 58.7
     - to slice 6, ``u_command_launch.dn_cmd_data[113]`` to ``u_slice6/u_control.cmd_data[113]``
   * - Slice reset
     - 188.2
     - 96.7
     - to slice 7, ``slice_rst`` to ``u_slice7/reset_q``
   * - ``up_hold``, stage to slice
     - 301.0
     - 138.5
     - to slice 0, ``u_up_stage0.hold`` to ``u_slice0/u_up_port.hold``
   * - ``up_taken``, stage to slice
     - 109.5
     - 157.3
     - to slice 3, ``u_up_stage4.valid`` to ``u_slice3/u_up_port.total[2]``
   * - Up word, slice to stage
     - 426.8
     - 22.7
     - from slice 7, ``u_slice7/u_up_port.hold`` to ``u_up_stage7.valid``
   * - Up chain, stage to stage
     - 249.7
     - 14.1
     - ``u_up_stage1.valid`` to ``u_up_stage0.data[49]``
   * - Hold of the up chain, list writer to the stages
     - 217.2
     - 106.1
     - ``u_list_writer.up_hold`` to ``u_up_stage7.hold``
   * - Status
     - 141.6
     - 78.7
     - from slice 7, ``u_slice7/u_control.st_done`` to ``u_frame_control.done_flags[7]``
   * - Scan in, functional mode
     - 162.8
     - 55.4
     - to slice 6, ``scan_in[26]`` to ``u_slice6/u_control.cmd_data[72]``
   * - Scan out, functional mode
     - 117.5
     - 72.8
     - from slice 7, ``u_slice7/u_up_port.up_tag[11]`` to ``scan_out[31]``
   * - Scan in, shift mode
     - 5,319.8
     - 55.4
     - to slice 6, ``scan_in[26]`` to ``u_slice6/u_control.cmd_data[72]``
   * - Scan out, shift mode
     - 5,274.5
     - 72.8
     - from slice 7, ``u_slice7/u_up_port.up_tag[11]`` to ``scan_out[31]``

Over these buses setup keeps at least 25.8 ps and hold at least -5.5 ps. The stage-2 enable keeps 200.1 ps, above the 30 ps that the design review asks for, so stage 2 stays gated. The run's worst setup slack in the functional mode at SS is 24.5 ps, from ``u_slice0/g_lane[1].u_project.s4_y[11]`` to ``u_slice0/g_lane[1].u_project.s5_v_high[25]``, and its worst hold slack at FF is -5.5 ps, from ``pt_out_credit[3]`` to ``u_pt_east.out_credit[3]``.
