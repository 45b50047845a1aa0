.. written by scripts/integration_tables.py from run T11 (top) and run S8 (slice); make integration-tables rewrites it

The latencies are from the clock pin to the registers on each interface's ports, in the routed top of run T11 with the parasitics of its sign-off run. Each register's arrival is the midpoint of its early and late arrival under the 5% derate. Ports counts the ports with a register on their paths.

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
     - 656.7
     - 651.8 to 662.2
     - 467.6
     - 464.1 to 472.0
   * - Registers, AHB-Lite (``ahb_*``, ``irq``)
     - ``hclk``
     - 84
     - 538
     - 88.9
     - 87.6 to 90.0
     - 55.2
     - 53.6 to 56.3
   * - Memory master, AXI4 (``m_axi_*``)
     - ``clk``
     - 335
     - 331
     - 662.5
     - 654.1 to 669.9
     - 470.6
     - 463.0 to 478.5
   * - Pass-through entry, west edge (``pt_in_*``)
     - ``clk``
     - 533
     - 533
     - 664.9
     - 661.7 to 668.0
     - 466.6
     - 463.0 to 472.3
   * - Pass-through exit, east edge (``pt_out_*``)
     - ``clk``
     - 533
     - 533
     - 676.9
     - 662.7 to 680.4
     - 484.0
     - 477.5 to 488.1
