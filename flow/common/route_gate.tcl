# detailed routing starts only from a global route that closed. global_route itself stops on
# overflow (no -allow_congestion), so setup is what remains to be judged here.
set limit [expr {$::env(FSC_ROUTE_WNS_SHARE) * [get_property [get_clocks clk] period]}]

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# the setup repair at global routing comes after the flow's last design repair, and S12's sign-off found
# one of its INVx1 cells driving nine loads at 353 ps, over the 320 ps limit. a second design repair,
# with the flow's slew margin, mends such nets before detailed routing
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
global_route -start_incremental
repair_design -slew_margin $slew_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 950 [format "global route: setup %.1f, hold %.1f, limit %.1f" $setup $hold -$limit]
if {$setup < -$limit} {
  report_checks -path_delay max -format full_clock_expanded -digits 1
  utl::error FLW 951 [format "setup misses by %.1f at global route, beyond the %.1f that detailed routing may start from" \
    [expr {-$setup}] $limit]
}
