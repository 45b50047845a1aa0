set root [expr {[info exists ::env(FSC_ROOT)] ? $::env(FSC_ROOT) : "."}]
source $root/constraints/grades.tcl
source $root/constraints/top/ports.sdc

# clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]

# variation
source $root/constraints/derate.sdc

# test
# shift mode holds every chain in shift and bypasses both reset synchronizers
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# drive and load
if {![info exists ::env(FSC_ABSTRACT)]} {
    source $root/constraints/drivers.sdc
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
# ports count from the top's own registers. a flat session with the slices' netlists supplies
# fsc_port_reference, since at_mean_arrival would average the slices' registers in with them
if {[llength [info commands fsc_port_reference]]} {
    set clk_outside [fsc_port_reference clk]
    set hclk_outside [fsc_port_reference hclk]
} else {
    set clk_outside [at_mean_arrival clk]
    set hclk_outside [at_mean_arrival hclk]
}

# clk: every port of its domain, resets included
set clk_inputs [get_ports [concat $depth_inputs $axi_inputs $pass_inputs $clk_scan_inputs rst_n]]
set clk_outputs [get_ports [concat $depth_outputs $axi_outputs $pass_outputs $clk_scan_outputs]]
set_input_delay {*}$clk_outside -max 4000 $clk_inputs
set_input_delay {*}$clk_outside -min 0 $clk_inputs
set_output_delay {*}$clk_outside -max 4000 $clk_outputs
set_output_delay {*}$clk_outside -min 0 $clk_outputs

# hclk: every port of its domain, reset included
set hclk_inputs [get_ports [concat $ahb_inputs $hclk_scan_inputs hresetn]]
set hclk_outputs [get_ports [concat $ahb_outputs $hclk_scan_outputs]]
set_input_delay {*}$hclk_outside -max 4000 $hclk_inputs
set_input_delay {*}$hclk_outside -min 0 $hclk_inputs
set_output_delay {*}$hclk_outside -max 4000 $hclk_outputs
set_output_delay {*}$hclk_outside -min 0 $hclk_outputs

# clk and hclk
# the functional crossings stay asynchronous in shift mode, since no chain mixes the clocks,
# so each direction keeps its bound of one clk period and has no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# the same bound from hclk to clk
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# no hold check from clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# nor from hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
