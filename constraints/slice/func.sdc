set root [expr {[info exists ::env(FSC_ROOT)] ? $::env(FSC_ROOT) : "."}]
source $root/constraints/grades.tcl

# clock
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
# synthesis alone aims below the period by the grade's margin, which layout takes back
if {[info exists ::env(FSC_SYNTH_MARGIN)]} {
    set_clock_uncertainty -setup [expr {30 + $::env(FSC_SYNTH_MARGIN)}] [get_clocks clk]
}

# variation
source $root/constraints/derate.sdc
source $root/constraints/sram_derate.sdc

# test
# scan shifting is off in functional mode
set_case_analysis 0 [get_ports scan_en]

# drive and load
# the block views are written with FSC_ABSTRACT set, because a driving cell on clk is counted into every arc of a view
if {![info exists ::env(FSC_ABSTRACT)]} {
    source $root/constraints/drivers.sdc
}
set_load 20 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast, commands, reset and hold
set_input_delay {*}$outside -max $slice_broadcast_budget [get_ports dn_beat_*]
set_input_delay {*}$outside -max $slice_command_budget [get_ports dn_cmd_*]
set_input_delay {*}$outside -max $slice_reset_budget [get_ports rst]
set_input_delay {*}$outside -max $slice_up_hold_budget [get_ports up_hold]
set_input_delay {*}$outside -min 0 [get_ports {rst dn_* up_hold}]

# up chain. up_valid also starts the path that returns as up_taken, and has a budget of its own
set up_word [get_ports {up_kind* up_tag* up_data*}]
set_output_delay {*}$outside -max $slice_up_word_budget $up_word
set_output_delay {*}$outside -max $slice_up_valid_budget [get_ports up_valid]
set_output_delay {*}$outside -min 0 [get_ports {up_valid up_kind* up_tag* up_data*}]
set_input_delay {*}$outside -max $slice_up_taken_budget [get_ports up_taken]
set_input_delay {*}$outside -min 0 [get_ports up_taken]

# status
set status [get_ports {st_ready st_done}]
set_output_delay {*}$outside -max $slice_status_budget $status
set_output_delay {*}$outside -min 0 $status

# identity, tied at the top beside the pins
set_input_delay {*}$outside -max $slice_id_budget [get_ports slice_id*]
set_input_delay {*}$outside -min 0 [get_ports slice_id*]

# scan, routed like the broadcast and the status
set_input_delay {*}$outside -max $slice_scan_in_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $slice_scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
