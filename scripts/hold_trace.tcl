set root [expr {[info exists ::env(FSC_ROOT)] ? $::env(FSC_ROOT) : "."}]

proc fsc_stop {message} {
  puts "hold_trace: FAIL $message"
  exit 1
}

proc fsc_env {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fsc_stop "$name is not set"
  }
  return $::env($name)
}

set trace_mode [fsc_env FSC_MODE]
set trace_corner [fsc_env FSC_CORNER]
set trace_tag ${trace_mode}_$trace_corner
set trace_out [fsc_env FSC_OUT]
set trace_margin [fsc_env FSC_HOLD_MARGIN]
set trace_run [expr {[info exists ::env(FSC_RUN)] ? $::env(FSC_RUN) : "fsc_top"}]
set trace_compare [expr {[info exists ::env(FSC_COMPARE)] ? $::env(FSC_COMPARE) : ""}]

# the flow mode is the layout's own SDC, under which the hold repair put the buffers in
set trace_sdc [dict create func func.sdc shift shift.sdc flow flow.sdc]
if {![dict exists $trace_sdc $trace_mode]} {
  fsc_stop "no mode $trace_mode (func, shift or flow)"
}
# a flow database instead of the routed netlist times a stage on its own estimates (FSC_WIRES placement or
# global_routing), as the repair of that stage saw it
set trace_database [expr {[info exists ::env(FSC_DB)] ? $::env(FSC_DB) : ""}]
set trace_inputs [expr {$trace_database eq "" ? {FSC_NETLIST FSC_SPEF} : {FSC_DB}}]
foreach name $trace_inputs {
  if {![file readable [fsc_env $name]]} {
    fsc_stop "$name: no file [fsc_env $name]"
  }
}
file mkdir $trace_out

foreach lib [fsc_env FSC_LIBS] {
  read_liberty $lib
}
if {$trace_database eq ""} {
  read_verilog $::env(FSC_NETLIST)
  if {![link_design fsc_top]} {
    fsc_stop "fsc_top does not link"
  }
  read_spef $::env(FSC_SPEF)
} else {
  read_db $trace_database
  source $root/flow/common/wire_rc.tcl
}
set ::clock_tree_built 1
source $root/constraints/top/[dict get $trace_sdc $trace_mode]
set_propagated_clock [all_clocks]
if {$trace_database eq ""} {
  read_spef $::env(FSC_SPEF)
} else {
  estimate_parasitics -[fsc_env FSC_WIRES]
}

proc fsc_hold_buffer {name} {
  regexp {^(eco_)?hold[0-9]+$} $name
}

proc fsc_output_pin {cell} {
  get_pins -of_objects $cell -filter "direction == output"
}

# chain start
proc fsc_chain_root {cell} {
  while {1} {
    set net [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} {
      set ports [get_ports -quiet -of_objects $net -filter "direction == input"]
      if {![llength $ports]} {
        fsc_stop "[get_full_name $cell]: its input has no driver"
      }
      return [get_full_name [lindex $ports 0]]
    }
    set upstream [get_cells -of_objects [lindex $drivers 0]]
    if {![fsc_hold_buffer [get_full_name $upstream]]} {
      return [get_full_name [lindex $drivers 0]]
    }
    set cell $upstream
  }
}

# chain sinks
proc fsc_chain_sinks {cell} {
  set sinks {}
  set todo [list $cell]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    set net [get_nets -of_objects [fsc_output_pin $current]]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set next [get_cells -of_objects $pin]
      if {[fsc_hold_buffer [get_full_name $next]]} {
        lappend todo $next
      } else {
        lappend sinks [get_full_name $pin]
      }
    }
    foreach port [get_ports -quiet -of_objects $net -filter "direction == output"] {
      lappend sinks [get_full_name $port]
    }
  }
  return $sinks
}

