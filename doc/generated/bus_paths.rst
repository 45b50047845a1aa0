.. written by scripts/bus_tables.py from run T15 (top) and run S9 (slice), the top's final.def of 2026-12-23 09:36 UTC, commit 745e6e9; make bus-tables rewrites it

The figures are from the flat run on the routed top of run T15 and the routed slice of run S9, with extracted parasitics at both levels. The column of run T2 is the functional mode's setup slack of that earlier flat run.

.. list-table::
   :header-rows: 1
   :widths: 22 10 8 8 50

   * - Bus
     - Setup at SS, run T2
     - Setup at SS
     - Hold at FF
     - Worst setup path
   * - Pass-through forward
     - -209.2
     - 64.5
     - 243.1
     - ``u_pt_west.out_data[136]`` to ``u_pt_east.out_data[136]``
   * - Stage-2 clock-gate enable
     - -185.0
     - 139.1
     - 347.0
     - ``u_pt_west.out_valid`` to ``u_pt_east.u_data_gate.u_icg/ENA``
   * - Credit return
     - 143.3
     - 135.3
     - 337.1
     - ``u_pt_east.out_credit[1]`` to ``u_pt_west.out_credit[1]``
   * - Pass-through entry, west pins to stage 1
     - 19.1
     - 7.7
     - 16.4
     - ``pt_in_data[194]`` to ``u_pt_west.out_data[194]``
   * - Pass-through exit, stage 2 to east pins
     - 7.8
     - 15.1
     - 27.4
     - ``u_pt_east.out_data[27]`` to ``pt_out_data[27]``
   * - Beat broadcast
     - -226.7
     - 63.6
     - 94.1
     - to slice 6, ``u_ingress.dn_beat_valid$_SDFF_PP0_`` to ``u_slice6/u_frame_write.write_valid$_SDFF_PP0_``
   * - Commands
     - -297.4
     - 70.7
     - 109.7
     - to slice 7, ``u_command_launch.dn_cmd_data[8]`` to ``u_slice7/u_control.cmd_data[8]``
   * - Slice reset
     - -114.7
     - 156.8
     - 134.8
     - to slice 6, ``slice_rst`` to ``u_slice6/reset_q``
   * - ``up_hold``, stage to slice
     - 164.7
     - 153.7
     - 191.0
     - to slice 0, ``u_up_stage0.hold`` to ``u_slice0/u_up_port.hold``
   * - ``up_taken``, stage to slice
     - -106.1
     - 40.1
     - 176.9
     - to slice 7, ``u_slice7/u_up_port.hold`` to ``u_slice7/u_up_port.buffer_count[1]``
   * - Up word, slice to stage
     - 313.1
     - 307.9
     - 40.7
     - from slice 1, ``u_slice1/u_up_port.up_data[100]`` to ``u_up_stage1.data[100]``
   * - Up chain, stage to stage
     - 21.2
     - 157.5
     - 10.8
     - ``u_up_stage6.valid`` to ``u_up_stage5.data[0]``
   * - Hold of the up chain, list writer to the stages
     - -47.8
     - 100.2
     - 54.5
     - ``u_list_writer.up_hold`` to ``u_up_stage6.hold``
   * - Status
     - 155.8
     - 176.9
     - 97.1
     - from slice 7, ``u_slice7/u_control.st_done`` to ``u_frame_control.done_flags[7]``
   * - Scan in, functional mode
     - -225.6
     - 59.7
     - 119.5
     - to slice 6, ``scan_in[27]`` to ``u_slice6/reset_q``
   * - Scan out, functional mode
     - 18.0
     - 61.6
     - 85.3
     - from slice 6, ``u_slice6/u_up_port.up_data[62]`` to ``scan_out[25]``
   * - Scan in, shift mode
     -
     - 5,216.7
     - 119.5
     - to slice 6, ``scan_in[27]`` to ``u_slice6/reset_q``
   * - Scan out, shift mode
     -
     - 5,218.6
     - 85.3
     - from slice 6, ``u_slice6/u_up_port.up_data[62]`` to ``scan_out[25]``

Over these buses setup keeps at least 7.7 ps and hold at least 10.8 ps. The stage-2 enable keeps 139.1 ps, above the 30 ps that the design review asks for, so stage 2 stays gated. The run's worst setup slack in the functional mode at SS is 7.7 ps, from ``pt_in_data[194]`` to ``u_pt_west.out_data[194]``, and its worst hold slack at FF is 9.5 ps, from ``ahb_hwdata[28]`` to ``u_register_file.list_base[24]``.
