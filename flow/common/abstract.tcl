read_db $::env(FSC_VIEW_ODB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]

# abstract, written before the extraction, which changes the routed shapes in memory
write_abstract_lef -bloat_occupied_layers $::env(FSC_VIEW_LEF)

# the abstract blocks every layer in use over the whole die. above FSC_VIEW_OBS_TOP that would also cover
# the supply pins and the open tracks between the power straps, so a layer there keeps only what it holds:
# a layer with pins is described by the pins, and any other by its strap shapes
if {[info exists ::env(FSC_VIEW_OBS_TOP)] && $::env(FSC_VIEW_OBS_TOP) ne ""} {
  set top_level [[$tech findLayer $::env(FSC_VIEW_OBS_TOP)] getRoutingLevel]

  set pin_layers {}
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }

  set strap_boxes {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} continue
        set layer [$box getTechLayer]
        if {[$layer getRoutingLevel] <= $top_level || [dict exists $pin_layers [$layer getName]]} continue
        dict lappend strap_boxes [$layer getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }

  # signal wires up there would be left unblocked
  set decoder [odb::dbWireDecoder]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $decoder begin $wire
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} break
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
          $odb::dbWireDecoder_VWIRE]} {
        set layer [$decoder getLayer]
      } elseif {$opcode == $odb::dbWireDecoder_TECH_VIA} {
        set layer [[$decoder getTechVia] getTopLayer]
      } elseif {$opcode == $odb::dbWireDecoder_VIA} {
        set layer [[$decoder getVia] getTopLayer]
      } else {
        continue
      }
      if {[$layer getRoutingLevel] > $top_level} {
        utl::error FLW 962 "net [$net getName] is routed on [$layer getName], above $::env(FSC_VIEW_OBS_TOP)"
      }
    }
  }
  odb::delete_dbWireDecoder $decoder

  set file [open $::env(FSC_VIEW_LEF)]
  set lines [split [read $file] "\n"]
  close $file

  set kept {}
  set in_obs 0
  set dropping 0
  set dropped {}
  foreach line $lines {
    if {[regexp {^  OBS} $line]} {
      set in_obs 1
    } elseif {$in_obs && [regexp {^  END} $line]} {
      dict for {layer_name boxes} $strap_boxes {
        lappend kept "    LAYER $layer_name ;"
        foreach box [lsort -integer -index 1 [lsort -integer -index 0 [lsort -unique $boxes]]] {
          lappend kept "     RECT  [join [lmap value $box {expr {double($value) / $dbu}}]] ;"
        }
      }
      set in_obs 0
      set dropping 0
    } elseif {$in_obs && [regexp {^    LAYER (\S+) ;} $line -> layer_name]} {
      set layer [$tech findLayer $layer_name]
      set dropping [expr {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top_level}]
      if {$dropping} {
        lappend dropped $layer_name
      }
    }
    if {!$dropping} {
      lappend kept $line
    }
  }

  set file [open $::env(FSC_VIEW_LEF) w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  utl::info FLW 963 "abstract: whole-die blockage dropped on [join $dropped {, }], straps kept on\
    [join [dict keys $strap_boxes] {, }], pins on [join [lsort [dict keys $pin_layers]] {, }]"
}

# the platform has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(FSC_VIEW_SPEF)
utl::info FLW 964 "abstract: $::env(FSC_VIEW_LEF), parasitics: $::env(FSC_VIEW_SPEF)"
