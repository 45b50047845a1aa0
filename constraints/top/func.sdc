set root [expr {[info exists ::env(FSC_ROOT)] ? $::env(FSC_ROOT) : "."}]
source $root/constraints/grades.tcl
source $root/constraints/top/ports.sdc

# clocks
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 30 [get_clocks {clk hclk}]
set_clock_uncertainty -hold 8 [get_clocks {clk hclk}]
# synthesis alone aims below the period by the grade's margin, which layout takes back
if {[info exists ::env(FSC_SYNTH_MARGIN)]} {
    set_clock_uncertainty -setup [expr {30 + $::env(FSC_SYNTH_MARGIN)}] [get_clocks clk]
}

# variation
source $root/constraints/derate.sdc

# test
# functional mode uses the reset synchronizers and never shifts
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# drive and load
# the block views are written with FSC_ABSTRACT set, because a driving cell on a clock is counted into every arc of a view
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

# clk: depth stream
set_input_delay {*}$clk_outside -max 377 [get_ports $depth_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $depth_inputs]
set_output_delay {*}$clk_outside -max 377 [get_ports $depth_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $depth_outputs]

# clk: memory master
set_input_delay {*}$clk_outside -max 472 [get_ports $axi_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $axi_inputs]
set_output_delay {*}$clk_outside -max 472 [get_ports $axi_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $axi_outputs]

# clk: pass-through
set_input_delay {*}$clk_outside -max 424 [get_ports $pass_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $pass_inputs]
set_output_delay {*}$clk_outside -max 424 [get_ports $pass_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $pass_outputs]

# clk: scan
set_input_delay {*}$clk_outside -max 100 [get_ports $clk_scan_inputs]
set_input_delay {*}$clk_outside -min 0 [get_ports $clk_scan_inputs]
set_output_delay {*}$clk_outside -max 100 [get_ports $clk_scan_outputs]
set_output_delay {*}$clk_outside -min 0 [get_ports $clk_scan_outputs]

# hclk: registers
set_input_delay {*}$hclk_outside -max 1250 [get_ports $ahb_inputs]
set_input_delay {*}$hclk_outside -min 0 [get_ports $ahb_inputs]
set_output_delay {*}$hclk_outside -max 1250 [get_ports $ahb_outputs]
set_output_delay {*}$hclk_outside -min 0 [get_ports $ahb_outputs]

# hclk: scan
set_input_delay {*}$hclk_outside -max 100 [get_ports $hclk_scan_inputs]
set_input_delay {*}$hclk_outside -min 0 [get_ports $hclk_scan_inputs]
set_output_delay {*}$hclk_outside -max 100 [get_ports $hclk_scan_outputs]
set_output_delay {*}$hclk_outside -min 0 [get_ports $hclk_scan_outputs]

# resets
# the zero input delays only give the timer a launch clock at the clock's own edge. they take no reference
# pin, because its latency would be counted ahead of the bound below and leave the reset a fifth of it
set_input_delay -clock clk 0 [get_ports rst_n]
set_input_delay -clock hclk 0 [get_ports hresetn]
# rst_n and hresetn are asynchronous and enter only through two-flop synchronizers,
# so each is bounded to one clk period from its port and has no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n hresetn}]
# the layout flow keeps the hold check, because shift mode times both resets as ordinary inputs
if {![info exists fsc_layout_flow]} {
    # no hold check from either reset port
    set_false_path -hold -from [get_ports {rst_n hresetn}]
}

# clk and hclk
# the clocks are asynchronous and meet only at the two toggle handshakes and the words that they qualify,
# so each direction is bounded to one clk period, which settles a held word before its toggle is sampled
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk] -to [get_clocks hclk]
# the same bound from hclk to clk
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
# no hold check from clk to hclk
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# nor from hclk to clk
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
