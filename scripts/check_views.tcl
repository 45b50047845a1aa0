set cell $::env(FSC_CHECK_CELL)
set failures 0

proc check_fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc optional_env {name} {
  expr {[info exists ::env($name)] ? $::env($name) : ""}
}

# the netlist and what it instances
foreach lef [concat $::env(FSC_CHECK_LEFS) [optional_env FSC_CHECK_MACRO_LEFS]] {
  read_lef $lef
}
foreach lib $::env(FSC_CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(FSC_CHECK_NETLIST)
link_design $cell

set block [ord::get_db_block]
set ports {}
foreach bterm [$block getBTerms] {
  lappend ports [$bterm getName]
}
set ports [lsort $ports]
puts "netlist: [llength $ports] ports, [llength [$block getInsts]] instances"

foreach macro [optional_env FSC_CHECK_MACROS] {
  lassign [split $macro =] master expected
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      incr count
    }
  }
  puts "netlist: $count instances of $master"
  if {$count != $expected} {
    check_fail "$count instances of $master, not $expected"
  }
}

# parasitics. a driver without them is timed as a bare pin, which counts only where its net has loads
if {[optional_env FSC_CHECK_SPEF] ne ""} {
  read_spef $::env(FSC_CHECK_SPEF)
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set section ""
  set unannotated 0
  set unloaded 0
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers} $line -> count section]} {
      continue
    }
    if {[string trim $line] eq ""} continue
    set pin [get_pins -quiet [string trim $line]]
    if {$pin eq ""} {
      check_fail "parasitics: unreadable line '$line'"
      continue
    }
    set loads [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == input"]
    if {[llength $loads] == 0 && $section eq "unannotated"} {
      incr unloaded
    } else {
      incr unannotated
      puts "parasitics: $section $line"
    }
  }
  puts "parasitics: $unannotated loaded drivers without parasitics, $unloaded unloaded ones"
  if {$unannotated} {
    check_fail "$unannotated loaded drivers without parasitics"
  }
}

# the mode's SDC as signed off, from the copies beside the views
set ::clock_tree_built [expr {[optional_env FSC_CHECK_SPEF] ne ""}]
read_sdc $::env(FSC_CHECK_SDC)
if {![llength [all_clocks]]} {
  check_fail "sdc: no clock"
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
  puts [format "sdc: %s, setup %.1f, hold %.1f" [file tail $::env(FSC_CHECK_SDC)] [worst_slack -max] [worst_slack -min]]
} else {
  puts "sdc: [file tail $::env(FSC_CHECK_SDC)], clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]"
}

