.. written by scripts/integration_tables.py at commit 7ea47e5 from run T32 (top) and run S22 (slice); make integration-tables rewrites it

The top's IR run of run T32 draws 318 mW at 0.70 V, of which the top's own cells take 23.6 mW. The slice's own run S22 draws 36.8 mW (53 mA) in each slice. A rail's current is its run's power over the supply, and the current per bump is that current spread evenly over the rail's bumps.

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
     - 454
     - 7.6
     - 13.4 (1.91%)
   * - VSS
     - 57 (3 rows of 19)
     - 315
     - 54.1, 104.1, 154.1
     - 454
     - 8.0
     - 11.0 (1.58%)

.. list-table::
   :header-rows: 1
   :widths: 24 12 30

   * - Part
     - Share of the supply
     - Measured
   * - Inside a slice
     - 0.3%
     - 0.21% VDD, 0.21% VSS
   * - Top, bumps to the slices' pins
     - 2.7%
     - 1.91% VDD, 1.58% VSS
   * - Bump to any cell
     - 3.0%
     - 2.12% (worst of each level added)
