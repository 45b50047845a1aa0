.. written by scripts/bus_tables.py at commit 7ea47e5 from run T32 (top) and run S22 (slice), the flat run of the top's final.def of 2026-12-25 16:04 UTC at commit 7ea47e5; make bus-tables rewrites it

The census of the routed top of run T32 holds 6,308 repeaters and 1,388 taps on the buses below.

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
     - 450 BUFx6f, 20 BUFx2, 3 BUFx3; SL, L and R
     - 54
     - 75 75 75 75 75 75 44
   * - Commands
     - 145
     - 1,046 ``BUFx16f_ASAP7_75t_SL``
     - 366 BUFx6f, 361 BUFx10, 110 BUFx3, 63 of 5 other sizes; SL, L and R
     - 31
     - 145 145 145 145 145 145 145
   * - Up chain, words
     - 1
     - 6 ``BUFx16f_ASAP7_75t_SL``
     - 3 BUFx16f, 1 BUFx3; SL and R
     - 0
     - 1 1 1 1 1 1 0
   * - ``up_hold``, stage to slice
     - 1
     - 1 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 0 0 0 0 0 0 1
   * - Hold of the up chain
     - 2
     - 7 ``BUFx16f_ASAP7_75t_SL``
     - 1 BUFx10, 1 BUFx16f, 1 BUFx2, 1 BUFx3; SL and R
     - 1
     - 1 1 1 1 1 1 0
   * - Slice reset
     - 1
     - 8 ``BUFx16f_ASAP7_75t_SL``
     - 7 ``BUFx6f_ASAP7_75t_R``
     - 1
     - 1 1 1 1 1 1 1
   * - Status
     - 14
     - 56 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 0
     - 14 12 10 8 6 4 2
   * - Scan
     - 74
     - 372 ``BUFx16f_ASAP7_75t_SL``
     - none
     - 64
     - 68 60 52 44 36 28 20
