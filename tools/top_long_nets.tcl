# nets that cross a slice can run over it only on M6 and M7, so they are estimated, buffered and routed there
set long_span 100.0
# wide trees such as resets and the scan enable stay free, since their buffers would take the layers over
set long_fanout 32

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set long_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} continue
  if {[[$net getTermBBox] dx] <= $long_span * $dbu} continue
  set loads 0
  set clock 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      set clock 1
    }
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {!$clock && $loads <= $long_fanout} {
    lappend long_nets [$net getName]
  }
}
if {[llength $long_nets]} {
  set_net_routing -layers M6-M7 [get_nets $long_nets]
}
utl::info FLW 970 "[llength $long_nets] nets across the slices kept to M6 and M7"

# the repairs' cures against crosstalk on nets into and over the hardened slices answer no limit of the
# sign-off. on T15 they found 17,162 such nets at global routing and put 13,926 buffers on them, most of
# them beside the repeaters of the long buses. the setting stays in the database for the later steps
set_signoff_parts -noise_cures 0
