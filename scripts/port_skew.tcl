set root [expr {[info exists ::env(FSC_ROOT)] ? $::env(FSC_ROOT) : "."}]

proc fsc_stop {message} {
  puts "port_skew: FAIL $message"
  exit 1
}

proc fsc_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fsc_stop "$name is not set"
  }
  return $::env($name)
}

set level [fsc_env FSC_LEVEL]
set corner [fsc_env FSC_CORNER]
set design [expr {$level eq "top" ? "fsc_top" : "fsc_slice"}]
set key ${level}_port_skew

# the limit of the sign-off rule for ASAP7: 5% of the period or 30 ps of the mean, whichever is wider
set share 0.05
set floor 30.0

foreach name {FSC_NETLIST FSC_SPEF} {
  if {![file readable [fsc_env $name]]} {
    fsc_stop "$level: no routed layout yet ($name: [fsc_env $name])"
  }
}

foreach lib [fsc_env FSC_LIBS] {
  read_liberty $lib
}
read_verilog $::env(FSC_NETLIST)
if {![link_design $design]} {
  fsc_stop "$design does not link"
}
read_spef $::env(FSC_SPEF)
set ::clock_tree_built 1
source $root/constraints/$level/func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(FSC_SPEF)

# clock arrival midway between early and late, as the port budgets count it
proc fsc_clock_arrival {pin clock} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  expr {($early + $late) / 2}
}

# the tree's sinks: rising-edge registers, without macros and clock gates
set arrivals {}
set sink_clock {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set view [get_property [get_cells -of_objects $pin] liberty_cell]
  if {[get_property $view is_macro] || [get_property $view is_memory] || [get_property $view is_clock_gate]} continue
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} continue
  set clock [get_name $clocks]
  set arrival [fsc_clock_arrival $pin $clock]
  if {$arrival eq ""} continue
  dict set arrivals [get_full_name $pin] $arrival
  dict set sink_clock [get_full_name $pin] $clock
}
if {![dict size $arrivals]} {
  fsc_stop "$level $corner: no register has a propagated clock"
}

# registers on port paths: the timed ends of the inputs' fan-out and the starts of the outputs' fan-in.
# ports under case analysis reach only untimed pins, and drop out
set port_pins {}
set port_registers {}
foreach port [all_inputs -no_clocks] {
  foreach end [get_fanout -from $port -endpoints_only -flat] {
    set slack [get_property $end slack_max]
    if {$slack eq "" || abs($slack) > 1e6} continue
    set cell [get_cells -of_objects $end]
    foreach clock_pin [get_pins -quiet -of_objects $cell -filter "is_register_clock == 1"] {
      dict set port_pins [get_full_name $clock_pin] [get_full_name $port]
      dict lappend port_registers [get_full_name $port] [get_full_name $clock_pin]
    }
  }
}
foreach port [all_outputs] {
  foreach start [get_fanin -to $port -startpoints_only -flat] {
    if {[get_property $start is_port] || ![get_property $start is_register_clock]} continue
    dict set port_pins [get_full_name $start] [get_full_name $port]
    dict lappend port_registers [get_full_name $port] [get_full_name $start]
  }
}

set report [open [fsc_env FSC_REPORT] w]
proc fsc_say {channel text} {
  puts $text
  puts $channel $text
}

set missed 0
foreach clock [lsort -unique [dict values $sink_clock]] {
  set all {}
  dict for {pin clock_name} $sink_clock {
    if {$clock_name eq $clock} {
      lappend all [dict get $arrivals $pin]
    }
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max($share * $period, $floor)}]

  set worst 0.0
  set worst_pin ""
  set count 0
  set low ""
  set high ""
  dict for {pin port} $port_pins {
    if {![dict exists $sink_clock $pin] || [dict get $sink_clock $pin] ne $clock} continue
    set arrival [dict get $arrivals $pin]
    set off [expr {$arrival - $mean}]
    incr count
    set low [expr {$low eq "" ? $arrival : min($low, $arrival)}]
    set high [expr {$high eq "" ? $arrival : max($high, $arrival)}]
    if {abs($off) > abs($worst)} {
      set worst $off
      set worst_pin "$pin ($port)"
    }
  }
  fsc_say $report [format "%s %s %s: insertion mean %.1f, %.1f to %.1f over %d registers" $level $corner $clock \
    $mean [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] [llength $all]]
  if {!$count} {
    fsc_say $report [format "%s %s %s: no register on a port path" $level $corner $clock]
    continue
  }
  set verdict [expr {abs($worst) <= $limit ? "PASS" : "MISS"}]
  fsc_say $report [format "%s %s %s: port registers %.1f to %.1f over %d, worst %+.1f from the mean at %s, limit %.1f: %s" \
    $level $corner $clock $low $high $count $worst $worst_pin $limit $verdict]
  if {$verdict eq "MISS"} {
    incr missed
  }
}

# clock arrival at the registers of each interface of the top, which its neighbour's clock must match
if {$level eq "top" && [info exists ::env(FSC_INTERFACES)] && $::env(FSC_INTERFACES) ne ""} {
  set interfaces [list \
    depth     [concat $depth_inputs $depth_outputs] \
    ahb       [concat $ahb_inputs $ahb_outputs] \
    axi       [concat $axi_inputs $axi_outputs] \
    pass_west {pt_in_data* pt_in_valid pt_in_sb* pt_in_credit*} \
    pass_east {pt_out_data* pt_out_valid pt_out_sb* pt_out_credit*}]
  set table [open $::env(FSC_INTERFACES) w]
  puts $table "interface corner clock registers ports mean_ps min_ps max_ps"
  foreach {interface patterns} $interfaces {
    set pins {}
    set ports 0
    dict for {port registers} $port_registers {
      foreach pattern $patterns {
        if {[string match $pattern $port]} {
          set pins [concat $pins $registers]
          incr ports
          break
        }
      }
    }
    set pins [lsort -unique $pins]
    set clocks {}
    foreach pin $pins {
      if {[dict exists $sink_clock $pin]} {
        dict lappend clocks [dict get $sink_clock $pin] [dict get $arrivals $pin]
      }
    }
    if {![dict size $clocks]} {
      close $table
      fsc_stop "$interface: no register with a propagated clock on its ports"
    }
    dict for {clock values} $clocks {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      puts $table [format "%s %s %s %d %d %.1f %.1f %.1f" $interface $corner $clock [llength $values] $ports $mean $low $high]
      puts [format "%s %s %s %s: mean %.1f, %.1f to %.1f over %d registers of %d ports" $level $corner $interface $clock \
        $mean $low $high [llength $values] $ports]
    }
  }
  close $table
}

if {$missed} {
  set pending 0
  if {[info exists ::env(FSC_PENDING)] && [file readable $::env(FSC_PENDING)]} {
    set file [open $::env(FSC_PENDING)]
    foreach line [split [read $file] "\n"] {
      if {[lindex [string trim $line] 0] eq $key} {
        set pending 1
      }
    }
    close $file
  }
  if {$pending} {
    fsc_say $report "port_skew: $key missed at $corner, and is pending"
  } else {
    close $report
    fsc_stop "$key missed at $corner"
  }
}
close $report
exit 0
