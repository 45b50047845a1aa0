set scan_enable_port [expr {[info exists ::env(FSC_SCAN_ENABLE)] ? $::env(FSC_SCAN_ENABLE) : "scan_en"}]

set db [ord::get_db]
set block [ord::get_db_block]

set enable_term [$block findBTerm $scan_enable_port]
if {$enable_term eq "NULL"} {
  utl::error FLW 920 "no port $scan_enable_port for the scan enable"
}
set enable_net [$enable_term getNet]

set swapped 0
set refused {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} continue
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
    # any other flop or latch has no scan twin here
    if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
      lappend refused "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    utl::error FLW 921 "no master SDFHx${drive}_ASAP7_75t_${flavour}"
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set status [$inst getPlacementStatus]

  # the scan flop takes over the old flop's name, so that registers still pair with the RTL
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $enable_net
  $scan_inst setOrient $orientation
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}

if {[llength $refused]} {
  utl::error FLW 922 "flops without a scan twin: [join [lrange $refused 0 9] {, }]"
}
utl::info FLW 923 "scan swap: $swapped flops"
