source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_physical
read_def $::env(SPARE_BAD_SOURCE)

proc group_cells {id} {
  return [lsearch -all -inline -glob [lmap inst [[block] getInsts] {$inst getName}] $::spare_prefix${id}_*]
}

# Group 01 removed, so the cells around it lose their nearest group
foreach name [group_cells 01] {
  odb::dbInst_destroy [[block] findInst $name]
}

# The NAND gate of group 02 moved 300 um east and left unfixed
set moved [[block] findInst ${spare_prefix}02_nand2]
set location [$moved getLocation]
$moved setPlacementStatus PLACED
$moved setLocation [expr {[lindex $location 0] + 300000}] [lindex $location 1]

# The multiplexer of group 03 loses its select tie, and group 04 loses its diode
set mux [[block] findInst ${spare_prefix}03_mux2]
[$mux findITerm S] disconnect
odb::dbInst_destroy [[block] findInst ${spare_prefix}04_diode]

write_def $::env(SPARE_BAD_DEF)
