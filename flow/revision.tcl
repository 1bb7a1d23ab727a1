# REVISION TIES
# Each bit of the metal revision has a tiehi and a tielo of its own. One drives the ID read logic and the other a
# stub net. Both go on free sites in a row beside the load of the used one and are fixed there, and repair may not
# buffer, resize or remove them or their nets, so that a later release changes a bit by moving the load pin from
# one net to the other in metal and vias alone.
set revision_search 25.0          ;# um each way from the load along a row
set revision_rows 8               ;# rows tried above and below the load

proc tie_output {inst} {
  set pin [expr {[[$inst getMaster] getName] eq "sg13g2_tiehi" ? "L_HI" : "L_LO"}]
  return [$inst findITerm $pin]
}

proc net_loads {net} {
  return [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
}

# Ties by bit, from names such as ring.revision[2].revision_bit.low_tie
set pairs [dict create]
foreach inst [[block] getInsts] {
  set name [$inst getName]
  if {![string match $revision_ties $name]} {
    continue
  }
  if {![regexp {revision\\?\[(\d+)\\?\]\.revision_bit\.(high|low)_tie$} $name -> index side]} {
    stage_fail "revision instance $name is no tie of a pair"
  }
  set master [[$inst getMaster] getName]
  if {$master ne [dict get {high sg13g2_tiehi low sg13g2_tielo} $side]} {
    stage_fail "$name is $master"
  }
  if {[dict exists $pairs $index $side]} {
    stage_fail "revision bit $index has two $side ties"
  }
  dict set pairs $index $side $inst
}
if {[dict size $pairs] == 0} {
  stage_fail "no revision ties found"
}
foreach index [lsort -integer [dict keys $pairs]] {
  foreach side {high low} {
    if {![dict exists $pairs $index $side]} {
      stage_fail "revision bit $index has no $side tie"
    }
  }
}

# Obstacles: fixed cells and macros, hard blockages, and pairs placed before
set obstacles {}
foreach inst [[block] getInsts] {
  if {[$inst isFixed]} {
    lappend obstacles [box_microns [$inst getBBox]]
  }
}
foreach blockage [[block] getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    lappend obstacles [box_microns [$blockage getBBox]]
  }
}

proc free_box {box obstacles} {
  foreach obstacle $obstacles {
    if {[boxes_overlap $box $obstacle]} {
      return 0
    }
  }
  return 1
}

