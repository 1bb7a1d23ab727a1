source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

open_stage 3_global_place.odb

# SPARE FLOPS
# The spare flops join the clocks of the design flops around them before the tree is built, so that
# the tree builder takes them as sinks: a leaf built to the fanout limit takes no further flop in metal
# alone. They join the chains of their clock below like any flop.
proc inst_point {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc reset_source {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

set spare_groups {}
set design_flops {}
foreach inst [[block] getInsts] {
  if {![is_flop $inst]} {
    continue
  }
  if {[regexp "^$spare_prefix\(\\d+\)_" [$inst getName] -> id]} {
    dict lappend spare_groups $id $inst
    continue
  }
  set clock [flop_clock $inst]
  set reset [$inst findITerm RESET_B]
  set source [expr {[$reset getNet] eq "NULL" ? "" : [reset_source [$reset getNet]]}]
  dict lappend design_flops $clock [list $inst [inst_point $inst] $source]
}

# The synchronized reset of a clock is the source that most of its flops share
set domain_reset {}
dict for {clock members} $design_flops {
  set counts {}
  foreach member $members {
    if {[lindex $member 2] ne ""} {
      dict incr counts [lindex $member 2]
    }
  }
  dict set domain_reset $clock [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
}

proc group_point {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_point $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

proc nearest {members point {reset ""}} {
  lassign $point x y
  set best ""
  set best_distance inf
  foreach member $members {
    if {$reset ne "" && [lindex $member 2] ne $reset} {
      continue
    }
    lassign [lindex $member 1] mx my
    set distance [expr {hypot($mx - $x, $my - $y)}]
    if {$distance < $best_distance} {
      set best [lindex $member 0]
      set best_distance $distance
    }
  }
  return $best
}

# Each clock takes the group with the most of its flops within reach, the smallest clock first, so that
# clk_link and clk_ring get spare flops beside their own logic, and a clock listed in the settings takes
# as many groups as they give. The other groups take the clock of the nearest design flop.
set sizes {}
foreach clock [dict keys $scan_chain_clocks] {
  if {![dict exists $design_flops $clock]} {
    stage_fail "no design flops on $clock"
  }
  lappend sizes [list [llength [dict get $design_flops $clock]] $clock]
}
set group_clock {}
foreach clock [lmap entry [lsort -integer -index 0 $sizes] {lindex $entry 1}] {
  set wanted [expr {[dict exists $spare_clock_groups $clock] ? [dict get $spare_clock_groups $clock] : 1}]
  for {set taken 0} {$taken < $wanted} {incr taken} {
    set best ""
    set best_count 0
    dict for {id insts} $spare_groups {
      if {[dict exists $group_clock $id]} {
        continue
      }
      lassign [group_point $insts] x y
      set count 0
      foreach member [dict get $design_flops $clock] {
        lassign [lindex $member 1] mx my
        if {hypot($mx - $x, $my - $y) < $spare_reach} {
          incr count
        }
      }
      if {$count > $best_count} {
        set best $id
        set best_count $count
      }
    }
    if {$best eq ""} {
      stage_fail "no spare group lies within reach of a flop on $clock"
    }
    dict set group_clock $best $clock
  }
}
set all_design_flops [concat {*}[dict values $design_flops]]
dict for {id insts} $spare_groups {
  if {![dict exists $group_clock $id]} {
    dict set group_clock $id [flop_clock [nearest $all_design_flops [group_point $insts]]]
  }
}

# A spare flop takes the clock net of the nearest design flop whose leaf tree keeps its depth with one
# sink more: a leaf of 64 flops takes a third level of buffers for a 65th, and comes about 0.1 ns
# later. A leaf is the loads of a gate, or one unit's flops on the trunk clock's own net, which the
# tree stage gives a tap of their own.
proc unit_of {inst} {
  set name [string map {\\ ""} [$inst getName]]
  return [expr {[regexp {^([^.]+)\.} $name -> prefix] ? $prefix : $name}]
}

proc leaf_sinks {net unit} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ([$net getName] ne $::trunk_clock || [unit_of [$iterm getInst]] eq $unit)} {
      incr count
    }
  }
  return $count
}

proc tree_depth {sinks} {
  set depth 0
  for {set reach 1} {$reach < $sinks} {set reach [expr {$reach * $::clock_fanout}]} {
    incr depth
  }
  return $depth
}

# A spare never hangs below a fine gate, which a fix in metal could not open for it: where the nearest flop has one,
# the spare takes the net that feeds that gate, the leaf of its regional gate or an ungated leaf.
proc spare_net {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return $net
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] ne $::clock_gate_master
        || [regexp $::regional_gate_pattern [string map {\\ ""} [$inst getName]]]} {
      return $net
    }
    set net [[$inst findITerm CLK] getNet]
  }
}

