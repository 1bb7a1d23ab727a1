source [file join [file dirname [info script]] route_setup.tcl]
source [file join [file dirname [info script]] .. scripts base_digest.tcl]

set start $::env(ECO_START)
set description $::env(ECO_DESCRIPTION)
set base_record $::env(ECO_BASE_RECORD)
set out_dir $::env(ECO_OUT)
set route_options [expr {[info exists ::env(ECO_ROUTE_OPTIONS)] ? $::env(ECO_ROUTE_OPTIONS) : ""}]
foreach path [list $start $description $base_record] {
  if {![file exists $path]} {
    stage_fail "no file $path"
  }
}
file mkdir $out_dir

# START
# The start must be the released base, cell for cell: its digest must equal the one that the release
# recorded, or the new metal would be drawn over another layout.
set build_dir [file dirname $start]
open_routing_stage [file tail $start]
set record [open $base_record]
set record_text [read $record]
close $record
if {![regexp -line {^digest ([0-9a-f]{64})$} $record_text -> released]} {
  stage_fail "no digest line in $base_record"
}
set start_digest [base_digest [block] $out_dir/start_instances.txt]
puts "ECO start [string map {\n ", "} [base_digest_lines $start_digest]]"
if {[dict get $start_digest digest] ne $released} {
  regexp -line {^instances (\d+)$} $record_text -> released_count
  stage_fail [format "the start is not the released base: digest %s against %s in %s (%s instances, %s released)" \
    [dict get $start_digest digest] $released $base_record [dict get $start_digest instances] \
    [expr {[info exists released_count] ? $released_count : "?"}]]
}
puts "ECO start equals the released base ($released)"

proc cell_places {} {
  set places {}
  foreach inst [[block] getInsts] {
    dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  return $places
}

proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  return [list [$wire length] [$wire count]]
}

proc wire_signatures {} {
  set signatures {}
  foreach net [[block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set signatures [$net getName] [wire_signature $net]
    }
  }
  return $signatures
}

set places_before [cell_places]
set wires_before [wire_signatures]

# DESCRIPTION COMMANDS
# The description runs in a safe interpreter that knows these four commands alone, so it can only
# change connections. Names may be given with or without the escapes of the database.
set touched_nets {}
set touched_cells {}
set changes 0

proc plain_name {name} {
  return [string map {\\ ""} $name]
}

proc find_instance {name} {
  set inst [[block] findInst $name]
  if {$inst ne "NULL"} {
    return $inst
  }
  if {![info exists ::plain_instances]} {
    foreach inst [[block] getInsts] {
      dict set ::plain_instances [plain_name [$inst getName]] $inst
    }
  }
  if {[dict exists $::plain_instances [plain_name $name]]} {
    return [dict get $::plain_instances [plain_name $name]]
  }
  error "no instance $name"
}

proc find_net {name} {
  set net [[block] findNet $name]
  if {$net eq "NULL"} {
    foreach candidate [[block] getNets] {
      if {[plain_name [$candidate getName]] eq [plain_name $name]} {
        set net $candidate
        break
      }
    }
  }
  if {$net eq "NULL"} {
    error "no net $name"
  }
  if {[$net getSigType] in {POWER GROUND}} {
    error "net $name is a supply: tie pins through a tie cell's net"
  }
  return $net
}

proc find_pin {inst_name pin} {
  set inst [find_instance $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[[$inst getMaster] getName] $inst_name has no pin $pin"
  }
  if {[$iterm getSigType] in {POWER GROUND}} {
    error "$inst_name/$pin is a supply pin"
  }
  return $iterm
}

proc touch {iterm net} {
  dict set ::touched_nets [$net getName] 1
  dict set ::touched_cells [[$iterm getInst] getName] 1
  incr ::changes
}

