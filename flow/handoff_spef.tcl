source [file join [file dirname [info script]] handoff_setup.tcl]

set corner [view_corner $::env(HANDOFF_CORNER)]
set spef $::env(HANDOFF_SPEF)

read_db $::env(HANDOFF_DATABASE)
use_kit_via_resistance

# EXTRACTION
extract_parasitics -ext_model_file $extraction_rules
write_spef $spef.typical

# CORNER
# The unit of capacitance in the header carries the corner's scale, so every value in the file takes it.
set scale [format %.2f [dict get $corner capacitance]]
set source [open $spef.typical]
set target [open $spef.new w]
set found 0
while {[gets $source line] >= 0} {
  if {[string match {\*C_UNIT *} $line]} {
    if {![regexp {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $line]} {
      stage_fail "unexpected capacitance unit: $line"
    }
    puts $target "*C_UNIT $scale PF"
    set found 1
    break
  }
  puts $target $line
}
if {!$found} {
  stage_fail "no capacitance unit in the extracted file"
}
fcopy $source $target
close $source
close $target
file delete $spef.typical
file rename -force $spef.new $spef

puts "SPEF $::env(HANDOFF_CORNER): [llength [[block] getNets]] nets, capacitance x$scale, [file size $spef] bytes"
stage_done spef
