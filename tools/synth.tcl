array set arg {threads 8 sdc_dirs {} macro_libs {} macro_lefs {} blackbox {} stages {} dont_use {} units 0 effort medium}
array set arg $argv
foreach key {top rtl sdc netlist reports} {
  if {![info exists arg($key)]} {
    error "synth.tcl: missing argument $key"
  }
}

set platform $::env(FLOW_HOME)/platforms/asap7
set nldm $platform/lib/NLDM

# slow corner, RVT first so that it gives the time unit, flops and clock cells
foreach flavour {RVT LVT SLVT} {
  read_liberty \
    $nldm/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz \
    $nldm/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz \
    $nldm/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib \
    $nldm/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
}
foreach lib [concat \
    $nldm/fakeram_256x64.lib $nldm/fakeram_256x128.lib $arg(macro_libs)] {
  read_liberty $lib
}

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef -library $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach lef [concat \
    $platform/lef/fakeram_256x64.lef $platform/lef/fakeram_256x128.lef $arg(macro_lefs)] {
  read_lef -library $lef
}

set_dont_use $arg(dont_use)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}
set_port_buffer BUFx2_ASAP7_75t_R
set_thread_count $arg(threads)

# units kept as modules for a count by unit. -across optimises over their borders as the flat run
# does, and only groups the cells afterwards
if {$arg(units)} {
  set_keep_hierarchy -all -across
}

if {$arg(blackbox) ne ""} {
  read_rtl -top $arg(top) -blackbox $arg(blackbox) {*}$arg(rtl)
} else {
  read_rtl -top $arg(top) {*}$arg(rtl)
}

# registers must pair by name and polarity with the RTL for equivalence
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

set sdc_options {}
foreach dir $arg(sdc_dirs) {
  lappend sdc_options -read_dir $dir
}
read_sdc {*}$sdc_options $arg(sdc)

# an always-enabled gate would otherwise be swept
set gates [get_cells -hierarchical -quiet *u_icg]
if {[llength $gates]} {
  set_dont_touch $gates
}
puts "clock gates held: [llength $gates]"

set synth_options [list -effort $arg(effort)]
if {$arg(stages) ne ""} {
  file mkdir $arg(stages)
  lappend synth_options -stages $arg(stages)
}
synthesize {*}$synth_options

file mkdir $arg(reports)
report_results > $arg(reports)/results.txt
report_cell_usage -flat > $arg(reports)/cells.txt
report_estimate > $arg(reports)/estimate.txt
report_checks -path_count 5 > $arg(reports)/checks.txt

# threshold mix
array set flavour_count {R 0 L 0 SL 0 other 0}
set cell_count 0
foreach cell [get_cells *] {
  set ref [get_property $cell ref_name]
  incr cell_count
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $ref -> flavour]} {
    incr flavour_count($flavour)
  } else {
    incr flavour_count(other)
  }
}
set mix [open $arg(reports)/flavours.txt w]
puts $mix "cells $cell_count"
foreach flavour {R L SL other} {
  set share [expr {$cell_count ? 100.0 * $flavour_count($flavour) / $cell_count : 0.0}]
  puts $mix [format "%-6s %7d %6.2f%%" $flavour $flavour_count($flavour) $share]
}
close $mix

write_netlist $arg(netlist)
