source [file join [file dirname [info script]] .. flow route_setup.tcl]

set database $::env(CLASS_DATABASE)
set report $::env(CLASS_REPORT)
set limit $::env(CLASS_SLACK_MAX)

# LAYOUT
# Before the tree the clocks are ideal and wires come from placement. Once the tree is built the constraints
# are read on it, as the routing stages read them.
open_stage $database
if {[scan $database %d stage] == 1 && $stage <= 5} {
  read_constraints
} else {
  read_constraints_on_tree
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
# A globally routed stage is read with the parasitics that the stage itself wrote from its routes, one file
# per corner, so that the table agrees with the stage's own timing summary.
if {$stage >= 7} {
  foreach corner [dict keys $corners] {
    set spef $build_dir/[file rootname $database]_$corner.spef
    if {![file exists $spef]} {
      stage_fail "no parasitics of the global routes for corner $corner ($spef)"
    }
    read_spef -corner $corner $spef
  }
} else {
  estimate_parasitics -placement
}

# PATH CLASSES
# Each endpoint counts once, in the class of its worst path. Clock gate enables and the event input are also
# searched from the ports alone, so that a port-started path behind a worse register path is seen.
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc clock_name {clock} {
  return [expr {$clock eq "" ? "" : [get_property $clock full_name]}]
}

proc is_gate_pin {name} {
  return [regexp {\.gate_cell/GATE$} $name]
}

proc gate_region {name} {
  regexp {^([^.]+)} $name -> unit
  regexp {\.([a-z_]+_gate)\.gate_cell/GATE$} $name -> gate
  if {[regexp {payload_gate} $gate]} {
    return "$unit payload"
  }
  return "$unit $gate"
}

set bank_instances {}
foreach master $bank_masters {
  foreach bank [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    lappend bank_instances [plain [get_full_name $bank]]
  }
}
if {[llength $bank_instances] == 0} {
  stage_fail "no bank macros"
}

proc path_class {path_end} {
  set start [plain [get_full_name [get_property $path_end startpoint]]]
  set end [plain [get_full_name [get_property $path_end endpoint]]]
  set launch [clock_name [get_property $path_end startpoint_clock]]
  set capture [clock_name [get_property $path_end endpoint_clock]]
  set from_port [expr {[string first / $start] < 0}]
  if {$launch ne $capture && $launch ne "" && $capture ne ""} {
    return crossing
  }
  if {[is_gate_pin $end]} {
    return [expr {$from_port ? "gate enable from a port" : "gate enable"}]
  }
  if {[string range $start 0 [string last / $start]-1] in $::bank_instances && [regexp {capture} $end]} {
    return "bank read into capture"
  }
  if {$from_port && [string match evt_in_* $start]} {
    return "event input"
  }
  if {[string match merge.* $start] && [string match merge.* $end]
      && ([regexp {^merge\.(pick|written)_} $start] || [regexp {^merge\.(pick|written)_} $end])} {
    return "merge loop"
  }
  return rest
}

set paths [find_timing_paths -path_delay max -corner $setup_corner -group_path_count 1000000 -endpoint_path_count 1 \
  -sort_by_slack -slack_max $limit]
set gate_pins [get_pins -hierarchical *gate_cell/GATE]
if {[llength $gate_pins] == 0} {
  stage_fail "no clock gate enable pins"
}
lappend paths {*}[find_timing_paths -path_delay max -corner $setup_corner -from [all_inputs] -to $gate_pins \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack -slack_max $limit]
lappend paths {*}[find_timing_paths -path_delay max -corner $setup_corner -from [get_ports evt_in_*] \
  -group_path_count 1000000 -endpoint_path_count 1 -sort_by_slack -slack_max $limit]

# Worst path, worst slack and failing endpoints of each class; gates also by region
array set worst {}
array set failing {}
array set counted {}
foreach path_end $paths {
  set class [path_class $path_end]
  set end [plain [get_full_name [get_property $path_end endpoint]]]
  set start [plain [get_full_name [get_property $path_end startpoint]]]
  set slack [get_property $path_end slack]
  set keys [list $class]
  if {[string match "gate enable*" $class]} {
    lappend keys "$class: [gate_region $end]"
  }
  foreach key $keys {
    if {[info exists counted($key,$end)]} {
      continue
    }
    set counted($key,$end) 1
    if {![info exists worst($key)] || $slack < [lindex $worst($key) 0]} {
      set worst($key) [list $slack $start $end]
    }
    if {$slack < 0} {
      incr failing($key)
    }
  }
}

# Every endpoint under the aim of +0.10 ns, by class
set aim 0.10
set channel [open [file rootname $report].paths.tsv w]
puts $channel "class\tslack\tstart\tend"
foreach path_end $paths {
  set slack [get_property $path_end slack]
  set key "[path_class $path_end],[get_full_name [get_property $path_end endpoint]]"
  if {$slack < $aim && ![info exists listed($key)]} {
    set listed($key) 1
    puts $channel [format "%s\t%.3f\t%s\t%s" [path_class $path_end] $slack \
      [plain [get_full_name [get_property $path_end startpoint]]] [plain [get_full_name [get_property $path_end endpoint]]]]
  }
}
close $channel

set channel [open $report w]
puts $channel "class\tworst slack\tfailing endpoints\tworst start\tworst end"
foreach key [lsort [array names worst]] {
  lassign $worst($key) slack start end
  set count [expr {[info exists failing($key)] ? $failing($key) : 0}]
  set line [format "%s\t%.3f\t%d\t%s\t%s" $key $slack $count $start $end]
  puts $channel $line
  puts "CLASS $line"
}
close $channel
puts "CLASSES [llength [array names worst]] rows from [llength $paths] paths with slack under $limit ns, in $report"