# groups and units: an instance number stays in the unit and drops out of the group
proc fsc_port_prefix {port} {
  regsub {\[.*$} $port {} base
  if {[string match scan_* $base] || ![regexp {^([a-z]+)_} $base -> word]} {
    return $base
  }
  return ${word}_*
}

proc fsc_classify {name} {
  if {[regexp {^(u_slice[0-9]+)/(.+)$} $name -> instance port]} {
    set unit "$instance [fsc_port_prefix $port]"
    regsub {[0-9]+ } $unit {* } group
    return [list slice $unit $group]
  }
  if {[regexp {^(.+)/([^/]+)$} $name -> instance pin]} {
    set module [expr {[string first . $instance] > 0 ? [lindex [split $instance .] 0] : "top"}]
    set unit "$module $pin"
    regsub {[0-9]+ } $unit {* } group
    return [list register $unit $group]
  }
  regsub {\[.*$} $name {} base
  set unit [expr {$base eq $name ? $base : "$base*"}]
  return [list port $unit $unit]
}

proc fsc_launch_unit {name} {
  lassign [fsc_classify $name] kind unit group
  if {$kind eq "register"} {
    set unit [lindex $unit 0]
    set group [lindex $group 0]
  }
  list $kind $unit $group
}

# report rows
proc fsc_rows {lines} {
  set rows {}
  foreach line $lines {
    if {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+([v^])\s+(\S+)\s+\((.*)\)\s*$} $line -> delay time edge pin cell]} {
      lappend rows [list $delay $time $edge $pin $cell]
    } elseif {[regexp {^\s*(-?[0-9]+\.[0-9]+)\s+(-?[0-9]+\.[0-9]+)\s+(?:[v^]\s+)?(\S.*?)\s*$} $line -> delay time words]} {
      lappend rows [list $delay $time "" "" $words]
    }
  }
  return $rows
}

proc fsc_row_named {rows words} {
  foreach row $rows {
    if {[lindex $row 3] eq "" && [lindex $row 4] eq $words} {
      return $row
    }
  }
  return ""
}

