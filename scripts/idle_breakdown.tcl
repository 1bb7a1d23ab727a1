source [file join [file dirname [info script]] .. flow settings.tcl]

proc breakdown_fail {message} {
  puts "FAIL idle_breakdown: can't run: $message"
  exit 2
}

foreach name {BREAKDOWN_DEF BREAKDOWN_SDC BREAKDOWN_SPEF BREAKDOWN_FULL BREAKDOWN_IDLE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    breakdown_fail "$name is not set or names no file"
  }
}
foreach name {BREAKDOWN_CORNER BREAKDOWN_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    breakdown_fail "$name is not set"
  }
}

# CORNER
# The idle check's corner is typical. The slow corner takes the slow cells and memories and the slow
# extraction, at the same activity and clock rates.
set corners {
  typ  {cells typ_1p20V_25C  macros typ_1p20V_25C}
  slow {cells slow_1p08V_125C macros slow_1p08V_125C}
}
set corner $::env(BREAKDOWN_CORNER)
if {![dict exists $corners $corner]} {
  breakdown_fail "no corner $corner, only [dict keys $corners]"
}
set cell_suffix [dict get $corners $corner cells]
set macro_suffix [dict get $corners $corner macros]
set scope icr_tb/dut
set least_annotated_percent 95.0

proc view {master kind suffix} {
  foreach folder [list $::kit_dir $::sram_dir] {
    if {[file exists $folder/$kind/$master$suffix]} {
      return $folder/$kind/$master$suffix
    }
  }
  breakdown_fail "no $kind view $master$suffix"
}

# DESIGN
set cell_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
if {![file exists $cell_liberty]} {
  breakdown_fail "no cell library $cell_liberty"
}
read_liberty $cell_liberty
foreach master $macro_masters {
  read_liberty [view $master lib _$macro_suffix.lib]
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [view $master lef .lef]
}
if {[catch {read_def $::env(BREAKDOWN_DEF)} message]} {
  breakdown_fail "reading the layout: $message"
}
read_sdc $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
utl::redirectStringBegin
set failed [catch {read_spef $::env(BREAKDOWN_SPEF)} message]
set spef_log [utl::redirectStringEnd]
if {$failed} {
  breakdown_fail "reading the parasitics: $message"
}
if {[regexp -line {^\[(ERROR|WARNING) [^\]]*\].*$} $spef_log problem]} {
  breakdown_fail "reading the parasitics: $problem"
}

# WINDOWS
# One line for every standard cell and window, with the tool's internal, switching and leakage power, and
# the tool's own group totals to hold the lines against.
set out [open $::env(BREAKDOWN_OUT).new w]
puts $out "corner $corner $cell_suffix"
set cells {}
foreach inst [get_cells *] {
  if {![get_property [get_property $inst liberty_cell] is_memory]} {
    lappend cells $inst
  }
}

foreach window {full idle} path [list $::env(BREAKDOWN_FULL) $::env(BREAKDOWN_IDLE)] {
  utl::redirectStringBegin
  set failed [catch {read_saif -scope $scope $path} message]
  report_activity_annotation
  set annotation [utl::redirectStringEnd]
  if {$failed} {
    breakdown_fail "reading $path: $message"
  }
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    breakdown_fail "no activity read from $path"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$share < $least_annotated_percent} {
    breakdown_fail [format "only %.1f%% of pins have activity in the %s window" $share $window]
  }

  # Groups total, sequential, combinational, clock, macro and pad, each internal, switching, leakage, total
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    breakdown_fail "unread power groups"
  }
  foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
    puts $out [format "group %s %s %.6e %.6e %.6e %.6e" $window $group {*}[lrange $groups $index [expr {$index + 3}]]]
  }
  foreach inst $cells {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $out [format "cell %s %s %s %.6e %.6e %.6e" $window [get_full_name $inst] \
      [get_property [get_property $inst liberty_cell] name] {*}[lrange $power 0 2]]
  }
  puts [format "%s window at %s: %d cells, %.1f%% of pins annotated" $window $corner [llength $cells] $share]
}
puts $out "end"
close $out
file rename -force $::env(BREAKDOWN_OUT).new $::env(BREAKDOWN_OUT)
puts "power of every cell at $corner: $::env(BREAKDOWN_OUT)"
