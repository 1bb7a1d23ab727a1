source [file join [file dirname [info script]] handoff_setup.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set sdc $::env(HANDOFF_SDC)

# ROUTED BLOCK
# The hand-off netlist and this corner's SPEF, as the chip will time them
read_physical
read_corner_libraries $corner
read_verilog $::env(HANDOFF_NETLIST)
link_design $design_top
read_spef $::env(HANDOFF_SPEF)
set ::env(PNR_SDC) $::env(HANDOFF_SDC_SOURCE)
read_constraints
set_propagated_clock [all_clocks]

# CLOCK ARRIVAL
# The arrival of each clock's active edge, early and late, at the register whose late arrival lies
# nearest the mean of all its registers, with the mode's drivers and derates. The project's constraints
# count port budgets from that register too, and where a tree's arrivals fall into two clusters the mean
# itself lies away from every register. Memories and clock gates are no sinks of the tree, as for sign-off.
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set arrivals {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  set registers {}
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -edge_triggered -clock_pins] {
      if {[get_property [get_cells -of_objects $pin] ref_name] in $macro_masters} {
        continue
      }
      lappend registers [list [get_property $pin arrival_min_$edge] [get_property $pin arrival_max_$edge] \
        [get_full_name $pin]]
    }
  }
  if {[llength $registers] == 0} {
    stage_fail "$name reaches no register"
  }
  set centre [mean [lmap entry $registers {lindex $entry 1}]]
  set nearest [lindex [lsort -real -index 0 [lmap entry [lsort -index 2 $registers] \
    {list [expr {abs([lindex $entry 1] - $centre)}] {*}$entry}]] 0]
  lassign $nearest gap early late pin
  dict set arrivals $name [list [format %.4f $early] [format %.4f $late] [llength $registers] $pin]
}

# HAND-OFF TEXT
# Each command of the mode's files is run in a second interpreter that only records. A command that
# takes the clock arrival from the sign-off helper is written out with the numbers above, and every
# other one as it stands, with its comments. Files sourced beside the mode's file are written in.
set recorder [interp create]
set recorded {}
set uses_arrival 0
set objects {}
set periods {}

proc query_word {word} {
  if {[dict exists $::objects $word] || [regexp {^[-\w.:/]+$} $word]} {
    return $word
  }
  return "{[join $word { }]}"
}

proc object_query {command args} {
  set text "\[[join [list $command {*}[lmap word $args {query_word $word}]] { }]\]"
  dict set ::objects $text 1
  return $text
}

proc clock_name {word} {
  regexp {^\[get_clocks \{?([^ \}]+)\}?\]$} $word -> word
  return $word
}

proc property_query {object property} {
  set name [clock_name $object]
  if {$property ne "period" || ![dict exists $::periods $name]} {
    stage_fail "the constraints ask for the $property of $object, which the hand-off can't write"
  }
  return [dict get $::periods $name]
}

proc arrival_words {clock} {
  set name [clock_name $clock]
  if {![dict exists $::arrivals $name]} {
    stage_fail "no arrival of clock $name"
  }
  set ::uses_arrival 1
  return [list -clock $name -mean_arrival $name]
}

proc arrival_number {clock args} {
  set name [clock_name $clock]
  if {![dict exists $::arrivals $name]} {
    stage_fail "no arrival of clock $name"
  }
  set ::uses_arrival 1
  lassign [dict get $::arrivals $name] early late
  return [expr {($early + $late) / 2}]
}

proc sdc_word {word} {
  if {[dict exists $::objects $word] || [string is double -strict $word] || [regexp {^[-\w.:/]+$} $word]} {
    return $word
  }
  return [list $word]
}

# An input delay adds the arrival and an output delay subtracts it, late for -max and early for -min,
# as the timer counts a reference pin.
proc port_delay {command words} {
  set flags {}
  set sides {}
  set values {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -exact -- $word {
      -clock {
        set clock [clock_name [lindex $words [incr index]]]
      }
      -mean_arrival {
        set reference [lindex $words [incr index]]
      }
      -max - -min {
        lappend sides [string range $word 1 end]
      }
      -clock_fall - -reference_pin {
        stage_fail "$command $word against the clock arrival"
      }
      default {
        if {[string match -* $word] && ![string is double -strict $word]} {
          lappend flags $word
        } else {
          lappend values $word
        }
      }
    }
  }
  if {[llength $values] != 2} {
    stage_fail "$command with [llength $values] values: $words"
  }
  lassign $values delay ports
  if {[llength $sides] == 0} {
    set sides {max min}
  }
  set sign [expr {$command eq "set_input_delay" ? "+" : "-"}]
  foreach side $sides {
    set edge [expr {$side eq "max" ? "late" : "early"}]
    lappend ::recorded [join [list $command -clock $clock {*}$flags -$side \
      "\[expr {$delay $sign \$${reference}_$edge}\]" [sdc_word $ports]] { }]
  }
}

