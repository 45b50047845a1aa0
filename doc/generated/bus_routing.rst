.. written by scripts/bus_tables.py at commit cd60114 from run T22 (top) and run S17 (slice), the flat run of the top's final.def of 2026-12-24 09:59 UTC at commit 1259f1b-dirty; make bus-tables rewrites it

Wire lengths are read from the routes of run T22. A repeater height is the lower edge of the repeater's row. An M6 run height is that of a net's longest M6 segment, over the nets whose longest M6 segment is at least 100 um long.

.. list-table::
   :header-rows: 1
   :widths: 20 7 7 28 12 18

   * - Bus
     - Nets
     - Wire (mm)
     - Share of wire by layer
     - Repeater heights (um)
     - M6 run heights (um)
   * - Pass-through forward, data and sideband
     - 4,752
     - 555.6
     - M6 88%, M7 9%, M5 2%, M4 1%
     - 38.3 to 133.4
     - 9.8 to 133.7 (2,469 nets)
   * - Forward valid and stage-2 enable
     - 9
     - 1.0
     - M6 92%, M7 8%
     - 45.4 to 45.6
     - 45.4 to 45.7 (7 nets)
   * - Credit return
     - 40
     - 4.2
     - M6 89%, M7 9%, M4 1%
     - 135.0 to 135.8
     - 97.9 to 136.0 (14 nets)
   * - Beat broadcast
     - 1,126
     - 103.2
     - M6 69%, M7 22%, M5 6%, M3 2%, M4 1%
     - 144.4 to 181.7
     - 144.5 to 204.4 (171 nets)
   * - Commands
     - 2,523
     - 260.9
     - M6 75%, M7 20%, M5 3%, M3 1%, M4 1%
     - 136.1 to 181.4
     - 136.1 to 202.6 (386 nets)
   * - Up chain, words
     - 2,168
     - 203.9
     - M6 83%, M7 15%, M5 1%, M4 1%
     - 149.3 to 149.3
     - 1.7 to 149.5 (115 nets)
   * - ``up_taken``
     - 16
     - 1.8
     - M7 52%, M6 48%
     - none
     - 41.5 to 51.9 (4 nets)
   * - ``up_hold``, stage to slice
     - 17
     - 1.8
     - M6 54%, M7 41%, M5 4%
     - 133.1 to 133.1
     - 49.0 to 190.1 (2 nets)
   * - Hold of the up chain
     - 14
     - 1.4
     - M6 58%, M7 23%, M3 10%, M5 8%
     - 134.7 to 134.7
     - 50.5 to 134.7 (4 nets)
   * - Slice reset
     - 14
     - 1.1
     - M6 83%, M7 17%
     - 179.6 to 179.8
     - 179.7 to 179.7 (3 nets)
   * - Status
     - 72
     - 8.6
     - M6 79%, M7 18%, M5 2%
     - 36.5 to 38.9
     - 37.2 to 94.6 (16 nets)
   * - Scan
     - 586
     - 66.1
     - M6 80%, M7 14%, M5 3%, M4 2%, M3 1%
     - 31.1 to 178.7
     - 1.4 to 180.1 (120 nets)
