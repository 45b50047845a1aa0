Integration notes
=================

The unit is delivered as one hard macro (``fsc_top``) that contains eight
copies of the hardened slice (``fsc_slice``). This document lists what the
chip's integration needs beyond the port list in the interface document.

Hand-off views
--------------

.. list-table::
   :header-rows: 1

   * - View
     - Level
     - Made by
   * - GDS
     - ``fsc_slice``; ``fsc_top`` with the slices merged once it routes
     - ``make signoff``
   * - LEF abstract
     - ``fsc_slice`` (the top's once it routes)
     - ``make views``
   * - Liberty (SS, TT, FF)
     - ``fsc_slice``, one corner per session (the top's once it routes)
     - ``make views``
   * - Netlist and SPEF
     - ``fsc_slice``: the routed netlist and the SPEF of its sign-off run
     - ``make views`` and ``make signoff``
   * - SDC
     - ``constraints/top/func.sdc`` and ``constraints/top/shift.sdc``
     - committed
   * - Bus plan and port budgets
     - top and slice
     - the bus plan and the port budget documents

Clocks
------

``clk`` and ``hclk`` are asynchronous. No path between them needs timing at the
chip level: the only crossings are the two handshakes and the reset
indications inside the block, which are bounded to one ``clk`` period inside
the block's own constraints.

The west-edge ports are timed against the mean clock arrival at their port
registers. So are the east-edge pass-through ports, whose registers sit about
890 um east of the ``clk`` pin. The NPU must therefore receive its clock with
the same latency, at every corner, as the block's exit registers.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` pin to the exit registers, mean
     - Range over the 533 exit registers
   * - SS
     - 690.5 ps
     - 673.2 to 694.2 ps
   * - FF
     - 492.5 ps
     - 484.5 to 496.8 ps

The figures are from the routed top of run T11 with its sign-off parasitics,
without the 5% OCV derates.

Resets
------

``rst_n`` and ``hresetn`` are asynchronous and may be asserted alone. Their
minimum lengths and what each does alone are in the interface document. The
ISP and the NPU must hold valid and credit low while they are in reset,
because the pass-through stages have no reset and are flushed by them.

Power
-----

The block is fed at M9 bumps over an M8 and M9 mesh. Each rail's bumps are
16 um pads 50 um apart, in three rows at the slices' centre line (104.09 um
from the die's south edge) and 50 um either side of it, and in columns centred
on the die, VDD from 14.24 um and VSS from 39.24 um, so that the rails
alternate along a row. Static IR drop inside the block is held to 3% of the
supply, of which 2.7% is the top's and 0.3% each slice's.
Every SRAM figure rests on the platform's typical-only SRAM views and is an
estimate.

Test
----

Scan chain 0 to 31 belong to the slices and 32 to 35 to the top. Chain 35 is
in the ``hclk`` domain and every other chain in ``clk``. In shift mode both
clocks run at 10 ns, ``scan_en`` and ``test_mode`` are high, and every port has
4 ns each side.
