# GROUP CONTENTS
# The flops are the scan master that most design flops use. Flop and gate widths are split over the
# rows of a group so that its rows end about level.
set flop_counts {}
foreach inst [[block] getInsts] {
  set name [[$inst getMaster] getName]
  if {$name in [dict values $scan_flops]} {
    dict incr flop_counts $name
  }
}
set spare_flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]
set group_cells {}
for {set index 0} {$index < $spare_flops} {incr index} {
  lappend group_cells flop_$index $spare_flop_master
}
lappend group_cells {*}$spare_cells
dict for {kind entry} $spare_ties {
  lappend group_cells $kind [lindex $entry 0]
}

set group_rows [lrepeat $spare_rows {}]
set row_widths [lrepeat $spare_rows 0.0]
set by_width {}
foreach {kind name} $group_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    stage_fail "no spare cell $name"
  }
  lappend by_width [list $kind $master [microns [$master getWidth]]]
}
foreach entry [lsort -real -decreasing -index 2 $by_width] {
  set row [lsearch -exact $row_widths [tcl::mathfunc::min {*}$row_widths]]
  lset group_rows $row [concat [lindex $group_rows $row] [list $entry]]
  lset row_widths $row [expr {[lindex $row_widths $row] + [lindex $entry 2]}]
}
set group_width [tcl::mathfunc::max {*}$row_widths]

# FREE ROWS
# Rows less the hard blockages and fixed cells, by the row's lower edge. Macros count with their halo.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set obstacles {}
foreach blockage [[block] getBlockages] {
  if {[$blockage getMaxDensity] == 0} {
    lappend obstacles [box_microns [$blockage getBBox]]
  }
}
foreach inst [[block] getInsts] {
  if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    set halo [expr {[[$inst getMaster] isBlock] ? $macro_halo : 0.0}]
    lappend obstacles [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]
  }
}

proc subtract {intervals x0 x1} {
  set result {}
  foreach interval $intervals {
    lassign $interval a b
    if {$x1 <= $a || $x0 >= $b} {
      lappend result $interval
      continue
    }
    if {$x0 > $a} {
      lappend result [list $a $x0]
    }
    if {$x1 < $b} {
      lappend result [list $x1 $b]
    }
  }
  return $result
}

set lines {}
foreach row [[block] getRows] {
  lassign [box_microns [$row getBBox]] x0 y0 x1 y1
  set key [format %.3f $y0]
  set free [list [list $x0 $x1]]
  foreach box $obstacles {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $y1 - 1e-6 && $by1 > $y0 + 1e-6} {
      set free [subtract $free $bx0 $bx1]
    }
  }
  if {![dict exists $lines $key]} {
    dict set lines $key [dict create y0 $y0 y1 $y1 orient [$row getOrient] free {} \
      origin [microns [lindex [$row getOrigin] 0]] site [microns [[$row getSite] getWidth]]]
  }
  dict set lines $key free [lsort -real -index 0 [concat [dict get $lines $key free] $free]]
}
set line_keys [lsort -real [dict keys $lines]]

# REGIONS
# The strip reaches from the core's west edge to the macros. East of it the channels are the gaps
# between macro rows that hold rows beyond their keep-outs.
set strip_east $core_x1
set spans {}
foreach inst [macro_instances $macro_masters] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set strip_east [expr {min($strip_east, $x0)}]
  lappend spans [list $y0 $y1]
}
set regions [dict create strip [list $core_x0 $core_y0 $strip_east $core_y1]]
set top $core_y0
set channel_count 0
foreach span [concat [lsort -real -index 0 $spans] [list [list $core_y1 $core_y1]]] {
  lassign $span y0 y1
  if {$y0 - $top > 2 * ($macro_halo + $pin_edge_keepout)} {
    dict set regions channel_[incr channel_count] [list $strip_east $top $core_x1 $y0]
  }
  set top [expr {max($top, $y1)}]
}

