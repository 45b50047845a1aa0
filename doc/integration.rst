Integration notes
=================

The unit is delivered as one hard macro (``fsc_top``) that contains eight
copies of the hardened slice (``fsc_slice``) in one east-west row. The ISP
and the memory system connect at the west edge, and the NPU at the east edge,
where the pass-through link leaves. This document gives what the chip's
integration needs beyond the port list in the interface document. Figures
are in picoseconds unless a unit is given.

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
chip level, because the only crossings are the two handshakes and the reset
indications inside the block, which the block's own constraints bound to one
``clk`` period.

Every interface is timed against the mean clock arrival at the registers on
its own ports, not against the clock pin. Each neighbour must therefore
receive its clock with the latency given below, at every corner, so that its
registers and the block's stand at the same clock edge. This matters most for
the NPU, whose registers face the east-edge stage about 890 um from the
``clk`` pin, later than every other interface. The interface budgets of the
port budget document (section *Top*) hold only with these latencies.

.. include:: generated/clock_latency.rst

The range of each interface lies within the sign-off rule for skew at the
port registers, which allows each of them 5% of the period or 30 ps from the
mean of the top's registers, whichever is wider.

Pins
----

Every port except the pass-through exit (``pt_out_*``) is on the west edge,
on M4 and M6, and the exit is on the east edge on the same two layers. The
pass-through's pins span the same heights on both edges.

.. include:: generated/pin_map.rst

Resets
------

``rst_n`` and ``hresetn`` are asynchronous, active low, and each is taken
through a two-flop synchronizer on its own clock. Either may be asserted alone,
at any time, with the other domain running. ``test_mode`` bypasses both
synchronizers.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Alone, effect in its own domain
     - Alone, effect in the other domain
   * - ``rst_n``
     - 24 ``clk`` cycles
     - The slices reset and clear their voxel banks (256 cycles). Origin,
       counters and the applied configuration return to their reset values,
       an open frame is lost, and ``depth_tready`` and the AXI valids are low
       from the third ``clk`` edge after the pin falls.
     - The registers keep their values and ``STATUS[1]`` is high. A commit
       completes at once. When ``rst_n`` ends the shadow is sent again,
       without its scroll request, and is applied before the first frame.
   * - ``hresetn``
     - 20 ``hclk`` cycles
     - The registers and ``IRQ_STATUS`` return to their reset values and
       ``irq`` is low. Nothing is sent to the ``clk`` side until the next
       commit.
     - Carving and frames go on with the applied configuration, and a pending
       snapshot stays pending. Status returns wait for ``hresetn`` to end.

With both resets asserted, each domain behaves as under its own reset, and
the first shadow sent after both have ended is the one of the first commit.
Each minimum covers 16 cycles for the neighbours, the two synchronizer stages
and, for ``rst_n``, the registered reset that goes to the slices. The memory
on the AXI4 link shares ``rst_n``. The pass-through stages are in neither
reset.

Pass-through
------------

The link has two register stages each way and no reset. Stage 1 of the
forward path stands at the west entry pins and stage 2 in the east strip,
so data, valid and sideband that enter in cycle 0 leave in cycle 2. A credit
takes the same two places in the other order and also leaves two cycles after
it enters. The data and sideband stages are clock-gated by valid, and stage 2
takes its enable from stage 1 over the same run as the data. Data and sideband
are held, not cleared, in cycles without valid, so the NPU must qualify them
with ``pt_out_valid``.

The NPU's credit count relies on the two stages being fixed and lossless.
Every flit and every credit is delayed by two cycles and is never stalled,
dropped or repeated. The ISP's credits, the flits and credits inside the
block and the entries held in the NPU therefore always add up to the NPU's
buffer. The block adds four cycles to the credit
loop, two each way, which the NPU's buffer must cover for full rate. The ISP
and the NPU must hold valid and credit low while they are in reset, which
flushes both stages within two cycles. A stage with a reset would drop a flit
that the ISP sent before the block's reset ended, and a credit would be lost.

Power
-----

The block is fed at M9 bumps over an M8 and M9 mesh. Each rail's bumps are
16 um pads 50 um apart, in three rows, one on the slices' centre line
(104.09 um from the die's south edge) and one 50 um either side of it. The
columns are centred on the die, VDD from 14.24 um and VSS from 39.24 um, so
that the rails alternate along a row. The sign-off IR run feeds each pad at
points on the M9 straps under it.

.. include:: generated/power.rst

Static IR drop is shared out as 0.3% of the supply inside a slice and 2.7%
at the top, 3% in all. These shares were set from measured figures. The
slice's sign-off run S8 gave 0.19%, fed at its own M5 supply pins. The routed
top of run T11 gave 2.60% on VDD and 2.34% on VSS, with each slice's current
drawn at the midpoints of its M5 supply pins rather than spread through the
slice's own grid. The two levels are therefore measured apart, and the drop
from a bump to a cell is taken as their sum.

Test
----

The block has 36 scan chains. Chains 0 to 31 belong to the slices (chain
``c`` of slice ``s`` is chain ``4s + c``), chains 32 to 34 are the top's
``clk`` chains and chain 35 the top's ``hclk`` chain. No chain mixes clock
domains. The chains are built from the scan flops' inverting outputs, and
their lengths and inversions are given in the verification document (section
*Scan shift*).

In shift mode ``test_mode`` and ``scan_en`` are high, both clocks run at
10 ns, and every port has 4 ns on each side. Chain 35 shifts on ``hclk`` and
every other chain on ``clk``. The resets take no part in the shift, because every flop
resets synchronously through its data input, which ``scan_en`` deselects. In
functional mode ``test_mode`` and ``scan_en`` must be held low. ``scan_en``
also enables every clock gate.

Estimates
---------

The SRAMs have a typical view only. The figures below rest on it and are
estimates:

- every timing path that starts or ends at an SRAM, in the slice's sign-off
  run and the flat run, which carry a 10% derate on the SRAMs
- the SRAMs' power, counted at 4 mW (256 x 64) and 6 mW (256 x 128), 28 mW a
  slice, and so the slice's current and every IR figure above

Known weaknesses and open items
-------------------------------

- The top's IR drop of run T11 was measured with each slice drawn at its M5
  pin midpoints. The last 6 to 10 mV of the worst drop (at ``u_slice4``'s
  centre on VDD, at ``u_slice7``'s on VSS) lie in the 0.6 um M6 straps along
  that line. More centre-line straps were not tried, because the three runs
  that changed M8 missed setup by 35 ps more at global routing. The VDD drop
  of 2.60% leaves 0.10% of the supply under the top's share.
- Two slice budgets are over the slice's constraints in force. The routed flat
  run of T11 puts ``up_taken`` at 486.3 ps against 400 ps and ``scan_out`` at
  683.1 ps against 603 ps, both with positive flat slack. The new maxima of
  490 and 685 ps are not yet in the slice's constraints.
- Six mutants survive the sign-off mutant checks. The one in the gather's
  depth select changes the ports in a four-state simulator only, and the check
  runs the bench in Verilator. The verification document (section
  *Surviving mutants*) gives the reason for each.
- The reference model leaves one case of the voxel rule open, a miss that
  clears an occupied voxel whose dynamic flag is already set and whose hit
  count is at least ``Td``. No run depends on it.
- The bench samples every output on the falling edge of its clock, which
  assumes that the unit's outputs come from registers.
