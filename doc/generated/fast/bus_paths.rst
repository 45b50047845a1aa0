.. written by scripts/bus_tables.py at commit 64e1f28 from run FT14 (top) and run FS13 (slice), the flat run of the top's final.def of 2026-12-25 01:38 UTC at commit 64e1f28; make bus-tables rewrites it

The figures are from the flat run on the routed top of run FT14 and the routed slice of run FS13, with extracted parasitics at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50

   * - Bus
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - Pass-through forward
     - 108.7
     - 112.4
     - ``u_pt_west.out_data[252]`` to ``u_pt_east.out_data[252]``
   * - Stage-2 clock-gate enable
     - 175.8
     - 248.5
     - ``u_pt_west.out_valid`` to ``u_pt_east.u_data_gate.u_icg/ENA``
   * - Credit return
     - 115.9
     - 412.7
     - ``u_pt_east.out_credit[0]`` to ``u_pt_west.out_credit[0]``
   * - Pass-through entry, west pins to stage 1
     - 73.2
     - -30.6
     - ``pt_out_credit[0]`` to ``u_pt_east.out_credit[0]``
   * - Pass-through exit, stage 2 to east pins
     - 14.8
     - 9.3
     - ``u_pt_east.out_data[364]`` to ``pt_out_data[364]``
   * - Beat broadcast
     - 134.0
     - 51.0
     - to slice 7, ``u_ingress.dn_beat_data[62]`` to ``u_slice7/u_frame_write.write_data[62]``
   * - Commands
     - 124.0
     - 56.1
     - to slice 7, ``u_command_launch.dn_cmd_data[79]`` to ``u_slice7/u_control.cmd_data[79]``
   * - Slice reset
     - 194.2
     - 98.0
     - to slice 6, ``slice_rst`` to ``u_slice6/reset_q``
   * - ``up_hold``, stage to slice
     - 193.3
     - 151.4
     - to slice 5, ``u_up_stage5.hold`` to ``u_slice5/u_up_port.hold``
   * - ``up_taken``, stage to slice
     - 86.6
     - 134.2
     - to slice 0, ``u_up_stage1.valid`` to ``u_slice0/u_up_port.u_head_gate.u_icg/ENA``
   * - Up word, slice to stage
     - 334.0
     - 41.0
     - from slice 7, ``u_slice7/u_up_port.hold`` to ``u_up_stage7.valid``
   * - Up chain, stage to stage
     - 180.5
     - 12.6
     - ``u_up_stage3.valid`` to ``u_up_stage2.data[127]``
   * - Hold of the up chain, list writer to the stages
     - 166.9
     - 100.3
     - ``u_list_writer.fill[1]`` to ``u_up_stage7.hold``
   * - Status
     - 120.0
     - 60.2
     - from slice 7, ``u_slice7/u_control.st_ready`` to ``u_frame_control.ready_flags[7]``
   * - Scan in, functional mode
     - 137.4
     - 89.6
     - to slice 6, ``scan_in[25]`` to ``u_slice6/u_control.cmd_addr[5]``
   * - Scan out, functional mode
     - 79.9
     - 76.8
     - from slice 7, ``u_slice7/u_up_port.g_entry[11].data[80]`` to ``scan_out[30]``
   * - Scan in, shift mode
     - 5,344.4
     - 89.6
     - to slice 6, ``scan_in[25]`` to ``u_slice6/u_control.cmd_addr[5]``
   * - Scan out, shift mode
     - 5,286.9
     - 76.8
     - from slice 7, ``u_slice7/u_up_port.g_entry[11].data[80]`` to ``scan_out[30]``

Over these buses setup keeps at least 14.8 ps and hold at least -30.6 ps. The stage-2 enable keeps 175.8 ps, above the 30 ps that the design review asks for, so stage 2 stays gated. The run's worst setup slack in the functional mode at SS is 14.8 ps, from ``u_pt_east.out_data[364]`` to ``pt_out_data[364]``, and its worst hold slack at FF is -30.6 ps, from ``pt_out_credit[3]`` to ``u_pt_east.out_credit[3]``.
