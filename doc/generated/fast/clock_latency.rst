.. written by scripts/integration_tables.py at commit cd60114 from run FT9 (top) and run FS9 (slice); make integration-tables rewrites it

The latencies are from the clock pin to the registers on each interface's ports, in the routed top of run FT9 with the parasitics of its sign-off run. Each register's arrival is the midpoint of its early and late arrival under the 5% derate. Ports counts the ports with a register on their paths.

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
     - 667.9
     - 666.8 to 668.6
     - 480.9
     - 479.9 to 481.6
   * - Registers, AHB-Lite (``ahb_*``, ``irq``)
     - ``hclk``
     - 84
     - 538
     - 90.1
     - 88.0 to 94.7
     - 55.5
     - 53.2 to 59.5
   * - Memory master, AXI4 (``m_axi_*``)
     - ``clk``
     - 335
     - 331
     - 671.2
     - 666.9 to 678.3
     - 484.5
     - 481.0 to 489.7
   * - Pass-through entry, west edge (``pt_in_*``)
     - ``clk``
     - 533
     - 533
     - 638.4
     - 635.9 to 661.9
     - 456.8
     - 453.7 to 478.7
   * - Pass-through exit, east edge (``pt_out_*``)
     - ``clk``
     - 533
     - 533
     - 674.0
     - 659.8 to 689.2
     - 485.7
     - 469.9 to 502.1
