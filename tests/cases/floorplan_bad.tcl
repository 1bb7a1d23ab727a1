source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_physical
read_def [expr {[info exists ::env(PNR_BAD_SOURCE)] ? $::env(PNR_BAD_SOURCE) : "$build_dir/5_detail_place.def"}]

# A bank of row B turned back to R0, so that its pins face the bank below
set bank [dict get [instance_index [macro_instances $bank_masters] 8] 2]
set location [$bank getLocation]
$bank setPlacementStatus PLACED
$bank setOrient R0
$bank setLocation {*}$location

# An event input on the south edge
set pin [lindex [[[block] findBTerm evt_in_valid] getBPins] 0]
set box [$pin getBBox]
place_pin -pin_name evt_in_valid -layer Metal2 -location [list [microns [$box xMin]] 0.5] -pin_size {0.26 1.0}

# The scan input may reach its first flop through buffers.
proc first_flop {index} {
  set nets [list [[[block] findBTerm "scan_in\[$index\]"] getNet]]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[$iterm getMTerm] getName] eq $::scan_data_pin} {
        return $iterm
      }
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  error "no flop behind scan_in\[$index\]"
}

# The first flops of chains 0 and 6 trade their scan inputs, so chain 0 runs into the clk_link chain
set core_input [first_flop 0]
set link_input [first_flop 6]
set core_net [$core_input getNet]
set link_net [$link_input getNet]
$core_input disconnect
$link_input disconnect
$core_input connect $link_net
$link_input connect $core_net

# A signal wire on TopMetal1, which belongs to the supplies, over the ring pins
set net [port_net ring_out_valid]
if {[$net getWire] eq "NULL"} {
  odb::dbWire_create $net
}
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer TopMetal1] ROUTED
$encoder addPoint [database_units 40.0] [database_units 500.0]
$encoder addPoint [database_units 60.0] [database_units 500.0]
$encoder end

# A die 10 um wider than the fixed outline
set die [[block] getDieArea]
[block] setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 10000}] [$die yMax]]

write_def $::env(PNR_BAD_DEF)
