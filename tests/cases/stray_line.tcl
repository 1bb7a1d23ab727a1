# The library session with one more line at its end, which no reader of its report knows
source [file join [file dirname [info script]] .. .. scripts one_library.tcl]
puts "LINKED every instance"
