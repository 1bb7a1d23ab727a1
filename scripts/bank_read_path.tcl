source [file join [file dirname [info script]] .. flow route_setup.tcl]
source [file join [file dirname [info script]] path_figures.tcl]

set database [expr {[info exists ::env(BANK_READ_DATABASE)] ? $::env(BANK_READ_DATABASE) : "final.odb"}]
set report $::env(BANK_READ_REPORT)

# ROUTED LAYOUT
# The finishing stage's view: both corners' libraries, the constraints read on the tree and the
# extracted wires of final.spef for every corner
open_stage $database
read_constraints_on_tree
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/final.spef
}

# BANK READ PINS AND CAPTURE REGISTERS
set banks {}
foreach master $bank_masters {
  lappend banks {*}[get_cells -quiet -hierarchical -filter "ref_name == $master" *]
}
set read_pins {}
foreach bank $banks {
  foreach pin [get_pins -of_objects $bank -filter "direction == output"] {
    if {[regexp {/[AB]_DOUT\[\d+\]$} [get_full_name $pin]]} {
      dict lappend bank_pins [get_full_name $bank] $pin
      lappend read_pins $pin
    }
  }
}
set capture_pins {}
foreach pin [all_registers -data_pins] {
  if {[regexp {^banks\[\d+\]\.bank\.capture_data\[\d+\]} [string map {\\ ""} [get_full_name $pin]]]} {
    lappend capture_pins $pin
  }
}
if {[llength $banks] == 0 || [llength $read_pins] == 0 || [llength $capture_pins] == 0} {
  stage_fail "[llength $banks] banks, [llength $read_pins] read data pins, [llength $capture_pins] capture pins"
}
puts "BANKS [llength $banks] macros, [llength $read_pins] read data pins, [llength $capture_pins] capture register pins"

# WORST PATH
report_checks -path_delay max -corner $setup_corner -through $read_pins -to $capture_pins \
  -format full_clock_expanded -fields {slew cap fanout} -digits 4 > $report

if {[catch {path_figures $report} figures]} {
  stage_fail $figures
}
puts "PATH $figures"

# WORST PATH OF EACH BANK
dict for {bank pins} $bank_pins {
  set ends [find_timing_paths -path_delay max -corner $setup_corner -through $pins -to $capture_pins]
  if {[llength $ends] == 0} {
    puts "BANK $bank no path"
    continue
  }
  set path_end [lindex $ends 0]
  puts [format "BANK %s %.4f %s" $bank [get_property $path_end slack] [get_full_name [get_property $path_end endpoint]]]
}