# Cell centres can lie on every free row piece within a region: its x span and the span of the row middles.
proc region_extent {box} {
  lassign $box rx0 ry0 rx1 ry1
  set x0 inf
  set x1 -inf
  set y0 inf
  set y1 -inf
  dict for {key line} $::lines {
    set middle [expr {([dict get $line y0] + [dict get $line y1]) / 2}]
    if {$middle < $ry0 || $middle > $ry1} {
      continue
    }
    foreach interval [dict get $line free] {
      lassign $interval a b
      set a [expr {max($a, $rx0)}]
      set b [expr {min($b, $rx1)}]
      if {$b > $a} {
        set x0 [expr {min($x0, $a)}]
        set x1 [expr {max($x1, $b)}]
        set y0 [expr {min($y0, $middle)}]
        set y1 [expr {max($y1, $middle)}]
      }
    }
  }
  return [list $x0 $y0 $x1 $y1]
}

# DENSITY
# A first global placement with the stage's options, but without timing so that it adds no buffers,
# shows where the logic lands. Each region gets groups by its share of the design's cells, and never
# fewer than its grid needs for the reach.
set design_insts {}
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![string match *tie* [$master getName]]} {
    lappend design_insts $inst
  }
}
set design_cells [llength $design_insts]
global_placement {*}[lsearch -all -inline -not -exact $options -timing_driven]

set region_cells {}
foreach inst $design_insts {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  dict for {name box} $regions {
    lassign $box rx0 ry0 rx1 ry1
    if {$x >= $rx0 && $x < $rx1 && $y >= $ry0 && $y < $ry1} {
      dict incr region_cells $name
      break
    }
  }
}
set group_size [expr {[llength $group_cells] / 2}]
set budget [expr {$spare_share * $design_cells / $group_size}]

# The reach is kept with a row's height in hand, since a group stands on rows and sites near its point.
set first_line [dict get $lines [lindex $line_keys 0]]
set row_height [expr {[dict get $first_line y1] - [dict get $first_line y0]}]
set grid_reach [expr {$spare_reach - $row_height}]

# Columns and rows for a count of groups at about square pitches, grown along the longer pitch until
# the half pitches keep the reach.
proc grid_size {width height count} {
  set columns [expr {max(1, round(sqrt(max(1, $count) * $width / $height)))}]
  set rows [expr {max(1, int(ceil(max(1, $count) / double($columns))))}]
  while {hypot($width / 2.0 / $columns, $height / 2.0 / $rows) > $::grid_reach} {
    if {$width / $columns > $height / $rows} {
      incr columns
    } else {
      incr rows
    }
  }
  return [list $columns $rows]
}

set targets {}
dict for {name box} $regions {
  lassign [region_extent $box] x0 y0 x1 y1
  set cells [expr {[dict exists $region_cells $name] ? [dict get $region_cells $name] : 0}]
  set share [expr {round($budget * $cells / double($design_cells))}]
  lassign [grid_size [expr {$x1 - $x0}] [expr {$y1 - $y0}] $share] columns rows
  set pitch_x [expr {($x1 - $x0) / $columns}]
  set pitch_y [expr {($y1 - $y0) / $rows}]
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      lappend targets [list $name [expr {$x0 + ($column + 0.5) * $pitch_x}] [expr {$y0 + ($row + 0.5) * $pitch_y}]]
    }
  }
  puts [format "SPARES %s, x %.1f to %.1f, y %.1f to %.1f um: %d cells (%.1f%%), %d x %d groups at a pitch of %.1f x %.1f um" \
    [string map {_ " "} $name] {*}[lmap index {0 2 1 3} {lindex $box $index}] $cells \
    [expr {100.0 * $cells / $design_cells}] $columns $rows $pitch_x $pitch_y]
}

