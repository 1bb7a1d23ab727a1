source [file join [file dirname [info script]] route_setup.tcl]

open_routing_stage 8_detail_route.odb
if {[info exists ::env(ECO_SETUP_MARGIN)]} {
  set eco_setup_margin $::env(ECO_SETUP_MARGIN)
}

proc extracted_timing {name} {
  extract_parasitics -ext_model_file $::kit_dir/rcx_patterns.rules
  write_spef $::build_dir/$name.spef
  foreach corner [dict keys $::corners] {
    read_spef -corner $corner $::build_dir/$name.spef
  }
}

# The memories' read data pins carry a capacitance limit that no cell meets, and are listed for sign-off.
proc limit_violations {name} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::build_dir/$name.limits.txt
  set limits [open $::build_dir/$name.limits.txt]
  set lines [split [read $limits] \n]
  close $limits
  return [llength [lsearch -all -inline -not -regexp [lsearch -all -inline -regexp $lines {VIOLATED}] {/[AB]_DOUT\[}]]
}

proc worst_slack {delay corners} {
  set worst inf
  foreach corner $corners {
    set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    foreach path $paths {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# BEFORE
save_stage 9_eco
extracted_timing 9_eco_before
report_macro_reads $build_dir/9_eco.reads_before.txt
set setup_before [worst_slack max $setup_corner]
set hold_before [worst_slack min [dict keys $corners]]
set limits_before [limit_violations 9_eco_before]
puts [format "ECO before: setup %.3f ns, hold %.3f ns, %d pins over a limit (margins %.2f and %.2f ns)" \
  $setup_before $hold_before $limits_before $eco_setup_margin $eco_hold_margin]

set widest [tcl::mathfunc::max $eco_hold_margin {*}[dict values $eco_hold_class_margins]]
if {$setup_before >= $eco_setup_margin && $hold_before >= $widest && $limits_before == 0} {
  puts "ECO nothing under the margins, the routed database stands"
  stage_done eco
  exit
}

# REPAIR
# Cells that are there now stay where they are; only new and resized cells are legalized.
proc take_snapshot {} {
  set ::masters {}
  foreach inst [[block] getInsts] {
    dict set ::masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set ::pins {}
  foreach net [[block] getNets] {
    dict set ::pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  }
}

# HOLD BY PATH CLASS
# A class whose margin lies above the repair's own gets delay cells in front of each endpoint still short of it,
# where the endpoint's setup slack allows the cell's delay at the slow corner.
proc hold_class {path} {
  set pin [get_property $path endpoint]
  set inst [get_property $pin instance]
  if {[get_full_name $inst] eq ""} {
    return output
  }
  if {[get_property $inst ref_name] in $::macro_masters} {
    return memory
  }
  if {[get_property $pin lib_pin_name] in [list $::scan_data_pin $::scan_enable_pin]} {
    return scan
  }
  if {[string first / [get_full_name [get_property $path startpoint]]] < 0} {
    return port
  }
  return register
}

# Endpoints short of their class margin at any of the corners, each with its class and largest shortfall
proc short_endpoints {corners} {
  set short_pins {}
  foreach corner $corners {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $::widest -group_path_count 10000 \
        -endpoint_path_count 1 -sort_by_slack] {
      set kind [hold_class $path]
      if {![dict exists $::eco_hold_class_margins $kind]} {
        continue
      }
      set short [expr {[dict get $::eco_hold_class_margins $kind] - [get_property $path slack]}]
      set name [get_full_name [get_property $path endpoint]]
      if {$short > 0 && (![dict exists $short_pins $name] || [lindex [dict get $short_pins $name] 1] < $short)} {
        dict set short_pins $name [list $kind $short]
      }
    }
  }
  return $short_pins
}

proc add_class_cells {label corners} {
  set class_delay {sg13g2_buf_2 0.04 sg13g2_dlygate4sd1_1 0.10 sg13g2_dlygate4sd3_1 0.25}
  set slow_delay {sg13g2_buf_2 0.11 sg13g2_dlygate4sd1_1 0.28 sg13g2_dlygate4sd3_1 0.70}
  set ::class_cells {}
  set ::class_left {}
  for {set round 1} {$round <= 3} {incr round} {
    set added 0
    set ::class_left {}
    set short_pins [short_endpoints $corners]
    dict for {name entry} $short_pins {
      lassign $entry kind short
      set pin [get_pins $name]
      set setup [find_timing_paths -path_delay max -corner $::setup_corner -to $pin -group_path_count 1]
      set room [expr {[llength $setup] ? [get_property [lindex $setup 0] slack] - $::eco_setup_margin : 1e9}]
      set cell ""
      foreach {master delay} $class_delay {
        if {[dict get $slow_delay $master] <= $room} {
          set cell $master
        }
        if {$delay >= $short && $cell ne ""} {
          break
        }
      }
      if {$cell eq ""} {
        dict lappend ::class_left $kind $name
        continue
      }
      set base hold_[string trim [regsub -all {[^A-Za-z0-9]+} $name _] _]
      # A spare flop is under dont_touch, which also refuses a cell in front of its scan input. The cell goes on
      # the net and leaves the flop as it is, so the flag is lifted for the insertion only.
      set load_inst [[block] findInst [get_full_name [get_property $pin instance]]]
      set held [expr {$load_inst ne "NULL" && [$load_inst isDoNotTouch]}]
      if {$held} {
        $load_inst setDoNotTouch 0
      }
      insert_buffer -load_pins $pin -buffer_cell $cell -buffer_name ${base}_$label$round -net_name ${base}_$label${round}_net
      if {$held} {
        $load_inst setDoNotTouch 1
      }
      dict incr ::class_cells $kind
      incr added
    }
    if {$added == 0} {
      break
    }
  }
}

proc report_class_left {} {
  dict for {kind pins} $::class_left {
    puts "ECO hold class $kind: [llength $pins] endpoints left short for want of setup slack, first [lindex $pins 0]"
  }
}

# Legalize the new and resized cells, take the wires off every net whose pins changed, moved or were resized,
# and route them again.
proc legalize_and_route {label} {
  set changed 0
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::masters $name] && [lindex [dict get $::masters $name] 0] eq [[$inst getMaster] getName]} {
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    } else {
      incr changed
    }
  }
  detailed_placement
  set touched {}
  foreach inst [[block] getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
      continue
    }
    set name [$inst getName]
    if {![dict exists $::masters $name] || [dict get $::masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          dict set touched [[$iterm getNet] getName] 1
        }
      }
    }
  }

  set rerouted 0
  foreach net [[block] getNets] {
    set name [$net getName]
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set now [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
    if {![dict exists $::pins $name] || [dict get $::pins $name] ne $now || [dict exists $touched $name]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  global_route -end_incremental
  puts "ECO $label: $changed cells new or resized, $rerouted nets routed again"

  detailed_route -bottom_routing_layer [lindex $::signal_layers 0] -top_routing_layer [lindex $::signal_layers end] \
    -output_drc $::build_dir/9_eco.drc.rpt -verbose 1
  utl::teeStringBegin
  check_antennas
  set antenna_report [utl::teeStringEnd]
  set antenna_nets 0
  regexp {Found (\d+) net violations} $antenna_report -> antenna_nets
  if {$antenna_nets > 0} {
    stage_fail "the ECO's routes leave $antenna_nets nets over the antenna ratio"
  }
  detailed_route -check_only -output_drc $::build_dir/9_eco.check.rpt
  set report [open $::build_dir/9_eco.check.rpt]
  set markers [regexp -all -line {^violation type} [read $report]]
  close $report
  if {$markers > 0} {
    stage_fail "the ECO's routes leave $markers router markers"
  }
  filler_placement $::fill_cells
  global_connect
  check_supplies
}

take_snapshot
remove_fillers
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
set count_before [llength [[block] getInsts]]
repair_timing -setup -setup_margin $eco_setup_margin
set count_setup [llength [[block] getInsts]]
repair_timing -hold -hold_margin $eco_hold_margin
set count_hold [llength [[block] getInsts]]
add_class_cells "" fast
puts [format "ECO hold cells: %d from the setup repair, %d from the hold repair at %.2f ns, by class %s" \
  [expr {$count_setup - $count_before}] [expr {$count_hold - $count_setup}] $eco_hold_margin \
  [expr {[dict size $class_cells] ? $class_cells : "none"}]]
report_class_left
legalize_and_route repair

# ROUTED HOLD
# The repair judges hold on estimated wires of the nets that it changed. Where their routed wires come out
# faster, for example a long net whose driver the slew repair upsized, an endpoint can fall short of its class
# margin again. Such endpoints get delay cells on the extracted wires of both corners, and only their nets are
# routed again.
extracted_timing 9_eco_routed
set routed_short [short_endpoints [dict keys $corners]]
if {[dict size $routed_short]} {
  puts "ECO routed hold: [dict size $routed_short] endpoints short of their class margin, first [lindex $routed_short 0]"
  take_snapshot
  remove_fillers
  global_route -start_incremental
  add_class_cells h [dict keys $corners]
  puts "ECO routed hold cells: by class [expr {[dict size $class_cells] ? $class_cells : "none"}]"
  report_class_left
  legalize_and_route "routed hold"
} else {
  puts "ECO routed hold: every endpoint within its class margin"
}

# AFTER
save_stage 9_eco
extracted_timing 9_eco_after
report_macro_reads $build_dir/9_eco.reads_after.txt
puts [format "ECO after: setup %.3f ns, hold %.3f ns, %d pins over a limit" [worst_slack max $setup_corner] \
  [worst_slack min [dict keys $corners]] [limit_violations 9_eco_after]]
stage_done eco
