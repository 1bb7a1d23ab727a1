source [file join [file dirname [info script]] setup.tcl]

read_physical
read_def $::env(PNR_PICTURE_DEF)

# Spare gates in one colour, spare flops in one colour per clock, each group numbered above its
# cells, with its clock where that is not the clock of most groups. Wires and the supply grid are
# left out so that the groups show over the cells.
set flop_colours [dict create]
set colour 1
foreach clock [dict keys $scan_chain_clocks] {
  dict set flop_colours $clock $colour
  incr colour
}
# An ECO's picture marks the spares that its description uses in a colour of their own.
set used_spares {}
if {[info exists ::env(PNR_PICTURE_ECO)]} {
  set description [open $::env(PNR_PICTURE_ECO)]
  foreach line [split [read $description] \n] {
    if {[regexp {^\s*(connect|disconnect)\s+\{?([^\s\}]+)} $line -> command name]} {
      dict set used_spares $name 1
    }
  }
  close $description
}
set used_colour 7

set groups {}
set used_counts {}
set highlights {}
set group_boxes {}
foreach inst [[block] getInsts] {
  if {![regexp "^[string map {* \\*} $spare_prefix](\\d+)_" [$inst getName] -> id]} {
    continue
  }
  set colour 0
  if {[is_flop $inst]} {
    set colour [dict get $flop_colours [flop_clock $inst]]
    dict set groups $id [flop_clock $inst]
  }
  if {[dict exists $used_spares [$inst getName]]} {
    set colour $used_colour
    dict incr used_counts $id
  }
  lappend highlights [$inst getName] $colour
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  dict lappend group_boxes $id [list $x0 $y0 $x1 $y1]
}

set group_counts {}
foreach clock [dict values $groups] {
  dict incr group_counts $clock
}
set usual [lindex [lsort -stride 2 -index 1 -integer -decreasing $group_counts] 0]

gui::show {
  gui::fit
  foreach control {Nets/Power Nets/Ground Nets/Signal Nets/Clock Nets/Reset} {
    gui::set_display_controls $control visible false
  }
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach {name colour} $highlights {
    gui::highlight_inst $name $colour
  }
  dict for {id boxes} $group_boxes {
    set x0 [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
    set y1 [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]
    set label $id
    if {[dict get $groups $id] ne $usual} {
      append label " " [dict get $groups $id]
    }
    if {[dict exists $used_counts $id]} {
      append label " (" [dict get $used_counts $id] " used)"
    }
    gui::add_label [expr {($x0 + $x1) / 2}] [expr {$y1 + 2}] $label "bottom center" white 14
  }
  save_image -resolution 1.0 $::env(PNR_PICTURE)
  exit
} false
