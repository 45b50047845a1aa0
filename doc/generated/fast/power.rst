.. written by scripts/integration_tables.py at commit cd60114 from run FT9 (top) and run FS9 (slice); make integration-tables rewrites it

The top's IR run of run FT9 draws 339 mW at 0.70 V, of which the top's own cells take 28.2 mW. The slice's own run FS9 draws 38.9 mW (56 mA) in each slice. A rail's current is its run's power over the supply, and the current per bump is that current spread evenly over the rail's bumps.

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
     - 484
     - 8.1
     - 14.0 (2.00%)
   * - VSS
     - 57 (3 rows of 19)
     - 315
     - 54.1, 104.1, 154.1
     - 484
     - 8.5
     - 11.7 (1.67%)

.. list-table::
   :header-rows: 1
   :widths: 24 12 30

   * - Part
     - Share of the supply
     - Measured
   * - Inside a slice
     - 0.3%
     - 0.13% VDD, 0.14% VSS
   * - Top, bumps to the slices' pins
     - 2.7%
     - 2.00% VDD, 1.67% VSS
   * - Bump to any cell
     - 3.0%
     - 2.14% (worst of each level added)