# the level's own abstract and timing views, once the netlist is linked
if {[optional_env FSC_CHECK_LEF] ne ""} {
  set libraries_before [llength [[ord::get_db] getLibs]]
  read_lef $::env(FSC_CHECK_LEF)
  set master [[ord::get_db] findMaster $cell]
  if {$master eq "NULL"} {
    check_fail "lef: no macro $cell"
  } else {
    set width [$master getWidth]
    set height [$master getHeight]
    set inside_pins [expr {[info exists ::env(FSC_CHECK_INSIDE)] ? $::env(FSC_CHECK_INSIDE) : ""}]
    set signal_pins {}
    set supply_pins {}
    set edges {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      if {[$mterm getSigType] in {POWER GROUND}} {
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
        lappend supply_pins "$name:[join [dict keys $layers] ,]"
        continue
      }
      lappend signal_pins $name
      set edge ""
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box xMin] == 0} {
            set edge west
          } elseif {[$box xMax] == $width} {
            set edge east
          } elseif {[$box yMin] == 0} {
            set edge south
          } elseif {[$box yMax] == $height} {
            set edge north
          }
        }
      }
      if {$edge eq ""} {
        # an inside pin is reached from the free layer above the blocked ones
        set layers {}
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            dict set layers [[$box getTechLayer] getName] 1
          }
        }
        if {$name ni $inside_pins} {
          check_fail "lef: pin $name inside the outline"
        } elseif {[dict keys $layers] ne [list $::env(FSC_CHECK_OBS_TOP)]} {
          check_fail "lef: inside pin $name on [dict keys $layers], not on $::env(FSC_CHECK_OBS_TOP) alone"
        }
        set edge inside
      }
      dict incr edges $edge
    }
    puts "lef: [llength $signal_pins] signal pins ([join [lmap {edge count} $edges {string cat "$count " $edge}] {, }]),\
      supply [lsort $supply_pins]"
    if {[lsort $signal_pins] ne $ports} {
      check_fail "lef: signal pins differ from the netlist's ports"
    }
    foreach edge [dict keys $edges] {
      if {$edge ni $::env(FSC_CHECK_EDGES) && $edge ne "inside"} {
        check_fail "lef: [dict get $edges $edge] pins on the $edge, outside $::env(FSC_CHECK_EDGES)"
      }
    }
    foreach net {VDD VSS} {
      if {[lsearch -glob $supply_pins "$net:*$::env(FSC_CHECK_SUPPLY_LAYER)*"] < 0} {
        check_fail "lef: no $net pin on $::env(FSC_CHECK_SUPPLY_LAYER)"
      }
    }

    # whole-outline blockages up to the level's highest routing layer, and none above
    set whole {}
    set partial {}
    foreach obstruction [$master getObstructions] {
      set layer [$obstruction getTechLayer]
      if {[$layer getType] ne "ROUTING"} continue
      if {[$obstruction xMin] <= 0 && [$obstruction yMin] <= 0 && [$obstruction xMax] >= $width \
          && [$obstruction yMax] >= $height} {
        dict set whole [$layer getName] [$layer getRoutingLevel]
      } else {
        dict incr partial [$layer getName]
      }
    }
    set top_level [[[ord::get_db_tech] findLayer $::env(FSC_CHECK_OBS_TOP)] getRoutingLevel]
    set shapes [lmap {layer count} $partial {string cat "$count on " $layer}]
    puts "lef: whole-outline blockages on [lsort [dict keys $whole]], [expr {[llength $shapes] ? [join $shapes {, }] : {no others}}]"
    for {set level 1} {$level <= $top_level} {incr level} {
      if {$level ni [dict values $whole]} {
        check_fail "lef: routing level $level is open"
      }
    }
    dict for {layer level} $whole {
      if {$level > $top_level} {
        check_fail "lef: $layer is blocked over the whole outline"
      }
    }
  }
}

foreach lib [optional_env FSC_CHECK_VIEW_LIBS] {
  read_liberty $lib
  set file [open $lib]
  set head [read $file 4096]
  close $file
  set library ""
  regexp {library\s*\(\s*"?([^")\s]+)} $head -> library
  set lib_cell [get_lib_cells -quiet "$library/$cell"]
  if {[llength $lib_cell] != 1} {
    check_fail "[file tail $lib]: [llength $lib_cell] cells $library/$cell"
    continue
  }
  set bits {}
  set iterator [$lib_cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        lappend bits [get_name [$members next]]
      }
      $members finish
    } else {
      lappend bits [get_name $port]
    }
  }
  $iterator finish
  set bits [lsort [lsearch -all -inline -not -regexp $bits {^(VDD|VSS)$}]]
  set arcs [llength [$lib_cell timing_arc_sets]]
  puts "[file tail $lib]: library $library, [llength $bits] pins, $arcs arc sets"
  if {$bits ne $ports} {
    check_fail "[file tail $lib]: pins differ from the netlist's ports"
  }
  if {$arcs == 0} {
    check_fail "[file tail $lib]: no timing arcs"
  }
}

if {$failures} {
  puts "VIEWS FAIL $cell: $failures"
  exit 1
}
puts "VIEWS PASS $cell"
