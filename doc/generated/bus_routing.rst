.. written by scripts/bus_tables.py from run T11 (top) and run S8 (slice), the top's final.def of 2026-12-23 05:54 UTC, commit 68529e3; make bus-tables rewrites it

Wire lengths are read from the routes of run T11. A repeater height is the lower edge of the repeater's row. An M6 run height is that of a net's longest M6 segment, over the nets whose longest M6 segment is at least 100 um long.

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
     - 4,803
     - 492.1
     - M6 95%, M7 3%, M5 1%, M3 1%
     - 38.6 to 133.1
     - 39.0 to 133.3 (2,489 nets)
   * - Forward valid and stage-2 enable
     - 9
     - 0.9
     - M6 98%, M5 1%
     - 50.8 to 51.3
     - 50.9 to 51.5 (7 nets)
   * - Credit return
     - 40
     - 4.4
     - M6 87%, M7 13%
     - 135.0 to 135.8
     - 135.2 to 136.0 (7 nets)
   * - Beat broadcast
     - 1,669
     - 104.8
     - M6 67%, M7 16%, M5 8%, M3 6%, M4 2%, M2 1%
     - 145.3 to 181.4
     - 145.4 to 207.3 (108 nets)
   * - Commands
     - 3,601
     - 265.3
     - M6 81%, M7 13%, M5 3%, M3 1%, M4 1%
     - 135.8 to 182.0
     - 134.5 to 206.9 (350 nets)
   * - Up chain, words
     - 2,707
     - 246.1
     - M6 85%, M7 12%, M4 2%, M5 1%
     - none
     - 14.2 to 48.9 (82 nets)
   * - ``up_taken``
     - 12
     - 0.8
     - M6 57%, M7 38%, M5 4%, M4 1%
     - none
     - 39.6 to 46.3 (2 nets)
   * - ``up_hold``, stage to slice
     - 17
     - 1.2
     - M6 74%, M7 23%, M3 3%
     - 133.9 to 133.9
     - 134.0 to 134.0 (1 nets)
   * - Hold of the up chain
     - 23
     - 2.0
     - M6 78%, M7 15%, M5 5%, M3 2%
     - 133.9 to 145.8
     - 68.9 to 134.0 (7 nets)
   * - Slice reset
     - 25
     - 2.2
     - M6 74%, M7 26%
     - 145.3 to 145.8
     - 145.4 to 183.3 (4 nets)
   * - Status
     - 86
     - 7.5
     - M6 87%, M7 8%, M5 3%, M3 1%
     - 36.2 to 39.1
     - 37.3 to 39.1 (10 nets)
   * - Scan
     - 620
     - 62.4
     - M6 83%, M7 14%, M5 1%, M4 1%
     - 31.1 to 178.7
     - 19.8 to 170.8 (106 nets)
