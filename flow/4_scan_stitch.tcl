source [file join [file dirname [info script]] setup.tcl]

open_stage 3_global_place.odb

# FLOPS BY CLOCK
set scan_masters [dict values $scan_flops]
set flops {}
foreach inst [[block] getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0} {
    lappend flops $inst
    set clock_of($inst) [flop_clock $inst]
  }
}

# CHAINS
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc port_centre {name} {
  set box [[lindex [[[block] findBTerm $name] getBPins] 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Splits flops into groups of equal count by halving the longer side of their spread in turn.
proc split_by_location {insts parts} {
  if {$parts == 1} {
    return [list $insts]
  }
  set keyed {}
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend keyed [list $x $y $inst]
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set index [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted {}
  foreach entry [lsort -integer -index $index $keyed] {
    lappend sorted [lindex $entry 2]
  }
  set first_parts [expr {$parts / 2}]
  set cut [expr {[llength $sorted] * $first_parts / $parts}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $first_parts] \
    [split_by_location [lrange $sorted $cut end] [expr {$parts - $first_parts}]]]
}

# Nearest-neighbour order from the flop closest to the chain's input.
proc order_by_neighbour {insts start} {
  set left {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend left [list $x $y $inst]
  }
  lassign $start x y
  set order {}
  while {[llength $left] > 0} {
    set best 0
    set best_distance inf
    set index 0
    foreach entry $left {
      set distance [expr {abs([lindex $entry 0] - $x) + abs([lindex $entry 1] - $y)}]
      if {$distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lassign [lindex $left $best] x y inst
    lappend order $inst
    set left [lreplace $left $best $best]
  }
  return $order
}

proc net_of_output {inst} {
  set iterm [$inst findITerm $::scan_output_pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

set chains [dict create]
dict for {clock indices} $scan_chain_clocks {
  set members {}
  foreach inst $flops {
    if {$clock_of($inst) eq $clock} {
      lappend members $inst
    }
  }
  if {[llength $members] == 0} {
    stage_fail "no flops on $clock"
  }
  foreach group [split_by_location $members [llength $indices]] index $indices {
    dict set chains $index [list $clock [order_by_neighbour $group [port_centre "scan_in\[$index\]"]]]
  }
}
foreach inst $flops {
  if {[lsearch -exact [dict keys $scan_chain_clocks] $clock_of($inst)] < 0} {
    stage_fail "[$inst getName] is clocked by $clock_of($inst), which has no chain"
  }
}

# Each chain ends on a flop that its reset clears, so that scan_out is known after reset, and never on the first
# stage of a synchronizer. The chosen flop moves from its place to the end.
# A reset pin is constant when its net leads back to a tie cell through buffers and inverters, and live when it
# leads to a port or to logic. A net without a driver, with two, or in a loop stops the stage.
proc tied_off {net} {
  set seen {}
  while {1} {
    if {[dict exists $seen [$net getName]]} {
      stage_fail "reset net [$net getName] leads round in a loop of buffers"
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 0
      }
    }
    set drivers [lsearch -all -inline -not [lmap iterm [$net getITerms] \
      {expr {[$iterm isOutputSignal] ? [$iterm getInst] : "NULL"}}] NULL]
    if {[llength $drivers] != 1} {
      stage_fail "reset net [$net getName] has [llength $drivers] drivers"
    }
    set master [[[lindex $drivers 0] getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv)_} $master]} {
      return 0
    }
    set net [[[lindex $drivers 0] findITerm A] getNet]
    if {$net eq "NULL"} {
      stage_fail "$master [[lindex $drivers 0] getName] on a reset net has no input"
    }
  }
}

proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return 0
  }
  return [expr {![tied_off [$iterm getNet]]}]
}

dict for {index entry} $chains {
  lassign $entry clock order
  set last [llength $order]
  while {[incr last -1] >= 0} {
    set inst [lindex $order $last]
    if {[has_reset $inst] && ![first_stage $inst]} {
      break
    }
  }
  if {$last < 0} {
    stage_fail "chain $index holds no flop with a reset that is not a synchronizer's first stage"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
  dict set chains $index [list $clock $order]
}

# STITCH
dict for {index entry} $chains {
  lassign $entry clock order
  set previous [port_net "scan_in\[$index\]"]
  foreach inst $order {
    [$inst findITerm $scan_data_pin] connect $previous
    set previous [net_of_output $inst]
  }

  set output [[block] findBTerm "scan_out\[$index\]"]
  set tie_net [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] <= 1 && [llength [$tie_net getBTerms]] == 0} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}

set file [open $build_dir/scan_chains.txt w]
dict for {index entry} $chains {
  lassign $entry clock order
  puts $file "chain $index $clock [llength $order] scan_in\[$index\] scan_out\[$index\]"
  foreach inst $order {
    puts $file "  [$inst getName]"
  }
}
close $file

dict for {index entry} $chains {
  lassign $entry clock order
  puts [format "CHAIN %d %s %d flops, last %s" $index $clock [llength $order] [[lindex $order end] getName]]
}

save_stage 4_scan_stitch
stage_done scan_stitch
