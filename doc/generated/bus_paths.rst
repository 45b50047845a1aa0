.. written by scripts/bus_tables.py at commit cd60114 from run T22 (top) and run S17 (slice), the flat run of the top's final.def of 2026-12-24 09:59 UTC at commit 1259f1b-dirty; make bus-tables rewrites it

The figures are from the flat run on the routed top of run T22 and the routed slice of run S17, with extracted parasitics at both levels.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 50

   * - Bus
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - Pass-through forward
     - 99.1
     - 218.4
     - ``u_pt_west.out_data[159]`` to ``u_pt_east.out_data[159]``
   * - Stage-2 clock-gate enable
     - 165.6
     - 340.2
     - ``u_pt_west.out_valid`` to ``u_pt_east.u_data_gate.u_icg/ENA``
   * - Credit return
     - 155.8
     - 303.1
     - ``u_pt_east.out_credit[2]`` to ``u_pt_west.out_credit[2]``
   * - Pass-through entry, west pins to stage 1
     - 13.4
     - 24.1
     - ``pt_in_data[367]`` to ``u_pt_west.out_data[367]``
   * - Pass-through exit, stage 2 to east pins
     - 54.1
     - 22.6
     - ``u_pt_east.out_data[390]`` to ``pt_out_data[390]``
   * - Beat broadcast
     - 124.0
     - 103.2
     - to slice 6, ``u_ingress.dn_beat_data[45]`` to ``u_slice6/u_frame_write.write_data[45]``
   * - Commands
     - 98.0
     - 115.5
     - to slice 6, ``u_command_launch.dn_cmd_data[100]`` to ``u_slice6/u_control.cmd_data[100]``
   * - Slice reset
     - 188.4
     - 126.3
     - to slice 7, ``slice_rst`` to ``u_slice7/reset_q``
   * - ``up_hold``, stage to slice
     - 283.6
     - 176.8
     - to slice 3, ``u_up_stage3.hold`` to ``u_slice3/u_up_port.hold``
   * - ``up_taken``, stage to slice
     - 119.4
     - 174.0
     - to slice 3, ``u_slice3/u_up_port.hold`` to ``u_slice3/u_up_port.total[2]``
   * - Up word, slice to stage
     - 394.1
     - 38.9
     - from slice 7, ``u_slice7/u_up_port.hold`` to ``u_up_stage7.valid``
   * - Up chain, stage to stage
     - 197.5
     - 12.3
     - ``u_up_stage4.valid`` to ``u_up_stage3.data[27]``
   * - Hold of the up chain, list writer to the stages
     - 160.7
     - 44.2
     - ``u_list_writer.up_hold`` to ``u_up_stage6.hold``
   * - Status
     - 166.6
     - 74.2
     - from slice 7, ``u_slice7/u_control.st_ready`` to ``u_frame_control.ready_flags[7]``
   * - Scan in, functional mode
     - 89.6
     - 64.4
     - to slice 7, ``scan_in[28]`` to ``u_slice7/u_control.cmd_data[1]``
   * - Scan out, functional mode
     - 118.4
     - 76.7
     - from slice 7, ``u_slice7/u_up_port.up_data[3]`` to ``scan_out[28]``
   * - Scan in, shift mode
     - 5,246.6
     - 64.4
     - to slice 7, ``scan_in[28]`` to ``u_slice7/u_control.cmd_data[1]``
   * - Scan out, shift mode
     - 5,275.4
     - 76.7
     - from slice 7, ``u_slice7/u_up_port.up_data[3]`` to ``scan_out[28]``

Over these buses setup keeps at least 13.4 ps and hold at least 12.3 ps. The stage-2 enable keeps 165.6 ps, above the 30 ps that the design review asks for, so stage 2 stays gated. The run's worst setup slack in the functional mode at SS is 13.4 ps, from ``pt_in_data[367]`` to ``u_pt_west.out_data[367]``, and its worst hold slack at FF is 9.8 ps, from ``u_command_launch.dn_cmd_data[83]`` to ``u_ingress.dn_beat_data[25]``.
