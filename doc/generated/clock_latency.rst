.. written by scripts/integration_tables.py at commit cd60114 from run T22 (top) and run S17 (slice); make integration-tables rewrites it

The latencies are from the clock pin to the registers on each interface's ports, in the routed top of run T22 with the parasitics of its sign-off run. Each register's arrival is the midpoint of its early and late arrival under the 5% derate. Ports counts the ports with a register on their paths.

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
     - 664.2
     - 662.4 to 668.5
     - 481.8
     - 480.1 to 483.8
   * - Registers, AHB-Lite (``ahb_*``, ``irq``)
     - ``hclk``
     - 84
     - 538
     - 89.5
     - 87.3 to 90.7
     - 55.4
     - 53.0 to 57.1
   * - Memory master, AXI4 (``m_axi_*``)
     - ``clk``
     - 335
     - 331
     - 665.3
     - 656.2 to 670.5
     - 481.3
     - 476.4 to 487.2
   * - Pass-through entry, west edge (``pt_in_*``)
     - ``clk``
     - 533
     - 533
     - 625.4
     - 623.7 to 661.6
     - 450.7
     - 448.7 to 482.2
   * - Pass-through exit, east edge (``pt_out_*``)
     - ``clk``
     - 533
     - 533
     - 666.3
     - 662.8 to 669.7
     - 487.4
     - 484.8 to 492.0
