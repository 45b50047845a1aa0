.. written by scripts/integration_tables.py at commit cd60114 from run T22 (top) and run S17 (slice); make integration-tables rewrites it

The top's IR run of run T22 draws 319 mW at 0.70 V, of which the top's own cells take 25.2 mW. The slice's own run S17 draws 36.7 mW (52 mA) in each slice. A rail's current is its run's power over the supply, and the current per bump is that current spread evenly over the rail's bumps.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 16 8 8 12

   * - Rail
     - Bumps
     - Feed points on M9
     - Rows, y (um)
     - Current (mA)
     - Per bump (mA)
     - Worst drop, mV (share)
   * - VDD
     - 60 (3 rows of 20)
     - 345
     - 54.1, 104.1, 154.1
     - 456
     - 7.6
     - 12.3 (1.75%)
   * - VSS
     - 57 (3 rows of 19)
     - 315
     - 54.1, 104.1, 154.1
     - 456
     - 8.0
     - 11.0 (1.57%)

.. list-table::
   :header-rows: 1
   :widths: 24 12 30

   * - Part
     - Share of the supply
     - Measured
   * - Inside a slice
     - 0.3%
     - 0.17% VDD, 0.15% VSS
   * - Top, bumps to the slices' pins
     - 2.7%
     - 1.75% VDD, 1.57% VSS
   * - Bump to any cell
     - 3.0%
     - 1.92% (worst of each level added)
