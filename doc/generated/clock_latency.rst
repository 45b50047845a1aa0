.. written by scripts/integration_tables.py at commit 7ea47e5 from run T32 (top) and run S22 (slice); make integration-tables rewrites it

The latencies are from the clock pin to the registers on each interface's ports, in the routed top of run T32 with the parasitics of its sign-off run. Each register's arrival is the midpoint of its early and late arrival under the 5% derate. Ports counts the ports with a register on their paths.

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
     - 472.8
     - 469.0 to 475.4
     - 307.0
     - 304.3 to 309.7
   * - Registers, AHB-Lite (``ahb_*``, ``irq``)
     - ``hclk``
     - 84
     - 535
     - 90.6
     - 88.2 to 93.0
     - 55.7
     - 53.4 to 57.8
   * - Memory master, AXI4 (``m_axi_*``)
     - ``clk``
     - 335
     - 331
     - 471.2
     - 468.2 to 477.5
     - 305.9
     - 303.6 to 308.7
   * - Pass-through entry, west edge (``pt_in_*``)
     - ``clk``
     - 533
     - 533
     - 448.4
     - 446.4 to 469.4
     - 287.6
     - 285.5 to 304.4
   * - Pass-through exit, east edge (``pt_out_*``)
     - ``clk``
     - 533
     - 533
     - 533.3
     - 529.9 to 542.3
     - 403.1
     - 399.1 to 415.3
