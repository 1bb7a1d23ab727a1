source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] layout_procs.tcl]

set placed_def [expr {[info exists ::env(PNR_CHECK_DEF)] ? $::env(PNR_CHECK_DEF) : "$build_dir/5_detail_place.def"}]
set floorplan_def [expr {[info exists ::env(PNR_CHECK_FLOORPLAN_DEF)] ? $::env(PNR_CHECK_FLOORPLAN_DEF) : "$build_dir/1_floorplan.def"}]

# TARGETS
# The specification's figures; the flow's settings and the layout are both held to them. Rows and
# sites round the outline by less than half a percent, so one point of utilization and one percent
# of aspect are allowed.
set target_utilization 0.54
set utilization_tolerance 0.01
set target_aspect 2.0
set aspect_tolerance 0.01
set target_chains {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_link 7 clk_ring}
set target_top_layer Metal5
set target_supply_layer TopMetal1
set target_orientations {R0 MX}

# The outline is fixed at RTL freeze, die and core boxes in um, and the die area has a ceiling. The
# rows start on the 0.48 um site grid, so the core lies 0.36 um inside the margin east and west.
set target_die {0 0 2366.16 1183.14}
set target_core {23.04 11.34 2343.36 1171.80}
set target_die_area 2800000

# A derivative level's outline comes from its own synthesis and stands in its settings.
if {[info exists level_floorplan_targets]} {
  dict for {name value} $level_floorplan_targets {
    set $name $value
  }
}

set failures 0
set checks 0

read_physical

# SETTINGS
set faults {}
foreach {name value target} [list start_utilization $start_utilization $target_utilization \
    aspect_ratio $aspect_ratio $target_aspect scan_chain_count $scan_chain_count [expr {[llength $target_chains] / 2}] \
    top_signal_layer [lindex $signal_layers end] $target_top_layer strap_layer $strap_layer $target_supply_layer] {
  if {$value ne $target && !([string is double $value] && [string is double $target] && $value == $target)} {
    lappend faults "$name is $value, not $target"
  }
}
set chain_clocks {}
dict for {clock indices} $scan_chain_clocks {
  foreach index $indices {
    dict set chain_clocks $index $clock
  }
}
dict for {index clock} $target_chains {
  if {![dict exists $chain_clocks $index] || [dict get $chain_clocks $index] ne $clock} {
    lappend faults "chain $index is not set on $clock"
  }
}
set layer_order {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2}
lassign $signal_layers lowest highest
if {[lsearch $layer_order $lowest] < 0 || [lsearch $layer_order $lowest] > [lsearch $layer_order $highest]} {
  lappend faults "signal layers $signal_layers are not a range from Metal1 up"
}
verdict settings $faults "utilization $start_utilization, aspect $aspect_ratio, $scan_chain_count chains, signals [join $signal_layers -]"

# STARTING UTILIZATION
# The floorplan holds the synthesized cells as they came; scan, repair and buffers come later.
read_def $floorplan_def
set area 0.0
foreach inst [[block] getInsts] {
  set area [expr {$area + [cell_area $inst]}]
}
lassign [box_microns [[block] getCoreArea]] x0 y0 x1 y1
set start [expr {$area / (($x1 - $x0) * ($y1 - $y0))}]
set faults {}
if {abs($start - $target_utilization) > $utilization_tolerance} {
  lappend faults [format "starting utilization %.4f, not %.2f within %.2f" $start $target_utilization $utilization_tolerance]
}
verdict utilization $faults [format "starting %.4f (target %.2f, tolerance %.2f)" $start $target_utilization $utilization_tolerance]

# The placed design replaces the floorplan in the same session.
odb::dbChip_destroy [[ord::get_db] getChip]
read_def $placed_def