foreach index [lsort -integer [dict keys $pairs]] {
  set high [dict get $pairs $index high]
  set low [dict get $pairs $index low]

  # Nets: one of each tie, the used one with its load, the other a stub
  set used {}
  foreach tie [list $high $low] {
    set net [[tie_output $tie] getNet]
    if {$net eq "NULL"} {
      stage_fail "revision tie [$tie getName] has no net"
    }
    if {[llength [$net getITerms]] - [llength [net_loads $net]] != 1 || [llength [$net getBTerms]] > 0} {
      stage_fail "revision net [$net getName] has another driver or a port"
    }
    if {[llength [net_loads $net]] > 0} {
      lappend used $tie
    }
  }
  if {[llength $used] != 1} {
    stage_fail "revision bit $index has [llength $used] ties with a load, not one"
  }
  set used [lindex $used 0]
  set stub [expr {$used eq $high ? $low : $high}]
  set used_net [[tie_output $used] getNet]
  set stub_net [[tie_output $stub] getNet]
  set load [lindex [net_loads $used_net] 0]
  set load_inst [$load getInst]
  if {![$load_inst isPlaced]} {
    stage_fail "load [$load_inst getName] of revision bit $index is not placed"
  }

  # The pair takes the free row span nearest the load, the used tie on the load's side. The load's own box counts
  # as taken, so that legalizing moves it as little as possible, and one site stays free at each end.
  lassign [box_microns [$load_inst getBBox]] load_x0 load_y0 load_x1 load_y1
  set load_x [expr {($load_x0 + $load_x1) / 2.0}]
  set load_y [expr {($load_y0 + $load_y1) / 2.0}]
  set used_width [microns [[$used getMaster] getWidth]]
  set stub_width [microns [[$stub getMaster] getWidth]]
  set best {}
  foreach row [[block] getRows] {
    set site [$row getSite]
    set site_width [microns [$site getWidth]]
    set row_height [microns [$site getHeight]]
    lassign [$row getOrigin] row_x row_y
    set row_x [microns $row_x]
    set row_y [microns $row_y]
    if {abs($row_y + $row_height / 2.0 - $load_y) > ($revision_rows + 0.5) * $row_height} {
      continue
    }
    set row_end [expr {$row_x + [$row getSiteCount] * $site_width}]
    set pair_sites [expr {int(ceil(($used_width + $stub_width) / $site_width - 1e-6))}]
    set first [expr {max(1, int(floor(($load_x - $revision_search - $row_x) / $site_width)))}]
    set last [expr {int(ceil(($load_x + $revision_search - $row_x) / $site_width))}]
    for {set start $first} {$start <= $last} {incr start} {
      set x0 [expr {$row_x + $start * $site_width}]
      set x1 [expr {$x0 + $pair_sites * $site_width}]
      if {$x1 + $site_width > $row_end + 1e-6} {
        break
      }
      set span [list [expr {$x0 - $site_width}] $row_y [expr {$x1 + $site_width}] [expr {$row_y + $row_height}]]
      if {![free_box $span $obstacles] || [boxes_overlap $span [list $load_x0 $load_y0 $load_x1 $load_y1]]} {
        continue
      }
      # Used tie towards the load
      set west [expr {($x0 + $x1) / 2.0 <= $load_x}]
      set used_x [expr {$west ? $x1 - $used_width : $x0}]
      set stub_x [expr {$west ? $x0 : $x0 + $used_width}]
      set cost [expr {abs($used_x + $used_width / 2.0 - $load_x) + abs($row_y + $row_height / 2.0 - $load_y)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $used_x $stub_x $row_y [$row getOrient] $span]
      }
    }
  }
  if {$best eq ""} {
    stage_fail "no free sites for revision bit $index beside [$load_inst getName]"
  }
  lassign $best cost used_x stub_x row_y orient span
  # FIRM is the database's fixed status, which DEF writes as FIXED.
  foreach {tie x} [list $used $used_x $stub $stub_x] {
    $tie setOrient $orient
    $tie setLocation [database_units $x] [database_units $row_y]
    $tie setPlacementStatus FIRM
  }
  lappend obstacles $span

  foreach tie [list $used $stub] {
    set_dont_touch [sta::db_inst_to_sta $tie]
  }
  foreach net [list $used_net $stub_net] {
    set_dont_touch [sta::db_net_to_sta $net]
  }
  foreach object [list $used $stub $used_net $stub_net] {
    if {![$object isDoNotTouch]} {
      stage_fail "revision object [$object getName] is not kept"
    }
  }

  lassign [box_microns [[tie_output $used] getBBox]] x0 y0 x1 y1
  lassign [box_microns [$load getBBox]] lx0 ly0 lx1 ly1
  set distance [expr {abs($x0 + $x1 - $lx0 - $lx1) / 2.0 + abs($y0 + $y1 - $ly0 - $ly1) / 2.0}]
  puts [format "REVISION bit %d value %d, used tie at (%.2f, %.2f), stub tie at (%.2f, %.2f), row %s, FIXED, load %s/%s %.2f um from the used pin, nets %s and stub %s" \
    $index [expr {$used eq $high}] $used_x $row_y $stub_x $row_y $orient [string map {\\ ""} [$load_inst getName]] \
    [[$load getMTerm] getName] $distance [string map {\\ ""} [$used_net getName]] [string map {\\ ""} [$stub_net getName]]]
}