# hold arithmetic of one path report
proc fsc_parse {text} {
  global trace_margin
  if {[regexp -all {(?n)^Startpoint: } $text] != 1} {
    fsc_stop "a report holds [regexp -all {(?n)^Startpoint: } $text] paths, not one:\n$text"
  }
  if {![regexp {(?n)^Startpoint: (\S+)} $text -> start]
      || ![regexp {(?n)^Endpoint: (\S+)} $text -> end]
      || ![regexp {(?n)^\s*(-?[0-9.]+)\s+data arrival time} $text -> arrival]
      || ![regexp {(?n)^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    fsc_stop "no start, end, arrival or slack in:\n$text"
  }
  set lines [split $text "\n"]
  set split_at [lsearch -regexp $lines {data arrival time}]
  set launch_rows [fsc_rows [lrange $lines 0 $split_at]]
  set required_at [lsearch -regexp [lrange $lines $split_at end] {data required time}]
  if {$required_at < 0} {
    fsc_stop "no required time in:\n$text"
  }
  set capture_rows [fsc_rows [lrange $lines $split_at+1 $split_at+$required_at]]

  # launch clock
  set input_delay 0.0
  set launch_index -1
  set index 0
  foreach row $launch_rows {
    if {[lindex $row 3] eq "" && [lindex $row 4] eq "input external delay"} {
      set input_delay [lindex $row 0]
      set launch [expr {[lindex $row 1] - $input_delay}]
      set launch_index $index
      set clock_rows [lrange $launch_rows 0 $index-1]
      break
    }
    if {[string first $start/ [lindex $row 3]] == 0} {
      set launch [lindex $row 1]
      set launch_index $index
      set clock_rows [lrange $launch_rows 0 $index]
      break
    }
    incr index
  }
  if {$launch_index < 0} {
    fsc_stop "no launch clock for $start in:\n$text"
  }
  set data_rows [lrange $launch_rows $launch_index+1 end]
  if {![llength $data_rows]} {
    fsc_stop "no data path in:\n$text"
  }
  set launch_point [lindex $data_rows 0 3]
  if {[lindex $launch_rows 0 3] ne "" || [lindex $launch_rows 0 4] ne "clock clk (rise edge)" && [lindex $launch_rows 0 4] ne "clock hclk (rise edge)"} {
    fsc_stop "the launch does not begin with a clock edge in:\n$text"
  }

  # capture clock
  set special {{clock uncertainty} {clock reconvergence pessimism} {library hold time} {output external delay}}
  set capture ""
  set capture_clock_rows {}
  foreach row $capture_rows {
    if {[lindex $row 3] eq "" && [lindex $row 4] in $special} break
    set capture [lindex $row 1]
    lappend capture_clock_rows $row
  }
  set uncertainty [fsc_row_named $capture_rows {clock uncertainty}]
  set pessimism [fsc_row_named $capture_rows {clock reconvergence pessimism}]
  set library [fsc_row_named $capture_rows {library hold time}]
  set output [fsc_row_named $capture_rows {output external delay}]
  if {$capture eq "" || $uncertainty eq "" || $pessimism eq "" || ($library eq "") == ($output eq "")} {
    fsc_stop "no capture clock, uncertainty, pessimism, or one of hold time and output delay in:\n$text"
  }
  set uncertainty [lindex $uncertainty 0]
  set credit [expr {0.0 - [lindex $pessimism 0]}]
  set hold [expr {$library eq "" ? 0.0 : [lindex $library 0]}]
  set output_delay [expr {$output eq "" ? 0.0 : 0.0 - [lindex $output 0]}]

  # where the clock paths part
  set common ""
  set common_pessimism 0.0
  set capture_times {}
  foreach row $capture_clock_rows {
    if {[lindex $row 3] ne ""} {
      dict set capture_times [lindex $row 3] [lindex $row 1]
    }
  }
  foreach row $clock_rows {
    set pin [lindex $row 3]
    if {$pin ne "" && [dict exists $capture_times $pin]} {
      set common $pin
      set common_pessimism [expr {[dict get $capture_times $pin] - [lindex $row 1]}]
    }
  }

  # hold buffers on the path. the wire into each run's first buffer is kept, since its net would remain
  set chain 0.0
  set buffers {}
  set previous ""
  foreach row $data_rows {
    set pin [lindex $row 3]
    set instance [expr {[string first / $pin] > 0 ? [file dirname $pin] : ""}]
    if {![fsc_hold_buffer $instance]} {
      set previous ""
      continue
    }
    if {$instance ni $buffers} {
      if {![string match */A $pin]} {
        fsc_stop "no input pin row for $instance (report without -fields input_pin?) in:\n$text"
      }
      lappend buffers $instance
    }
    if {$previous ne ""} {
      set chain [expr {$chain + [lindex $row 0]}]
    }
    set previous $instance
  }

  set data [expr {$arrival - $launch - $input_delay}]
  set skew [expr {$capture - $launch - $credit}]
  set check [expr {$input_delay + $data - $skew - $uncertainty - $hold - $output_delay}]
  if {abs($check - $slack) > 0.01} {
    fsc_stop [format "slack %.3f is not the sum of its parts (%.3f) in:\n%s" $slack $check $text]
  }
  set slack_without [expr {$slack - $chain}]
  set needed 0
  if {[llength $buffers] && $slack_without < $trace_margin} {
    set needed [expr {int(ceil(($trace_margin - $slack_without) / ($chain / [llength $buffers])))}]
  }
  dict create start $start launch_point $launch_point end $end launch $launch capture $capture credit $credit \
    common $common common_pessimism $common_pessimism skew $skew uncertainty $uncertainty hold $hold \
    input_delay $input_delay output_delay $output_delay data $data chain $chain buffers [llength $buffers] \
    data_without [expr {$data - $chain}] slack $slack slack_without $slack_without needed $needed
}

proc fsc_report {args} {
  with_output_to_variable text {
    report_checks -path_delay min {*}$args -format full_clock_expanded -fields input_pin -digits 3 \
      -group_path_count 1 -endpoint_path_count 1
  }
  return $text
}

proc fsc_object {name} {
  set port [get_ports -quiet $name]
  if {[llength $port]} {
    return $port
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin]} {
    return $pin
  }
  get_cells $name
}

# hold buffers and their worst paths
set hold_cells {}
foreach cell [get_cells -quiet {hold* eco_hold*}] {
  if {[fsc_hold_buffer [get_full_name $cell]]} {
    lappend hold_cells $cell
  }
}
if {![llength $hold_cells]} {
  fsc_stop "no hold buffers in the design"
}

set paths {}
set path_ids {}
set reports {}
set buffer_rows {}
set untimed 0
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set output [fsc_output_pin $cell]
  set root_pin [fsc_chain_root $cell]
  set sinks [fsc_chain_sinks $cell]
  if {![llength $sinks]} {
    fsc_stop "$name feeds nothing"
  }
  set worst ""
  foreach end [find_timing_paths -through $output -path_delay min -group_path_count 1 -endpoint_path_count 1] {
    if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
      set worst $end
    }
  }
  if {$worst eq ""} {
    # no hold path through it in this mode: the group comes from the first endpoint that it feeds
    incr untimed
    set endpoint [lindex $sinks 0]
    if {[llength [get_pins -quiet $endpoint]]} {
      set reached [get_fanout -from [get_pins $endpoint] -endpoints_only]
      if {[llength $reached]} {
        set endpoint [get_full_name [lindex $reached 0]]
      }
    }
    lappend buffer_rows [concat [list $name [get_property $cell ref_name] $root_pin [llength $sinks] $endpoint] \
      [fsc_classify $endpoint] - - - - - -]
    continue
  }

  set signature [join [lmap point [get_property $worst points] {get_full_name [get_property $point pin]}]]
  if {![dict exists $path_ids $signature]} {
    set endpoint [get_property $worst endpoint]
    set text [fsc_report -through $output -to $endpoint]
    set path [fsc_parse $text]
    if {abs([dict get $path slack] - [get_property $worst slack]) > 0.01} {
      fsc_stop "the report through $name ([dict get $path slack]) is not the worst path ([get_property $worst slack])"
    }
    dict set path through [get_full_name $output]
    dict set path endpoint [get_full_name $endpoint]
    set id [dict size $path_ids]
    dict set path_ids $signature $id
    dict set paths $id $path
    dict set reports $id $text
  }
  set id [dict get $path_ids $signature]
  set path [dict get $paths $id]
  set endpoint [dict get $path endpoint]
  lassign [fsc_launch_unit [dict get $path launch_point]] launch_kind launch_unit launch_group
  if {[llength [get_ports -quiet [dict get $path start]]]} {
    lassign [fsc_classify [dict get $path start]] launch_kind launch_unit launch_group
  }
  lappend buffer_rows [concat [list $name [get_property $cell ref_name] $root_pin [llength $sinks] $endpoint] \
    [fsc_classify $endpoint] [list $launch_kind $launch_unit $launch_group $id \
    [format %.3f [dict get $path slack]] [format %.3f [dict get $path slack_without]]]]
}

