source [file join [file dirname [info script]] handoff_setup.tcl]

set lef $::env(HANDOFF_LEF)

read_db $::env(HANDOFF_DATABASE)

# SUPPLY SHAPES
# Every supply shape on TopMetal1 should lie inside a pin of its net. One that does not is closed in the
# abstract, so that the chip's wiring keeps clear of it.
set supply_layer [[ord::get_db_tech] findLayer $abstract_supply_layer]
set supply_shapes 0
set loose {}
foreach net [list $power_net $ground_net] {
  set bterm [[block] findBTerm $net]
  if {$bterm eq "NULL"} {
    stage_fail "no supply pin $net"
  }
  set pins {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] eq $supply_layer} {
        lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  if {[llength $pins] == 0} {
    stage_fail "supply pin $net has no shape on $abstract_supply_layer"
  }
  foreach swire [[[block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $supply_layer} {
        continue
      }
      incr supply_shapes
      set inside 0
      foreach pin $pins {
        lassign $pin x0 y0 x1 y1
        if {[$wire xMin] >= $x0 && [$wire yMin] >= $y0 && [$wire xMax] <= $x1 && [$wire yMax] <= $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        lappend loose [list [microns [$wire xMin]] [microns [$wire yMin]] [microns [$wire xMax]] [microns [$wire yMax]]]
      }
    }
  }
}

# ABSTRACT
# Each layer in use is closed over the whole block. The obstructions are then kept for Metal1 to Metal5
# alone, with the loose supply shapes on TopMetal1 added.
write_abstract_lef -bloat_occupied_layers $lef.full
set text [read_file $lef.full]
file delete $lef.full
if {![regexp -indices {\n  OBS\n(.*?)\n  END\n} $text -> body]} {
  stage_fail "the abstract has no obstructions"
}
set kept {}
set layer ""
foreach line [split [string range $text {*}$body] \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    if {$layer in $abstract_obstruction_layers} {
      lappend kept $line
    }
  } elseif {$layer in $abstract_obstruction_layers} {
    lappend kept $line
  }
}
foreach layer $abstract_obstruction_layers {
  if {[lsearch -regexp $kept "LAYER $layer ;"] < 0} {
    stage_fail "the abstract does not close $layer"
  }
}
if {[llength $loose] > 0} {
  lappend kept "    LAYER $abstract_supply_layer ;"
  foreach box $loose {
    lappend kept [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}$box]
  }
}
set text [string replace $text {*}$body [join $kept \n]]
write_file $lef $text

set die [[block] getDieArea]
puts [format "LEF %s: %.2f x %.2f um, %d pins, obstructions on %s, %d of %d supply shapes outside the pins" \
  [file tail $lef] [microns [$die dx]] [microns [$die dy]] [llength [[block] getBTerms]] \
  [join $abstract_obstruction_layers " "] [llength $loose] $supply_shapes]
stage_done lef
