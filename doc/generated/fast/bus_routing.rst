.. written by scripts/bus_tables.py at commit 64e1f28 from run FT14 (top) and run FS13 (slice), the flat run of the top's final.def of 2026-12-25 01:38 UTC at commit 64e1f28; make bus-tables rewrites it

Wire lengths are read from the routes of run FT14. A repeater height is the lower edge of the repeater's row. An M6 run height is that of a net's longest M6 segment, over the nets whose longest M6 segment is at least 100 um long.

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
     - 4,753
     - 539.9
     - M6 88%, M7 7%, M5 2%, M3 1%, M4 1%
     - 38.9 to 133.1
     - 24.7 to 133.3 (2,688 nets)
   * - Forward valid and stage-2 enable
     - 11
     - 1.1
     - M6 88%, M7 12%
     - 44.8 to 49.4
     - 49.5 to 49.5 (2 nets)
   * - Credit return
     - 40
     - 4.2
     - M6 91%, M7 8%
     - 134.7 to 135.5
     - 97.8 to 135.7 (18 nets)
   * - Beat broadcast
     - 1,182
     - 101.4
     - M6 69%, M7 18%, M5 6%, M3 5%, M4 1%
     - 145.0 to 184.9
     - 144.6 to 203.3 (202 nets)
   * - Commands
     - 2,461
     - 249.8
     - M6 74%, M7 21%, M5 3%, M3 1%, M4 1%
     - 136.3 to 184.7
     - 136.5 to 203.2 (371 nets)
   * - Up chain, words
     - 2,170
     - 206.5
     - M6 82%, M7 16%, M5 2%
     - 135.8 to 136.1
     - 2.0 to 136.3 (65 nets)
   * - ``up_taken``
     - 12
     - 1.3
     - M7 53%, M6 33%, M3 12%, M5 1%
     - none
     - 101.8 to 101.8 (1 nets)
   * - ``up_hold``, stage to slice
     - 21
     - 2.5
     - M6 53%, M7 42%, M3 3%, M5 1%
     - 135.5 to 135.5
     - 50.1 to 191.8 (5 nets)
   * - Hold of the up chain
     - 13
     - 1.4
     - M6 64%, M3 17%, M7 12%, M5 8%
     - 132.0 to 135.8
     - 111.2 to 135.9 (7 nets)
   * - Slice reset
     - 17
     - 2.1
     - M6 71%, M7 28%
     - 139.3 to 139.3
     - 139.3 to 139.5 (2 nets)
   * - Status
     - 72
     - 8.3
     - M6 81%, M7 16%, M5 3%
     - 36.5 to 39.1
     - 37.4 to 89.7 (24 nets)
   * - Scan
     - 631
     - 68.3
     - M6 79%, M7 16%, M5 3%, M4 1%, M3 1%
     - 31.1 to 178.7
     - 12.9 to 202.6 (152 nets)
