.. written by scripts/integration_tables.py at commit 8cb98d0 from run FT16 (top) and run FS14 (slice); make integration-tables rewrites it

The latencies are from the clock pin to the registers on each interface's ports, in the routed top of run FT16 with the parasitics of its sign-off run. Each register's arrival is the midpoint of its early and late arrival under the 5% derate. Ports counts the ports with a register on their paths.

.. list-table::
   :header-rows: 1
   :widths: 26 7 6 8 8 14 8 14

   * - Interface
     - Clock
     - Ports
     - Registers
     - SS, mean
     - SS, range
     - FF, mean
     - FF, range
   * - Depth stream (``depth_*``)
     - ``clk``
     - 68
     - 91
     - 481.4
     - 479.4 to 483.1
     - 313.3
     - 312.2 to 314.9
   * - Registers, AHB-Lite (``ahb_*``, ``irq``)
     - ``hclk``
     - 84
     - 535
     - 90.0
     - 87.9 to 92.7
     - 55.3
     - 53.3 to 57.7
   * - Memory master, AXI4 (``m_axi_*``)
     - ``clk``
     - 335
     - 331
     - 483.4
     - 480.0 to 485.6
     - 313.7
     - 310.2 to 316.4
   * - Pass-through entry, west edge (``pt_in_*``)
     - ``clk``
     - 533
     - 533
     - 472.4
     - 470.6 to 487.5
     - 304.0
     - 302.2 to 318.2
   * - Pass-through exit, east edge (``pt_out_*``)
     - ``clk``
     - 533
     - 533
     - 543.6
     - 539.7 to 550.4
     - 412.6
     - 407.3 to 425.6