# OUTLINE
set faults {}
lassign [box_microns [[block] getDieArea]] die_x0 die_y0 die_x1 die_y1
lassign [box_microns [[block] getCoreArea]] core_x0 core_y0 core_x1 core_y1
foreach {name box target} [list die [list $die_x0 $die_y0 $die_x1 $die_y1] $target_die \
    core [list $core_x0 $core_y0 $core_x1 $core_y1] $target_core] {
  foreach value $box fixed $target {
    if {abs($value - $fixed) > 0.0005} {
      lappend faults [format "%s box is %s um, not %s" $name [join [lmap v $box {format %.2f $v}] " "] $target]
      break
    }
  }
}
set die_area [expr {($die_x1 - $die_x0) * ($die_y1 - $die_y0)}]
if {$die_area > $target_die_area} {
  lappend faults [format "die area %.0f um2 over %d" $die_area $target_die_area]
}
set area 0.0
foreach inst [[block] getInsts] {
  set area [expr {$area + [cell_area $inst]}]
}
set placed [expr {$area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]
verdict outline $faults [format "die %.2f x %.2f um, %.0f um2, placed utilization %.4f" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $die_area $placed]

# MACROS
# Every macro keeps its outline or is mirrored about x, and its pin edge faces a channel at least
# four keep-outs high.
set macros {}
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
if {[llength [macro_instances $bank_masters]] != 8 || [llength [macro_instances [list $fifo_master]]] != 2} {
  lappend faults "expected 8 banks and 2 FIFO macros among [llength $macros] macros"
}
set pin_edges {}
foreach inst $macros {
  set name [$inst getName]
  set box [box_microns [$inst getBBox]]
  lassign $box mx0 my0 mx1 my1
  if {[lsearch -exact $target_orientations [$inst getOrient]] < 0} {
    lappend faults "$name is turned [$inst getOrient]"
  }
  if {$mx0 < $core_x0 || $my0 < $core_y0 || $mx1 > $core_x1 || $my1 > $core_y1} {
    lappend faults "$name lies outside the core"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  if {[[$inst getBBox] xMin] % $grid != 0 || [[$inst getBBox] yMin] % $grid != 0} {
    lappend faults "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $box [box_microns [$other getBBox]]]} {
      lappend faults "$name overlaps [$other getName]"
    }
  }

  set pin_y0 inf
  set pin_y1 -inf
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_y0 [expr {min($pin_y0, [microns [$pin_box yMin]])}]
    set pin_y1 [expr {max($pin_y1, [microns [$pin_box yMax]])}]
  }
  if {$pin_y1 - $my0 < 1.0} {
    set edge south
    set channel [list $mx0 [expr {$my0 - 4 * $pin_edge_keepout}] $mx1 $my0]
  } elseif {$my1 - $pin_y0 < 1.0} {
    set edge north
    set channel [list $mx0 $my1 $mx1 [expr {$my1 + 4 * $pin_edge_keepout}]]
  } else {
    lappend faults "$name has no pin edge along x"
    continue
  }
  dict set pin_edges $inst $edge
  if {[lindex $channel 1] < $core_y0 - 1e-6 || [lindex $channel 3] > $core_y1 + 1e-6} {
    lappend faults "$name faces the core edge with its pins ($edge)"
  }
  foreach other $macros {
    if {$other ne $inst && [boxes_overlap $channel [box_microns [$other getBBox]]]} {
      lappend faults "$name faces [$other getName] with its pins ($edge)"
    }
  }
}

# Bank t sits in tile t of the figure: banks 0 and 1 in the top row, 6 and 7 in the fourth, the
# even bank west of the odd one, and the FIFO row below them all.
set tile_rows {}
dict for {tile inst} [instance_index [macro_instances $bank_masters] 8] {
  dict set tile_rows $tile [list [microns [[$inst getBBox] yMin]] [microns [[$inst getBBox] xMin]]]
}
if {[dict size $tile_rows] == 8} {
  for {set tile 0} {$tile < 8} {incr tile 2} {
    lassign [dict get $tile_rows $tile] west_y west_x
    lassign [dict get $tile_rows [expr {$tile + 1}]] east_y east_x
    if {$west_y != $east_y || $west_x >= $east_x} {
      lappend faults "banks $tile and [expr {$tile + 1}] do not share a row west to east"
    }
    if {$tile > 0 && $west_y >= [lindex [dict get $tile_rows [expr {$tile - 2}]] 0]} {
      lappend faults "bank $tile is not below bank [expr {$tile - 2}]"
    }
  }
  foreach inst [macro_instances [list $fifo_master]] {
    if {[microns [[$inst getBBox] yMin]] >= [lindex [dict get $tile_rows 6] 0]} {
      lappend faults "[$inst getName] is not below the banks"
    }
  }
}
verdict macros $faults "[llength $macros] macros, orientations [lsort -unique [lmap inst $macros {$inst getOrient}]]"

