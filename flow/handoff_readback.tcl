source [file join [file dirname [info script]] handoff_setup.tcl]
package require json

set check $::env(HANDOFF_CHECK)
set failures 0

proc verdict {name passed message} {
  puts "[expr {$passed ? "PASS" : "FAIL"}] $name: $message"
  if {!$passed} {
    incr ::failures
  }
}

# A few of the names in a list, for a message
proc examples {names} {
  if {[llength $names] == 0} {
    return ""
  }
  return " ([join [lrange $names 0 3] {, }][expr {[llength $names] > 4 ? ", ..." : ""}])"
}

proc finish {} {
  if {$::failures > 0} {
    exit 1
  }
  exit 0
}

# RTL PORTS
# One entry a bit, with its direction, from the top module as elaboration of the RTL sees it
proc rtl_ports {path} {
  set design [json::json2dict [read_file $path]]
  set ports [dict get $design modules $::design_top ports]
  set bits {}
  dict for {name port} $ports {
    set width [llength [dict get $port bits]]
    set offset [expr {[dict exists $port offset] ? [dict get $port offset] : 0}]
    set direction [dict get $port direction]
    if {$width == 1} {
      dict set bits $name $direction
    } else {
      for {set index 0} {$index < $width} {incr index} {
        dict set bits "$name\[[expr {$offset + $index}]\]" $direction
      }
    }
  }
  return $bits
}

proc compare_ports {name found} {
  set expected [rtl_ports $::env(HANDOFF_PORTS)]
  set missing {}
  set extra {}
  set turned {}
  dict for {bit direction} $expected {
    if {![dict exists $found $bit]} {
      lappend missing $bit
    } elseif {[dict get $found $bit] ne $direction} {
      lappend turned "$bit [dict get $found $bit]"
    }
  }
  dict for {bit direction} $found {
    if {![dict exists $expected $bit]} {
      lappend extra $bit
    }
  }
  set faults {}
  foreach {label list} [list missing $missing extra $extra "wrong direction" $turned] {
    if {[llength $list] > 0} {
      lappend faults "[llength $list] $label[examples $list]"
    }
  }
  verdict $name [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "[dict size $found] pins as the RTL's ports" : [join $faults {, }]}]
}

# Reads a file and fails on any warning while reading
proc read_quietly {name command} {
  utl::teeStringBegin
  set error [catch {uplevel 1 $command} message]
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*(WARNING|Warning).*$} $messages]
  if {$error} {
    verdict $name 0 "can't read: $message"
    finish
  }
  verdict $name [expr {[llength $warnings] == 0}] \
    [expr {[llength $warnings] == 0 ? "read without warnings" : "[llength $warnings] warnings, first: [lindex $warnings 0]"}]
}

# The die of the routed block, in microns
proc die_size {def} {
  set channel [open $def]
  set units 0
  while {[gets $channel line] >= 0} {
    regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
      close $channel
      return [list [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}]]
    }
  }
  close $channel
  verdict lef_size 0 "no die area in $def"
  finish
}

