source [file join [file dirname [info script]] handoff_setup.tcl]

set mode $::env(HANDOFF_MODE)
set sdc $::env(HANDOFF_SDC)

# ONE FILE A MODE
# The parts that a mode's file sources beside itself are written in its place, so that the file stands
# alone wherever it is copied.
proc inline_sdc {path} {
  set lines {}
  foreach line [split [string trimright [read_file $path]] \n] {
    if {[regexp {^\s*source\s+\[file join \[file dirname \[info script\]\]\s+([^]\s]+)\]\s*$} $line -> name]} {
      lappend lines {*}[inline_sdc [file join [file dirname $path] $name]]
    } elseif {[string match {*info script*} $line]} {
      stage_fail "$path: a line that needs its own folder: $line"
    } else {
      lappend lines $line
    }
  }
  return $lines
}

set lines [inline_sdc $::env(HANDOFF_SDC_SOURCE)]
write_file $sdc "[join $lines \n]\n"

# The timing views are written without the drivers, which the timer would count into every arc.
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {[info exists ::env(HANDOFF_VIEW_SDC)]} {
  write_file $::env(HANDOFF_VIEW_SDC) "[join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]\n"
}

# READ BACK
# The file is read on the routed block with its tree, as sign-off reads it, and any warning fails.
read_corner_libraries $check_corner
read_db $::env(HANDOFF_DATABASE)
set ::clock_tree_built 1
set ::env(PNR_SDC) $sdc
read_constraints

puts "SDC $mode: [llength $lines] lines, [llength [all_clocks]] clocks, [llength $drivers] driver lines"
stage_done sdc
