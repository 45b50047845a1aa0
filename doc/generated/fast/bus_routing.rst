.. written by scripts/bus_tables.py at commit 8cb98d0 from run FT16 (top) and run FS14 (slice), the flat run of the top's final.def of 2026-12-25 16:09 UTC at commit 8cb98d0; make bus-tables rewrites it

Wire lengths are read from the routes of run FT16. A repeater height is the lower edge of the repeater's row. An M6 run height is that of a net's longest M6 segment, over the nets whose longest M6 segment is at least 100 um long. Nets of no listed bus (other) are left out.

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
     - 4,758
     - 548.6
     - M6 88%, M7 8%, M5 2%, M4 1%
     - 38.9 to 133.1
     - 19.7 to 133.3 (2,744 nets)
   * - Forward valid and stage-2 enable
     - 9
     - 1.1
     - M6 87%, M7 13%
     - 55.6 to 57.0
     - 57.0 to 57.2 (7 nets)
   * - Credit return
     - 40
     - 4.4
     - M6 86%, M7 13%
     - 135.0 to 135.8
     - 98.3 to 135.9 (17 nets)
   * - Beat broadcast
     - 1,210
     - 101.4
     - M6 69%, M7 21%, M5 6%, M3 3%, M4 1%
     - 141.8 to 184.9
     - 141.9 to 206.9 (185 nets)
   * - Commands
     - 2,468
     - 251.5
     - M6 74%, M7 22%, M5 3%, M3 1%, M4 1%
     - 136.1 to 185.8
     - 136.3 to 198.0 (338 nets)
   * - Up chain, words
     - 2,170
     - 206.4
     - M6 82%, M7 16%, M5 1%
     - 144.7 to 145.3
     - 1.7 to 144.8 (70 nets)
   * - ``up_taken``
     - 16
     - 2.0
     - M7 56%, M6 44%
     - none
     - 55.6 to 55.6 (1 nets)
   * - ``up_hold``, stage to slice
     - 18
     - 2.2
     - M6 52%, M7 44%, M5 3%, M3 2%
     - 134.7 to 134.7
     - 56.7 to 77.7 (2 nets)
   * - Hold of the up chain
     - 18
     - 1.4
     - M6 62%, M7 16%, M5 12%, M3 8%, M4 2%
     - 126.6 to 145.3
     - 79.5 to 147.0 (5 nets)
   * - Slice reset
     - 16
     - 2.0
     - M6 79%, M7 20%, M5 1%
     - 162.3 to 162.8
     - 162.4 to 200.3 (3 nets)
   * - Status
     - 81
     - 8.8
     - M6 77%, M7 20%, M5 2%
     - 36.5 to 39.1
     - 36.6 to 98.6 (22 nets)
   * - Scan
     - 629
     - 67.5
     - M6 79%, M7 15%, M5 3%, M4 2%, M3 1%
     - 31.3 to 178.7
     - 2.0 to 202.0 (171 nets)
