source [file join [file dirname [info script]] .. .. flow route_setup.tcl]

set database $::env(BANK_PATHS_DATABASE)
set report $::env(BANK_PATHS_REPORT)

# LAYOUT
# As the class table reads a stage: ideal clocks and placement wires up to detailed placement, the constraints
# on the built tree after it, and the global router's wires once it has run
open_stage $database
scan $database %d stage
if {$stage <= 5} {
  read_constraints
} else {
  read_constraints_on_tree
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
if {$stage >= 7} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}

# PINS OF THE BANK SCHEDULE
proc plain {name} {
  return [string map {\\ ""} $name]
}

proc data_pins {pattern} {
  set pins {}
  foreach pin [all_registers -data_pins] {
    if {[regexp $pattern [plain [get_full_name $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}

proc gate_pins {gate} {
  return [get_pins -quiet -hierarchical "banks*.bank.$gate.gate_cell/GATE"]
}

set phase_flops [data_pins {^banks\[\d+\]\.bank\.(enable|load_[a-z]+)\$.*/D$}]
set control_flops [data_pins {^banks\[\d+\]\.bank\.(address\[\d+\]|memory_enable|read|write|data\[\d+\])\$.*/D$}]
set capture_flops [data_pins {^banks\[\d+\]\.bank\.capture_data\[\d+\]\$.*/D$}]
set prefetch_flops [data_pins {^banks\[\d+\]\.bank\.prefetch_data\[\d+\]\$.*/D$}]
set window_flops [data_pins {^window\..*/D$}]
proc unit_starts {unit} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if {[string match $unit.* [plain [get_full_name $pin]]]} {
      lappend pins $pin
    }
  }
  return $pins
}
set issue_starts [unit_starts event_input]
set bank_starts {}
foreach pin [all_registers -clock_pins] {
  if {[regexp {^banks\[\d+\]\.bank\.(capture|prefetch)_data} [plain [get_full_name $pin]]]} {
    lappend bank_starts $pin
  }
}
set read_pins {}
foreach master $bank_masters {
  foreach bank [get_cells -quiet -hierarchical -filter "ref_name == $master" *] {
    lappend read_pins {*}[get_pins -of_objects $bank -filter "direction == output"]
  }
}
if {[llength $phase_flops] == 0 || [llength $capture_flops] == 0 || [llength $read_pins] == 0
    || [llength [gate_pins phase_gate]] == 0} {
  stage_fail "[llength $phase_flops] phase flops, [llength $capture_flops] capture flops,\
    [llength $read_pins] read data pins, [llength [gate_pins phase_gate]] phase gates"
}

# WORST PATH, WORST SLACK AND FAILING ENDPOINTS OF EACH GROUP
close [open $report w]

proc group {name arguments} {
  set paths [find_timing_paths -path_delay max -corner $::setup_corner {*}$arguments \
    -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    puts "GROUP $name\tno path"
    return
  }
  set failing 0
  foreach path_end $paths {
    if {[get_property $path_end slack] < 0} {
      incr failing
    }
  }
  set worst [lindex $paths 0]
  set start [plain [get_full_name [get_property $worst startpoint]]]
  set end [plain [get_full_name [get_property $worst endpoint]]]
  puts [format "GROUP %s\t%.3f\t%d of %d\t%s\t%s" $name [get_property $worst slack] $failing [llength $paths] $start $end]
  set channel [open $::report a]
  puts $channel "GROUP $name"
  close $channel
  report_checks -path_delay max -corner $::setup_corner {*}$arguments -group_path_count 1 \
    -format full_clock_expanded -fields {fanout cap slew} -digits 3 >> $::report
}

group "bank read into capture" [list -through $read_pins -to $capture_flops]
group "phase gate enables" [list -to [gate_pins phase_gate]]
group "phase gate enables from the input unit" [list -from $issue_starts -to [gate_pins phase_gate]]
group "phase gate enables from the sequencer" [list -from [unit_starts sequencer] -to [gate_pins phase_gate]]
group "phase gate enables from the row buffer" [list -from [unit_starts rowbuf] -to [gate_pins phase_gate]]
group "phase gate enables from the merge unit" [list -from [unit_starts merge] -to [gate_pins phase_gate]]
group "phase flops" [list -to $phase_flops]
group "phase flops from the input unit" [list -from $issue_starts -to $phase_flops]
group "control and write data registers" [list -to $control_flops]
foreach gate {bank_gate control_gate data_gate capture_gate prefetch_gate} {
  if {[llength [gate_pins $gate]] > 0} {
    group "$gate enables" [list -to [gate_pins $gate]]
  }
}
if {[llength $prefetch_flops] > 0} {
  group "capture into prefetch" [list -to $prefetch_flops]
}
group "bank into window" [list -from $bank_starts -to $window_flops]
puts "GROUPS in $report"

# HOLD
# Endpoints under the flow's hold margin at each corner, to see whether the bank read's hold of 1 moves any
foreach corner [dict keys $corners] {
  set paths [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 \
    -sort_by_slack -slack_max 0.0]
  puts [format "HOLD %s\t%d endpoints under 0" $corner [llength $paths]]
  foreach path_end [lrange $paths 0 4] {
    puts [format "HOLD %s\t%.3f\t%s\t%s" $corner [get_property $path_end slack] \
      [plain [get_full_name [get_property $path_end startpoint]]] [plain [get_full_name [get_property $path_end endpoint]]]]
  }
}
