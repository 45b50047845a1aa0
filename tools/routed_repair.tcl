# the routed slice repaired on extracted wires, then routed and extracted again. scan_en is held by case
# analysis in the slice's SDC, so the flow neither timed nor repaired its tree, and S12's sign-off found
# an INVx1 of that tree driving nine loads at 353 ps, over the 320 ps limit. here the tree is free, and
# bounded as the shift mode bounds it, 6 ns after its 4 ns input budget
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}
unset_case_analysis [get_ports scan_en]
set_max_delay 6000 -from [get_ports scan_en]
# no mode of the sign-off times the scan enable's hold, and checked here it took 800 hold buffers
set_false_path -hold -from [get_ports scan_en]
repair_routed_timing -extract_args [list -ext_model_file $::env(RCX_RULES)] -setup_margin 5 -hold_margin 10 \
  -design_args [list -slew_margin 10]
