# macro clock pins that were parked before the tree
if {[llength [info commands fsc_hang_macro_clocks]]} {
  fsc_hang_macro_clocks
}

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

source [file join [file dirname [info script]] port_buffers.tcl]

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures after repair
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