# GROUPS
# A group stands on free sites of stacked rows, its cells abutting, as near its point as the rows allow.
proc group_site {point} {
  lassign $point tx ty
  set best {}
  for {set index 0} {$index + $::spare_rows <= [llength $::line_keys]} {incr index} {
    set keys [lrange $::line_keys $index [expr {$index + $::spare_rows - 1}]]
    set first [dict get $::lines [lindex $keys 0]]
    set last [dict get $::lines [lindex $keys end]]
    set y [expr {([dict get $first y0] + [dict get $last y1]) / 2}]
    if {abs($y - $ty) > $::spare_reach} {
      continue
    }
    set free [dict get $first free]
    set previous $first
    foreach key [lrange $keys 1 end] {
      set line [dict get $::lines $key]
      if {abs([dict get $line y0] - [dict get $previous y1]) > 1e-6} {
        set free {}
        break
      }
      set common {}
      foreach interval $free {
        lassign $interval a b
        foreach other [dict get $line free] {
          lassign $other c d
          if {min($b, $d) > max($a, $c)} {
            lappend common [list [expr {max($a, $c)}] [expr {min($b, $d)}]]
          }
        }
      }
      set free $common
      set previous $line
    }
    set origin [dict get $first origin]
    set site [dict get $first site]
    foreach interval $free {
      lassign $interval a b
      set low [expr {$origin + ceil(($a - $origin) / $site - 1e-6) * $site}]
      set high [expr {$origin + floor(($b - $::group_width - $origin) / $site + 1e-6) * $site}]
      if {$high < $low} {
        continue
      }
      set x [expr {$origin + round(($tx - $::group_width / 2 - $origin) / $site) * $site}]
      set x [expr {min(max($x, $low), $high)}]
      set distance [expr {hypot($x + $::group_width / 2 - $tx, $y - $ty)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $keys $x]
      }
    }
  }
  return $best
}

set groups {}
proc place_group {point} {
  set site [group_site $point]
  if {$site eq ""} {
    stage_fail [format "no free rows for a spare group near %.1f %.1f" {*}$point]
  }
  lassign $site distance keys x
  set id [format %02d [dict size $::groups]]
  set prefix $::spare_prefix$id
  set ties {}
  dict for {kind entry} $::spare_ties {
    lassign $entry master pin level
    set net [odb::dbNet_create [block] ${prefix}_$level]
    dict set ties $level $net
  }
  set insts {}
  foreach key $keys cells $::group_rows {
    set line [dict get $::lines $key]
    set left $x
    foreach entry $cells {
      lassign $entry kind master width
      set inst [odb::dbInst_create [block] $master ${prefix}_$kind]
      $inst setOrient [dict get $line orient]
      $inst setLocation [database_units $left] [database_units [dict get $line y0]]
      $inst setPlacementStatus FIRM
      lappend insts $inst
      set left [expr {$left + $width}]
    }
    dict set ::lines $key free [subtract [dict get $line free] $x [expr {$x + $::group_width}]]
  }

  # Tie outputs drive the group's nets; flops take only their data input here, and the diode stays open.
  foreach inst $insts {
    set kind [string range [$inst getName] [string length ${prefix}_] end]
    if {[dict exists $::spare_ties $kind]} {
      lassign [dict get $::spare_ties $kind] master pin level
      [$inst findITerm $pin] connect [dict get $ties $level]
      continue
    }
    if {1 ni [lmap iterm [$inst getITerms] {$iterm isOutputSignal}]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || ([is_flop $inst] && [[$iterm getMTerm] getName] ne "D")} {
        continue
      }
      set level [expr {[[$iterm getMTerm] getName] in $::spare_high_pins ? "high" : "low"}]
      $iterm connect [dict get $ties $level]
    }
  }

  set box [[lindex $insts 0] getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]
  foreach inst $insts {
    set box [$inst getBBox]
    set x0 [expr {min($x0, [$box xMin])}]
    set y0 [expr {min($y0, [$box yMin])}]
    set x1 [expr {max($x1, [$box xMax])}]
    set y1 [expr {max($y1, [$box yMax])}]
  }
  set centre [list [microns [expr {($x0 + $x1) / 2}]] [microns [expr {($y0 + $y1) / 2}]]]
  dict set ::groups $id [list $centre $insts [dict values $ties]]
  return $centre
}

