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
# Library suffixes of cells and memories, and the scale of the typical extraction's capacitance. The
# scales are the hand-off views', which take the maximum and minimum wires of sign-off's corners.
set corner_views {
  slow {slow_1p08V_125C slow_1p08V_125C 1.12}
  typ {typ_1p20V_25C typ_1p20V_25C 1.00}
  fast {fast_1p32V_m40C fast_1p32V_m55C 0.88}
}
if {![dict exists $corner_views $corner]} {
  check_fail "unknown corner $corner"
}
lassign [dict get $corner_views $corner] cell_suffix macro_suffix capacitance_scale

proc view {master kind suffix} {
  foreach folder [list $::kit_dir $::sram_dir] {
    if {[file exists $folder/$kind/$master$suffix]} {
      return $folder/$kind/$master$suffix
    }
  }
  check_fail "no $kind view $master$suffix"
}

# DESIGN
# The cells' Liberty is the flow platform's copy, which placement, the tree builder, repair and sign-off
# read. The kit's newer copy gives larger pin capacitance and read enable paths about 0.2 ns slow.
read_liberty $kit_dir/lib/sg13g2_stdcell_$cell_suffix.lib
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

# The report traces the tree in this netlist, written from the same layout
if {[info exists ::env(CLOCK_NETLIST)] && $::env(CLOCK_NETLIST) ne ""} {
  write_verilog $::env(CLOCK_NETLIST)
}

# PARASITICS
# A routed layout is extracted here with the flow's rules and via resistances, and its capacitance scaled
# to the corner as the hand-off SPEF is. A given SPEF is read as it stands, and a layout without routes
# gets a placement estimate, which the report marks.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "CLOCK" || [string match clk_* [$net getName]]} {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
}
set extract [expr {[info exists ::env(CLOCK_EXTRACT)] && $::env(CLOCK_EXTRACT) eq "1"}]
set given_spef [expr {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""}]
if {$extract} {
  if {!$routed} {
    check_fail "extraction asked for, but $::env(CLOCK_DEF) has no routed clock nets"
  }
  dict for {name ohms} $cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
  if {[catch {extract_parasitics -ext_model_file $kit_dir/rcx_patterns.rules} message]} {
    check_fail "extraction: $message"
  }
  set spef [file rootname $::env(CLOCK_DUMP)].spef
  write_spef $spef.typical
  set source [open $spef.typical]
  set target [open $spef w]
  set scaled 0
  while {[gets $source line] >= 0} {
    if {!$scaled && [string match {\*C_UNIT *} $line]} {
      if {![regexp {^\*C_UNIT\s+1(\.0*)?\s+PF\s*$} $line]} {
        check_fail "unexpected capacitance unit in the extraction: $line"
      }
      set line "*C_UNIT $capacitance_scale PF"
      set scaled 1
    }
    puts $target $line
  }
  close $source
  close $target
  file delete $spef.typical
  if {!$scaled} {
    check_fail "no capacitance unit in the extraction"
  }
  set parasitics "extracted"
} elseif {$given_spef} {
  set spef $::env(CLOCK_SPEF)
  set parasitics "extracted"
} else {
  source $layer_rc
  estimate_parasitics -placement
  set parasitics [expr {$routed ? "placement estimate on a routed layout" : "placement estimate"}]
}
if {$parasitics eq "extracted"} {
  read_spef $spef
}

# CONSTRAINTS
# As the routing stages read them: with the tree built, port budgets count from the mean register
# arrival at this corner, not from an ideal edge, which left port-started enables 2.4 ns too good.
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  puts "port budgets of [string map {, " count from "} $key]"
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
