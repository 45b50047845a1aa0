.. written by scripts/bus_tables.py at commit 7ea47e5 from run T32 (top) and run S22 (slice), the flat run of the top's final.def of 2026-12-25 16:04 UTC at commit 7ea47e5; make bus-tables rewrites it

Wire lengths are read from the routes of run T32. A repeater height is the lower edge of the repeater's row. An M6 run height is that of a net's longest M6 segment, over the nets whose longest M6 segment is at least 100 um long.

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
     - 559.7
     - M6 88%, M7 10%, M5 1%, M4 1%
     - 38.6 to 133.7
     - 6.2 to 133.5 (2,637 nets)
   * - Forward valid and stage-2 enable
     - 9
     - 1.1
     - M6 89%, M7 11%
     - 49.1 to 49.1
     - 49.4 to 49.4 (3 nets)
   * - Credit return
     - 40
     - 4.3
     - M6 88%, M7 11%, M4 1%
     - 135.0 to 135.8
     - 97.8 to 136.0 (21 nets)
   * - Beat broadcast
     - 1,122
     - 98.6
     - M6 70%, M7 19%, M5 7%, M3 2%, M4 1%
     - 146.1 to 184.9
     - 146.2 to 205.6 (181 nets)
   * - Commands
     - 2,317
     - 255.7
     - M6 73%, M7 23%, M5 3%, M3 1%
     - 136.1 to 184.1
     - 136.1 to 206.7 (322 nets)
   * - Up chain, words
     - 2,156
     - 205.1
     - M6 82%, M7 16%, M5 1%
     - 144.4 to 145.3
     - 1.2 to 145.0 (78 nets)
   * - ``up_taken``
     - 16
     - 1.9
     - M7 55%, M6 45%
     - none
     - 40.1 to 96.2 (4 nets)
   * - ``up_hold``, stage to slice
     - 17
     - 2.2
     - M7 52%, M6 45%, M3 2%
     - 135.0 to 135.0
     - 72.1 to 81.3 (4 nets)
   * - Hold of the up chain
     - 15
     - 1.8
     - M6 56%, M7 40%, M5 3%, M4 1%
     - 123.4 to 145.3
     - 85.5 to 145.3 (6 nets)
   * - Slice reset
     - 16
     - 2.0
     - M6 80%, M7 18%, M5 2%
     - 167.9 to 168.5
     - 168.1 to 168.5 (2 nets)
   * - Status
     - 72
     - 8.8
     - M6 78%, M7 20%, M5 2%
     - 35.9 to 38.9
     - 37.4 to 95.8 (12 nets)
   * - Scan
     - 596
     - 69.0
     - M6 78%, M7 16%, M5 3%, M4 1%, M3 1%
     - 31.3 to 179.6
     - 12.0 to 202.8 (137 nets)
