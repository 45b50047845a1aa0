read_db $::env(FSC_ODB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc area_um2 {box dbu} {
  expr {double([$box dx]) * [$box dy] / $dbu / $dbu}
}

set core [area_um2 [$block getCoreArea] $dbu]

# cells by kind, as the layout checks count them: fill and decap are no cells
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set cells 0
array set flavour_count {R 0 L 0 SL 0}
array set flavour_area {R 0.0 L 0.0 SL 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[regexp {^TAPCELL} $name]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
      incr flavour_count($flavour)
      set flavour_area($flavour) [expr {$flavour_area($flavour) + $area}]
    }
  }
}

set used [expr {$cell_area + $tap_area + $macro_area}]
puts [format "utilization: core %.1f um2, cells %.1f, taps %.1f, macros %.1f um2" \
  $core $cell_area $tap_area $macro_area]
puts [format "utilization: %.1f%% (cells, taps and macros over the core)" [expr {100.0 * $used / $core}]]
puts [format "utilization: %.1f%% of the core outside the macros holds cells and taps" \
  [expr {100.0 * ($cell_area + $tap_area) / ($core - $macro_area)}]]
foreach flavour {SL L R} {
  puts [format "utilization: %-2s %6d cells (%.1f%%), %.1f um2 (%.1f%% of cell area)" $flavour \
    $flavour_count($flavour) [expr {100.0 * $flavour_count($flavour) / $cells}] \
    $flavour_area($flavour) [expr {100.0 * $flavour_area($flavour) / $cell_area}]]
}
