# wigeon-fsc: free-space carving unit

The free-space carving unit keeps a robot-centred occupancy window of
64 x 64 x 16 voxels and updates it from every depth frame of the camera, so
that the safety-stop loop sees free space and moving obstacles within 5 us of
a frame's last beat. It is eight identical hardened slices in one row and a
shared top, in ASAP7 at 1.06 GHz (943 ps), with 48 SRAM macros. The top takes
the depth stream over AXI4-Stream, holds its registers on AHB-Lite, writes the
dynamic-voxel list and window-scroll tiles over an AXI4 master, and carries
the ISP-to-NPU pass-through link across the die.

![Placed top: the west region, eight slices and seven channels, the east strip](doc/images/fsc_top.png)

The picture is made by `make pictures` from the layout named below it in the
results table.

## Status

Not signed off. The slice is routed and passes every layout, timing and
logic check of its sign-off run; the top is placed and clock-tree built, but
its global routes miss timing, so it has no routed layout, no GDS and no
sign-off run. The figures below come from commit @COMMIT@ and the runs
named in the table; `signoff/pending` lists every open item with its figure,
and `runs/` has the records.

| Item | State |
| --- | --- |
| Specification, interface, design review | written; review findings each name their bench run or flow run |
| RTL | complete at full size, `LANES` = 2 from measured cells; not frozen |
| Testbench and reference model | 12 runs pass in Verilator and the four-state simulator |
| Slice (`fsc_slice`) | routed, GDS, views; sign-off @SLICE_VERDICT@ |
| Top (`fsc_top`) | placed at WNS +20.3 ps; global route at -232 ps, detailed routing held back |
| Flat timing | run on the top's global routes: -297 ps at SS, an estimate |
| RTL freeze and the slice outline | not declared: the routed slice is at 57.2% against 54%, and the top does not route |

## Targets and results

| Target | Specification | Measured | Where |
| --- | --- | --- | --- |
| Clock | 943 ps at SS, hold at FF, 5% OCV | slice: setup +16.0 ps, hold +12.4 ps; top: -232 ps after global route | slice sign-off run; run T2 |
| Carve, two lanes | 4,600 cycles | 4,272 (workload), 4,189 (300-cycle write stall) | bench `workload`, `axi_stall` |
| Frame-done | 5,000 cycles | 4,286 (workload), 4,534 (write stall) | bench `workload`, `axi_stall` |
| Pass-through latency | 2 cycles | 2 | bench `workload` |
| Ingress latency | at most 5 cycles | 4, all eight slices in the same cycle | `make latency-probe` |
| Lanes | 2 to 3, nearest 24,000 cells | 2 (23,407 cells a slice) | runs: slice synthesis |
| Slice cells | about 24,000 (limit 48,000) | 23,407 synthesized | slice sign-off run |
| Top cells of its own | about 12,000 (limit 24,000) | 21,589 synthesized | top size check |
| Slice utilization | 54% | 57.2% routed (open) | slice sign-off run |
| SLVT share | at most 28% of cells | slice 8.3%; top and overall not measured on a final layout | `make utilization-slice` |
| Static IR drop | slice 1.0%, top 2.0% | slice 0.147%; top not run | slice sign-off run |
| Clock skew at port registers | 5% of the period or 30 ps | slice 9.9 ps; top 18.1 ps on global routes (estimate) | `make port-skew` |
| DRC, LVS, router | clean | slice clean; top not routed | slice sign-off run |
| Coverage | 90% lines and branches | 99.6% lines, 98.9% branches | top function run |
| Mutants | 85% of 30, 70% of 20 control | @MUTANTS@ | top function run |
| Scan | four chains a slice, one domain each | 4 chains of 1,728 to 1,729 flops, flushed in simulation | `make scan-slice` |
| Equivalence | netlists equal to the RTL | slice placed and synthesized netlists proved | `make equiv-slice` |

## Using the repository

| Command | What it does |
| --- | --- |
| `make ci` | The test command: function checks with mutants, the latency probe, the unknown-output check, the slice flow through global placement, equivalence, the floorplan and scan check, and the early constraint checks of both levels |
| `make signoff` | Both levels from the RTL to GDS, their whole sign-off runs, and the project's own checks |
| `make views` | Hand-off views: GDS, LEF, Liberty by corner, netlists and SPEF |

The checkout needs the installed `signoff` command, which is the project's
sign-off and judges every result, the OpenROAD flow scripts with the ASAP7
platform, OpenROAD, Yosys, Verilator and KLayout. The team's synthesis,
place-and-route, simulation and equivalence tools, their versions and the step
each one runs are listed in `tools/README.rst`. `build/` holds every generated
file and may be a link to a larger disk.

| Folder | Contents |
| --- | --- |
| `doc/` | Specification, interface, design review, verification plan, port budgets, bus plan, integration notes |
| `rtl/` | Verilog of the slice, the top and the wrappers |
| `sim/models/` | Overwrite simulation models of the SRAM macros |
| `tb/`, `tests/` | Reference model and testbench, own checks, test cases and planted faults |
| `constraints/` | SDC by level and mode |
| `flow/`, `scripts/` | Floorplan, power grid, pins, scan, clock tree, routing and check scripts |
| `signoff/` | Sign-off configuration, the locked limits and the list of open items |
| `runs/` | The table of layout runs and a record of each run that decided something |
| `tools/` | Everything specific to the team's tools |