# KEEP-OUTS
# No cell within the halo of a macro, within the keep-out below its pin edge, or in the gap
# between the two macros of a row.
set keepouts {}
foreach inst $macros {
  lassign [box_microns [$inst getBBox]] mx0 my0 mx1 my1
  set halo $macro_halo
  lappend keepouts [list [$inst getName] [list [expr {$mx0 - $halo}] [expr {$my0 - $halo}] \
    [expr {$mx1 + $halo}] [expr {$my1 + $halo}]]]
  if {[dict exists $pin_edges $inst]} {
    if {[dict get $pin_edges $inst] eq "south"} {
      lappend keepouts [list "[$inst getName] pin edge" [list $mx0 [expr {$my0 - $pin_edge_keepout}] $mx1 $my0]]
    } else {
      lappend keepouts [list "[$inst getName] pin edge" [list $mx0 $my1 $mx1 [expr {$my1 + $pin_edge_keepout}]]]
    }
  }
  foreach other $macros {
    lassign [box_microns [$other getBBox]] ox0 oy0 ox1 oy1
    if {$oy0 == $my0 && $ox0 > $mx1 && $ox0 - $mx1 <= $macro_column_gap + 1e-6} {
      lappend keepouts [list "gap east of [$inst getName]" [list $mx1 $my0 $ox0 $my1]]
    }
  }
}
set faults {}
set cells 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  set box [box_microns [$inst getBBox]]
  foreach keepout $keepouts {
    lassign $keepout name region
    if {[boxes_overlap $box $region]} {
      lappend faults "[$inst getName] lies in the keep-out of $name"
    }
  }
}
verdict keepouts $faults "$cells cells against [llength $keepouts] keep-outs (halo $macro_halo um, pin edge $pin_edge_keepout um)"

# PINS
set strip_edge inf
foreach inst $macros {
  set strip_edge [expr {min($strip_edge, [microns [[$inst getBBox] xMin]])}]
}
set channel_l_top inf
foreach inst [macro_instances [list $fifo_master]] {
  set channel_l_top [expr {min($channel_l_top, [microns [[$inst getBBox] yMin]])}]
}
set corner_reach 60.0
set pin_rules [list \
  {evt_in_*} north strip \
  {link_out_* clk_link rst_link_n} east channel_l \
  {ring_* clk_ring rst_ring_n} west any \
  {clk_core rst_core_n} {west south} corner \
  {scan_* test_mode} south strip]
set faults {}
set ports 0
foreach bterm [[block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0} {
    lappend faults "$name has no pin"
    continue
  }
  if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
    foreach pin $pins {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne $target_supply_layer} {
          lappend faults "supply pin $name lies on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  incr ports
  set box [[lindex $pins 0] getBBox]
  set layer [[[lindex [[lindex $pins 0] getBoxes] 0] getTechLayer] getName]
  if {[lsearch $layer_order $layer] > [lsearch $layer_order $target_top_layer]} {
    lappend faults "$name lies on $layer"
  }
  set x [expr {([microns [$box xMin]] + [microns [$box xMax]]) / 2}]
  set y [expr {([microns [$box yMin]] + [microns [$box yMax]]) / 2}]
  set distances [dict create west [expr {$x - $die_x0}] east [expr {$die_x1 - $x}] \
    south [expr {$y - $die_y0}] north [expr {$die_y1 - $y}]]
  set edge [lindex [lsort -real -stride 2 -index 1 $distances] 0]
  set matched 0
  foreach {patterns edges where} $pin_rules {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set matched 1
        break
      }
    }
    if {!$matched} {
      continue
    }
    if {[lsearch -exact $edges $edge] < 0} {
      lappend faults "$name is on the $edge edge, not [join $edges { or }]"
    }
    switch $where {
      strip {
        if {$x > $strip_edge} {
          lappend faults [format "%s at x %.1f is east of the strip (%.1f)" $name $x $strip_edge]
        }
      }
      channel_l {
        if {$y > $channel_l_top} {
          lappend faults [format "%s at y %.1f is above channel L (%.1f)" $name $y $channel_l_top]
        }
      }
      corner {
        if {$x - $die_x0 > $corner_reach || $y - $die_y0 > $corner_reach} {
          lappend faults [format "%s at %.1f %.1f is not at the southwest corner" $name $x $y]
        }
      }
    }
    break
  }
  if {!$matched} {
    lappend faults "$name has no edge rule"
  }
}
verdict pins $faults "$ports signal ports on their edges, supply pins on $target_supply_layer"

