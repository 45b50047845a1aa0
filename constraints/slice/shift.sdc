set root [expr {[info exists ::env(FSC_ROOT)] ? $::env(FSC_ROOT) : "."}]

# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# variation
source $root/constraints/derate.sdc
source $root/constraints/sram_derate.sdc

# test
# every chain shifts in this mode
set_case_analysis 1 [get_ports scan_en]

# drive and load
if {![info exists ::env(FSC_ABSTRACT)]} {
    source $root/constraints/drivers.sdc
}
set_load 20 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# every port
set inputs [get_ports {rst slice_id* dn_* up_hold up_taken scan_en scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$outside -max 4000 $inputs
set_input_delay {*}$outside -min 0 $inputs
set_output_delay {*}$outside -max 4000 $outputs
set_output_delay {*}$outside -min 0 $outputs
