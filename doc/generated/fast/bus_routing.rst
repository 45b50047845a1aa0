.. written by scripts/bus_tables.py from run FT4 (top) and run FS9 (slice), the top's final.def of 2026-12-24 01:19 UTC, commit e454b28-dirty; make bus-tables rewrites it

Wire lengths are read from the routes of run FT4. A repeater height is the lower edge of the repeater's row. An M6 run height is that of a net's longest M6 segment, over the nets whose longest M6 segment is at least 100 um long.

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
     - 552.5
     - M6 88%, M7 9%, M5 2%, M4 1%
     - 38.6 to 133.7
     - 2.8 to 133.8 (2,527 nets)
   * - Forward valid and stage-2 enable
     - 9
     - 1.0
     - M6 93%, M7 7%
     - 44.3 to 45.4
     - 44.5 to 45.6 (6 nets)
   * - Credit return
     - 40
     - 4.3
     - M6 89%, M7 11%
     - 133.9 to 136.1
     - 135.3 to 136.3 (17 nets)
   * - Beat broadcast
     - 1,154
     - 104.3
     - M6 67%, M7 24%, M5 5%, M3 3%, M4 1%
     - 143.9 to 186.0
     - 144.3 to 204.5 (113 nets)
   * - Commands
     - 2,629
     - 258.5
     - M6 75%, M7 21%, M5 2%, M3 1%, M4 1%
     - 136.3 to 188.2
     - 136.3 to 204.0 (286 nets)
   * - Up chain, words
     - 2,153
     - 204.8
     - M6 82%, M7 16%, M5 1%
     - none
     - 1.7 to 98.9 (69 nets)
   * - ``up_taken``
     - 13
     - 1.6
     - M7 62%, M6 34%, M5 3%
     - none
     - 46.9 to 88.3 (3 nets)
   * - ``up_hold``, stage to slice
     - 16
     - 1.8
     - M7 49%, M6 48%, M3 3%
     - 134.7 to 134.7
     - 52.8 to 52.8 (1 nets)
   * - Hold of the up chain
     - 14
     - 1.5
     - M6 53%, M7 33%, M5 9%, M3 5%
     - 129.1 to 134.5
     - 82.3 to 134.6 (3 nets)
   * - Slice reset
     - 16
     - 1.4
     - M6 72%, M7 28%
     - 142.0 to 145.8
     - 141.8 to 142.1 (2 nets)
   * - Status
     - 72
     - 8.7
     - M6 79%, M7 18%, M5 2%
     - 35.6 to 38.9
     - 36.9 to 101.1 (12 nets)
   * - Scan
     - 607
     - 68.7
     - M6 80%, M7 15%, M5 3%, M4 2%, M3 1%
     - 29.7 to 185.5
     - 2.3 to 204.0 (147 nets)
