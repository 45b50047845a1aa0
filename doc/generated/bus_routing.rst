.. written by scripts/bus_tables.py at commit 3128546 from run T30 (top) and run S21 (slice), the flat run of the top's final.def of 2026-12-24 23:34 UTC at commit 8f31c38; make bus-tables rewrites it

Wire lengths are read from the routes of run T30. A repeater height is the lower edge of the repeater's row. An M6 run height is that of a net's longest M6 segment, over the nets whose longest M6 segment is at least 100 um long.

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
     - 560.9
     - M6 87%, M7 10%, M5 2%, M4 1%
     - 38.1 to 133.1
     - 13.2 to 133.3 (2,605 nets)
   * - Forward valid and stage-2 enable
     - 9
     - 1.1
     - M6 83%, M7 16%, M5 1%
     - 46.4 to 46.4
     - 46.4 to 46.7 (3 nets)
   * - Credit return
     - 40
     - 4.2
     - M6 91%, M7 8%
     - 134.7 to 135.5
     - 98.3 to 135.8 (18 nets)
   * - Beat broadcast
     - 1,118
     - 101.6
     - M6 69%, M7 19%, M5 6%, M3 4%, M4 2%
     - 145.3 to 182.0
     - 145.4 to 206.9 (209 nets)
   * - Commands
     - 2,320
     - 254.7
     - M6 75%, M7 21%, M5 3%, M4 1%, M3 1%
     - 135.8 to 181.4
     - 135.9 to 201.2 (422 nets)
   * - Up chain, words
     - 2,164
     - 205.9
     - M6 82%, M7 15%, M5 2%
     - 144.7 to 144.7
     - 1.7 to 144.9 (63 nets)
   * - ``up_taken``
     - 16
     - 1.9
     - M7 55%, M6 45%
     - none
     - 93.5 to 93.5 (1 nets)
   * - ``up_hold``, stage to slice
     - 16
     - 2.0
     - M7 53%, M6 45%, M5 2%
     - 134.5 to 134.5
     - 48.1 to 87.3 (2 nets)
   * - Hold of the up chain
     - 14
     - 1.8
     - M6 60%, M7 24%, M5 15%, M4 1%
     - 134.5 to 144.2
     - 92.1 to 134.7 (5 nets)
   * - Slice reset
     - 15
     - 1.9
     - M6 78%, M7 22%
     - 157.4 to 157.9
     - 157.8 to 195.3 (3 nets)
   * - Status
     - 72
     - 8.8
     - M6 78%, M7 19%, M5 3%
     - 36.5 to 39.1
     - 37.3 to 93.2 (14 nets)
   * - Scan
     - 598
     - 69.6
     - M6 78%, M7 16%, M5 3%, M4 2%, M3 1%
     - 30.8 to 178.5
     - 5.9 to 201.4 (162 nets)
