# functional hold at one corner, in a session of that corner alone as sign-off's are. with both corners loaded,
# at_mean_arrival takes another register as the ports' reference (4 ps apart at FF on FT14's credit inputs).
# the parasitics are the layout flow's. on the kit's rule set, which prices the spine's 0.16 um wire as a
# least-width wire, FT14 before its ECO held those inputs at -9.7 ps at FF, and the buffers for the margin took
# their worst setup at SS from +17.5 to -43.8 ps, so no data delay meets both readings
foreach lib $::env(FSC_LIBS) {
  read_liberty $lib
}
read_db $::env(FSC_ECO_IN)
read_spef $::env(FSC_ECO_SPEF)
# port budgets count from the built tree's mean arrival, so the SDC follows the parasitics
set ::clock_tree_built 1
read_sdc $::env(FSC_SDC)
set_propagated_clock [all_clocks]

set margin $::env(FSC_ECO_HOLD_MARGIN)
set misses {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {![dict exists $misses $pin] || $slack < [dict get $misses $pin]} {
    dict set misses $pin $slack
  }
}
set out [open $::env(FSC_ECO_FUNC_HOLD_LIST) w]
dict for {pin slack} $misses {
  # a port is no load pin: under the margin it is left to the repair, and a miss stops the stage
  if {[llength [get_ports -quiet $pin]]} {
    if {$slack < 0} {
      utl::error FLW 1019 [format "eco: functional hold misses %.1f ps at port %s" $slack $pin]
    }
    utl::warn FLW 1019 [format "eco: functional hold %.1f ps at port %s not mended" $slack $pin]
    continue
  }
  puts $out [format "%s %.2f" $pin $slack]
  utl::info FLW 1010 [format "eco: functional hold at %s %.1f ps at %s" $::env(FSC_CORNER) $slack $pin]
}
close $out
utl::info FLW 1011 [format "eco: functional hold at %s: worst %.1f ps, %d ends under %s ps" \
  $::env(FSC_CORNER) [worst_slack -min] [dict size $misses] $margin]
