source [file join [file dirname [info script]] setup.tcl]

open_stage 4_scan_stitch.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# REPAIR
# Tie cells get one copy per load, then slew, capacitance and fanout are mended; this also builds
# the buffer trees of scan_en and of the resets.
estimate_parasitics -placement
repair_tie_fanout sg13g2_tielo/L_LO
repair_tie_fanout sg13g2_tiehi/L_HI
repair_design -slew_margin $slew_margin -cap_margin $cap_margin

# DETAILED PLACEMENT
# The legalizer takes a density limit for a full blockage and would push every cell out of the
# channels, so the limits go once global placement has used them.
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
detailed_placement

# Buffers that repair put on a macro move up to a bank's height when legalized, which stretched the
# bank enables by 1.5 ns; repair therefore runs again on legal places.
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup
detailed_placement
optimize_mirroring
utl::teeStringBegin
check_placement -verbose
set placement_report [string trim [utl::teeStringEnd]]
if {$placement_report ne ""} {
  stage_fail "placement is not legal: [lindex [split $placement_report \n] 0]"
}

# SUPPLIES
global_connect
check_supplies

# TIMING
estimate_parasitics -placement
check_constrained
report_design_area

proc pin_centre {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm ne "NULL"} {
    set box [$iterm getBBox]
  } else {
    set box [[lindex [[[block] findBTerm [get_full_name $pin]] getBPins] 0] getBBox]
  }
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# Splits a path into the start (clock to output or input delay), the cell arcs and the net arcs,
# with the distance that the nets cover.
proc path_summary {path_end} {
  set logic 0.0
  set nets 0.0
  set length 0.0
  set cells 0
  set previous ""
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    set arrival [get_property $point arrival]
    set inst [expr {[string first / $name] >= 0 ? [string range $name 0 [string last / $name]-1] : ""}]
    lassign [pin_centre $pin] x y
    if {$previous eq ""} {
      set start $arrival
    } elseif {$inst ne "" && $inst eq $previous} {
      set logic [expr {$logic + $arrival - $previous_arrival}]
      incr cells
    } else {
      set nets [expr {$nets + $arrival - $previous_arrival}]
      set length [expr {$length + abs($x - $previous_x) + abs($y - $previous_y)}]
    }
    set previous $inst
    set previous_arrival $arrival
    set previous_x $x
    set previous_y $y
  }
  return [format "%8.3f  %-56s %-56s start %.3f, cells %.3f (%d), nets %.3f over %.0f um" \
    [get_property $path_end slack] [get_full_name [get_property $path_end startpoint]] \
    [get_full_name [get_property $path_end endpoint]] $start $logic $cells $nets $length]
}

proc group_slack {group delay corner} {
  set worst [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 1 \
    -sort_by_slack]
  if {[llength $worst] == 0} {
    return [list none 0.0 0]
  }
  set failing [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $failing {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list [format %.3f [get_property [lindex $worst 0] slack]] $total [llength $failing]]
}

# Clock groups hold the paths that each clock captures; the bounded crossings and resets form the
# group of path delays.
set summary [open $build_dir/5_detail_place.timing.txt w]
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} {
    continue
  }
  lassign [group_slack $group max $setup_corner] wns tns count
  set line [format "SETUP %s {%s} WNS %s TNS %.3f failing endpoints %d" $setup_corner $group $wns $tns $count]
  puts $line
  puts $summary $line
  foreach corner [dict keys $corners] {
    lassign [group_slack $group min $corner] wns tns count
    set line [format "HOLD %s {%s} WNS %s TNS %.3f failing endpoints %d" $corner $group $wns $tns $count]
    puts $line
    puts $summary $line
    foreach path_end [find_timing_paths -path_delay min -corner $corner -path_group [list $group] \
        -group_path_count $report_path_count -endpoint_path_count 1 -sort_by_slack -slack_max 0] {
      puts $summary [path_summary $path_end]
    }
  }
  puts $summary "worst setup paths of $group: slack, start, end, and where the time goes"
  foreach path_end [find_timing_paths -path_delay max -corner $setup_corner -path_group [list $group] \
      -group_path_count $report_path_count -endpoint_path_count 1 -sort_by_slack] {
    puts $summary [path_summary $path_end]
  }
}
foreach {clock limit} $wns_limit {
  lassign [group_slack $clock max $setup_corner] wns
  set verdict [expr {$wns ne "none" && $wns < $limit ? "missed" : "met"}]
  puts $summary "TARGET $clock setup WNS $wns against $limit: $verdict"
  puts "TARGET $clock setup WNS $wns against $limit: $verdict"
}
close $summary
report_checks -path_delay max -corner $setup_corner -group_path_count 1 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3

save_stage 5_detail_place
write_def $build_dir/5_detail_place.def
write_verilog $build_dir/5_detail_place.v
stage_done detail_place
