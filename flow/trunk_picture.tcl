source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

read_physical
read_def $::env(PNR_PICTURE_DEF)

# TRUNK
set trunk_buffers {}
set trunk_nets [list [[[block] findBTerm $trunk_clock] getNet]]
foreach inst [[block] getInsts] {
  if {[string match clock_trunk_* [$inst getName]]} {
    lappend trunk_buffers $inst
    lappend trunk_nets [[$inst findITerm X] getNet]
  }
}
if {[llength $trunk_buffers] == 0} {
  stage_fail "no trunk buffer in $::env(PNR_PICTURE_DEF)"
}

# LABELS
# Each buffer is named by its node just above it, each macro by its bank or FIFO half.
set labels {}
foreach inst $trunk_buffers {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend labels $x0 [expr {$y1 + 8}] [regsub {^clock_trunk_} [$inst getName] ""] "bottom left" white
}
dict for {index inst} [instance_index [macro_instances $bank_masters] 8] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend labels [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "bank $index" center gray
}
foreach inst [macro_instances [list $fifo_master]] {
  regexp {(low|high)} [$inst getName] -> half
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend labels [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}] "FIFO $half" center gray
}

# The routed trunk nets over the macros alone. Standard cells, layers and the other nets are hidden.
gui::show {
  gui::fit
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/*" visible false
  gui::set_display_controls "Instances/Macro" visible true
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Misc/Instances/Names" visible false
  gui::set_display_controls "Misc/Labels" visible true
  gui::set_display_controls "Misc/Scale bar" visible true
  foreach net $trunk_nets {
    select -type Net -name [$net getName] -highlight 0
  }
  foreach inst $trunk_buffers {
    select -type Inst -name [$inst getName] -highlight 1
  }
  foreach {x y text anchor colour} $labels {
    gui::add_label $x $y $text $anchor $colour 13
  }
  save_image -width 1000 $::env(PNR_PICTURE)
  exit
} false
