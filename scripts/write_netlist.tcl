read_db $::env(FSC_ODB)
write_verilog $::env(FSC_NETLIST)

# copy for the equivalence check
set block [ord::get_db_block]

set dropped_ports 0
foreach port $::env(FSC_DROP_PORTS) {
  set found 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {$name eq $port || [string match "$port\\\[*\\\]" $name]} {
      odb::dbBTerm_destroy $bterm
      incr found
    }
  }
  if {!$found} {
    utl::error FLW 980 "no port $port to leave out"
  }
  incr dropped_ports $found
}

# taps and fillers have no function, but no library that the check reads defines them
set dropped_cells 0
foreach inst [$block getInsts] {
  if {![regexp {WELLTAP|SPACER|ENDCAP} [[$inst getMaster] getType]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      utl::error FLW 981 "[$inst getName] ([[$inst getMaster] getName]) is wired to signal [$net getName]"
    }
  }
  odb::dbInst_destroy $inst
  incr dropped_cells
}

write_verilog $::env(FSC_CHECK_NETLIST)
utl::info FLW 982 "check netlist: $dropped_ports port bits and $dropped_cells physical cells left out"