# SCAN CHAINS
# Each chain runs from scan_in[k] over the scan data pins to scan_out[k], through buffers only,
# on its own clock, and no chain ends on a synchronizer's first stage.
# Repair puts buffers and pairs of inverters on these nets.
proc buffer_output {inst} {
  if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
    return [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]
  }
  return NULL
}

proc scan_loads {net} {
  set loads {}
  set ports {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq $::scan_data_pin && [is_flop $inst]} {
        lappend loads $inst
      } elseif {[set output [buffer_output $inst]] ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return [list $loads $ports]
}

set faults {}
set chained {}
set lengths {}
dict for {index clock} $target_chains {
  set input [[block] findBTerm "scan_in\[$index\]"]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    lappend faults "scan_in\[$index\] drives nothing"
    continue
  }
  set net [$input getNet]
  set order {}
  set clocks {}
  set end ""
  while {1} {
    lassign [scan_loads $net] loads ports
    if {[llength $loads] + [llength $ports] != 1} {
      lappend faults "chain $index branches or stops after [llength $order] flops ([llength $loads] flops, ports $ports)"
      break
    }
    if {[llength $ports] == 1} {
      set end [lindex $ports 0]
      break
    }
    set inst [lindex $loads 0]
    if {[info exists seen($inst)]} {
      lappend faults "chain $index meets [$inst getName] a second time"
      break
    }
    set seen($inst) $index
    lappend order $inst
    lappend clocks [flop_clock $inst]
    set net [[$inst findITerm $scan_output_pin] getNet]
  }
  if {$end ne "" && $end ne "scan_out\[$index\]"} {
    lappend faults "chain $index ends at $end"
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] > 1} {
    lappend faults "chain $index mixes clocks $clocks"
  } elseif {[llength $clocks] == 1 && $clocks ne $clock} {
    lappend faults "chain $index runs on $clocks, not $clock"
  }
  if {[llength $order] > 0 && [first_stage [lindex $order end]]} {
    lappend faults "chain $index ends on the synchronizer stage [[lindex $order end] getName]"
  }
  lappend lengths [llength $order]
}

set scan_masters [dict values $scan_flops]
set enable [[[block] findBTerm scan_en] getNet]
foreach inst [[block] getInsts] {
  if {![is_flop $inst] && ![regexp {^sg13g2_dl[hl]} [[$inst getMaster] getName]]} {
    continue
  }
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    lappend faults "[$inst getName] is a [[$inst getMaster] getName], no scan flop"
    continue
  }
  if {![info exists seen($inst)]} {
    lappend faults "[$inst getName] is in no chain"
  }
  set net [[$inst findITerm $scan_enable_pin] getNet]
  set inversions 0
  while {$net ne "NULL" && $net ne $enable} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || [buffer_output [$driver getInst]] eq "NULL"} {
      set net NULL
      break
    }
    incr inversions [string match *inv* [[[$driver getInst] getMaster] getName]]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {$inversions % 2 != 0} {
    lappend faults "[$inst getName] takes an inverted scan enable"
  }
  if {$net eq "NULL"} {
    lappend faults "[$inst getName] takes its scan enable from elsewhere"
  }
}
verdict chains $faults "[llength $lengths] chains of [join $lengths {, }] flops"

# ROUTING LAYERS
set faults {}
foreach net [[block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  foreach shape [$wire getShapes] {
    if {[lsearch $layer_order [[$shape getTechLayer] getName]] > [lsearch $layer_order $target_top_layer]} {
      lappend faults "[$net getName] uses [[$shape getTechLayer] getName]"
      break
    }
  }
}
verdict layers $faults "signals on [join $signal_layers -], nothing above $target_top_layer"

puts "floorplan check: $failures of $checks checks failed"
exit [expr {$failures > 0}]
