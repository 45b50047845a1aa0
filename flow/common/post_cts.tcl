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

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
