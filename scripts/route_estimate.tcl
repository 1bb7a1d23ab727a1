source [file join [file dirname [info script]] .. flow route_setup.tcl]

# A globally routed stage as the own checks read a layout: its DEF and netlist, and the router's wire estimate
# as SPEF, one file for each corner
set stage $::env(ESTIMATE_STAGE)
open_routing_stage $stage.odb
estimate_parasitics -global_routing -spef_file $build_dir/$stage.spef
write_def $build_dir/$stage.def
write_verilog $build_dir/$stage.v
foreach corner [dict keys $corners] {
  if {![file exists $build_dir/${stage}_$corner.spef]} {
    stage_fail "no estimate for corner $corner"
  }
}
puts "ESTIMATE $stage: DEF, netlist and SPEF of [llength [dict keys $corners]] corners"
