lassign $argv sdc helper_folder pin_folder
set name [file tail $sdc]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  file mkdir [file dirname $path]
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

set text [read_text $sdc]
if {![regexp -line {^set clk_core_late \S+} $text line]} {
  puts "no arrival of clk_core in $sdc"
  exit 1
}

# ARRIVAL FROM THE SIGN-OFF HELPER AGAIN
# The file reads the installation's script and takes one arrival from its proc.
set helper [string map [list $line "source /opt/signoff/sdc.tcl\nset clk_core_late \[mean_clock_arrival clk_core\]"] $text]
write_text [file join $helper_folder $name] $helper

# BUDGETS FROM THE CLOCK PIN
# Every arrival is zero, so each budget counts from the clock edge at the block's pin.
set count [regsub -all -line {^(set \S+_(early|late)) \S+} $text {\1 0.0} pin]
write_text [file join $pin_folder $name] $pin

puts "broken constraints: $helper_folder/$name reads the sign-off helper, $pin_folder/$name sets $count arrivals to zero"
