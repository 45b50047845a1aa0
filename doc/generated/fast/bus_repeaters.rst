.. written by scripts/bus_tables.py from run FT4 (top) and run FS9 (slice), the top's final.def of 2026-12-24 01:19 UTC, commit e454b28-dirty; make bus-tables rewrites it

The census of the routed top of run FT4 holds 6,300 repeaters and 1,380 taps on the buses below.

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
     - 550 ``BUFx16f_ASAP7_75t_SL``
     - 309 BUFx2, 161 BUFx3, 3 BUFx6f, 2 BUFx12f; SL, L and R
     - 56
     - 75 75 75 75 75 75 44
   * - Commands
     - 145
     - 1,045 ``BUFx16f_ASAP7_75t_SL``
     - 349 BUFx3, 159 BUFx6f, 148 BUFx2, 242 of 6 other sizes; SL, L and R
     - 30
     - 145 145 145 145 145 145 145
   * - ``up_hold``, stage to slice
     - 1
     - 1 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 0 0 0 0 0 0 1
   * - Hold of the up chain
     - 1
     - 6 ``BUFx16f_ASAP7_75t_SL``
     - 2 BUFx2, 2 BUFx4, 1 BUFx3; SL and R
     - 0
     - 1 1 1 1 1 1 0
   * - Slice reset
     - 1
     - 7 ``BUFx16f_ASAP7_75t_SL``
     - 2 ``BUFx3_ASAP7_75t_SL``
     - 0
     - 1 1 1 1 1 1 1
   * - Status
     - 14
     - 56 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 14 12 10 8 6 4 2
   * - Scan
     - 75
     - 371 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 64
     - 68 60 52 44 36 27 20
