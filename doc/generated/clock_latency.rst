.. written by scripts/integration_tables.py from run T15 (top) and run S9 (slice); make integration-tables rewrites it

The latencies are from the clock pin to the registers on each interface's ports, in the routed top of run T15 with the parasitics of its sign-off run. Each register's arrival is the midpoint of its early and late arrival under the 5% derate. Ports counts the ports with a register on their paths.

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
     - 698.6
     - 695.0 to 702.5
     - 512.6
     - 509.3 to 515.8
   * - Registers, AHB-Lite (``ahb_*``, ``irq``)
     - ``hclk``
     - 84
     - 538
     - 86.3
     - 84.1 to 89.3
     - 53.0
     - 51.1 to 56.1
   * - Memory master, AXI4 (``m_axi_*``)
     - ``clk``
     - 335
     - 331
     - 700.4
     - 696.8 to 705.9
     - 514.0
     - 510.5 to 518.8
   * - Pass-through entry, west edge (``pt_in_*``)
     - ``clk``
     - 533
     - 533
     - 711.4
     - 692.4 to 714.3
     - 513.6
     - 509.3 to 516.0
   * - Pass-through exit, east edge (``pt_out_*``)
     - ``clk``
     - 533
     - 533
     - 723.0
     - 709.0 to 731.9
     - 536.7
     - 520.9 to 546.2
