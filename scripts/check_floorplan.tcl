# holds a placed level to the floorplan and scan targets of the specification.
# environment: FSC_LEVEL (slice or top), FSC_DEF, FSC_CONFIG (the level's flow settings),
# FSC_PENDING (signoff/pending), FLOW_HOME

set failures 0
set open_items {}

proc fail {text} {
  incr ::failures
  puts "FAIL: $text"
}

foreach name {FSC_LEVEL FSC_DEF FSC_CONFIG FSC_PENDING FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "FAIL: $name is not set"
    exit 1
  }
}
set level $::env(FSC_LEVEL)
if {$level ni {slice top}} {
  puts "FAIL: unknown level $level"
  exit 1
}

# a miss listed in the pending file is reported as open, any other fails
set pending_keys {}
set channel [open $::env(FSC_PENDING)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*(\S+)\s} $line -> key]} {
    lappend pending_keys $key
  }
}
close $channel

proc miss {key text} {
  if {$key in $::pending_keys} {
    puts "OPEN ($key): $text"
    lappend ::open_items $key
  } else {
    fail "$text"
  }
}

# views
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_lef $platform/lef/fakeram_256x128.lef
if {$level eq "top"} {
  if {![info exists ::env(FSC_SLICE_LEF)] || ![file exists $::env(FSC_SLICE_LEF)]} {
    puts "FAIL: the slice's LEF is needed for the top"
    exit 1
  }
  read_lef $::env(FSC_SLICE_LEF)
}
read_def $::env(FSC_DEF)

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# flow settings as written
set settings [dict create]
set channel [open $::env(FSC_CONFIG)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> key value]} {
    dict set settings $key $value
  }
}
close $channel

# routing layers
set expected_top [dict get {slice M5 top M7} $level]
if {![dict exists $settings MAX_ROUTING_LAYER] || [dict get $settings MAX_ROUTING_LAYER] ne $expected_top} {
  fail "MAX_ROUTING_LAYER is not $expected_top in $::env(FSC_CONFIG)"
}

# utilization: cells, taps and macros over the core
set cell_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} continue
  if {[string match "FILLER*" [$master getName]] || [string match "DECAP*" [$master getName]]} continue
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / $core_area}]
puts [format "utilization %.1f%% of a %.2f x %.2f um core" $utilization \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
if {$level eq "slice" && $utilization > 54.0} {
  miss slice_utilization [format "utilization %.1f%% is above the 54%% target" $utilization]
}

# macro sides: a macro's signal pins face the logic between the columns
proc pin_side {inst} {
  set box [$inst getBBox]
  set center [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set west 0
  set east 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0}]
    if {$x < $center} {incr west} else {incr east}
  }
  if {$west > 0 && $east == 0} {return west}
  if {$east > 0 && $west == 0} {return east}
  return mixed
}

if {$level eq "slice"} {
  set core_mid [expr {([$core xMin] + [$core xMax]) / 2.0}]
  set frame_count 0
  set voxel_count 0
  foreach inst $macros {
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set side [pin_side $inst]
    switch $master {
      fakeram_256x64 {
        incr frame_count
        if {[$box xMin] != [$core xMin]} {
          fail "frame bank [$inst getName] is not on the core's west edge"
        }
        if {$side ne "east"} {
          fail "frame bank [$inst getName] has its pins facing $side, not east"
        }
      }
      fakeram_256x128 {
        incr voxel_count
        if {[$box xMax] != [$core xMax]} {
          fail "voxel bank [$inst getName] is not on the core's east edge"
        }
        if {$side ne "west"} {
          fail "voxel bank [$inst getName] has its pins facing $side, not west"
        }
      }
      default {
        fail "unexpected macro $master"
      }
    }
  }
  if {$frame_count != 4 || $voxel_count != 2} {
    fail "$frame_count frame banks and $voxel_count voxel banks, not 4 and 2"
  }

  # keep-outs in front of the macro pins
  set bands 0
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {incr bands}
  }
  if {$bands < 2} {
    fail "$bands keep-out bands in front of the macro pins, not 2"
  }
}

