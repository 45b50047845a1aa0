.. written by scripts/integration_tables.py at commit 8cb98d0 from run FT16 (top) and run FS14 (slice); make integration-tables rewrites it

The routed top of run FT16 has 1,674 signal pins on a die of 978.48 x 208.07 um. Positions are measured from the die's south-west corner.

.. list-table::
   :header-rows: 1
   :widths: 30 8 7 7 18

   * - Interface
     - Edge
     - Layer
     - Pins
     - Position along the edge (um)
   * - Depth stream (``depth_*``)
     - west
     - M4
     - 34
     - 186.11 to 197.72
   * - Depth stream (``depth_*``)
     - west
     - M6
     - 34
     - 185.94 to 197.58
   * - Registers, AHB-Lite (``ahb_*``, ``irq``)
     - west
     - M4
     - 47
     - 103.93 to 120.16
   * - Registers, AHB-Lite (``ahb_*``, ``irq``)
     - west
     - M6
     - 47
     - 103.76 to 119.95
   * - Memory master, AXI4 (``m_axi_*``)
     - west
     - M4
     - 184
     - 120.88 to 185.39
   * - Memory master, AXI4 (``m_axi_*``)
     - west
     - M6
     - 184
     - 120.66 to 185.23
   * - Pass-through entry, west edge (``pt_in_*``)
     - west
     - M4
     - 267
     - 3.42 to 97.21
   * - Pass-through entry, west edge (``pt_in_*``)
     - west
     - M6
     - 266
     - 3.60 to 97.04
   * - Pass-through exit, east edge (``pt_out_*``)
     - east
     - M4
     - 267
     - 3.42 to 97.21
   * - Pass-through exit, east edge (``pt_out_*``)
     - east
     - M6
     - 266
     - 3.60 to 97.04
   * - Clocks (``clk``, ``hclk``)
     - west
     - M4
     - 2
     - 120.49 to 185.72
   * - Resets (``rst_n``, ``hresetn``)
     - west
     - M6
     - 2
     - 120.34 to 185.55
   * - Test (``scan_*``, ``test_mode``)
     - west
     - M4
     - 37
     - 97.60 to 204.44
   * - Test (``scan_*``, ``test_mode``)
     - west
     - M6
     - 37
     - 97.42 to 204.24
