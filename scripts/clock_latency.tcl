source [file join [file dirname [info script]] .. flow settings.tcl]

proc check_fail {message} {
  puts "FAIL clock_report: can't run: $message"
  exit 2
}

foreach name {CLOCK_DEF CLOCK_CORNER CLOCK_SDC CLOCK_DUMP} {
  if {![info exists ::env($name)]} {
    check_fail "$name is not set"
  }
}
set corner $::env(CLOCK_CORNER)
if {![file exists $::env(CLOCK_DEF)]} {
  check_fail "no layout $::env(CLOCK_DEF)"
}

# CORNERS
# Library suffixes of cells and memories
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corner_views $corner]} {
  check_fail "unknown corner $corner"
}
lassign [dict get $corner_views $corner] cell_suffix macro_suffix

proc view {master kind suffix} {
  foreach folder [list $::kit_dir $::sram_dir] {
    if {[file exists $folder/$kind/$master$suffix]} {
      return $folder/$kind/$master$suffix
    }
  }
  check_fail "no $kind view $master$suffix"
}

# DESIGN
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $macro_masters {
  read_liberty [view $master lib _$macro_suffix.lib]
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [view $master lef .lef]
}
if {[catch {read_def $::env(CLOCK_DEF)} message]} {
  check_fail "reading the layout: $message"
}
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

# The report traces the tree in this netlist, written from the same layout
if {[info exists ::env(CLOCK_NETLIST)] && $::env(CLOCK_NETLIST) ne ""} {
  write_verilog $::env(CLOCK_NETLIST)
}

# PARASITICS
# Extracted ones when given, else an estimate from placement, which the report marks.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clk_* [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  source $layer_rc
  estimate_parasitics -placement
  set parasitics [expr {$routed ? "placement estimate on a routed layout" : "placement estimate"}]
}

# LATENCY AT CLOCK PINS
# The latest arrival of the rising edge, with the constraints' derates, at every register clock pin
# (flops and memories) and at the clock pin of every clock gate.
set clock_gate_master sg13g2_slgcp_1
set pins [all_registers -clock_pins]
foreach inst [get_cells -hierarchical -filter "ref_name == $clock_gate_master" *] {
  lappend pins [get_pins -of_objects $inst -filter "name == CLK"]
}
if {[llength $pins] == 0} {
  check_fail "no register clock pins"
}

set dump [open $::env(CLOCK_DUMP) w]
puts $dump "corner $corner"
puts $dump "parasitics $parasitics"
foreach pin $pins {
  set latest [get_property $pin arrival_max_rise]
  if {$latest eq "" || abs($latest) > 1e6} {
    set latest none
  }
  puts $dump "pin [get_full_name $pin] $latest"
}

# GATE ENABLES
# The worst setup path into the enable of every clock gate, with its slack, arrival and required time
set gates 0
foreach inst [get_cells -hierarchical -filter "ref_name == $clock_gate_master" *] {
  set enable [get_pins -of_objects $inst -filter "name == GATE"]
  set path_ends [find_timing_paths -to $enable -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    puts $dump "enable [get_full_name $inst] none"
    continue
  }
  set path_end [lindex $path_ends 0]
  set start [get_full_name [get_property $path_end startpoint]]
  set slack [get_property $path_end slack]
  set arrival [get_property [lindex [get_property $path_end points] end] arrival]
  puts $dump [format "enable %s %.4f %s %.4f %.4f" [get_full_name $inst] $slack $start $arrival [expr {$arrival + $slack}]]
  incr gates
}
close $dump
puts "clock latency at $corner: [llength $pins] clock pins, $gates gate enables, $parasitics"