# ABSTRACT
proc check_lef {} {
  read_lef $::tech_lef
  read_quietly lef_read {read_lef $::env(HANDOFF_VIEW)}
  set master [[ord::get_db] findMaster $::design_top]
  if {$master eq "NULL"} {
    verdict lef_cell 0 "no macro $::design_top"
    finish
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set width [expr {double([$master getWidth]) / $units}]
  set height [expr {double([$master getHeight]) / $units}]
  lassign [die_size $::env(HANDOFF_DEF)] die_width die_height
  verdict lef_size [expr {abs($width - $die_width) < 1e-3 && abs($height - $die_height) < 1e-3 && [$master getType] eq "BLOCK"}] \
    [format "%s %.2f x %.2f um, die %.2f x %.2f um" [$master getType] $width $height $die_width $die_height]

  # Signal pins: each on a signal layer and at the edge of the block
  set found {}
  set supplies {}
  set inner {}
  set off_layer {}
  foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set layers {}
    set at_edge 0
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend layers [[$box getTechLayer] getName]
        if {[$box xMin] <= 0 || [$box yMin] <= 0 || [$box xMax] >= [$master getWidth] || [$box yMax] >= [$master getHeight]} {
          set at_edge 1
        }
      }
    }
    set layers [lsort -unique $layers]
    if {[$mterm getSigType] in {POWER GROUND}} {
      dict set supplies $name [list [$mterm getSigType] $layers]
      continue
    }
    dict set found $name [string tolower [$mterm getIoType]]
    if {!$at_edge} {
      lappend inner $name
    }
    set outside [lmap layer $layers {expr {$layer in $::abstract_obstruction_layers ? [continue] : $layer}}]
    if {[llength $layers] == 0 || [llength $outside] > 0} {
      lappend off_layer "$name [join $layers /]"
    }
  }
  compare_ports lef_pins $found
  verdict lef_pin_shapes [expr {[llength $inner] == 0 && [llength $off_layer] == 0}] \
    "[llength $inner] pins inside the edge[examples $inner], [llength $off_layer] off Metal1 to Metal5[examples $off_layer]"

  # Supply pins: the power and ground straps on TopMetal1
  set expected [list $::power_net POWER $::ground_net GROUND]
  set faults {}
  dict for {net type} $expected {
    if {![dict exists $supplies $net]} {
      lappend faults "no $net"
      continue
    }
    lassign [dict get $supplies $net] found_type layers
    if {$found_type ne $type || $layers ne [list $::abstract_supply_layer]} {
      lappend faults "$net $found_type on [join $layers /]"
    }
  }
  if {[dict size $supplies] != 2} {
    lappend faults "[dict size $supplies] supply pins"
  }
  verdict lef_supplies [expr {[llength $faults] == 0}] \
    [expr {[llength $faults] == 0 ? "$::power_net and $::ground_net on $::abstract_supply_layer" : [join $faults {, }]}]

  # Obstructions: the whole block on Metal1 to Metal5, and nothing else but loose supply shapes
  set closed {}
  set others {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer in $::abstract_obstruction_layers} {
      if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$master getWidth] && [$box yMax] >= [$master getHeight]} {
        lappend closed $layer
      }
    } elseif {$layer ne $::abstract_supply_layer} {
      lappend others $layer
    }
  }
  set open [lmap layer $::abstract_obstruction_layers {expr {$layer in $closed ? [continue] : $layer}}]
  set message "whole block closed on [join [lsort -unique $closed] { }]"
  if {[llength $open] > 0} {
    append message ", not on [join $open { }]"
  }
  if {[llength $others] > 0} {
    append message ", obstructions on [join [lsort -unique $others] { }]"
  }
  verdict lef_obstructions [expr {[llength $open] == 0 && [llength $others] == 0}] $message
}

# NETLIST AND PARASITICS
proc check_netlist {} {
  read_physical
  read_corner_libraries $::check_corner
  read_quietly netlist_read {read_verilog $::env(HANDOFF_VIEW)}
  link_design $::design_top
  set found {}
  foreach port [get_ports *] {
    dict set found [get_full_name $port] [get_property $port direction]
  }
  compare_ports netlist_ports $found
  foreach spef $::env(HANDOFF_SPEFS) {
    set corner [regsub "^${::design_top}_" [file rootname [file tail $spef]] ""]
    read_quietly spef_read_$corner {read_spef $spef}
    # Outputs that drive nothing, such as the read data of the FIFO macros' write ports, have no wire.
    utl::teeStringBegin
    report_parasitic_annotation -report_unannotated
    set report [utl::teeStringEnd]
    if {![regexp {Found (\d+) unannotated drivers} $report -> count]} {
      verdict spef_nets_$corner 0 "no annotation report"
      continue
    }
    set loaded {}
    set unloaded 0
    foreach line [split $report \n] {
      if {![regexp {^ (\S+)$} $line -> name]} {
        continue
      }
      set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
      if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        lappend loaded $name
      } else {
        incr unloaded
      }
    }
    verdict spef_nets_$corner [expr {[llength $loaded] == 0 && [llength $loaded] + $unloaded == $count}] \
      "[llength $loaded] loaded nets without parasitics[examples $loaded], $unloaded unloaded outputs without a wire"
  }
}

