# sign-off wants a buffer between every switching port and its logic. timing-driven placement
# replaced the input buffer of a tight port by an inverter, and repair removed another, so each
# port gets its buffer back here and keeps it
# an input buffer put back here stands on a port's path into the slice, which up_taken leaves little time
set port_buffer BUFx2_ASAP7_75t_SL
set output_buffer $::env(FSC_OUTPUT_BUFFER)

set block [ord::get_db_block]
set master [[ord::get_db] findMaster $port_buffer]
set core [$block getCoreArea]

proc fsc_is_buffer {inst} {
  regexp {^BUF} [[$inst getMaster] getName]
}

set added 0
set held 0
set resized 0
foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
  set bterm [$block findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
  set net [$bterm getNet]
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set iterms [$net getITerms]
  if {![llength $iterms]} continue

  # an input with one buffer as its only load, or an output driven by a buffer, is served
  set served 0
  if {$input} {
    set served [expr {[llength $iterms] == 1 && [fsc_is_buffer [[lindex $iterms 0] getInst]]}]
  } else {
    foreach iterm $iterms {
      if {[$iterm isOutputSignal] && [fsc_is_buffer [$iterm getInst]]} {
        set served 1
      }
    }
  }

  if {!$served} {
    set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
    set inner [odb::dbNet_create $block "port_buffered_$added"]
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    if {$input} {
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
    } else {
      [$buffer findITerm A] connect $inner
      [$buffer findITerm Y] connect $net
    }
    set pin [$bterm getBBox]
    $buffer setLocation \
      [expr {max([$core xMin], min([$core xMax] - [$master getWidth], [$pin xMin]))}] \
      [expr {max([$core yMin], min([$core yMax] - [$master getHeight], [$pin yMin]))}]
    $buffer setPlacementStatus PLACED
    incr added
  }

  # an output buffer drives the wire to the neighbour, which BUFx2 took 117 ps to charge at SS
  $net setDoNotTouch 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[fsc_is_buffer $inst]} {
      if {!$input && [[$inst getMaster] getName] ne $output_buffer} {
        $inst swapMaster [[ord::get_db] findMaster $output_buffer]
        incr resized
      }
      $inst setDoNotTouch 1
      incr held
    }
  }
}
global_connect
utl::info FLW 945 "port buffers: $added added, $held held, $resized outputs resized to $output_buffer"
