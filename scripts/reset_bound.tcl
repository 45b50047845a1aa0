foreach lef $::env(FSC_LEFS) {
  read_lef $lef
}
foreach lib $::env(FSC_LIBS) {
  read_liberty $lib
}
read_def $::env(FSC_DEF)

set ::clock_tree_built 1
read_sdc $::env(FSC_SDC)
set_propagated_clock [all_clocks]

# on one layout the wire from each reset port takes the same time under either SDC, so the slacks differ
# by what each SDC allows that wire
foreach port {rst_n hresetn} {
  set ends [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 1]
  if {[llength $ends] == 0} {
    puts "reset bound: no path from $port"
    exit 1
  }
  puts [format "reset bound: %s slack %.1f" $port [get_property [lindex $ends 0] slack]]
}
