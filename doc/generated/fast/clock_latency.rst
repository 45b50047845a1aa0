.. written by scripts/integration_tables.py at commit 64e1f28 from run FT14 (top) and run FS13 (slice); make integration-tables rewrites it

The latencies are from the clock pin to the registers on each interface's ports, in the routed top of run FT14 with the parasitics of its sign-off run. Each register's arrival is the midpoint of its early and late arrival under the 5% derate. Ports counts the ports with a register on their paths.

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
     - 515.4
     - 514.2 to 519.2
     - 322.0
     - 320.7 to 324.1
   * - Registers, AHB-Lite (``ahb_*``, ``irq``)
     - ``hclk``
     - 84
     - 538
     - 89.9
     - 88.0 to 93.3
     - 54.3
     - 52.3 to 57.4
   * - Memory master, AXI4 (``m_axi_*``)
     - ``clk``
     - 335
     - 331
     - 518.9
     - 515.3 to 522.4
     - 323.9
     - 320.3 to 326.8
   * - Pass-through entry, west edge (``pt_in_*``)
     - ``clk``
     - 533
     - 533
     - 479.8
     - 478.0 to 522.8
     - 297.6
     - 295.5 to 327.3
   * - Pass-through exit, east edge (``pt_out_*``)
     - ``clk``
     - 533
     - 533
     - 547.7
     - 543.5 to 560.8
     - 417.3
     - 412.6 to 436.0
