set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL: $text"
}

proc require_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set, so its check cannot run"
    return ""
  }
  return $::env($name)
}

# constraints that named nothing, in any log that read them
set log_files [glob -nocomplain -directory [require_env FSC_LOGS] *.log]
if {![llength $log_files]} {
  fail "no flow logs found"
}
if {[info exists ::env(FSC_SYNTH_LOG)]} {
  lappend log_files $::env(FSC_SYNTH_LOG)
}
set unmatched {}
foreach file $log_files {
  if {![file readable $file]} {
    fail "log $file cannot be read"
    continue
  }
  set channel [open $file]
  foreach line [split [read $channel] \n] {
    if {[regexp {STA-\d+\].* not found\.} $line]
        || [regexp {STA-\d+\].* does nothing} $line]
        || [regexp {SDC-002\].*(nothing is named|names nothing)} $line]} {
      dict set unmatched [string trim $line] [file tail $file]
    }
  }
  close $channel
}
dict for {line file} $unmatched {
  fail "constraint matched nothing ($file): $line"
}

# slow corner of each flavour in the netlist, and each macro's own view
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    foreach lib [glob -nocomplain $nldm/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] {
      read_liberty $lib
    }
  }
}
read_db [require_env FSC_ODB]
set block [ord::get_db_block]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach master [lsort -unique [lmap inst $macros {[$inst getMaster] getName}]] {
  if {[file exists $nldm/$master.lib]} {
    read_liberty $nldm/$master.lib
  } else {
    fail "no Liberty view for macro $master"
  }
}
read_sdc [require_env FSC_SDC]

# every endpoint constrained
with_output_to_variable setup_report {set setup_clean [check_setup -verbose]}
if {!$setup_clean} {
  fail "check_setup:\n$setup_report"
}

# macros placed inside the core, on the grid, apart from each other
set tech [ord::get_db_tech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set core [$block getCoreArea]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is not inside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    fail "macro $name at ($x, $y) is off the manufacturing grid"
  }
}
for {set first 0} {$first < [llength $macros]} {incr first} {
  set one [[lindex $macros $first] getBBox]
  for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
    set other [[lindex $macros $second] getBBox]
    if {[$one xMin] < [$other xMax] && [$other xMin] < [$one xMax]
        && [$one yMin] < [$other yMax] && [$other yMin] < [$one yMax]} {
      fail "macros [[lindex $macros $first] getName] and [[lindex $macros $second] getName] overlap"
    }
  }
}

# supply pins: every one on a supply net, and those of fixed instances joined to the grid
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      incr open_pins
      if {$open_pins <= 10} {
        fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      }
    }
  }
}
if {$open_pins > 10} {
  fail "[expr {$open_pins - 10}] more supply pins are not on a supply net"
}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  if {![llength [$net getBTerms]]} {
    fail "supply net $name has no pin"
  }
  catch {with_output_to_variable grid_report {check_power_grid -net $name}}
  foreach {- inst_name pin} [regexp -all -inline {Unconnected instance (\S+)/(\S+)} $grid_report] {
    set inst [$block findInst [string map {\\ {}} $inst_name]]
    if {$inst ne "NULL" && [$inst getPlacementStatus] in {FIRM FIXED LOCKED COVER}} {
      fail "fixed instance $inst_name has $pin off the $name grid"
    }
  }
}

if {[llength $failures]} {
  puts "check_placed: [llength $failures] failures"
  exit 1
}
puts "check_placed: clean ([llength $macros] macros, [llength [$block getInsts]] instances)"
