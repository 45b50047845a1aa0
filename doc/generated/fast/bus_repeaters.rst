.. written by scripts/bus_tables.py at commit cd60114 from run FT9 (top) and run FS9 (slice), the flat run of the top's final.def of 2026-12-24 11:57 UTC at commit 1259f1b-dirty; make bus-tables rewrites it

The census of the routed top of run FT9 holds 6,301 repeaters and 1,595 taps on the buses below.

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
     - 542 ``INVx13_ASAP7_75t_SL``
     - 201 INVx6, 133 BUFx6f, 49 BUFx2, 136 of 8 other sizes; SL, L and R
     - 48
     - 75 75 75 75 75 75 44
   * - Commands
     - 145
     - 1,045 ``INVx13_ASAP7_75t_SL``
     - 160 BUFx6f, 155 INVx6, 119 INVx8, 580 of 14 other sizes; SL, L and R
     - 30
     - 145 145 145 145 145 145 145
   * - Up chain, words
     - 1
     - 6 ``INVx13_ASAP7_75t_SL``
     - 1 BUFx16f, 1 CKINVDCx20, 1 INVx4, 1 INVx5; SL and R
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
     - 2 INVx6, 1 BUFx2, 1 BUFx6f, 2 of 2 other sizes; SL, L and R
     - 1
     - 1 1 1 1 1 1 0
   * - Slice reset
     - 1
     - 8 ``INVx13_ASAP7_75t_SL``
     - 4 INVx6, 3 BUFx6f; SL and R
     - 1
     - 1 1 1 1 1 1 1
   * - Status
     - 14
     - 56 ``INVx13_ASAP7_75t_SL``
     - 6 INVx13, 2 INVx11; L and R
     - 0
     - 14 12 10 8 6 4 2
   * - Scan
     - 73
     - 372 ``INVx13_ASAP7_75t_SL``
     - 18 INVx6, 7 INVx3, 4 INVx5, 7 of 4 other sizes; SL, L and R
     - 64
     - 68 60 52 44 36 28 20