foreach target $targets {
  place_group [lrange $target 1 2]
}

# REACH
# Row pieces that no group centre reaches get a group of their own, placed at the middle of the
# pieces that lie within the reach of the first of them, until none is left.
proc uncovered {} {
  set left {}
  dict for {key line} $::lines {
    set y [expr {([dict get $line y0] + [dict get $line y1]) / 2}]
    set reached {}
    dict for {id group} $::groups {
      lassign [lindex $group 0] gx gy
      set dy [expr {abs($gy - $y)}]
      if {$dy < $::spare_reach} {
        set dx [expr {sqrt($::spare_reach ** 2 - $dy ** 2)}]
        lappend reached [list [expr {$gx - $dx}] [expr {$gx + $dx}]]
      }
    }
    foreach interval [dict get $line free] {
      set pieces [list $interval]
      foreach span $reached {
        set pieces [subtract $pieces {*}$span]
      }
      foreach piece $pieces {
        lappend left [list {*}$piece $y]
      }
    }
  }
  return [lsort -real -index 2 [lsort -real -index 0 $left]]
}

set added 0
while {[llength [set left [uncovered]]] > 0} {
  if {[incr added] > [dict size $groups]} {
    stage_fail "[llength $left] row pieces stay beyond the reach of every spare group"
  }
  lassign [lindex $left 0] a b y
  set first [list [expr {($a + $b) / 2}] $y]
  set xs {}
  set ys {}
  foreach piece $left {
    lassign $piece a b y
    foreach x [list $a $b] {
      if {hypot($x - [lindex $first 0], $y - [lindex $first 1]) < $spare_reach} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  set point [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  lassign [place_group $point] gx gy
  if {hypot($gx - [lindex $first 0], $gy - [lindex $first 1]) >= $spare_reach} {
    stage_fail [format "the spare group placed for the piece at %.1f %.1f does not reach it" {*}$first]
  }
  puts [format "SPARES group at %.1f %.1f for pieces beyond the grid" $gx $gy]
}

# HOLD
# Timing repair and the constant stage leave the gates and their ties alone. The flops stay free until
# the clock tree is built, which must connect them.
set held_cells {}
set held_nets {}
dict for {id group} $groups {
  lassign $group centre insts nets
  foreach inst $insts {
    if {![is_flop $inst]} {
      lappend held_cells [$inst getName]
    }
  }
  foreach net $nets {
    lappend held_nets [$net getName]
  }
}
set_dont_touch [get_cells $held_cells]
set_dont_touch [get_nets $held_nets]

set spare_area 0.0
dict for {id group} $groups {
  foreach inst [lindex $group 1] {
    set master [$inst getMaster]
    set spare_area [expr {$spare_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
set spare_count [expr {[dict size $groups] * $group_size}]
set file [open $build_dir/spare_groups.txt w]
dict for {id group} $groups {
  lassign [lindex $group 0] x y
  puts $file [format "%s%s %.2f %.2f" $spare_prefix $id $x $y]
}
close $file
lassign [core_box] core_x0 core_y0 core_x1 core_y1
puts [format "SPARES %d groups of %d cells (%s flops), %d cells, %.2f%% of %d design cells, %.0f um2 or %.2f%% of the core" \
  [dict size $groups] $group_size $spare_flop_master $spare_count [expr {100.0 * $spare_count / $design_cells}] \
  $design_cells $spare_area [expr {100.0 * $spare_area / (($core_x1 - $core_x0) * ($core_y1 - $core_y0))}]]
