.. written by scripts/integration_tables.py at commit 8cb98d0 from run FT16 (top) and run FS14 (slice); make integration-tables rewrites it

The top's IR run of run FT16 draws 338 mW at 0.70 V, of which the top's own cells take 26.1 mW. The slice's own run FS14 draws 39.0 mW (56 mA) in each slice. A rail's current is its run's power over the supply, and the current per bump is that current spread evenly over the rail's bumps.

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
     - 483
     - 8.0
     - 13.1 (1.87%)
   * - VSS
     - 57 (3 rows of 19)
     - 315
     - 54.1, 104.1, 154.1
     - 483
     - 8.5
     - 12.0 (1.71%)

.. list-table::
   :header-rows: 1
   :widths: 24 12 30

   * - Part
     - Share of the supply
     - Measured
   * - Inside a slice
     - 0.3%
     - 0.18% VDD, 0.16% VSS
   * - Top, bumps to the slices' pins
     - 2.7%
     - 1.87% VDD, 1.71% VSS
   * - Bump to any cell
     - 3.0%
     - 2.05% (worst of each level added)