# entry lead over the west region
proc fsc_clock_sinks {pin} {
  set sinks {}
  set todo [list $pin]
  while {[llength $todo]} {
    set todo [lassign $todo current]
    foreach load [get_pins -quiet -of_objects [get_nets -of_objects $current] -filter "direction == input"] {
      set cell [get_cells -of_objects $load]
      set master [get_property $cell ref_name]
      if {[get_property $load is_register_clock] && [string match SDF* $master]} {
        lappend sinks $load
      } elseif {[regexp {^(BUF|INV|ICG|HB)} $master]} {
        lappend todo {*}[fsc_output_pin $cell]
      }
    }
  }
  return $sinks
}

proc fsc_mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

set entry_gate u_pt_west.u_data_gate.u_icg
set entry_times {}
foreach pin [fsc_clock_sinks [get_pins $entry_gate/GCLK]] {
  dict set entry_times [get_full_name $pin] [get_property $pin arrival_max_rise]
}
set west_times {}
foreach pin [fsc_clock_sinks [get_pins clock_tap_0/Y]] {
  if {![dict exists $entry_times [get_full_name $pin]]} {
    lappend west_times [get_property $pin arrival_max_rise]
  }
}
if {![dict size $entry_times] || ![llength $west_times]} {
  fsc_stop "no registers behind $entry_gate or on clock_tap_0"
}
set entry_behind [dict values $entry_times]
set entry_lead [expr {[fsc_mean $west_times] - [fsc_mean $entry_behind]}]