# TIMING VIEW
# The view is read alone. It is then timed in a design that holds nothing but the block, with its abstract
# and with the cells of its corner for the drivers that the block's functional constraints name.
proc check_liberty {} {
  set name $::env(HANDOFF_CORNER)
  set corner [view_corner $name]
  set library ${::design_top}_$name
  read_quietly liberty_read_$name {read_liberty $::env(HANDOFF_VIEW)}
  set cells [get_lib_cells $library/*]
  if {[llength $cells] != 1 || [get_name [lindex $cells 0]] ne $::design_top} {
    verdict liberty_cell_$name 0 "library $library holds [llength $cells] cells, not $::design_top alone"
    finish
  }
  set found {}
  foreach pin [get_lib_pins $library/$::design_top/*] {
    if {![$pin is_bus]} {
      dict set found [get_name $pin] [get_property $pin direction]
    }
  }
  compare_ports liberty_pins_$name $found

  # Operating point of the corner, from its name (1p08V_125C)
  regexp {_(\d+)p(\d+)V_(m?)(\d+)C$} $name -> volts decimals minus degrees
  set voltage [expr "$volts.$decimals"]
  set temperature [expr {($minus eq "m" ? -1 : 1) * $degrees}]
  set text [read_file $::env(HANDOFF_VIEW)]
  regexp {nom_voltage\s*:\s*([-0-9.]+)} $text -> view_voltage
  regexp {nom_temperature\s*:\s*([-0-9.]+)} $text -> view_temperature
  verdict liberty_corner_$name [expr {[info exists view_voltage] && [info exists view_temperature] \
    && abs($view_voltage - $voltage) < 1e-3 && abs($view_temperature - $temperature) < 1e-3}] \
    "view at [expr {[info exists view_voltage] ? $view_voltage : "?"}] V and [expr {[info exists view_temperature] ? $view_temperature : "?"}] C, corner at $voltage V and $temperature C"

  # A design of the block alone
  set ports [rtl_ports $::env(HANDOFF_PORTS)]
  set buses {}
  dict for {bit direction} $ports {
    if {[regexp {^(.*)\[(\d+)\]$} $bit -> bus index]} {
      dict lappend buses $bus $index
      dict set bus_direction $bus $direction
    } else {
      dict set scalars $bit $direction
    }
  }
  set declarations {}
  set connections {}
  dict for {port direction} $scalars {
    lappend declarations "  $direction $port;"
    lappend connections ".$port\($port\)"
  }
  dict for {bus indices} $buses {
    lappend declarations "  [dict get $bus_direction $bus] \[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] $bus;"
    lappend connections ".$bus\($bus\)"
  }
  set probe $::env(HANDOFF_PROBE)
  write_file $probe "module ${::design_top}_probe ([join [concat [dict keys $scalars] [dict keys $buses]] {, }]);\n[join $declarations \n]\n  $::design_top block ([join $connections {, }]);\nendmodule\n"
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::env(HANDOFF_LEF)
  read_liberty $::kit_dir/lib/sg13g2_stdcell_[dict get $corner cells].lib
  read_verilog $probe
  link_design ${::design_top}_probe
  read_quietly liberty_constraints_$name {read_sdc $::env(HANDOFF_SDC)}

  # An ideal clock would leave out the block's own tree, which the view carries as clock tree paths.
  set_propagated_clock [all_clocks]

  # Outputs after their clock, the block's tree included. Every clock rises at 0, so an arrival is the
  # time after the clock edge.
  foreach side {max min} {
    set times {}
    foreach path_end [find_timing_paths -path_delay $side -to [all_outputs] -group_path_count 1000 -endpoint_path_count 1] {
      lappend times [get_property [lindex [get_property $path_end points] end] arrival]
    }
    if {[llength $times] == 0} {
      verdict liberty_timing_$name 0 "no timed path to an output"
      finish
    }
    set output($side) [tcl::mathfunc::$side {*}$times]
  }
  verdict liberty_timing_$name [expr {$output(min) > 0 && $output(max) >= $output(min)}] \
    [format "outputs %.3f to %.3f ns after their clock" $output(min) $output(max)]
  write_file $::env(HANDOFF_FIGURES) [format "%s %.4f %.4f\n" $name $output(min) $output(max)]
}

# CORNERS IN ORDER
# A view that took another corner's delays shows as outputs that are no faster at the faster corner.
proc check_order {} {
  set figures {}
  foreach path $::env(HANDOFF_FIGURES) {
    lassign [read_file $path] name earliest latest
    dict set figures $name [list $earliest $latest]
  }
  set names [dict keys $::view_corners]
  if {[lsort [dict keys $figures]] ne [lsort $names]} {
    verdict corner_order 0 "figures of [dict keys $figures], not of $names"
    finish
  }
  lassign [lmap name $names {dict get $figures $name}] slow typical fast
  set ordered 1
  foreach index {0 1} {
    if {!([lindex $slow $index] > [lindex $typical $index] && [lindex $typical $index] > [lindex $fast $index])} {
      set ordered 0
    }
  }
  verdict corner_order $ordered [format "outputs %.3f to %.3f ns slow, %.3f to %.3f typical, %.3f to %.3f fast" \
    {*}$slow {*}$typical {*}$fast]
}

# CONSTRAINTS
# A hand-off SDC stands alone: it sources nothing and names no helper proc and no path of this machine.
proc sdc_faults {path} {
  set faults {}
  set number 0
  foreach line [split [read_file $path] \n] {
    incr number
    set code [string trim [regsub {(^|;)\s*#.*$} $line ""]]
    foreach {label pattern} {
      "a file sourced" {(^|[\s;\[])source\s}
      "a helper proc" {at_mean_arrival|mean_clock_arrival|clock_arrival::|(^|[\s;\[])proc\s}
      "a machine path" {(^|[\s\{\["'=])(~?/[^\s/\}\]]|\$(::)?env\()}
    } {
      if {[regexp $pattern $code]} {
        lappend faults "$label on line $number"
      }
    }
  }
  return $faults
}

proc timed {slack} {
  return [expr {[string is double -strict $slack] && abs($slack) < 1e6}]
}

# Worst setup and hold slack of the paths through each data port
proc port_slacks {} {
  set clock_ports {}
  foreach clock [all_clocks] {
    lappend clock_ports {*}[lmap port [get_property $clock sources] {get_full_name $port}]
  }
  set slacks {}
  foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    dict set slacks $name [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $slacks
}

# The netlist with this corner's SPEF and libraries, and one SDC: the hand-off file alone, or the
# project's constraints with the sign-off helper, which finds its reference on the propagated tree.
proc check_sdc {} {
  set label $::env(HANDOFF_MODE)_$::env(HANDOFF_CORNER)
  set kind $::env(HANDOFF_CONSTRAINTS)
  if {$kind eq "handoff"} {
    set faults [sdc_faults $::env(HANDOFF_VIEW)]
    verdict sdc_names_$label [expr {[llength $faults] == 0}] \
      [expr {[llength $faults] == 0 ? "[file tail $::env(HANDOFF_VIEW)] sources nothing and names no helper or path" : \
        "[llength $faults] faults: [join [lrange $faults 0 3] {, }]"}]
  }
  read_physical
  read_corner_libraries $::env(HANDOFF_CORNER)
  read_verilog $::env(HANDOFF_NETLIST)
  link_design $::design_top
  read_spef $::env(HANDOFF_SPEF)
  set ::clock_tree_built 1
  read_quietly sdc_read_${kind}_$label {read_sdc $::env(HANDOFF_VIEW)}
  set_propagated_clock [all_clocks]

  set slacks [port_slacks]
  set lines [list "sdc $::env(HANDOFF_MODE) $::env(HANDOFF_CORNER) $kind"]
  set timed 0
  dict for {port values} $slacks {
    lappend lines [join [list port $port {*}$values] " "]
    if {[timed [lindex $values 0]] || [timed [lindex $values 1]]} {
      incr timed
    }
  }
  write_file $::env(HANDOFF_SLACKS) "[join $lines \n]\n"
  verdict sdc_ports_${kind}_$label [expr {$timed > 0}] "[dict size $slacks] data ports, $timed with timed paths"
}

# The two readings of each mode and corner must give every data port the same slack, setup and hold.
# Both count from the register nearest the mean arrival, the hand-off with its arrival written as a
# number, so they part only where that number is rounded or where the two choose different registers
# of nearly equal arrival.
set slack_tolerance 0.005

proc slack_gap {a b} {
  if {![timed $a] || ![timed $b]} {
    return [expr {[timed $a] == [timed $b] ? 0.0 : "inf"}]
  }
  return [expr {abs($a - $b)}]
}

proc check_sdc_match {} {
  set readings {}
  foreach path $::env(HANDOFF_SLACKS) {
    set lines [split [string trim [read_file $path]] \n]
    lassign [lindex $lines 0] word mode corner kind
    set slacks {}
    foreach line [lrange $lines 1 end] {
      lassign $line word port setup hold
      dict set slacks $port [list $setup $hold]
    }
    dict set readings ${mode}_$corner $kind $slacks
  }
  set report {}
  dict for {label kinds} $readings {
    if {![dict exists $kinds handoff] || ![dict exists $kinds project]} {
      verdict sdc_match_$label 0 "only the [dict keys $kinds] reading"
      continue
    }
    set handoff [dict get $kinds handoff]
    set project [dict get $kinds project]
    set worst {setup {0.0 -} hold {0.0 -}}
    set missing {}
    dict for {port values} $project {
      if {![dict exists $handoff $port]} {
        lappend missing $port
        continue
      }
      foreach side {setup hold} mine [dict get $handoff $port] theirs $values {
        set gap [slack_gap $mine $theirs]
        lappend report [format "%-24s %-18s %-5s %10s %10s %8s" $label $port $side $mine $theirs \
          [expr {$gap eq "inf" ? "inf" : [format %.4f $gap]}]]
        if {$gap eq "inf" || $gap > [lindex [dict get $worst $side] 0]} {
          dict set worst $side [list $gap $port]
        }
      }
    }
    set within [expr {[llength $missing] == 0}]
    set parts {}
    foreach side {setup hold} {
      lassign [dict get $worst $side] gap port
      if {$gap eq "inf" || $gap > $::slack_tolerance} {
        set within 0
      }
      lappend parts [format "%s differs by at most %s ns (%s)" $side \
        [expr {$gap eq "inf" ? "inf" : [format %.4f $gap]}] $port]
    }
    if {[llength $missing] > 0} {
      lappend parts "[llength $missing] ports missing[examples $missing]"
    }
    verdict sdc_match_$label $within "[dict size $project] ports against the helper's reading, [join $parts {, }]"
  }
  if {[info exists ::env(HANDOFF_MATCH_REPORT)]} {
    write_file $::env(HANDOFF_MATCH_REPORT) [format "%-24s %-18s %-5s %10s %10s %8s\n%s\n" \
      "mode and corner" port check hand-off helper gap [join $report \n]]
  }
}

check_$check
finish