proc clock_with_room {members point} {
  lassign $point x y
  set order [lsort -real -index 0 [lmap member $members {list [expr {hypot([lindex $member 1 0] - $x, \
    [lindex $member 1 1] - $y)}] [lindex $member 0]}]]
  set shallowest ""
  foreach entry $order {
    lassign $entry distance flop
    if {$distance > $::spare_reach} {
      break
    }
    set net [spare_net $flop]
    # A flop below a fine gate on the trunk clock would put the spare on an ungated leaf of its own, which
    # toggles on every blanked frame, so a nearer gate's leaf is taken instead.
    if {$net ne [[$flop findITerm CLK] getNet] && [$net getName] eq $::trunk_clock} {
      continue
    }
    set sinks [leaf_sinks $net [unit_of $flop]]
    set depth [tree_depth [expr {$sinks + 1}]]
    if {$depth == [tree_depth $sinks]} {
      return $net
    }
    if {$shallowest eq "" || $depth < [lindex $shallowest 0]} {
      set shallowest [list $depth $net]
    }
  }
  # Without room nearby, the shallowest leaf grows, since balancing delays it anyway.
  if {$shallowest eq ""} {
    return [spare_net [lindex $order 0 1]]
  }
  puts [format "  no leaf with room within reach of %.1f %.1f, one of depth %d takes the spare" $x $y \
    [lindex $shallowest 0]]
  return [lindex $shallowest 1]
}

set scan_enable [port_net scan_en]
set spare_flop_count {}
dict for {id insts} $spare_groups {
  set clock [dict get $group_clock $id]
  set members [dict get $design_flops $clock]
  foreach inst $insts {
    set point [inst_point $inst]
    set clock_net [clock_with_room $members $point]
    set reset_flop [nearest $members $point [dict get $domain_reset $clock]]
    if {$reset_flop eq ""} {
      stage_fail "no flop on $clock takes the reset [dict get $domain_reset $clock]"
    }
    [$inst findITerm CLK] connect $clock_net
    [$inst findITerm RESET_B] connect [[$reset_flop findITerm RESET_B] getNet]
    [$inst findITerm $scan_enable_pin] connect $scan_enable
    dict incr spare_flop_count $clock
  }
  lassign [group_point $insts] x y
  puts [format "  spare group %s at %.1f %.1f on %s (%s)" $id $x $y $clock [[[[lindex $insts 0] findITerm CLK] getNet] getName]]
}
foreach clock [dict keys $scan_chain_clocks] {
  if {![dict exists $spare_flop_count $clock]} {
    stage_fail "no spare flop on $clock"
  }
}
puts "SPARES flops by clock: $spare_flop_count"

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

proc ends_chain {inst} {
  return [expr {[has_reset $inst] && ![first_stage $inst]}]
}

proc eligible_count {order} {
  set count 0
  foreach inst $order {
    incr count [ends_chain $inst]
  }
  return $count
}

proc centre_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A chain whose region holds no such flop (fine gates can leave a chain with only flops without a reset, or only
# flops whose reset is tied) takes one from another chain of its clock: the one nearest its own last flop, from a
# chain that keeps at least one other.
dict for {index entry} $chains {
  lassign $entry clock order
  if {[eligible_count $order] > 0} {
    continue
  }
  lassign [centre_of [lindex $order end]] x y
  set best ""
  set best_distance 0
  dict for {donor donor_entry} $chains {
    lassign $donor_entry donor_clock donor_order
    if {$donor == $index || $donor_clock ne $clock || [eligible_count $donor_order] < 2} {
      continue
    }
    foreach inst $donor_order {
      if {![ends_chain $inst]} {
        continue
      }
      lassign [centre_of $inst] ix iy
      set distance [expr {hypot($ix - $x, $iy - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best [list $donor $inst]
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    stage_fail "chain $index holds no flop with a reset that is not a synchronizer's first stage, and no chain\
      of $clock can spare one"
  }
  lassign $best donor inst
  lassign [dict get $chains $donor] donor_clock donor_order
  set at [lsearch -exact $donor_order $inst]
  dict set chains $donor [list $donor_clock [lreplace $donor_order $at $at]]
  dict set chains $index [list $clock [concat $order [list $inst]]]
  puts [format "SCAN chain %d takes %s from chain %d to end on a flop that its reset clears (%.1f um away)" \
    $index [string map {\\ ""} [$inst getName]] $donor [expr {double($best_distance) / [[block] getDbUnitsPerMicron]}]]
}

dict for {index entry} $chains {
  lassign $entry clock order
  set last [llength $order]
  while {[incr last -1] >= 0} {
    set inst [lindex $order $last]
    if {[ends_chain $inst]} {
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
  set spares [llength [lsearch -all [lmap inst $order {string match $spare_prefix* [$inst getName]}] 1]]
  puts [format "CHAIN %d %s %d flops, %d of them spares, last %s" $index $clock [llength $order] $spares \
    [[lindex $order end] getName]]
}

save_stage 4_scan_stitch
stage_done scan_stitch
