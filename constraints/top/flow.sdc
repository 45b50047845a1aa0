set root [expr {[info exists ::env(FSC_ROOT)] ? $::env(FSC_ROOT) : "."}]
set fsc_layout_flow 1
source $root/constraints/top/func.sdc

# the resets as shift mode times them, from the port registers' mean clock arrival. the functional input
# delay counts from the clock's edge, where a hold check that no mode makes took 23 buffers
unset_input_delay -clock clk [get_ports rst_n]
unset_input_delay -clock hclk [get_ports hresetn]
set_input_delay {*}$clk_outside 0 [get_ports rst_n]
set_input_delay {*}$hclk_outside 0 [get_ports hresetn]
# the bound of one clk period counts from that mean arrival, which the timer adds to the reset's own, so
# the wire from the port to the synchronizers gets a period less the arrival. that is stricter than the
# functional bound, which gives the wire the whole period from the clock's edge
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n hresetn}]

# the layout flow leaves scan_en free, so that its tree is repaired for slew and the shift paths for hold.
# held by case analysis, it carried no slew in the flow, and reached 38 enable pins at 337 ps in the sign-off
# run, over the 320 ps limit. test_mode stays held, because it opens the resets' bypass to the outputs
unset_case_analysis [get_ports scan_en]
# the scan enable changes only in shift mode, whose 10 ns period leaves 6 ns after its 4 ns input budget.
# timed in one functional period instead, its tree missed the clock gates by 1.5 ns
set_max_delay 6000 -from [get_ports scan_en]
