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

if {$setup_before >= $eco_setup_margin && $hold_before >= $eco_hold_margin && $limits_before == 0} {
  puts "ECO nothing under the margins, the routed database stands"
  stage_done eco
  exit
}

# REPAIR
# Cells that are there now stay where they are; only new and resized cells are legalized.
set masters {}
foreach inst [[block] getInsts] {
  dict set masters [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set pins {}
foreach net [[block] getNets] {
  dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin [expr {max($hold_margin, $eco_hold_margin)}]

set changed 0
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [lindex [dict get $masters $name] 0] eq [[$inst getMaster] getName]} {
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
  if {![dict exists $masters $name] || [dict get $masters $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
      }
    }
  }
}

# Nets whose pins changed, moved or were resized lose their wires and are routed again.
set rerouted 0
foreach net [[block] getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set now [lsort [lmap iterm [$net getITerms] {$iterm getId}]]
  if {![dict exists $pins $name] || [dict get $pins $name] ne $now || [dict exists $touched $name]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
global_route -end_incremental
puts "ECO $changed cells new or resized, $rerouted nets routed again"

detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer [lindex $signal_layers end] \
  -output_drc $build_dir/9_eco.drc.rpt -verbose 1
utl::teeStringBegin
check_antennas
set antenna_report [utl::teeStringEnd]
set antenna_nets 0
regexp {Found (\d+) net violations} $antenna_report -> antenna_nets
if {$antenna_nets > 0} {
  stage_fail "the ECO's routes leave $antenna_nets nets over the antenna ratio"
}
detailed_route -check_only -output_drc $build_dir/9_eco.check.rpt
set report [open $build_dir/9_eco.check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
if {$markers > 0} {
  stage_fail "the ECO's routes leave $markers router markers"
}
filler_placement $fill_cells
global_connect
check_supplies

# AFTER
save_stage 9_eco
extracted_timing 9_eco_after
report_macro_reads $build_dir/9_eco.reads_after.txt
puts [format "ECO after: setup %.3f ns, hold %.3f ns, %d pins over a limit" [worst_slack max $setup_corner] \
  [worst_slack min [dict keys $corners]] [limit_violations 9_eco_after]]
stage_done eco
