source [file join [file dirname [info script]] setup.tcl]

read_physical
read_libraries
read_verilog $::env(PNR_NETLIST)
link_design $design_top
read_constraints

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $cell_site]
  if {$found ne "NULL"} {
    set site $found
  }
}
set row_height [microns [$site getHeight]]

lassign $core_size core_width core_height
lassign $core_margin margin_x margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

initialize_floorplan -site $cell_site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# Tracks start where the rows and sites do, so the cells' pins lie on them.
set track_offset_x [expr {fmod($margin_x, $track_pitch_x)}]
set track_offset_y [expr {fmod($margin_y, $track_pitch_y)}]
foreach layer $track_layers {
  make_tracks $layer -x_pitch $track_pitch_x -y_pitch $track_pitch_y -x_offset $track_offset_x \
    -y_offset $track_offset_y
}
make_tracks $strap_layer

puts [format "OUTLINE cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.4f" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

# MACROS
set banks [macro_instances $bank_masters]
set fifos [macro_instances [list $fifo_master]]
if {[llength $banks] != 8 || [llength $fifos] != 2} {
  stage_fail "expected 8 banks and 2 FIFO macros, found [llength $banks] and [llength $fifos]"
}

# Bank t of the RTL serves tile t; the two FIFO macros are told apart by name.
set bank_by_tile [instance_index $banks 8]

proc fifo_named {pattern} {
  set found [lsearch -all -inline -glob [lmap inst $::fifos {$inst getName}] $pattern]
  if {[llength $found] != 1} {
    stage_fail "[llength $found] FIFO macros match $pattern"
  }
  return [[block] findInst [lindex $found 0]]
}

set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [microns [[[lindex $banks 0] getMaster] getHeight]]
set fifo_width [microns [[[lindex $fifos 0] getMaster] getWidth]]
set fifo_height [microns [[[lindex $fifos 0] getMaster] getHeight]]

# The strip's east edge follows the wider of the bank block and the FIFO row (Design review, R10),
# and the three channels share the height that the macro rows leave.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set bank_block_width [expr {2 * $bank_width + $macro_column_gap}]
set fifo_row_width [expr {2 * $fifo_width + $macro_column_gap}]
set strip_edge [expr {$core_x1 - max($bank_block_width, $fifo_row_width)}]
set macro_stack [expr {4 * $bank_height + $fifo_height + 2 * $macro_back_gap}]
set channel_height [expr {floor(($core_height - $macro_stack) / 3 / $row_height) * $row_height}]
if {$channel_height < 4 * $pin_edge_keepout} {
  stage_fail "channels of $channel_height um are too low"
}

set row_e_y [expr {$core_y0 + $channel_height}]
set row_d_y [expr {$row_e_y + $fifo_height + $macro_back_gap}]
set row_c_y [expr {$row_d_y + $bank_height + $channel_height}]
set row_b_y [expr {$row_c_y + $bank_height + $macro_back_gap}]
set row_a_y [expr {$core_y1 - $bank_height}]
set row_y [dict create A $row_a_y B $row_b_y C $row_c_y D $row_d_y E $row_e_y]
set channels [dict create \
  N [list [expr {$row_b_y + $bank_height}] $row_a_y] \
  S [list [expr {$row_d_y + $bank_height}] $row_c_y] \
  L [list $core_y0 $row_e_y]]

proc on_grid {value} {
  set grid [microns [[[ord::get_db] getTech] getManufacturingGrid]]
  return [expr {round($value / $grid) * $grid}]
}

# Both macros of a row stand flush with the core's east edge, the column gap between them.
set placed_macros {}
proc place_row {instances width y orientation} {
  set x1 [lindex [core_box] 2]
  set west [on_grid [expr {$x1 - 2 * $width - $::macro_column_gap}]]
  set east [on_grid [expr {$x1 - $width}]]
  foreach inst $instances x [list $west $east] {
    place_macro -macro_name [$inst getName] -location [list $x [on_grid $y]] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    lappend ::placed_macros $inst
  }
}

dict for {row entry} $bank_rows {
  lassign $entry west east orientation
  place_row [list [dict get $bank_by_tile $west] [dict get $bank_by_tile $east]] $bank_width \
    [dict get $row_y $row] $orientation
}
dict for {row entry} $fifo_row {
  lassign $entry west east orientation
  place_row [list [fifo_named $west] [fifo_named $east]] $fifo_width [dict get $row_y $row] $orientation
}

puts [format "STRIP east edge %.2f um, channels %.2f um" $strip_edge $channel_height]
dict for {name span} $channels {
  puts [format "CHANNEL %s %.2f to %.2f um" $name {*}$span]
}
foreach inst $placed_macros {
  set box [$inst getBBox]
  puts [format "MACRO %s %s at %.3f %.3f %s" [$inst getName] [[$inst getMaster] getName] \
    [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# KEEP-OUTS
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# The edge that holds a macro's pins is its south edge in R0 and its north edge in MX.
foreach inst $placed_macros {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  if {[$inst getOrient] eq "R0"} {
    create_blockage -region [list $x0 [expr {$y0 - $pin_edge_keepout}] $x1 $y0]
  } else {
    create_blockage -region [list $x0 $y1 $x1 [expr {$y1 + $pin_edge_keepout}]]
  }
}

# The gap between the two macros of a row is kept for wires between the channels.
foreach {west east} $placed_macros {
  lassign [box_microns [$west getBBox]] x0 y0 x1 y1
  create_blockage -region [list $x1 $y0 [microns [[$east getBBox] xMin]] $y1]
}

# Global placement would fill the channels as densely as the strip, and their mouths then run short
# of tracks for the bank traffic.
dict for {name span} $channels {
  lassign $span bottom top
  create_blockage -region [list $strip_edge [expr {$bottom + $pin_edge_keepout}] $core_x1 \
    [expr {$top - $pin_edge_keepout}]] -max_density $channel_max_density
}

# PINS
proc port_order {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return [format "%s %05d" $base $bit]
  }
  return [format "%s %05d" $name 0]
}

# Ports in the order of the patterns, bits in rising order.
proc ports_matching {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [[block] getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && [lsearch -exact $names $name] < 0} {
        lappend matched [list [port_order $name] $name]
      }
    }
    foreach entry [lsort -index 0 $matched] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

proc on_track {value pitch offset} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

set placed_pins {}
foreach {patterns edge start pitch_tracks} $pin_groups {
  set names [ports_matching $patterns]
  set along [expr {$edge in {north south} ? "x" : "y"}]
  set pitch [expr {$pitch_tracks * ($along eq "x" ? $track_pitch_x : $track_pitch_y)}]
  set span [expr {([llength $names] - 1) * $pitch}]
  switch $start {
    strip {
      set position [expr {($core_x0 + $strip_edge - $span) / 2}]
    }
    middle {
      set position [expr {($along eq "x" ? $core_x0 + $core_x1 : $core_y0 + $core_y1) / 2 - $span / 2}]
    }
    end {
      set position [expr {($along eq "x" ? $core_x0 : $core_y0) + $pin_end_offset}]
    }
  }

  # The link pins must stay beside channel L, under the FIFO row.
  if {$edge eq "east" && $position + $span > [lindex [dict get $channels L] 1] - $pin_edge_keepout} {
    stage_fail "the pins on the east edge reach above channel L"
  }

  foreach name $names {
    if {$along eq "x"} {
      set x [on_track $position $track_pitch_x $track_offset_x]
      set y [expr {$edge eq "north" ? $die_height - $pin_depth / 2 : $pin_depth / 2}]
      place_pin -pin_name $name -layer $pin_layer_vertical -location [list $x $y] \
        -pin_size [list $pin_size_along $pin_depth]
    } else {
      set x [expr {$edge eq "east" ? $die_width - $pin_depth / 2 : $pin_depth / 2}]
      set y [on_track $position $track_pitch_y $track_offset_y]
      place_pin -pin_name $name -layer $pin_layer_horizontal -location [list $x $y] \
        -pin_size [list $pin_depth $pin_size_along]
    }
    lappend placed_pins $name
    set position [expr {$position + $pitch}]
  }
}

foreach bterm [[block] getBTerms] {
  if {[lsearch -exact $placed_pins [$bterm getName]] < 0} {
    stage_fail "port [$bterm getName] has no edge"
  }
}

# CHECKS
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach inst $placed_macros {
  set box [$inst getBBox]
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    stage_fail "[$inst getName] is off the manufacturing grid"
  }
  lassign [box_microns $box] x0 y0 x1 y1
  if {$x0 < $core_x0 || $y0 < $core_y0 || $x1 > $core_x1 || $y1 > $core_y1} {
    stage_fail "[$inst getName] lies outside the core"
  }
  foreach other $placed_macros {
    if {$other ne $inst && [boxes_overlap [box_microns $box] [box_microns [$other getBBox]]]} {
      stage_fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

save_stage 1_floorplan
write_def $build_dir/1_floorplan.def
stage_done floorplan
