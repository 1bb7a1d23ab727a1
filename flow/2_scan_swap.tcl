source [file join [file dirname [info script]] setup.tcl]

open_stage 1_floorplan.odb

# SCAN SWAP
# Every flop takes its scan twin before the grid is built. The data input of the scan path stays
# open until the flops are placed and stitched by location.
set scan_enable [port_net scan_en]
set swapped 0
set kept {}
foreach inst [[block] getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flops $master_name]} {
    if {[regexp {^sg13g2_(df|dlh|dll)} $master_name]} {
      lappend kept "[$inst getName] ($master_name)"
    }
    continue
  }
  set scan_master [[ord::get_db] findMaster [dict get $scan_flops $master_name]]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create [block] $scan_master $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm $scan_enable_pin] connect $scan_enable
  incr swapped
}
if {[llength $kept] > 0} {
  stage_fail "[llength $kept] storage cells have no scan twin, first: [lindex $kept 0]"
}
puts "SCAN swapped $swapped flops"

# CONSTANTS
# Every constant pin gets its own tie before placement, which then puts each tie beside its load, and
# timing-driven placement has no constant net to buffer.
repair_constants

# POWER GRID
source [file join [file dirname [info script]] power_grid.tcl]

save_stage 2_scan_swap
stage_done scan_swap