proc record {command args} {
  if {[lsearch -exact $args -mean_arrival] >= 0} {
    if {$command ni {set_input_delay set_output_delay}} {
      stage_fail "$command takes the clock arrival, which the hand-off can't write"
    }
    set ::uses_arrival 1
    port_delay $command $args
    return ""
  }
  if {$command eq "create_clock"} {
    set name [lindex $args end]
    regexp {^\[get_ports \{?([^ \}]+)\}?\]$} $name -> name
    if {[lsearch -exact $args -name] >= 0} {
      set name [lindex $args [expr {[lsearch -exact $args -name] + 1}]]
    }
    dict set ::periods $name [lindex $args [expr {[lsearch -exact $args -period] + 1}]]
  }
  lappend ::recorded [join [list $command {*}[lmap word $args {sdc_word $word}]] { }]
  return ""
}

foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs
                 all_clocks all_registers current_design} {
  interp alias $recorder $command {} object_query $command
}
interp alias $recorder get_property {} property_query
interp alias $recorder at_mean_arrival {} arrival_words
interp alias $recorder mean_clock_arrival {} arrival_number
interp alias $recorder unknown {} record

# The arrivals, where the constraints read the helper
proc arrival_block {} {
  set lines [list \
    "# Arrival of each clock at its register nearest the mean on the routed tree at $::corner, early and" \
    "# late in ns, with the drivers and derates above. Each port delay below adds it, because a timer" \
    "# adds no clock latency to a port delay, and a clock latency would move the registers too, whose" \
    "# tree the netlist and the Liberty view's arcs already hold."]
  dict for {name values} $::arrivals {
    lassign $values early late count pin
    lappend lines "set ${name}_early $early" "set ${name}_late $late   ;# $pin, of $count registers"
  }
  return $lines
}

proc nested_source {args} {
  stage_fail "a file sourced inside a command: $args"
}
interp alias $recorder source {} nested_source

proc sourced_file {path chunk} {
  $::recorder eval [list info script $path]
  if {[catch {$::recorder eval "list [string trim [regsub {^\s*source\s+} $chunk {}]]"} words] \
      || [llength $words] != 1} {
    stage_fail "$path: can't resolve [string trim $chunk]"
  }
  return [lindex $words 0]
}

proc write_in {path} {
  set lines {}
  set chunk ""
  foreach line [split [string trimright [read_file $path]] \n] {
    if {$chunk eq "" && [regexp {^\s*(#.*)?$} $line]} {
      lappend lines $line
      continue
    }
    append chunk $line
    if {![info complete "$chunk\n"]} {
      append chunk \n
      continue
    }

    # Sourced files
    if {[regexp {^\s*source\s} $chunk]} {
      set file [sourced_file $path $chunk]
      if {[file dirname [file normalize $file]] eq [file dirname [file normalize $path]]} {
        lappend lines {*}[write_in $file]
      } elseif {[file exists $file] && [regexp {proc\s+at_mean_arrival\s} [read_file $file]]} {
        lappend lines {*}[arrival_block]
      } else {
        stage_fail "$path sources $file, which the hand-off can't carry"
      }
      set chunk ""
      continue
    }

    # Commands
    set ::recorded {}
    set ::uses_arrival 0
    $::recorder eval [list info script $path]
    if {[catch {$::recorder eval $chunk} message]} {
      stage_fail "$path: $message, in: [lindex [split $chunk \n] 0]"
    }
    if {$::uses_arrival} {
      lappend lines {*}$::recorded
    } else {
      lappend lines $chunk
    }
    set chunk ""
  }
  if {$chunk ne ""} {
    stage_fail "$path ends inside a command"
  }
  return $lines
}

set lines [write_in $::env(HANDOFF_SDC_SOURCE)]
write_file $sdc "[join $lines \n]\n"

# The timing views are written without the drivers, which the timer would count into every arc.
set drivers [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
if {[info exists ::env(HANDOFF_VIEW_SDC)]} {
  write_file $::env(HANDOFF_VIEW_SDC) "[join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] \n]\n"
}

set figures [lmap {name values} $arrivals {format "%s %.4f/%.4f" $name {*}[lrange $values 0 1]}]
puts "SDC $mode $corner: [llength $lines] lines, [llength [all_clocks]] clocks, [llength $drivers] driver lines, arrival [join $figures {, }] ns"
stage_done sdc
