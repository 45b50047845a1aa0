.. written by scripts/bus_tables.py at commit cd60114 from run T22 (top) and run S17 (slice), the flat run of the top's final.def of 2026-12-24 09:59 UTC at commit 1259f1b-dirty; make bus-tables rewrites it

The census of the routed top of run T22 holds 6,303 repeaters and 1,390 taps on the buses below.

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
     - 4,224 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 528
     - 528 528 528 528 528 528 528
   * - Forward valid and stage-2 enable
     - 1
     - 8 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 1
     - 1 1 1 1 1 1 1
   * - Credit return
     - 4
     - 32 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 4
     - 4 4 4 4 4 4 4
   * - Beat broadcast
     - 75
     - 544 ``BUFx16f_ASAP7_75t_SL``
     - 375 BUFx2, 94 BUFx3; SL, L and R
     - 50
     - 75 75 75 75 75 75 44
   * - Commands
     - 145
     - 1,067 ``BUFx16f_ASAP7_75t_SL``
     - 299 BUFx3, 134 BUFx6f, 116 BUFx10, 367 of 5 other sizes; SL, L and R
     - 52
     - 145 145 145 145 145 145 145
   * - Up chain, words
     - 1
     - 1 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 1
     - 0 0 0 0 0 0 0
   * - ``up_hold``, stage to slice
     - 1
     - 1 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 0 0 0 0 0 0 1
   * - Hold of the up chain
     - 1
     - 6 ``BUFx16f_ASAP7_75t_SL``
     - 3 BUFx3, 2 BUFx2; SL, L and R
     - 0
     - 1 1 1 1 1 1 0
   * - Slice reset
     - 1
     - 7 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 1 1 1 1 1 1 1
   * - Status
     - 14
     - 56 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 14 12 10 8 6 4 2
   * - Scan
     - 72
     - 357 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 64
     - 66 58 50 41 34 26 18
