.. written by scripts/bus_tables.py from run T15 (top) and run S9 (slice), the top's final.def of 2026-12-23 09:36 UTC, commit 745e6e9; make bus-tables rewrites it

Wire lengths are read from the routes of run T15. A repeater height is the lower edge of the repeater's row. An M6 run height is that of a net's longest M6 segment, over the nets whose longest M6 segment is at least 100 um long.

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
     - 4,891
     - 489.9
     - M6 96%, M7 2%, M5 1%, M3 1%
     - 38.6 to 133.7
     - 38.9 to 133.8 (2,800 nets)
   * - Forward valid and stage-2 enable
     - 9
     - 0.9
     - M6 97%, M7 2%, M3 1%
     - 51.0 to 51.0
     - 51.1 to 51.2 (6 nets)
   * - Credit return
     - 40
     - 4.1
     - M6 91%, M7 9%
     - 135.0 to 135.8
     - 135.2 to 136.0 (16 nets)
   * - Beat broadcast
     - 1,687
     - 102.7
     - M6 68%, M7 15%, M5 8%, M3 7%, M4 2%, M2 1%
     - 145.3 to 182.2
     - 146.8 to 207.7 (119 nets)
   * - Commands
     - 3,693
     - 270.1
     - M6 80%, M7 14%, M5 4%, M3 2%, M4 1%
     - 136.3 to 181.7
     - 132.6 to 206.2 (387 nets)
   * - Up chain, words
     - 2,711
     - 245.2
     - M6 85%, M7 11%, M4 2%, M5 1%
     - none
     - 13.5 to 147.2 (108 nets)
   * - ``up_taken``
     - 16
     - 1.5
     - M6 56%, M7 44%
     - none
     - 31.9 to 31.9 (1 nets)
   * - ``up_hold``, stage to slice
     - 17
     - 1.1
     - M6 76%, M7 22%, M3 2%
     - 133.9 to 133.9
     - 49.0 to 134.0 (3 nets)
   * - Hold of the up chain
     - 22
     - 1.4
     - M6 65%, M7 25%, M5 6%, M3 4%
     - 133.7 to 148.5
     - 133.6 to 148.6 (3 nets)
   * - Slice reset
     - 27
     - 1.7
     - M6 87%, M7 12%
     - 181.7 to 182.5
     - 182.7 to 184.0 (2 nets)
   * - Status
     - 80
     - 7.6
     - M6 87%, M7 10%, M5 2%, M3 1%
     - 36.5 to 39.1
     - 36.7 to 38.8 (5 nets)
   * - Scan
     - 615
     - 59.6
     - M6 84%, M7 11%, M5 2%, M4 2%, M3 1%
     - 30.8 to 178.7
     - 13.0 to 177.0 (109 nets)
