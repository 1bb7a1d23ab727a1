source [file join [file dirname [info script]] setup.tcl]

# CORNERS
# Each view takes the cell and memory libraries of its corner. The memories have no fast view at -40 C, so
# the fast corner takes theirs at -55 C, as the layout stages do.
set view_corners {
  slow_1p08V_125C {cells slow_1p08V_125C macros slow_1p08V_125C capacitance 1.12}
  typ_1p20V_25C   {cells typ_1p20V_25C   macros typ_1p20V_25C   capacitance 1.00}
  fast_1p32V_m40C {cells fast_1p32V_m40C macros fast_1p32V_m55C capacitance 0.88}
}
set check_corner slow_1p08V_125C       ;# constraints are read back here

# PARASITICS
# The kit's extraction rules give typical wires. The slow and fast corners take the maximum and minimum
# wires by scaling every capacitance by 1.12 and 0.88, the factors that sign-off's extraction uses.
set extraction_rules $kit_dir/rcx_patterns.rules

# ABSTRACT
# Signals stay on Metal1 to Metal5, which the abstract closes over the whole block. TopMetal1 holds only
# the supply straps, which are the block's supply pins.
set abstract_obstruction_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set abstract_supply_layer TopMetal1

proc view_corner {name} {
  if {![dict exists $::view_corners $name]} {
    stage_fail "no corner $name, only [dict keys $::view_corners]"
  }
  return [dict get $::view_corners $name]
}

proc read_corner_libraries {name} {
  set corner [view_corner $name]
  read_liberty $::kit_dir/lib/sg13g2_stdcell_[dict get $corner cells].lib
  foreach master $::macro_masters {
    read_liberty [macro_view $master lib _[dict get $corner macros].lib]
  }
}

# The routed database carries the flow's via resistances, a tenth of the kit's. Extraction takes the
# kit's, read from its technology LEF.
proc use_kit_via_resistance {} {
  set channel [open $::tech_lef]
  set lines [split [read $channel] \n]
  close $channel
  set layer ""
  set cut 0
  set count 0
  foreach line $lines {
    set line [regsub {#.*$} $line ""]
    if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
      set layer $name
      set cut 0
    } elseif {$layer ne "" && [regexp {^\s+TYPE\s+CUT\s*;} $line]} {
      set cut 1
    } elseif {$cut && [regexp {^\s+RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
      set tech_layer [[ord::get_db_tech] findLayer $layer]
      if {$tech_layer eq "NULL"} {
        stage_fail "cut layer $layer of the kit is not in the database"
      }
      $tech_layer setResistance $ohms
      incr count
    } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $layer} {
      set layer ""
      set cut 0
    }
  }
  if {$count == 0} {
    stage_fail "no via resistance in $::tech_lef"
  }
  puts "VIAS resistance of $count cut layers from the kit's technology LEF"
}

proc read_file {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

proc write_file {path text} {
  set channel [open $path.new w]
  puts -nonewline $channel $text
  close $channel
  file rename -force $path.new $path
}
