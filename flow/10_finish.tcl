source [file join [file dirname [info script]] route_setup.tcl]

open_routing_stage 9_eco.odb

# PARASITICS
# The kit's extraction rules, on the routed wires. Timing reads the written file back for every
# corner, as sign-off does; the extractor's own annotation left hold half a nanosecond off.
extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner [dict keys $corners] {
  read_spef -corner $corner $build_dir/final.spef
}

# CHECKS
utl::teeStringBegin
check_placement -verbose
set placement_report [string trim [utl::teeStringEnd]]
if {$placement_report ne ""} {
  stage_fail "placement is not legal: [lindex [split $placement_report \n] 0]"
}
global_connect
check_supplies
check_constrained
report_design_area

# REPORTS
# The memories' read data pins carry a capacitance limit that no cell meets; these are listed for
# sign-off and left out of the count here.
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/final.limits.txt
set limits [open $build_dir/final.limits.txt]
set lines [split [read $limits] \n]
close $limits
set violations [lsearch -all -inline -regexp $lines {VIOLATED}]
set others [lsearch -all -inline -not -regexp $violations {/[AB]_DOUT\[}]
puts "LIMITS [llength $violations] pins over a slew, capacitance or fanout limit, [llength $others] beside the memories' read data"
timing_summary final $build_dir/final.timing.txt
report_clock_skew -setup
report_clock_skew -hold

# OUTPUTS
# The netlist leaves out the fill cells, which hold no logic.
save_stage final
write_def $build_dir/final.def
write_verilog -remove_cells [lmap cell $fill_cells {get_lib_cells */$cell}] $build_dir/final.v
save_stage 10_finish
stage_done finish
