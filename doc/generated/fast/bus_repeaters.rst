.. written by scripts/bus_tables.py at commit 64e1f28 from run FT14 (top) and run FS13 (slice), the flat run of the top's final.def of 2026-12-25 01:38 UTC at commit 64e1f28; make bus-tables rewrites it

The census of the routed top of run FT14 holds 6,301 repeaters and 1,577 taps on the buses below.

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
     - 551 ``INVx13_ASAP7_75t_SL``
     - 206 INVx2, 168 BUFx2, 49 BUFx3, 86 of 6 other sizes; SL, L and R
     - 57
     - 75 75 75 75 75 75 44
   * - Commands
     - 145
     - 1,038 ``INVx13_ASAP7_75t_SL``
     - 193 BUFx3, 186 INVx3, 145 INVx8, 491 of 14 other sizes; SL, L and R
     - 23
     - 145 145 145 145 145 145 145
   * - Up chain, words
     - 1
     - 6 ``INVx13_ASAP7_75t_SL``
     - 3 INVx2, 1 BUFx2; SL and L
     - 0
     - 1 1 1 1 1 1 0
   * - ``up_hold``, stage to slice
     - 1
     - 1 ``INVx13_ASAP7_75t_SL``
     - 1 ``INVx6_ASAP7_75t_R``
     - 0
     - 0 0 0 0 0 0 1
   * - Hold of the up chain
     - 1
     - 6 ``INVx13_ASAP7_75t_SL``
     - 2 INVx2, 1 BUFx2, 1 BUFx3, 1 INVx4; SL, L and R
     - 0
     - 1 1 1 1 1 1 0
   * - Slice reset
     - 1
     - 7 ``INVx13_ASAP7_75t_SL``
     - 2 INVx5, 1 BUFx4, 1 BUFx4f, 3 of 3 other sizes; SL, L and R
     - 0
     - 1 1 1 1 1 1 1
   * - Status
     - 14
     - 56 ``INVx13_ASAP7_75t_SL``
     - none
     - 0
     - 14 12 10 8 6 4 2
   * - Scan
     - 74
     - 372 ``INVx13_ASAP7_75t_SL``
     - 11 INVx2, 11 INVx3, 5 INVx4, 9 of 4 other sizes; SL, L and R
     - 65
     - 68 60 52 44 36 27 20
