source $::env(FSC_ROOT)/flow/common/clock_gates.tcl
source $::env(FSC_ROOT)/flow/common/macro_clocks.tcl
