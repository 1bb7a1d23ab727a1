source [file join [file dirname [info script]] .. flow route_setup.tcl]

open_routing_stage $::env(HOLD_DATABASE)
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(HOLD_SPEF)
}

set memories [open $::env(HOLD_MEMORIES) w]
foreach inst [macro_instances $macro_masters] {
  puts $memories [string map {\\ ""} [$inst getName]]
}
close $memories

# SLACK OF EACH PATH
set input [open $::env(HOLD_PATHS)]
set output [open $::env(HOLD_FLOW) w]
foreach line [split [string trim [read $input]] \n] {
  lassign [split $line \t] mode corner launch pin slack
  if {[string index $launch end] eq "/"} {
    set from [get_cells [string range $launch 0 end-1]]
  } else {
    set from [get_ports $launch]
  }
  set paths [find_timing_paths -path_delay min -corner $corner -from $from -to [get_pins $pin] -group_path_count 1]
  set found [expr {[llength $paths] ? [format %.4f [get_property [lindex $paths 0] slack]] : "none"}]
  puts $output [join [list $mode $corner $launch $pin $found] \t]
}
close $input
puts $output end
close $output
