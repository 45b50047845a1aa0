foreach lef $::env(FSC_LEFS) {
  read_lef $lef
}
read_def $::env(FSC_DEF)

set block [ord::get_db_block]
set db [ord::get_db]

# the top's DEF has each slice as one abstract, so the SRAMs are copied in from the slice's own DEF
if {[info exists ::env(FSC_SLICE_DEF)]} {
  set orients {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90}
  set macros {}
  set def [open $::env(FSC_SLICE_DEF)]
  while {[gets $def line] >= 0} {
    if {[regexp {^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name master x y orient]} {
      set lib_master [$db findMaster $master]
      if {$lib_master ne "NULL" && [$lib_master getType] eq "BLOCK"} {
        lappend macros [list $name $lib_master $x $y [dict get $orients $orient]]
      }
    }
  }
  close $def
  if {![llength $macros]} {
    error "picture: no macros found in $::env(FSC_SLICE_DEF)"
  }

  set slices 0
  foreach slice [$block getInsts] {
    if {[[$slice getMaster] getName] ne "fsc_slice"} {
      continue
    }
    if {[$slice getOrient] ne "R0"} {
      error "picture: [$slice getName] is not in orientation N"
    }
    lassign [$slice getLocation] slice_x slice_y
    foreach macro $macros {
      lassign $macro name master x y orient
      set copy [odb::dbInst_create $block $master "[$slice getName]/$name"]
      $copy setOrient $orient
      $copy setLocation [expr {$slice_x + $x}] [expr {$slice_y + $y}]
      $copy setPlacementStatus FIRM
    }
    incr slices
  }
  if {!$slices} {
    error "picture: no fsc_slice instance in $::env(FSC_DEF)"
  }
  puts "picture: [llength $macros] macros in each of $slices slices"
}

# the slices' abstracts cover their whole area on M1 to M5, and the routing over them hides
# the rest, so the wires and obstructions are left out. M4 stays, where the SRAMs have their
# supply rails and pins and the slices' abstracts have only obstructions
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT} || [$layer getName] eq "M4"} {
    continue
  }
  lappend options -display_option [list "Layers/[$layer getName]" false]
}
foreach control {
  Nets/Signal Nets/Power Nets/Ground Nets/Clock
  Misc/Instances/Names Misc/Instances/Blockages Blockages/Placement
  {Instances/Physical/Fill cell} Instances/Physical/Welltap
} {
  lappend options -display_option [list $control false]
}

# cells narrower than a few pixels are not drawn, so the picture is made large and scaled down after
save_image -width 5600 {*}$options $::env(FSC_IMAGE)
