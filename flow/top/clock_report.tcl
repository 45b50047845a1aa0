# late clk arrival at the top's registers by region, and at each slice's clock pin
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set edges {}
set slice_names {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend edges [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    lappend slice_names [list [[$inst getBBox] xMin] [$inst getName]]
  }
}
set edges [lsort -integer $edges]

set arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  set inst [sta::sta_to_db_inst [get_property $pin instance]]
  if {![regexp {^SDF} [[$inst getMaster] getName]]} continue
  set clocks [get_property $pin clocks]
  if {![llength $clocks] || [get_property [lindex $clocks 0] name] ne "clk"} continue
  set x [[$inst getBBox] xMin]
  set region 0
  for {set index 1} {$index <= [llength $edges] / 2} {incr index} {
    if {$x >= [lindex $edges [expr {2 * $index - 1}]]} {
      set region $index
    }
  }
  dict lappend arrivals $region [get_property $pin arrival_max_rise]
}

set everything {}
foreach region [lsort -integer [dict keys $arrivals]] {
  set values [dict get $arrivals $region]
  lappend everything {*}$values
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "clock region %d: %5d registers, mean %.1f, min %.1f, max %.1f ps" $region [llength $values] \
    $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set mean [expr {[tcl::mathop::+ {*}$everything] / [llength $everything]}]
puts [format "clock all: %d registers, mean %.1f, min %.1f, max %.1f ps" [llength $everything] \
  $mean [tcl::mathfunc::min {*}$everything] [tcl::mathfunc::max {*}$everything]]
foreach item [lsort -integer -index 0 $slice_names] {
  set name [lindex $item 1]
  puts [format "clock pin %s/clk: %.1f ps" $name [get_property [get_pins $name/clk] arrival_max_rise]]
}
report_clock_skew -digits 1