if {$level eq "top"} {
  set slices {}
  foreach inst $macros {
    if {[[$inst getMaster] getName] eq "fsc_slice"} {
      lappend slices $inst
    }
  }
  if {[llength $slices] != 8} {
    fail "[llength $slices] slices placed, not 8"
  }
  set previous ""
  foreach index {0 1 2 3 4 5 6 7} {
    set inst [$block findInst u_slice$index]
    if {$inst eq "NULL"} {
      fail "u_slice$index is missing"
      continue
    }
    if {[$inst getOrient] ne "R0"} {
      fail "u_slice$index is [$inst getOrient], not R0"
    }
    set box [$inst getBBox]
    if {$previous ne ""} {
      set channel [expr {double([$box xMin] - [$previous xMax]) / $dbu}]
      if {$channel > 12.0 + 1e-6} {
        fail [format "channel west of u_slice%d is %.2f um, over 12 um" $index $channel]
      }
      if {[$box yMin] != [$previous yMin]} {
        fail "u_slice$index is not in the row of the others"
      }
    }
    set previous $box
  }
}

# pins: sides and layers. the slice's clock pin stands inside the outline, in the logic column between the
# macro columns, where its registers are
set dx [$die xMax]
set dy [$die yMax]
set logic_west [$die xMin]
set logic_east [$die xMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMax] < $dx / 2} {
    set logic_west [expr {max($logic_west, [$box xMax])}]
  } else {
    set logic_east [expr {min($logic_east, [$box xMin])}]
  }
}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin shape"
    continue
  }
  foreach bpin $pins {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      set xl [$box xMin]
      set xh [$box xMax]
      set yl [$box yMin]
      set yh [$box yMax]
      if {$level eq "slice" && $name eq "clk"} {
        set side "logic column's inside"
        set on_side [expr {$xl > $logic_west && $xh < $logic_east && $yl > 0 && $yh < $dy}]
        set layers {M5}
      } elseif {$level eq "slice"} {
        set side [expr {[$bterm getIoType] eq "INPUT" ? "north" : "south"}]
        set on_side [expr {$side eq "north" ? $yh == $dy : $yl == 0}]
        set layers {M5}
      } else {
        set side [expr {[string match "pt_out_*" $name] ? "east" : "west"}]
        set on_side [expr {$side eq "east" ? $xh == $dx : $xl == 0}]
        set layers {M4 M6}
      }
      if {!$on_side} {
        fail "port $name is not on the $side[expr {[string match *inside $side] ? {} : { edge}}]"
      }
      if {$layer ni $layers} {
        fail "port $name is on $layer, not [join $layers { or }]"
      }
    }
  }
}

# scan: every flop a scan flop, and each chain traced from its input to its output
set flops {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match "DFF*" $master] || [string match "DHL*" $master] || [string match "DLL*" $master]} {
    fail "[$inst getName] ($master) is not a scan flop"
  }
  if {[string match "SDF*" $master]} {
    lappend flops $inst
  }
}

# the next link of a chain: a scan input on the net, or behind buffers and inverters on it
proc next_link {net out_net depth} {
  if {$net eq $out_net} {
    return [list port $net]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match "SDF*" [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
      return [list flop $inst]
    }
  }
  if {$depth >= 4} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_link [$output getNet] $out_net [expr {$depth + 1}]]
        if {[llength $found]} {
          return $found
        }
      }
    }
  }
  return {}
}

set chain_ports [dict get {slice {0 1 2 3} top {32 33 34 35}} $level]
set traced 0
foreach index $chain_ports {
  set in_term [$block findBTerm "scan_in\[$index\]"]
  set out_term [$block findBTerm "scan_out\[$index\]"]
  if {$in_term eq "NULL" || $out_term eq "NULL"} {
    fail "scan_in\[$index\] or scan_out\[$index\] is missing"
    continue
  }
  set out_net [$out_term getNet]
  set net [$in_term getNet]
  set length 0
  set complete 0
  while {$length <= [llength $flops]} {
    set found [next_link $net $out_net 0]
    if {![llength $found]} {
      fail "chain $index breaks after $length flops"
      break
    }
    lassign $found kind object
    if {$kind eq "port"} {
      set complete 1
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      fail "chain $index breaks at [$object getName], whose QN is open"
      break
    }
  }
  if {$complete} {
    puts "chain $index: $length flops"
    incr traced $length
  }
}
if {$level eq "slice" && $traced != [llength $flops]} {
  fail "chains hold $traced of [llength $flops] scan flops"
}

if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: clean[expr {[llength $open_items] ? " with open items: [join $open_items {, }]" : ""}]"
