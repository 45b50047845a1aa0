.. written by scripts/bus_tables.py from run T11 (top) and run S8 (slice), the top's final.def of 2026-12-23 05:54 UTC, commit 68529e3; make bus-tables rewrites it

The census of the routed top of run T11 holds 6,314 repeaters and 1,394 taps on the buses below.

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
     - 545 ``BUFx16f_ASAP7_75t_SL``
     - 396 BUFx2, 58 BUFx3, 15 BUFx6f, 1 BUFx12f; SL, L and R
     - 51
     - 75 75 75 75 75 75 44
   * - Commands
     - 145
     - 1,062 ``BUFx16f_ASAP7_75t_SL``
     - 591 BUFx2, 90 BUFx6f, 57 BUFx3, 179 of 8 other sizes; SL, L and R
     - 47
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
     - 3 BUFx2, 1 BUFx3; SL, L and R
     - 1
     - 1 1 1 1 1 1 0
   * - Slice reset
     - 1
     - 7 ``BUFx16f_ASAP7_75t_SL``
     - 2 BUFx3, 1 BUFx12f; SL and R
     - 0
     - 1 1 1 1 1 1 1
   * - Status
     - 14
     - 56 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 14 12 10 8 6 4 2
   * - Scan
     - 73
     - 372 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 64
     - 68 60 52 44 36 28 20
