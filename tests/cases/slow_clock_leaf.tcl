# Writes a copy of a layout after clock tree synthesis in which the leaf buffers of bank 5's flops
# are delay cells, so that the region arrives late. The clock report must then fail on skew.
source [file join [file dirname [info script]] .. .. flow settings.tcl]
source [file join [file dirname [info script]] .. .. scripts layout_procs.tcl]

set delay_master sg13g2_dlygate4sd3_1
set region_prefix {banks[5].}

read_kit_views
read_def $::env(CLOCK_BAD_SOURCE)

set block [ord::get_db_block]
set delay [[ord::get_db] findMaster $delay_master]
set swapped {}
foreach inst [$block getInsts] {
  if {[string first $region_prefix [string map {\\ ""} [$inst getName]]] != 0} {
    continue
  }
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [$clock getNet] eq "NULL"} {
    continue
  }
  foreach iterm [[$clock getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[$driver getMaster] getName]]} {
      if {[lsearch -exact $swapped [$driver getName]] < 0} {
        $driver swapMaster $delay
        lappend swapped [$driver getName]
      }
    }
  }
}
if {[llength $swapped] == 0} {
  puts "no clock buffer drives a flop of $region_prefix"
  exit 1
}
write_def $::env(CLOCK_BAD_DEF)
write_verilog $::env(CLOCK_BAD_NETLIST)
puts "[llength $swapped] leaf buffers of $region_prefix are now $delay_master"
