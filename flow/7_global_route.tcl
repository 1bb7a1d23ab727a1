source [file join [file dirname [info script]] route_setup.tcl]

open_routing_stage 6_cts.odb

# BACK GAPS
# Rows of macros that face away from each other stand 2 um apart. Beside the macros' obstructions
# that gap takes no wire, and where the column gaps of two rows are offset it drew a jog of wires
# that overflowed. Wires cross there on Metal5 only.
set macros [macro_instances $macro_masters]
set tech [[ord::get_db] getTech]
foreach lower $macros {
  lassign [box_microns [$lower getBBox]] lower_x0 lower_y0 lower_x1 lower_y1
  foreach upper $macros {
    lassign [box_microns [$upper getBBox]] upper_x0 upper_y0 upper_x1 upper_y1
    set gap [expr {$upper_y0 - $lower_y1}]
    set x0 [expr {max($lower_x0, $upper_x0)}]
    set x1 [expr {min($lower_x1, $upper_x1)}]
    if {$gap <= 0 || $gap > 5.0 || $x1 <= $x0} {
      continue
    }
    foreach layer [lrange $track_layers 0 end-1] {
      odb::dbObstruction_create [block] [$tech findLayer $layer] [database_units $x0] [database_units $lower_y1] \
        [database_units $x1] [database_units $upper_y0]
    }
    puts [format "BACK GAP %.2f to %.2f at y %.2f to %.2f closed below %s" $x0 $x1 $lower_y1 $upper_y0 \
      [lindex $track_layers end]]
  }
}

# GLOBAL ROUTE
# Signals stay on Metal2 to Metal5. The cut in capacity keeps room on the lower layers for the
# detailed router's pin access.
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $build_dir/7_congestion.rpt -verbose

# CLOCK BALANCE
# The routes on the upper layers make the long trunk and branch wires faster than the placement
# estimate had them, so the leaves are balanced once more on the global routes.
balance_clock_leaves -global_routing
detailed_placement
global_route -start_incremental
global_route -end_incremental

# TIMING REPAIR
# Setup reads worse on global routes than on the placement estimate; repair here with the routes
# in place, then hold with the margin that the SRAMs need.
estimate_parasitics -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -start_incremental
global_route -end_incremental

# ANTENNAS
# Diodes go in on the global routes, then the routes that they touch are redone.
repair_antennas $antenna_diode -ratio_margin $antenna_margin
repair_constants
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_report [string trim [utl::teeStringEnd]]
if {$placement_report ne ""} {
  stage_fail "placement is not legal: [lindex [split $placement_report \n] 0]"
}

# The incremental updates leave congestion that a whole route removes, so the routes that detailed
# routing follows come from one last full pass.
global_route -congestion_report_file $build_dir/7_congestion.rpt -verbose

# The new routes move slew and hold a little. The few cells that their repair adds are placed,
# and the whole route is made once more, since an incremental one left an edge over its tracks.
# They also move the clock wires that the first balance read (on revision 6 bank 3's macro clock leaf came
# out 0.24 ns early), so the leaves are balanced once more on them.
estimate_parasitics -global_routing
balance_clock_leaves -global_routing
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
utl::teeStringBegin
global_route -congestion_report_file $build_dir/7_congestion.rpt -verbose
set route_report [utl::teeStringEnd]
set overflow 0
regexp {(\d+) gcell edges have more wires than free tracks} $route_report -> overflow
set adjusted 0
regexp {(\d+) gcell edges exceed the adjusted capacity} $route_report -> adjusted
puts "ROUTE overflow on $overflow gcell edges, $adjusted over the adjusted capacity with free tracks"
global_connect
check_supplies

# REPORTS
estimate_parasitics -global_routing
report_clock_leaves
report_clock_regions "global routes"
check_constrained
report_design_area
timing_summary global_route $build_dir/7_global_route.timing.txt

# GLOBAL ROUTE VIEWS
# Layout, netlist and the global routes' parasitics, for judging power and gates before the detailed route, and the clock gating checks:
# the worst setup at slow and hold at fast into the enable pin of each kind of gate.
save_outputs 7_global_route
estimate_parasitics -global_routing -spef_file $build_dir/7_global_route.spef
set gating [open $build_dir/7_gating_checks.txt w]
foreach {kind pattern} {regional 1 fine 0} {
  set pins {}
  foreach inst [[block] getInsts] {
    if {[[$inst getMaster] getName] eq $clock_gate_master && [regexp $regional_gate_pattern \
        [string map {\\ ""} [$inst getName]]] == $pattern} {
      lappend pins [sta_pin [$inst findITerm GATE]]
    }
  }
  foreach {delay corner} {max slow min fast} {
    set worst [expr {[llength $pins] ? [find_timing_paths -path_delay $delay -corner $corner -to $pins \
      -group_path_count 1 -sort_by_slack] : {}}]
    set slack [expr {[llength $worst] ? [format %.3f [get_property [lindex $worst 0] slack]] : "none"}]
    set endpoint [expr {[llength $worst] ? [get_full_name [get_property [lindex $worst 0] endpoint]] : "-"}]
    set line "GATING $kind gates [llength $pins] [expr {$delay eq "max" ? "setup" : "hold"}] $corner slack $slack at $endpoint"
    puts $line
    puts $gating $line
  }
}
close $gating
stage_done global_route
