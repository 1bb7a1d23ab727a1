source [file join [file dirname [info script]] route_setup.tcl]

open_routing_stage 7_global_route.odb

# FILL
# Plain fill only: the kit's decap cells break a Metal1 spacing rule. Placed ahead of routing, the
# fill is routed around like any cell.
filler_placement $fill_cells
global_connect
check_supplies

# DETAILED ROUTE
set top_layer [lindex $signal_layers end]
detailed_route -bottom_routing_layer [lindex $signal_layers 0] -top_routing_layer $top_layer \
  -output_drc $build_dir/8_detail_route.drc.rpt -verbose 1
save_stage 8_detail_route

# CHECKS
utl::teeStringBegin
check_antennas
set antenna_report [utl::teeStringEnd]
regexp {Found (\d+) net violations} $antenna_report -> antenna_nets
puts "ANTENNA nets with violations: $antenna_nets"
detailed_route -check_only -output_drc $build_dir/8_detail_route.check.rpt
set report [open $build_dir/8_detail_route.check.rpt]
set markers [regexp -all -line {^violation type} [read $report]]
close $report
puts "DRC router markers: $markers"

stage_done detail_route
