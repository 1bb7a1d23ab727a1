lassign $argv lef slow_liberty slow_spef fast_corner folder
set top [file rootname [file tail $lef]]

proc read_text {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_text {path text} {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

# ABSTRACT WITHOUT A PIN AND AN OBSTRUCTION
set text [read_text $lef]
set pin {evt_in_data[5]}
set start [string first "  PIN $pin\n" $text]
set end [string first "  END $pin\n" $text]
if {$start < 0 || $end < 0} {
  puts "no pin $pin in $lef"
  exit 1
}
set text [string replace $text $start [expr {$end + [string length "  END $pin\n"] - 1}]]
if {![regsub {\n    LAYER Metal3 ;\n     RECT [^\n]*;} $text "" text]} {
  puts "no Metal3 obstruction in $lef"
  exit 1
}
write_text [file join $folder $top.lef] $text

# FAST VIEW WITH THE SLOW CORNER'S DELAYS
# Its name and operating point are the fast corner's, so that only the delays are wrong.
set text [read_text $slow_liberty]
regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $fast_corner -> volts decimals minus degrees
set voltage $volts.$decimals
set temperature [expr {$minus eq "m" ? -$degrees : $degrees}]
set slow_corner [regsub "^${top}_" [file rootname [file tail $slow_liberty]] ""]
set text [string map [list "${top}_$slow_corner" "${top}_$fast_corner"] $text]
regsub {nom_voltage : [-0-9.]+;} $text "nom_voltage : $voltage;" text
regsub {nom_temperature : [-0-9.]+;} $text "nom_temperature : $temperature;" text
regsub {voltage_map\("VDD", [-0-9.]+\);} $text "voltage_map(\"VDD\", $voltage);" text
write_text [file join $folder ${top}_$fast_corner.lib] $text

# PARASITICS WITHOUT A LOADED NET
# The first net with a driver and a load leaves the file.
set source [open $slow_spef]
set target [open [file join $folder [file tail $slow_spef]] w]
set dropped ""
set held {}
while {[gets $source line] >= 0} {
  if {$dropped eq "" && [string match {\*D_NET *} $line]} {
    set held [list $line]
    continue
  }
  if {[llength $held] > 0} {
    lappend held $line
    if {[string match {\*END*} $line]} {
      if {[llength [lsearch -all -regexp $held {^\*[IP] }]] >= 2} {
        set dropped [lindex [lindex $held 0] 1]
      } else {
        puts $target [join $held \n]
      }
      set held {}
    }
    continue
  }
  puts $target $line
}
close $source
close $target
if {$dropped eq ""} {
  puts "no loaded net in $slow_spef"
  exit 1
}
puts "broken views in $folder: $top.lef without $pin and its Metal3 obstruction, ${top}_$fast_corner.lib with the delays of $slow_corner, [file tail $slow_spef] without net $dropped"
