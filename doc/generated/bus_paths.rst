.. written by scripts/bus_tables.py from run T11 (top) and run S8 (slice), the top's final.def of 2026-12-23 05:54 UTC, commit 68529e3; make bus-tables rewrites it

The figures are from the flat run on the routed top of run T11 and the routed slice of run S8, with extracted parasitics at both levels. The column of run T2 is the functional mode's setup slack of that earlier flat run.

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
     - 45.7
     - 259.5
     - ``u_pt_west.out_data[36]`` to ``u_pt_east.out_data[36]``
   * - Stage-2 clock-gate enable
     - -185.0
     - 73.7
     - 377.5
     - ``u_pt_west.out_valid`` to ``u_pt_east.u_data_gate.u_icg/ENA``
   * - Credit return
     - 143.3
     - 155.6
     - 315.5
     - ``u_pt_east.out_credit[2]`` to ``u_pt_west.out_credit[2]``
   * - Pass-through entry, west pins to stage 1
     - 19.1
     - 39.7
     - 33.1
     - ``pt_in_data[255]`` to ``u_pt_west.out_data[255]``
   * - Pass-through exit, stage 2 to east pins
     - 7.8
     - 99.2
     - 52.3
     - ``u_pt_east.out_data[414]`` to ``pt_out_data[414]``
   * - Beat broadcast
     - -226.7
     - 75.5
     - 80.8
     - to slice 6, ``u_ingress.dn_beat_data[48]`` to ``u_slice6/u_frame_write.write_data[48]``
   * - Commands
     - -297.4
     - 80.1
     - 81.4
     - to slice 7, ``u_command_launch.dn_cmd_data[25]`` to ``u_slice7/u_control.cmd_data[25]``
   * - Slice reset
     - -114.7
     - 108.3
     - 127.4
     - to slice 7, ``slice_rst`` to ``u_slice7/reset_q``
   * - ``up_hold``, stage to slice
     - 164.7
     - 179.4
     - 201.4
     - to slice 0, ``u_up_stage0.hold`` to ``u_slice0/u_up_port.hold``
   * - ``up_taken``, stage to slice
     - -106.1
     - 51.9
     - 160.9
     - to slice 7, ``u_up_stage7.hold`` to ``u_slice7/u_up_port.total[4]``
   * - Up word, slice to stage
     - 313.1
     - 278.8
     - 47.4
     - from slice 4, ``u_slice4/u_up_port.up_data[102]`` to ``u_up_stage4.data[102]``
   * - Up chain, stage to stage
     - 21.2
     - 77.5
     - 13.6
     - ``u_up_stage3.valid`` to ``u_up_stage2.data[0]``
   * - Hold of the up chain, list writer to the stages
     - -47.8
     - 135.2
     - 154.1
     - ``u_list_writer.up_hold`` to ``u_up_stage5.hold``
   * - Status
     - 155.8
     - 148.3
     - 127.2
     - from slice 7, ``u_slice7/u_control.st_done`` to ``u_frame_control.done_flags[7]``
   * - Scan in, functional mode
     - -225.6
     - 75.8
     - 74.1
     - to slice 6, ``scan_in[27]`` to ``u_slice6/reset_q``
   * - Scan out, functional mode
     - 18.0
     - 66.7
     - 111.3
     - from slice 6, ``u_slice6/u_up_port.up_data[66]`` to ``scan_out[25]``
   * - Scan in, shift mode
     -
     - 5,232.8
     - 74.1
     - to slice 6, ``scan_in[27]`` to ``u_slice6/reset_q``
   * - Scan out, shift mode
     -
     - 5,223.7
     - 111.3
     - from slice 6, ``u_slice6/u_up_port.up_data[66]`` to ``scan_out[25]``

Over these buses setup keeps at least 39.7 ps and hold at least 13.6 ps. The stage-2 enable keeps 73.7 ps, above the 30 ps that the design review asks for, so stage 2 stays gated. The run's worst setup slack in the functional mode at SS is 6.5 ps, from ``m_axi_rdata[82]`` to ``u_axi_master.r_data[82]``, and its worst hold slack at FF is 9.6 ps, from ``ahb_hwdata[7]`` to ``u_register_file.evict_base[3]``.
