# port budgets count from the mean arrival of the built tree, so the SDC is read again now
set ::clock_tree_built 1
source $::env(FSC_SDC)

# the SDC's create_clock undoes the propagation that the tree step set
foreach clock [all_clocks] {
  if {![get_property $clock is_virtual]} {
    set_propagated_clock $clock
  }
}
estimate_parasitics -placement

# the spine keeps the wide rule that clock_spine.tcl gave it, whatever the stock tree step did to its nets
set spine_nets 0
foreach net [[ord::get_db_block] getNets] {
  if {[regexp {^clock_spine_} [$net getName]]} {
    assign_ndr -ndr clock_spine -net [$net getName]
    incr spine_nets
  }
}
utl::info FLW 1029 "spine nets at $::env(FSC_SPINE_WIDTH) um: $spine_nets"

# figures of the tree
source [file join [file dirname [info script]] clock_report.tcl]
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# sign-off wants a buffer at every port, so the nets between ports and their buffers stay as they are
set block [ord::get_db_block]
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# setup and hold at both corners
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures after repair
source [file join [file dirname [info script]] clock_report.tcl]
report_tns -digits 1
report_design_area

# routing starts only from a tree that keeps setup within the limit of the route gate
set limit [expr {$::env(FSC_ROUTE_WNS_SHARE) * [get_property [get_clocks clk] period]}]
set setup [worst_slack -max]
utl::info FLW 992 [format "after the tree: setup %.1f, hold %.1f, limit %.1f" $setup [worst_slack -min] -$limit]
if {$setup < -$limit} {
  report_checks -path_delay max -format full_clock_expanded -digits 1
  write_db $::env(RESULTS_DIR)/4_1_cts-failed.odb
  utl::error FLW 993 [format "setup misses by %.1f after the tree, beyond the %.1f that routing may start from" \
    [expr {-$setup}] $limit]
}
