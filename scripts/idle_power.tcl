source [file join [file dirname [info script]] .. flow settings.tcl]

proc check_fail {message} {
  puts "FAIL idle_power: can't run: $message"
  exit 2
}

foreach name {POWER_DEF POWER_SDC POWER_FULL POWER_IDLE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    check_fail "$name is not set or names no file"
  }
}

# TARGET
set idle_limit_percent 15.0
set least_annotated_percent 95.0
set scope icr_tb/dut

# DESIGN
# Power is judged at the typical corner.
set cell_suffix typ_1p20V_25C
set macro_suffix typ_1p20V_25C

proc view {master kind suffix} {
  foreach folder [list $::kit_dir $::sram_dir] {
    if {[file exists $folder/$kind/$master$suffix]} {
      return $folder/$kind/$master$suffix
    }
  }
  check_fail "no $kind view $master$suffix"
}

read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_$cell_suffix.lib
foreach master $macro_masters {
  read_liberty [view $master lib _$macro_suffix.lib]
}
read_lef $tech_lef
read_lef $cell_lef
foreach master $macro_masters {
  read_lef [view $master lef .lef]
}
if {[catch {read_def $::env(POWER_DEF)} message]} {
  check_fail "reading the layout: $message"
}
read_sdc $::env(POWER_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set estimate ""
} else {
  source $layer_rc
  estimate_parasitics -placement
  set estimate " (estimate: no extracted parasitics)"
}

# WINDOWS
# Standard cells only: the memories' own power stays out of both figures.
proc window_power {name path} {
  utl::redirectStringBegin
  read_saif -scope $::scope $path
  report_activity_annotation
  set annotation [utl::redirectStringEnd]
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    check_fail "no activity read from $path"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$share < $::least_annotated_percent} {
    check_fail [format "only %.1f%% of pins have activity in the %s window" $share $name]
  }

  # Groups total, sequential, combinational, clock, macro and pad, each internal, switching, leakage, total
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    check_fail "unread power groups"
  }
  set total [lindex $groups 3]
  set sequential [lindex $groups 7]
  set combinational [lindex $groups 11]
  set clock [lindex $groups 15]
  set macro [lindex $groups 19]
  set pad [lindex $groups 23]
  set cells [expr {$total - $macro - $pad}]

  # Per unit, by the first part of each instance name; cells without one are grouped
  set units {}
  foreach inst [get_cells *] {
    if {[get_property [get_property $inst liberty_cell] is_memory]} {
      continue
    }
    set parts [split [get_full_name $inst] .]
    set unit [expr {[llength $parts] > 1 ? [lindex $parts 0] : "unnamed"}]
    if {![dict exists $units $unit]} {
      dict set units $unit 0.0
    }
    dict set units $unit [expr {[dict get $units $unit] + [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]}]
  }
  set largest [lrange [lsort -stride 2 -index 1 -real -decreasing $units] 0 11]

  puts [format "%-4s window: standard cells %.3f mW (sequential %.3f, combinational %.3f, clock %.3f), memories %.3f mW, %.1f%% of pins annotated" \
    $name [expr {1e3 * $cells}] [expr {1e3 * $sequential}] [expr {1e3 * $combinational}] [expr {1e3 * $clock}] \
    [expr {1e3 * $macro}] $share]
  set line "  by unit, mW:"
  foreach {unit watts} $largest {
    append line [format " %s %.3f" $unit [expr {1e3 * $watts}]]
  }
  puts $line
  return $cells
}

set full [window_power full $::env(POWER_FULL)]
set idle [window_power idle $::env(POWER_IDLE)]
if {$full <= 0} {
  check_fail "no power at full load"
}
set ratio [expr {100.0 * $idle / $full}]
set verdict [expr {$ratio <= $idle_limit_percent ? "PASS" : "FAIL"}]
puts [format "%s idle_power: idle %.3f mW is %.1f%% of full load %.3f mW, standard cells (limit %.0f%%)%s" \
  $verdict [expr {1e3 * $idle}] $ratio [expr {1e3 * $full}] $idle_limit_percent $estimate]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
