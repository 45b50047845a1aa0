.. written by scripts/bus_tables.py from run T15 (top) and run S9 (slice), the top's final.def of 2026-12-23 09:36 UTC, commit 745e6e9; make bus-tables rewrites it

The census of the routed top of run T15 holds 6,295 repeaters and 1,394 taps on the buses below.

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
     - 548 ``BUFx16f_ASAP7_75t_SL``
     - 416 BUFx2, 55 BUFx3, 1 BUFx4, 1 BUFx6f; SL, L and R
     - 54
     - 75 75 75 75 75 75 44
   * - Commands
     - 145
     - 1,056 ``BUFx16f_ASAP7_75t_SL``
     - 560 BUFx2, 65 BUFx10, 62 BUFx3, 224 of 9 other sizes; SL, L and R
     - 41
     - 145 145 145 145 145 145 145
   * - ``up_hold``, stage to slice
     - 1
     - 1 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 0 0 0 0 0 0 1
   * - Hold of the up chain
     - 2
     - 7 ``BUFx16f_ASAP7_75t_SL``
     - 5 BUFx2; SL, L and R
     - 1
     - 1 1 1 1 1 1 0
   * - Slice reset
     - 1
     - 7 ``BUFx16f_ASAP7_75t_SL``
     - 5 ``BUFx2_ASAP7_75t_R``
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
     - 356 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 64
     - 65 57 49 42 34 26 19
