.. written by scripts/bus_tables.py at commit cd60114 from run FT9 (top) and run FS9 (slice), the flat run of the top's final.def of 2026-12-24 11:57 UTC at commit 1259f1b-dirty; make bus-tables rewrites it

Wire lengths are read from the routes of run FT9. A repeater height is the lower edge of the repeater's row. An M6 run height is that of a net's longest M6 segment, over the nets whose longest M6 segment is at least 100 um long.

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
     - 4,759
     - 548.4
     - M6 88%, M7 9%, M5 2%, M4 1%
     - 38.6 to 133.9
     - 9.9 to 133.3 (2,532 nets)
   * - Forward valid and stage-2 enable
     - 10
     - 1.1
     - M6 89%, M7 11%
     - 49.4 to 49.4
     - 49.5 to 49.5 (5 nets)
   * - Credit return
     - 40
     - 4.3
     - M6 88%, M7 11%
     - 134.5 to 135.8
     - 98.5 to 136.0 (17 nets)
   * - Beat broadcast
     - 1,250
     - 100.4
     - M6 70%, M7 22%, M5 5%, M3 2%, M4 1%
     - 146.3 to 189.0
     - 147.3 to 202.6 (150 nets)
   * - Commands
     - 2,521
     - 252.4
     - M6 74%, M7 21%, M5 3%, M3 1%
     - 136.1 to 190.6
     - 136.1 to 204.9 (292 nets)
   * - Up chain, words
     - 2,171
     - 206.6
     - M6 82%, M7 16%, M5 1%
     - 139.9 to 141.5
     - 1.9 to 61.3 (50 nets)
   * - ``up_taken``
     - 16
     - 2.1
     - M7 58%, M6 42%
     - none
     - 38.8 to 88.0 (4 nets)
   * - ``up_hold``, stage to slice
     - 18
     - 2.3
     - M6 49%, M7 48%, M3 3%
     - 133.9 to 133.9
     - 73.0 to 183.9 (3 nets)
   * - Hold of the up chain
     - 17
     - 1.5
     - M6 63%, M3 21%, M7 15%, M5 1%, M4 1%
     - 124.2 to 141.5
     - 79.7 to 141.5 (8 nets)
   * - Slice reset
     - 16
     - 2.1
     - M6 75%, M7 25%
     - 151.7 to 154.2
     - 152.5 to 152.5 (1 nets)
   * - Status
     - 80
     - 8.8
     - M6 78%, M7 20%, M5 2%
     - 36.2 to 38.9
     - 37.0 to 93.7 (17 nets)
   * - Scan
     - 631
     - 68.8
     - M6 78%, M7 16%, M5 3%, M4 2%, M3 1%
     - 31.3 to 178.7
     - 3.1 to 201.5 (134 nets)
