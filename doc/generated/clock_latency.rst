.. written by scripts/integration_tables.py at commit 3128546 from run T30 (top) and run S21 (slice); make integration-tables rewrites it

The latencies are from the clock pin to the registers on each interface's ports, in the routed top of run T30 with the parasitics of its sign-off run. Each register's arrival is the midpoint of its early and late arrival under the 5% derate. Ports counts the ports with a register on their paths.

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
     - 450.0
     - 449.1 to 451.4
     - 292.5
     - 291.8 to 293.6
   * - Registers, AHB-Lite (``ahb_*``, ``irq``)
     - ``hclk``
     - 84
     - 538
     - 87.1
     - 85.1 to 90.1
     - 54.2
     - 52.2 to 56.9
   * - Memory master, AXI4 (``m_axi_*``)
     - ``clk``
     - 335
     - 331
     - 448.1
     - 444.6 to 450.6
     - 290.3
     - 287.9 to 292.6
   * - Pass-through entry, west edge (``pt_in_*``)
     - ``clk``
     - 533
     - 533
     - 437.8
     - 436.0 to 449.5
     - 282.0
     - 279.8 to 293.5
   * - Pass-through exit, east edge (``pt_out_*``)
     - ``clk``
     - 533
     - 533
     - 538.6
     - 534.9 to 542.5
     - 407.3
     - 402.2 to 413.5
