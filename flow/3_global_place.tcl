source [file join [file dirname [info script]] setup.tcl]

open_stage 2_scan_swap.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# GLOBAL PLACEMENT
# The scan data pins are still open here, so the chains do not pull the flops together. The spare
# groups stand fixed before the placement that is kept, and their flops get clocks at the stitch.
set options [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$place_timing_driven} {
  lappend options -timing_driven
}
source [file join [file dirname [info script]] spares.tcl]
set capture_regions {}
if {[llength $capture_region_masters] > 0} {
  source [file join [file dirname [info script]] capture_regions.tcl]
}
global_placement {*}$options

# The strips hold the capture registers for this placement only; legalization and repair later go on without them.
foreach region $capture_regions {
  odb::dbRegion_destroy $region
}

# Revision ties beside their loads, fixed
source [file join [file dirname [info script]] revision.tcl]

estimate_parasitics -placement
check_constrained [list */$scan_data_pin $spare_prefix*]
report_design_area

save_stage 3_global_place
stage_done global_place
