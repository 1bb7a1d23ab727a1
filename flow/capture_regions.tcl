# CAPTURE REGIONS
# A macro's read data registers stay in a strip along its pin edge, beyond the keep-out, as wide as its output pins.
# Where the read has two cycles, timing no longer holds them at the macro, and placement spreads them towards their
# readers, which leaves their gate's tree long and late.
foreach macro [[block] getInsts] {
  if {[[$macro getMaster] getName] ni $capture_region_masters} {
    continue
  }
  set registers {}
  set pin_xs {}
  set pin_ys {}
  foreach iterm [$macro getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [box_microns [$iterm getBBox]] x0 y0 x1 y1
    lappend pin_xs $x0 $x1
    lappend pin_ys $y0
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal] && [is_flop [$load getInst]]} {
        lappend registers [$load getInst]
      }
    }
  }
  if {[llength $registers] == 0} {
    stage_fail "[$macro getName] drives no register from its outputs"
  }

  lassign [box_microns [$macro getBBox]] macro_x0 macro_y0 macro_x1 macro_y1
  set edge [tcl::mathfunc::min {*}$pin_ys]
  if {abs($edge - $macro_y0) < abs($edge - $macro_y1)} {
    set y1 [expr {$macro_y0 - $pin_edge_keepout}]
    set y0 [expr {$y1 - $capture_region_depth}]
  } else {
    set y0 [expr {$macro_y1 + $pin_edge_keepout}]
    set y1 [expr {$y0 + $capture_region_depth}]
  }
  set x0 [tcl::mathfunc::min {*}$pin_xs]
  set x1 [tcl::mathfunc::max {*}$pin_xs]
  set region [odb::dbRegion_create [block] capture_[string trim [regsub -all {[^A-Za-z0-9]+} [$macro getName] _] _]]
  odb::dbBox_create $region [database_units $x0] [database_units $y0] [database_units $x1] [database_units $y1]
  foreach register $registers {
    $region addInst $register
  }
  lappend capture_regions $region
  puts [format "CAPTURE %s: %d registers in x %.1f to %.1f, y %.1f to %.1f um" [string map {\\ ""} [$macro getName]] \
    [llength $registers] $x0 $x1 $y0 $y1]
}
