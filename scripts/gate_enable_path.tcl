source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] path_figures.tcl]

proc reading_fail {message} {
  puts "FAILED: $message"
  exit 1
}

foreach name {GATE_DEF GATE_SDC GATE_SPEF GATE_CELL_LIBERTY GATE_INSTANCE GATE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    reading_fail "$name is not set"
  }
}

# DESIGN
# The slow corner alone. The standard cells' Liberty is given, because the kit and the flow's platform
# each carry a copy of their own.
read_liberty $::env(GATE_CELL_LIBERTY)
foreach master $macro_masters {
  foreach folder [list $kit_dir $sram_dir] {
    if {[file exists $folder/lib/${master}_slow_1p08V_125C.lib]} {
      read_liberty $folder/lib/${master}_slow_1p08V_125C.lib
      break
    }
  }
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  foreach folder [list $kit_dir $sram_dir] {
    if {[file exists $folder/lef/$master.lef]} {
      read_lef $folder/lef/$master.lef
      break
    }
  }
}
read_def $::env(GATE_DEF)
read_spef $::env(GATE_SPEF)

# CONSTRAINTS
# Read on the built tree, so that port budgets count from the mean register arrival as at sign-off
set ::clock_tree_built 1
read_sdc $::env(GATE_SDC)
set_propagated_clock [all_clocks]

# ENABLE PATH
set gate [get_cells -quiet $::env(GATE_INSTANCE)]
if {[llength $gate] != 1} {
  reading_fail "[llength $gate] cells match $::env(GATE_INSTANCE)"
}
set enable [get_pins -of_objects $gate -filter "name == GATE"]
report_checks -path_delay max -to $enable -format full_clock_expanded -fields {slew cap fanout} -digits 4 \
  > $::env(GATE_REPORT)
if {[catch {path_figures $::env(GATE_REPORT)} figures]} {
  reading_fail $figures
}
puts "LIBERTY $::env(GATE_CELL_LIBERTY)"
puts "SPEF $::env(GATE_SPEF)"
puts "ENABLE $figures"