# paths without derates
unset_timing_derate
dict for {id path} $paths {
  set text [fsc_report -from [fsc_object [dict get $path start]] -through [fsc_object [dict get $path launch_point]] \
    -through [get_pins [dict get $path through]] -to [fsc_object [dict get $path endpoint]]]
  set plain [fsc_parse $text]
  if {[dict get $plain launch_point] ne [dict get $path launch_point] || [dict get $plain end] ne [dict get $path end]} {
    fsc_stop "path $id without derates runs from [dict get $plain launch_point], not [dict get $path launch_point]"
  }
  if {[dict get $plain common] ne [dict get $path common]} {
    fsc_stop "path $id without derates parts its clock paths at [dict get $plain common], not [dict get $path common]"
  }
  # the pessimism left on the shared path (early against late, with and without derates) is kept apart, since
  # no reference credit comes back to an input delay's reference pin
  set uncredited [expr {[dict get $path common_pessimism] - [dict get $path credit]}]
  set plain_uncredited [expr {[dict get $plain common_pessimism] - [dict get $plain credit]}]
  set nominal [expr {[dict get $plain skew] - $plain_uncredited}]
  dict set paths $id nominal $nominal
  dict set paths $id uncredited $uncredited
  dict set paths $id unshared [expr {[dict get $path skew] - $nominal - $uncredited}]
}

# tables of this session
set buffer_fields {buffer cell root sinks endpoint end_kind end_unit end_group launch_kind launch_unit launch_group
  path slack slack_without}
set path_fields {path start launch_point end endpoint through launch capture credit common common_pessimism
  uncredited skew nominal unshared uncertainty hold input_delay output_delay data chain buffers data_without slack
  slack_without needed}

proc fsc_cell {value} {
  if {[string is double -strict $value] && ![string is integer -strict $value]} {
    return [format %.3f [expr {abs($value) < 0.0005 ? 0.0 : $value}]]
  }
  return $value
}

set channel [open $trace_out/buffers_$trace_tag.tsv w]
puts $channel [join $buffer_fields \t]
foreach row $buffer_rows {
  puts $channel [join $row \t]
}
close $channel

set channel [open $trace_out/paths_$trace_tag.tsv w]
puts $channel [join $path_fields \t]
dict for {id path} $paths {
  dict set path path $id
  puts $channel [join [lmap field $path_fields {fsc_cell [dict get $path $field]}] \t]
}
close $channel

set channel [open $trace_out/reports_$trace_tag.txt w]
dict for {id text} $reports {
  puts $channel "path $id"
  puts $channel $text
}
close $channel

set channel [open $trace_out/lead_$trace_tag.txt w]
puts $channel [format "%s: %d registers, mean late arrival %.1f ps; west region (tap 0): %d registers, %.1f ps; lead %.1f ps" \
  $entry_gate [llength $entry_behind] [fsc_mean $entry_behind] [llength $west_times] [fsc_mean $west_times] $entry_lead]
close $channel

puts [format "hold_trace: %s %s, %d hold buffers on %d paths, %d without a hold path in this mode, entry lead %.1f ps" \
  $trace_run $trace_tag [llength $hold_cells] [dict size $paths] $untimed $entry_lead]

if {$trace_compare eq ""} {
  exit 0
}

# comparison over modes and corners
proc fsc_read_table {file} {
  if {![file readable $file]} {
    fsc_stop "no table $file"
  }
  set channel [open $file]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel
  set fields [split [lindex $lines 0] \t]
  lmap line [lrange $lines 1 end] {
    set row {}
    foreach field $fields value [split $line \t] {
      dict set row $field $value
    }
    set row
  }
}

set tags [concat $trace_tag $trace_compare]
set signoff_tags [lsearch -all -inline -regexp $tags {^(func|shift)_}]
set tag_buffers {}
set tag_paths {}
foreach tag $tags {
  set rows {}
  foreach row [fsc_read_table $trace_out/buffers_$tag.tsv] {
    dict set rows [dict get $row buffer] $row
  }
  dict set tag_buffers $tag $rows
  set rows {}
  foreach row [fsc_read_table $trace_out/paths_$tag.tsv] {
    dict set rows [dict get $row path] $row
  }
  dict set tag_paths $tag $rows
  if {[dict size [dict get $tag_buffers $tag]] != [llength $hold_cells]} {
    fsc_stop "$tag has [dict size [dict get $tag_buffers $tag]] hold buffers, this session [llength $hold_cells]"
  }
}

