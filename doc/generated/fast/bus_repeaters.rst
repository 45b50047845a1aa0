.. written by scripts/bus_tables.py at commit 8cb98d0 from run FT16 (top) and run FS14 (slice), the flat run of the top's final.def of 2026-12-25 16:09 UTC at commit 8cb98d0; make bus-tables rewrites it

The census of the routed top of run FT16 holds 6,311 repeaters and 1,601 taps on the buses below. It also holds repeaters that belong to no listed bus (other).

.. list-table::
   :header-rows: 1
   :widths: 18 7 16 24 7 14

   * - Bus
     - Chains
     - Repeaters
     - Taps
     - West region
     - Channels 1 to 7
   * - Pass-through forward, data and sideband
     - 528
     - 4,224 ``INVx13_ASAP7_75t_SL``
     - none
     - 528
     - 528 528 528 528 528 528 528
   * - Forward valid and stage-2 enable
     - 1
     - 8 ``INVx13_ASAP7_75t_SL``
     - none
     - 1
     - 1 1 1 1 1 1 1
   * - Credit return
     - 4
     - 32 ``INVx13_ASAP7_75t_SL``
     - none
     - 4
     - 4 4 4 4 4 4 4
   * - Beat broadcast
     - 75
     - 563 ``INVx13_ASAP7_75t_SL``
     - 239 INVx6, 206 BUFx6f, 30 INVx2, 48 of 7 other sizes; SL, L and R
     - 69
     - 75 75 75 75 75 75 44
   * - Commands
     - 145
     - 1,035 ``INVx13_ASAP7_75t_SL``
     - 164 INVx11, 156 INVx6, 144 BUFx6f, 550 of 16 other sizes; SL, L and R
     - 20
     - 145 145 145 145 145 145 145
   * - Up chain, words
     - 1
     - 6 ``INVx13_ASAP7_75t_SL``
     - 2 BUFx16f, 2 CKINVDCx16, 1 BUFx12f, 1 INVx2; SL, L and R
     - 0
     - 1 1 1 1 1 1 0
   * - ``up_hold``, stage to slice
     - 1
     - 1 ``INVx13_ASAP7_75t_SL``
     - 1 ``INVx6_ASAP7_75t_R``
     - 0
     - 0 0 0 0 0 0 1
   * - Hold of the up chain
     - 2
     - 7 ``INVx13_ASAP7_75t_SL``
     - 2 INVx6, 1 BUFx2, 1 BUFx8, 1 INVx2; SL and R
     - 1
     - 1 1 1 1 1 1 0
   * - Slice reset
     - 1
     - 8 ``INVx13_ASAP7_75t_SL``
     - 3 INVx6, 2 BUFx6f, 1 BUFx3, 1 INVx3; SL and R
     - 1
     - 1 1 1 1 1 1 1
   * - Status
     - 14
     - 56 ``INVx13_ASAP7_75t_SL``
     - 3 CKINVDCx16, 3 INVx13, 1 INVx1, 1 INVx5; SL, L and R
     - 0
     - 14 12 10 8 6 4 2
   * - Scan
     - 73
     - 371 ``INVx13_ASAP7_75t_SL``
     - 22 INVx6, 5 INVx8, 3 INVx3, 7 of 4 other sizes; SL, L and R
     - 63
     - 68 60 52 44 36 28 20
