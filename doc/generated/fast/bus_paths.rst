.. written by scripts/bus_tables.py at commit 8cb98d0 from run FT16 (top) and run FS14 (slice), the flat run of the top's final.def of 2026-12-25 16:09 UTC at commit 8cb98d0; make bus-tables rewrites it

The figures are from the flat run on the routed top of run FT16 and the routed slice of run FS14, with extracted parasitics at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50

   * - Bus
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - Pass-through forward
     - 135.0
     - 132.0
     - ``u_pt_west.out_data[80]`` to ``u_pt_east.out_data[80]``
   * - Stage-2 clock-gate enable
     - 200.7
     - 252.8
     - ``u_pt_west.out_valid`` to ``u_pt_east.u_data_gate.u_icg/ENA``
   * - Credit return
     - 135.0
     - 382.6
     - ``u_pt_east.out_credit[1]`` to ``u_pt_west.out_credit[1]``
   * - Pass-through entry, west pins to stage 1
     - 65.8
     - -26.5
     - ``pt_out_credit[2]`` to ``u_pt_east.out_credit[2]``
   * - Pass-through exit, stage 2 to east pins
     - -7.2
     - 74.3
     - ``u_pt_east.out_data[83]`` to ``pt_out_data[83]``
   * - Beat broadcast
     - 141.8
     - 46.9
     - to slice 7, ``u_ingress.dn_beat_data[21]`` to ``u_slice7/u_frame_write.write_data[21]``
   * - Commands
     - 154.9
     - 56.5
     - to slice 7, ``u_command_launch.dn_cmd_data[47]`` to ``u_slice7/u_control.cmd_data[47]``
   * - Slice reset
     - 198.0
     - 86.6
     - to slice 7, ``slice_rst`` to ``u_slice7/reset_q``
   * - ``up_hold``, stage to slice
     - 229.1
     - 144.6
     - to slice 2, ``u_up_stage2.hold`` to ``u_slice2/u_up_port.hold``
   * - ``up_taken``, stage to slice
     - 65.9
     - 138.7
     - to slice 3, ``u_up_stage4.valid`` to ``u_slice3/u_up_port.u_head_gate.u_icg/ENA``
   * - Up word, slice to stage
     - 379.8
     - 37.1
     - from slice 0, ``u_slice0/u_up_port.hold`` to ``u_up_stage0.valid``
   * - Up chain, stage to stage
     - 200.2
     - 3.2
     - ``u_up_stage1.valid`` to ``u_up_stage0.data[85]``
   * - Hold of the up chain, list writer to the stages
     - 177.7
     - 64.3
     - ``u_list_writer.fill[0]`` to ``u_up_stage7.hold``
   * - Status
     - 123.4
     - 78.6
     - from slice 7, ``u_slice7/u_control.st_ready`` to ``u_frame_control.ready_flags[7]``
   * - Scan in, functional mode
     - 164.1
     - 55.3
     - to slice 7, ``scan_in[29]`` to ``u_slice7/u_control.cmd_addr[5]``
   * - Scan out, functional mode
     - 91.8
     - 94.5
     - from slice 7, ``u_slice7/u_up_port.g_entry[3].data[100]`` to ``scan_out[31]``
   * - Scan in, shift mode
     - 5,371.1
     - 55.3
     - to slice 7, ``scan_in[29]`` to ``u_slice7/u_control.cmd_addr[5]``
   * - Scan out, shift mode
     - 5,298.8
     - 94.5
     - from slice 7, ``u_slice7/u_up_port.g_entry[3].data[100]`` to ``scan_out[31]``

Over these buses setup keeps at least -7.2 ps and hold at least -26.5 ps. The stage-2 enable keeps 200.7 ps, above the 30 ps that the design review asks for, so stage 2 stays gated. The run's worst setup slack in the functional mode at SS is -7.2 ps, from ``u_pt_east.out_data[83]`` to ``pt_out_data[83]``, and its worst hold slack at FF is -26.5 ps, from ``pt_out_credit[3]`` to ``u_pt_east.out_credit[3]``.
