.. written by scripts/bus_tables.py at commit 3128546 from run T30 (top) and run S21 (slice), the flat run of the top's final.def of 2026-12-24 23:34 UTC at commit 8f31c38; make bus-tables rewrites it

The census of the routed top of run T30 holds 6,310 repeaters and 1,391 taps on the buses below.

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
     - 542 ``BUFx16f_ASAP7_75t_SL``
     - 379 BUFx2, 68 BUFx3, 20 BUFx6f; SL, L and R
     - 48
     - 75 75 75 75 75 75 44
   * - Commands
     - 145
     - 1,053 ``BUFx16f_ASAP7_75t_SL``
     - 267 BUFx10, 211 BUFx6f, 190 BUFx3, 240 of 6 other sizes; SL, L and R
     - 38
     - 145 145 145 145 145 145 145
   * - Up chain, words
     - 1
     - 7 ``BUFx16f_ASAP7_75t_SL``
     - 5 BUFx3, 1 BUFx2; SL and R
     - 1
     - 1 1 1 1 1 1 0
   * - ``up_hold``, stage to slice
     - 1
     - 1 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 0 0 0 0 0 0 1
   * - Hold of the up chain
     - 2
     - 6 ``BUFx16f_ASAP7_75t_SL``
     - 3 BUFx2, 1 BUFx3; SL, L and R
     - 1
     - 0 1 1 1 1 1 0
   * - Slice reset
     - 1
     - 7 ``BUFx16f_ASAP7_75t_SL``
     - 4 BUFx4f, 1 BUFx4, 1 BUFx6f; SL, L and R
     - 0
     - 1 1 1 1 1 1 1
   * - Status
     - 14
     - 56 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 14 12 10 8 6 4 2
   * - Scan
     - 74
     - 374 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 65
     - 68 60 52 44 36 28 21
