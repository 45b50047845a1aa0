.. written by scripts/integration_tables.py from run T15 (top) and run S9 (slice); make integration-tables rewrites it

The top's IR run of run T15 draws 465 mW at 0.70 V, of which the top's own cells take 26.4 mW. The slice's own run S9 draws 54.9 mW (78 mA) in each slice. A rail's current is its run's power over the supply, and the current per bump is that current spread evenly over the rail's bumps.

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
     - 664
     - 11.1
     - 18.3 (2.62%)
   * - VSS
     - 57 (3 rows of 19)
     - 315
     - 54.1, 104.1, 154.1
     - 664
     - 11.7
     - 16.4 (2.35%)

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
     - 2.62% VDD, 2.35% VSS
   * - Bump to any cell
     - 3.0%
     - 2.79% (worst of each level added)