# endpoint and launch of each buffer, from the first mode that times it
set endpoint_buffers {}
set endpoint_row {}
foreach cell $hold_cells {
  set name [get_full_name $cell]
  set home $trace_tag
  foreach tag $tags {
    if {[dict get $tag_buffers $tag $name path] ne "-"} {
      set home $tag
      break
    }
  }
  set row [dict get $tag_buffers $home $name]
  set key "[dict get $row endpoint] [dict get $row launch_unit]"
  dict lappend endpoint_buffers $key $name
  dict set endpoint_row $key $row
}

# needed buffers and cause by endpoint
proc fsc_cause {path end_pin} {
  lassign [fsc_classify [dict get $path endpoint]] end_kind
  if {[llength [get_ports -quiet [dict get $path start]]]} {
    return "input delay without reference credit"
  }
  if {$end_kind eq "slice"} {
    return "slice view hold"
  }
  if {$end_pin eq "SI"} {
    return "scan link"
  }
  if {[dict get $path nominal] >= [dict get $path unshared]} {
    return "tree skew"
  }
  return "unshared OCV"
}

# FF first, then least slack
proc fsc_worse {path than} {
  if {$than eq ""} {
    return 1
  }
  set rank [string match *_FF [dict get $path tag]]
  set other [string match *_FF [dict get $than tag]]
  if {$rank != $other} {
    return $rank
  }
  expr {[dict get $path slack_without] < [dict get $than slack_without]}
}

set endpoint_facts {}
dict for {key names} $endpoint_buffers {
  set worst ""
  set worst_needing ""
  set needed 0
  set modes {}
  set flow_needs 0
  foreach tag $tags {
    foreach name $names {
      set id [dict get $tag_buffers $tag $name path]
      if {$id eq "-"} continue
      set path [dict get $tag_paths $tag $id]
      dict set path tag $tag
      set short [expr {[dict get $path slack_without] < $trace_margin}]
      if {$tag ni $signoff_tags} {
        set flow_needs [expr {$flow_needs || $short}]
        continue
      }
      if {[fsc_worse $path $worst]} {
        set worst $path
      }
      if {!$short} continue
      lappend modes {*}[split $tag _]
      set needed [expr {max($needed, [dict get $path needed])}]
      if {[fsc_worse $path $worst_needing]} {
        set worst_needing $path
      }
    }
  }
  set needed [expr {min($needed, [llength $names])}]
  set end_pin [lindex [dict get $endpoint_row $key end_unit] end]
  if {$worst_needing ne ""} {
    set mode_names [lsort -unique [lsearch -all -inline -regexp $modes {^(func|shift)$}]]
    set corner_names [lsort -unique [lsearch -all -inline -regexp $modes {^(FF|SS|TT)$}]]
    set need "[join $mode_names +] at [join $corner_names +]"
    set cause [fsc_cause $worst_needing $end_pin]
    set worst $worst_needing
  } elseif {$flow_needs} {
    set need "layout constraints only"
    set cause "layout constraints only"
  } else {
    set need none
    set cause none
  }
  dict set endpoint_facts $key [dict create names $names needed $needed need $need cause $cause worst $worst \
    short [expr {$worst_needing ne ""}]]
}

# groups and units
proc fsc_key {row level} {
  if {[dict get $row launch_kind] eq "-"} {
    return [list [dict get $row end_$level] -]
  }
  list [dict get $row end_$level] [dict get $row launch_$level]
}

