Top placement
=============

The top was first placed with the slices' own views on a netlist from before
the per-stage hold copies. Its worst paths ran from the list writer's single
``up_hold`` register to ``up_taken`` of the far slices, at -230 ps, and the
repair had strung small buffers in series on the long runs across the row.

Three changes followed. Each up-chain stage got its own copy of the hold
register (an RTL change). One repeater per channel is now inserted on every
net that crosses the row, with each slice pin tapped from the repeater on the
driver's side, and the placer keeps its own buffers off those nets until the
repeaters are in. The up-chain stages and the pass-through stages are fenced
in their channels and at their pins.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - WNS (SS)
     - TNS
   * - T0
     - before the hold copies, no channel repeaters
     - -230
     - 
   * - T0
     - the same, with channel repeaters and pin order
     - -166
     - 
   * - T1
     - with the hold copies
     - -35.1
     - -92

The worst paths of T1 were ``u_up_stage7.hold`` (-35.1 ps),
``u_up_stage7.valid`` (-26.0 ps), ``u_command_launch.dn_cmd_valid`` (-23.0 ps)
and ``u_up_stage6.hold`` (-7.9 ps). Placement was clean and both supply nets
passed ``check_power_grid``. Utilization was 23.0% in the west region, 19.7 to
29.7% in the channels and 17.1% in the east strip, with 5,768 repeaters on
1,117 nets. The die came out 954.3 x 202.4 um, because the slices are
97.2 x 194.4 um rather than the planned 96 x 192.
