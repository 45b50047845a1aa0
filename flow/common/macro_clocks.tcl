# the tree builder balances macros on a tree of their own, apart from the flops that they talk to.
# their clock pins are taken off before the tree and hung on the register tree after it.
set ::fsc_parked_clocks {}

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isInputSignal]} continue
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {![llength $pin] || ![get_property $pin is_clock]} continue
    lappend ::fsc_parked_clocks [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
utl::info FLW 940 "macro clock pins parked for the tree: [llength $::fsc_parked_clocks]"

proc fsc_net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# true where a net reaches the root through buffers alone, with no gate or inverter between
proc fsc_free_branch {net root} {
  for {set depth 0} {$depth < 64} {incr depth} {
    if {[$net getName] eq $root} {
      return 1
    }
    set driver [fsc_net_driver $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

proc fsc_distance {box x y} {
  set cx [expr {([$box xMin] + [$box xMax]) / 2}]
  set cy [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {abs($cx - $x) + abs($cy - $y)}
}

# each parked pin gets a twin of the nearest leaf buffer of its clock, fed from that leaf's own
# input, so that it is clocked like the flops around it
proc fsc_hang_macro_clocks {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set index 0
  foreach parked $::fsc_parked_clocks {
    lassign $parked inst_name pin_name root
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $pin_name]
    set pin_box [$iterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # leaf buffers drive flops, and reach the root through buffers alone
    set best ""
    set best_distance 0
    foreach candidate [$block getInsts] {
      set master [$candidate getMaster]
      if {![regexp {^BUF} [$master getName]]} continue
      set input [[$candidate findITerm A] getNet]
      set output [[$candidate findITerm Y] getNet]
      if {$input eq "NULL" || $output eq "NULL"} continue
      set leaf 0
      foreach load [$output getITerms] {
        if {[regexp {^(SDF|DFF)} [[[$load getInst] getMaster] getName]]} {
          set leaf 1
          break
        }
      }
      if {!$leaf || ![fsc_free_branch $input $root]} continue
      set distance [fsc_distance [$candidate getBBox] $pin_x $pin_y]
      if {$best eq "" || $distance < $best_distance} {
        set best $candidate
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      utl::error FLW 941 "no leaf buffer of $root for $inst_name/$pin_name"
    }

    set feed [[$best findITerm A] getNet]
    set twin [odb::dbInst_create $block [$best getMaster] "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$twin findITerm A] connect $feed
    [$twin findITerm Y] connect $net
    $iterm connect $net

    # beside the pin, outside the macro's halo, and legalized with the rest later
    set macro_box [$inst getBBox]
    set halo [expr {round(3.0 * $dbu)}]
    if {$pin_x >= ([$macro_box xMin] + [$macro_box xMax]) / 2} {
      set x [expr {$pin_x + $halo}]
    } else {
      set x [expr {$pin_x - $halo - [[$twin getMaster] getWidth]}]
    }
    set x [expr {max([$core xMin], min([$core xMax] - [[$twin getMaster] getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [[$twin getMaster] getHeight], $pin_y))}]
    $twin setLocation $x $y
    $twin setPlacementStatus PLACED
    utl::info FLW 942 "$inst_name/$pin_name hung on [$feed getName] beside leaf [$best getName],\
      [format %.1f [expr {double($best_distance) / $dbu}]] um away"
    incr index
  }
  global_connect
}
