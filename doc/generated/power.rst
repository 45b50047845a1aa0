.. written by scripts/integration_tables.py from run T11 (top) and run S8 (slice); make integration-tables rewrites it

The top's IR run of run T11 draws 462 mW at 0.70 V, of which the top's own cells take 25.5 mW. The slice's own run S8 draws 54.6 mW (78 mA) in each slice. A rail's current is its run's power over the supply, and the current per bump is that current spread evenly over the rail's bumps.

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
     - 660
     - 11.0
     - 18.2 (2.60%)
   * - VSS
     - 57 (3 rows of 19)
     - 315
     - 54.1, 104.1, 154.1
     - 660
     - 11.6
     - 16.4 (2.34%)

.. list-table::
   :header-rows: 1
   :widths: 24 12 30

   * - Part
     - Share of the supply
     - Measured
   * - Inside a slice
     - 0.3%
     - 0.16% VDD, 0.19% VSS
   * - Top, bumps to the slices' pins
     - 2.7%
     - 2.60% VDD, 2.34% VSS
   * - Bump to any cell
     - 3.0%
     - 2.79% (worst of each level added)