# Spares, revision ties and their nets carry dont_touch against repair, which also refuses an edit of
# their pins. The flags are lifted for the one edit and set again after it.
proc edit_pin {iterm net action} {
  set inst [$iterm getInst]
  set inst_flag [$inst isDoNotTouch]
  set net_flag [$net isDoNotTouch]
  $inst setDoNotTouch 0
  $net setDoNotTouch 0
  if {$action eq "connect"} {
    $iterm connect $net
  } else {
    $iterm disconnect
  }
  $inst setDoNotTouch $inst_flag
  $net setDoNotTouch $net_flag
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc eco_connect {inst_name pin net_name} {
  set iterm [find_pin $inst_name $pin]
  set net [find_net $net_name]
  if {[$iterm getNet] ne "NULL"} {
    error "$inst_name/$pin is on [[$iterm getNet] getName]: disconnect it first"
  }
  if {[$iterm isOutputSignal] && [net_driver $net] ne ""} {
    error "$net_name is driven by [net_driver $net] already"
  }
  edit_pin $iterm $net connect
  touch $iterm $net
  puts "ECO connect $inst_name/$pin to $net_name"
}

proc eco_disconnect {inst_name pin} {
  set iterm [find_pin $inst_name $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  touch $iterm $net
  edit_pin $iterm $net disconnect
  puts "ECO disconnect $inst_name/$pin from [$net getName]"
}

proc eco_create_net {name} {
  if {[[block] findNet $name] ne "NULL"} {
    error "net $name exists"
  }
  odb::dbNet_create [block] $name
  puts "ECO create net $name"
}

# Each revision bit has a tie of each value, both named with revision[K], each on a net of its own.
# The bit's load pins sit on one of the two nets and move to the other.
set revision_key {revision[%d]}
set tie_values {sg13g2_tiehi 1 sg13g2_tielo 0}

proc eco_revision {bit value} {
  if {![string is integer -strict $bit] || $value ni {0 1}} {
    error "revision wants a bit number and 0 or 1, not '$bit $value'"
  }
  set key [format $::revision_key $bit]
  set nets {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[dict exists $::tie_values $master] && [string first $key [plain_name [$inst getName]]] >= 0} {
      set tie_value [dict get $::tie_values $master]
      if {[dict exists $nets $tie_value]} {
        error "two ties of value $tie_value hold $key in their names"
      }
      set output [output_net $inst]
      if {$output eq "NULL"} {
        error "tie [$inst getName] of $key drives no net"
      }
      dict set nets $tie_value $output
    }
  }
  if {[dict size $nets] != 2} {
    error "revision bit $bit needs one tie of each value named with $key, found [dict size $nets]"
  }
  set loads {}
  foreach tie_value {0 1} {
    dict set loads $tie_value [lmap iterm [[dict get $nets $tie_value] getITerms] \
      {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  }
  set moving [dict get $loads [expr {1 - $value}]]
  if {[llength [dict get $loads $value]] > 0 && [llength $moving] > 0} {
    error "revision bit $bit has load pins on both ties"
  }
  if {[llength [dict get $loads $value]] > 0} {
    error "revision bit $bit reads $value already"
  }
  if {[llength $moving] == 0} {
    error "revision bit $bit has no load pins on either tie"
  }
  set from [dict get $nets [expr {1 - $value}]]
  set to [dict get $nets $value]
  foreach iterm $moving {
    touch $iterm $from
    edit_pin $iterm $from disconnect
    edit_pin $iterm $to connect
    touch $iterm $to
  }
  puts "ECO revision bit $bit to $value: [llength $moving] pins from [$from getName] to [$to getName]"
}

# EDITS
# The router follows the edits from here and routes the nets that they touch at the end.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
set interpreter [interp create -safe]
foreach command {connect disconnect create_net revision} {
  interp alias $interpreter $command {} eco_$command
}
# Command by command, so that a fault names its line
set text [open $description]
set lines [split [read $text] \n]
close $text
set command ""
set command_line 1
for {set index 0} {$index < [llength $lines]} {incr index} {
  append command [lindex $lines $index] \n
  if {![info complete $command]} {
    continue
  }
  if {[catch {$interpreter eval $command} message]} {
    stage_fail "$description line $command_line: $message"
  }
  set command ""
  set command_line [expr {$index + 2}]
}
if {[string trim $command] ne ""} {
  stage_fail "$description line $command_line: the command does not end"
}
interp delete $interpreter
if {$changes == 0} {
  stage_fail "$description changes no connection"
}

# Every input of a touched cell stays connected, and every touched net keeps one driver for its
# loads. A net left with no pin at all goes.
foreach name [dict keys $touched_cells] {
  foreach iterm [[[block] findInst $name] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      stage_fail "$name/[[$iterm getMTerm] getName] is left open"
    }
  }
}
foreach name [dict keys $touched_nets] {
  set net [[block] findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    incr drivers [$iterm isOutputSignal]
    incr loads [$iterm isInputSignal]
  }
  foreach bterm [$net getBTerms] {
    incr drivers [expr {[$bterm getIoType] eq "INPUT"}]
    incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
  }
  if {$drivers == 0 && $loads == 0} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    odb::dbNet_destroy $net
    dict unset touched_nets $name
    puts "ECO net $name has no pins left and goes"
  } elseif {$drivers != 1} {
    stage_fail "net $name has $drivers drivers and $loads loads"
  }
}

# ROUTE
foreach name [dict keys $touched_nets] {
  set net [[block] findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
set bottom_layer [lindex $signal_layers 0]
set top_layer [lindex $signal_layers end]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer {*}$route_options \
  -output_drc $out_dir/route.drc.rpt -verbose 1

proc changed_nets {before} {
  set changed {}
  dict for {name signature} [wire_signatures] {
    if {![dict exists $before $name] || [dict get $before $name] ne $signature} {
      lappend changed $name
    }
  }
  return $changed
}

proc antenna_nets {names} {
  set found {}
  foreach name $names {
    utl::teeStringBegin
    check_antennas -net $name
    set report [utl::teeStringEnd]
    if {[regexp {Found (\d+) net violations} $report -> count] && $count > 0} {
      lappend found $name
    }
  }
  return $found
}

# ANTENNAS
# No diode may be added. Nets over the ratio are routed again with their lowest layer raised one
# step at a time, so that the long runs climb and the gate sees less metal before the top joins it.
set routing_layer_names {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    lappend routing_layer_names [$layer getName]
  }
}
set first [lsearch $routing_layer_names $bottom_layer]
set last [lsearch $routing_layer_names $top_layer]
set offenders [antenna_nets [changed_nets $wires_before]]
foreach layer [lrange $routing_layer_names [expr {$first + 1}] [expr {$last - 1}]] {
  if {[llength $offenders] == 0} {
    break
  }
  puts "ECO antenna: [llength $offenders] nets over the ratio, routed again from $layer up: [join $offenders {, }]"
  set_routing_layers -signal $layer-$top_layer -clock [join $clock_layers -]
  global_route -start_incremental
  foreach name $offenders {
    set net [[block] findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    # Moving one pin off the net and back marks it for the router.
    set iterm [lindex [$net getITerms] 0]
    if {$iterm ne ""} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  global_route -end_incremental
  detailed_route -bottom_routing_layer $layer -top_routing_layer $top_layer {*}$route_options \
    -output_drc $out_dir/route.drc.rpt -verbose 1
  set offenders [antenna_nets $offenders]
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# CHECKS
set places_after [cell_places]
set figures [dict create cells_added 0 cells_removed 0 cells_moved 0 cells_resized 0]
dict for {name place} $places_after {
  if {![dict exists $places_before $name]} {
    dict incr figures cells_added
    puts "ECO added cell $name ([lindex $place 0])"
  } elseif {[lindex [dict get $places_before $name] 0] ne [lindex $place 0]} {
    dict incr figures cells_resized
    puts "ECO resized cell $name: [lindex [dict get $places_before $name] 0] to [lindex $place 0]"
  } elseif {[dict get $places_before $name] ne $place} {
    dict incr figures cells_moved
    lassign [dict get $places_before $name] master from from_orient
    puts [format "ECO moved cell %s: %.2f %.2f %s to %.2f %.2f %s um" $name [microns [lindex $from 0]] \
      [microns [lindex $from 1]] $from_orient [microns [lindex $place 1 0]] [microns [lindex $place 1 1]] [lindex $place 2]]
  }
}
dict for {name place} $places_before {
  if {![dict exists $places_after $name]} {
    dict incr figures cells_removed
    puts "ECO removed cell $name ([lindex $place 0])"
  }
}
set rerouted [changed_nets $wires_before]
dict set figures nets_rerouted [llength $rerouted]
dict for {figure value} $figures {
  puts "ECO $figure $value"
}

utl::teeStringBegin
check_antennas
set antenna_report [utl::teeStringEnd]
set antenna_count 0
regexp {Found (\d+) net violations} $antenna_report -> antenna_count
detailed_route -check_only -output_drc $out_dir/check.drc.rpt
set report [open $out_dir/check.drc.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "ECO antenna violations $antenna_count, router markers $markers"

set faults {}
foreach figure {cells_added cells_removed cells_moved cells_resized} {
  if {[dict get $figures $figure] > 0} {
    lappend faults "[dict get $figures $figure] $figure"
  }
}
if {$antenna_count > 0} {
  lappend faults "$antenna_count nets over the antenna ratio"
}
if {$markers > 0} {
  lappend faults "$markers router markers"
}
if {[llength $faults] > 0} {
  stage_fail "the metal-only change fails: [join $faults {, }]"
}

# OUTPUTS
write_db $out_dir/final.odb
write_def $out_dir/final.def
write_verilog -remove_cells [lmap cell $fill_cells {get_lib_cells */$cell}] $out_dir/final.v
stage_done eco_metal
