Slice sign-off runs
===================

Three whole sign-off runs were made on the routed slice.

.. list-table::
   :header-rows: 1

   * - On
     - Setup (SS)
     - Hold (FF)
     - Failing layout items
   * - S2
     - +20.6
     - +4.7
     - routing (M4 spacing at SRAM seams, 4 markers)
   * - S4
     - +24.4
     - +7.9
     - electrical (``up_taken`` met logic with no buffer)
   * - S6
     - +16.0
     - +12.4
     - none

On S6 every layout, timing and logic check passed: routing, DRC, LVS,
placement, grid, macros, slack, electrical, clocks, SDC, constraints,
exceptions, crossings, structure, equivalence, RTL match, power and IR drop.
The figures were 57.2% utilization, 23 ps clock skew, 231 ps clock latency,
9.9 ps port skew, 28.3 ps clock slew, 54.6 mW of power on the workload and
0.147% static IR drop. The worst setup path starts at the input port
``dn_cmd_data[61]`` under its 670 ps budget.

The verdict was still FAIL, on the function group and the record. Every bench
run failed with ``ERROR: pass-through flit took 1 cycles`` and the gate-level
runs with ``ERROR: isp credit 2 returned more often than taken at 1.515 ns``.
Both came from the testbench as it stood then: its pass-through monitor
counted latency from the wrong edge, and it judged the pass-through outputs
before the neighbours' idle inputs had flushed the stages, which have no reset.
The record check failed because ``runs/signoff.csv`` had no row yet.
