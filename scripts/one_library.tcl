source [file join [file dirname [info script]] .. flow handoff_setup.tcl]

set corner $::env(LIBRARY_CORNER)
set levels $::env(LIBRARY_LEVELS)       ;# top, abstract, timing view and netlist of each level

# KIT AND BOTH LEVELS
read_physical
read_corner_libraries $corner
foreach {top abstract timing netlist} $levels {
  read_lef $abstract
  read_liberty $timing
}

# Every name must stand in one library of its kind only.
proc report_clashes {kind owners} {
  dict for {name places} $owners {
    if {[llength $places] > 1} {
      puts "CLASH $kind $name [join $places { }]"
    }
  }
}

# LEF MASTERS
set masters {}
foreach library [[ord::get_db] getLibs] {
  set count 0
  foreach master [$library getMasters] {
    dict lappend masters [$master getName] [$library getName]
    incr count
  }
  puts "LEF [$library getName] masters $count"
}
report_clashes lef_master $masters

# LIBERTY LIBRARIES AND CELLS
set libraries {}
set cells {}
foreach library [get_libs *] {
  set count 0
  foreach cell [$library find_liberty_cells_matching * 0 0] {
    dict lappend cells [$cell name] [$library name]
    incr count
  }
  dict lappend libraries [$library name] [$library name]
  puts "LIBERTY [$library name] cells $count"
}
report_clashes liberty_library $libraries
report_clashes liberty_cell $cells

# NETLIST MODULES
# The reader takes a second module of one name without a word, so the files are searched for them.
set modules {}
foreach {top abstract timing netlist} $levels {
  set names {}
  foreach {line name} [regexp -all -inline -line {^\s*module\s+([A-Za-z_][A-Za-z0-9_$]*)} [read_file $netlist]] {
    lappend names $name
    dict lappend modules $name [file tail $netlist]
  }
  puts "NETLIST [file tail $netlist] modules [join $names { }]"
}
report_clashes module $modules

# EACH TOP
foreach {top abstract timing netlist} $levels {
  set lef_count [expr {[dict exists $masters $top] ? [llength [dict get $masters $top]] : 0}]
  set liberty_count [expr {[dict exists $cells $top] ? [llength [dict get $cells $top]] : 0}]
  set module_count [expr {[dict exists $modules $top] ? [llength [dict get $modules $top]] : 0}]
  puts "TOP $top lef $lef_count liberty $liberty_count module $module_count"
}

# LINK
# One probe module holds an instance of each top, so both netlists are linked in one design.
set probe $build_dir/library_probe.v
set text "module library_probe ();\n"
foreach {top abstract timing netlist} $levels {
  append text "  $top u_$top ();\n"
}
append text "endmodule\n"
write_file $probe $text
read_verilog $probe
foreach {top abstract timing netlist} $levels {
  read_verilog $netlist
}
link_design -hier library_probe
set block [ord::get_db_block]
foreach module [$block getModules] {
  if {[$module getName] ne "library_probe"} {
    puts "LINKED [$module getName] instances [llength [$module getInsts]]"
  }
}
puts "DONE [llength [$block getInsts]] instances in library_probe"