proc fsc_summarize {level} {
  global endpoint_facts endpoint_row
  set groups {}
  dict for {key facts} $endpoint_facts {
    set group_key [fsc_key [dict get $endpoint_row $key] $level]
    set count [llength [dict get $facts names]]
    dict update groups $group_key group {
      if {![info exists group]} {
        set group {}
      }
      dict incr group buffers $count
      dict incr group endpoints
      dict incr group needed [dict get $facts needed]
      dict set group largest [expr {[dict exists $group largest] ? max([dict get $group largest], $count) : $count}]
      dict incr group "cause [dict get $facts cause]" [dict get $facts needed]
      dict incr group "cause beyond the margin" [expr {$count - [dict get $facts needed]}]
      dict incr group "need [dict get $facts need]" $count
      # worst endpoint, needing ones first
      set worst [dict get $facts worst]
      if {$worst ne ""} {
        set short [dict get $facts short]
        if {![dict exists $group worst] || $short > [dict get $group short]
            || ($short == [dict get $group short] && [fsc_worse $worst [dict get $group worst]])} {
          dict set group worst $worst
          dict set group short $short
        }
      }
    }
  }
  return $groups
}

set arithmetic_fields {tag endpoint start launch capture credit uncredited skew nominal unshared uncertainty hold
  input_delay output_delay data data_without chain buffers slack slack_without needed}

proc fsc_write_groups {file groups} {
  global arithmetic_fields
  set channel [open $file w]
  puts $channel [join [concat {end_group launch_group buffers endpoints mean max needed beyond modes causes} \
    [lmap field $arithmetic_fields {string map {buffers path_buffers needed path_needed} $field}]] \t]
  foreach key [lsort -command {apply {{a b} {upvar groups g; expr {[dict get $g $b buffers] - [dict get $g $a buffers]}}}} \
      [dict keys $groups]] {
    set group [dict get $groups $key]
    set modes [join [lmap item [lsearch -all -inline -glob [dict keys $group] {need *}] {
      format "%s=%d" [string range $item 5 end] [dict get $group $item]}] ";"]
    set causes [join [lmap item [lsearch -all -inline -glob [dict keys $group] {cause *}] {
      if {![dict get $group $item]} continue
      format "%s=%d" [string range $item 6 end] [dict get $group $item]}] ";"]
    set row [list {*}$key [dict get $group buffers] [dict get $group endpoints] \
      [format %.2f [expr {[dict get $group buffers] / double([dict get $group endpoints])}]] [dict get $group largest] \
      [dict get $group needed] [expr {[dict get $group buffers] - [dict get $group needed]}] $modes $causes]
    if {[dict exists $group worst]} {
      lappend row {*}[lmap field $arithmetic_fields {fsc_cell [dict get $group worst $field]}]
    } else {
      lappend row {*}[lmap field $arithmetic_fields {string cat -}]
    }
    puts $channel [join $row \t]
  }
  close $channel
}

set groups [fsc_summarize group]
set units [fsc_summarize unit]
fsc_write_groups $trace_out/groups.tsv $groups
fsc_write_groups $trace_out/units.tsv $units

set causes {}
dict for {key facts} $endpoint_facts {
  set count [llength [dict get $facts names]]
  dict incr causes [dict get $facts cause] [dict get $facts needed]
  dict incr causes "beyond the margin" [expr {$count - [dict get $facts needed]}]
}
set channel [open $trace_out/causes.tsv w]
puts $channel "cause\tbuffers"
dict for {cause count} $causes {
  if {$count} {
    puts $channel "$cause\t$count"
  }
}
close $channel

set channel [open $trace_out/endpoints.tsv w]
puts $channel [join {endpoint launch end_group launch_group buffers needed need cause} \t]
dict for {key facts} $endpoint_facts {
  set row [dict get $endpoint_row $key]
  lassign [fsc_key $row group] end_group launch_group
  puts $channel [join [list [dict get $row endpoint] [dict get $row launch_unit] $end_group $launch_group \
    [llength [dict get $facts names]] [dict get $facts needed] [dict get $facts need] [dict get $facts cause]] \t]
}
close $channel

# summary
set channel [open $trace_out/summary.txt w]
puts $channel "$trace_run: hold buffers by interface path class and cause"
puts $channel "modes and corners: [join $tags {, }] (sign-off: [join $signoff_tags {, }]); hold margin $trace_margin ps"
set asked 0
dict for {cause count} $causes {
  if {$cause ni {"beyond the margin" "layout constraints only" none}} {
    incr asked $count
  }
}
puts $channel [format "%d hold buffers on %d endpoints; the arithmetic asks for %d" [llength $hold_cells] \
  [dict size $endpoint_facts] $asked]
