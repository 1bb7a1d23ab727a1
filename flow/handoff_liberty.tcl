source [file join [file dirname [info script]] handoff_setup.tcl]

# ONE CORNER
# The session loads this corner's libraries alone. With several corners loaded, the model of the fast
# corner gets the slow corner's clock to output, which would hide hold misses at the chip.
set name $::env(HANDOFF_CORNER)
read_corner_libraries $name
read_db $::env(HANDOFF_DATABASE)
read_spef $::env(HANDOFF_SPEF)

# The constraints leave out the drivers of the ports, which would count into every arc of the model.
set ::clock_tree_built 1
set ::env(PNR_SDC) $::env(HANDOFF_VIEW_SDC)
read_constraints
set_propagated_clock [all_clocks]

# MODEL
write_timing_model -library_name ${design_top}_$name -cell_name $design_top $::env(HANDOFF_LIBERTY)

puts "LIBERTY $name: [file size $::env(HANDOFF_LIBERTY)] bytes"
stage_done liberty