set channel_lead [open $trace_out/lead_$trace_tag.txt]
puts $channel "entry lead at $trace_tag: [read -nonewline $channel_lead]"
close $channel_lead
puts $channel ""
puts $channel "by cause"
dict for {cause count} $causes {
  if {$count} {
    puts $channel [format "  %-40s %6d" $cause $count]
  }
}

proc fsc_table {channel title groups} {
  puts $channel ""
  puts $channel $title
  puts $channel [format "  %-30s %-26s %6s %5s %6s %4s %6s %8s %8s" endpoints launch buffers ends mean max needed slack0 tag]
  foreach key [lsort -command {apply {{a b} {upvar groups g; expr {[dict get $g $b buffers] - [dict get $g $a buffers]}}}} \
      [dict keys $groups]] {
    set group [dict get $groups $key]
    set slack0 [expr {[dict exists $group worst] ? [format %.1f [dict get $group worst slack_without]] : "-"}]
    set tag [expr {[dict exists $group worst] ? [dict get $group worst tag] : "-"}]
    puts $channel [format "  %-30s %-26s %6d %5d %6.2f %4d %6d %8s %8s" {*}$key [dict get $group buffers] \
      [dict get $group endpoints] [expr {[dict get $group buffers] / double([dict get $group endpoints])}] \
      [dict get $group largest] [dict get $group needed] $slack0 $tag]
  }
}
fsc_table $channel "by group (summed over instances)" $groups
fsc_table $channel "by unit" $units

puts $channel ""
puts $channel "worst endpoint of each group, in the mode and corner that needs its buffers most (ps)"
set worst_reports {}
foreach key [lsort -command {apply {{a b} {upvar groups g; expr {[dict get $g $b buffers] - [dict get $g $a buffers]}}}} \
    [dict keys $groups]] {
  set group [dict get $groups $key]
  if {![dict exists $group worst]} continue
  set worst [dict get $group worst]
  puts $channel ""
  set modes [join [lmap item [lsearch -all -inline -glob [dict keys $group] {need *}] {
    format "%s %d" [string range $item 5 end] [dict get $group $item]}] ", "]
  puts $channel "  [join $key { <- }]: [dict get $worst endpoint] from [dict get $worst start], [dict get $worst tag]"
  puts $channel "    buffers needed in: $modes"
  set value [dict map {field number} $worst {
    expr {[string is double -strict $number] ? [format %.1f [expr {abs($number) < 0.05 ? 0.0 : $number}]] : $number}}]
  puts $channel [format "    launch clock (early) %s, capture clock (late) %s, credit %s, skew %s" \
    [dict get $value launch] [dict get $value capture] [dict get $value credit] [dict get $value skew]]
  puts $channel [format "    skew = nominal %s + OCV on unshared clock paths %s + uncredited pessimism on the shared path %s" \
    [dict get $value nominal] [dict get $value unshared] [dict get $value uncredited]]
  puts $channel [format "    uncertainty %s, library hold %s, input delay %s, output delay %s" \
    [dict get $value uncertainty] [dict get $value hold] [dict get $value input_delay] [dict get $value output_delay]]
  puts $channel [format "    data path %s with %d hold buffers of %s, %s without; slack %s, %s without; %d buffers at %s ps" \
    [dict get $value data] [dict get $worst buffers] [dict get $value chain] [dict get $value data_without] \
    [dict get $value slack] [dict get $value slack_without] [dict get $worst needed] $::trace_margin]
  dict lappend worst_reports [dict get $worst tag] [list [join $key { <- }] [dict get $worst path]]
}
close $channel

set channel [open $trace_out/worst_reports.txt w]
dict for {tag items} $worst_reports {
  set texts {}
  set channel_reports [open $trace_out/reports_$tag.txt]
  set id ""
  foreach line [split [read $channel_reports] "\n"] {
    if {[regexp {^path ([0-9]+)$} $line -> id]} continue
    dict append texts $id "$line\n"
  }
  close $channel_reports
  foreach item $items {
    lassign $item title id
    puts $channel "== $title ($tag, path $id)"
    puts $channel [dict get $texts $id]
  }
}
close $channel
puts "hold_trace: $trace_out/summary.txt"
