source [file join [file dirname [info script]] .. flow settings.tcl]

proc fit_fail {message} {
  puts "FAIL gate_fit: can't run: $message"
  exit 2
}

foreach name {FIT_DEF FIT_SDC FIT_SPEF FIT_FULL FIT_IDLE} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fit_fail "$name is not set or names no file"
  }
}
if {![info exists ::env(FIT_OUT)] || $::env(FIT_OUT) eq ""} {
  fit_fail "FIT_OUT is not set"
}

# DESIGN
# The idle check's corner and parasitics, so that the totals can be held against its log
set cell_suffix typ_1p20V_25C
set macro_suffix typ_1p20V_25C
set scope icr_tb/dut
set least_annotated_percent 95.0

proc view {master kind suffix} {
  foreach folder [list $::kit_dir $::sram_dir] {
    if {[file exists $folder/$kind/$master$suffix]} {
      return $folder/$kind/$master$suffix
    }
  }
  fit_fail "no $kind view $master$suffix"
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
if {[catch {read_def $::env(FIT_DEF)} message]} {
  fit_fail "reading the layout: $message"
}
read_sdc $::env(FIT_SDC)
set_propagated_clock [all_clocks]

utl::redirectStringBegin
set failed [catch {read_spef $::env(FIT_SPEF)} message]
set spef_log [utl::redirectStringEnd]
if {$failed} {
  fit_fail "reading the parasitics: $message"
}
if {[regexp -line {^\[(ERROR|WARNING) [^\]]*\].*$} $spef_log problem]} {
  fit_fail "reading the parasitics: $problem"
}

# REGISTERS
# The data pins of every flop, whose activity is set to zero in a second pass so that the flop's internal
# power is that of its clock pin alone. Each pin keeps its duty, which the clock pin's power conditions read.
set cells {}
set flops {}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  dict set clock_pins [get_full_name $pin] 1
}
foreach inst [get_cells *] {
  if {[get_property [get_property $inst liberty_cell] is_memory]} {
    continue
  }
  lappend cells $inst
}
foreach inst [all_registers -cells] {
  if {[get_property [get_property $inst liberty_cell] is_memory]} {
    continue
  }
  set data {}
  set clocked 0
  foreach pin [get_pins -of_objects $inst] {
    if {[dict exists $clock_pins [get_full_name $pin]]} {
      set clocked 1
    } elseif {[get_property $pin direction] in {input output}} {
      lappend data $pin
    }
  }
  if {$clocked} {
    lappend flops [list $inst $data]
  }
}
if {![llength $flops]} {
  fit_fail "no registers in the layout"
}

# WINDOWS
set out [open $::env(FIT_OUT).new w]
puts $out "corner typ $cell_suffix"
foreach window {full idle} path [list $::env(FIT_FULL) $::env(FIT_IDLE)] {
  utl::redirectStringBegin
  set failed [catch {read_saif -scope $scope $path} message]
  report_activity_annotation
  set annotation [utl::redirectStringEnd]
  if {$failed} {
    fit_fail "reading $path: $message"
  }
  if {![regexp -line {^saif\s+(\d+)} $annotation -> annotated] ||
      ![regexp -line {^unannotated\s+(\d+)} $annotation -> unannotated]} {
    fit_fail "no activity read from $path"
  }
  set share [expr {100.0 * $annotated / ($annotated + $unannotated)}]
  if {$share < $least_annotated_percent} {
    fit_fail [format "only %.1f%% of pins have activity in the %s window" $share $window]
  }

  # Groups total, sequential, combinational, clock, macro and pad, each internal, switching, leakage, total
  set groups [sta::design_power [sta::cmd_scene]]
  if {[llength $groups] != 24} {
    fit_fail "unread power groups"
  }
  foreach group {total sequential combinational clock macro pad} index {0 4 8 12 16 20} {
    puts $out [format "group %s %s %.6e %.6e %.6e %.6e" $window $group {*}[lrange $groups $index [expr {$index + 3}]]]
  }
  foreach inst $cells {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $out [format "cell %s %s %s %.6e %.6e %.6e" $window [get_full_name $inst] \
      [get_property [get_property $inst liberty_cell] name] {*}[lrange $power 0 2]]
  }

  # Every duty is read before the first pin is set, because each setting makes the next read propagate
  # the activity through the whole design again.
  set duties {}
  foreach entry $flops {
    foreach pin [lindex $entry 1] {
      set activity [get_property $pin activity]
      if {[llength $activity] != 3 || ![string is double -strict [lindex $activity 1]]} {
        fit_fail "no activity on [get_full_name $pin]: $activity"
      }
      lappend duties $pin [lindex $activity 1]
    }
  }
  foreach {pin duty} $duties {
    set_power_activity -pins $pin -activity 0 -duty $duty
  }
  foreach entry $flops {
    set inst [lindex $entry 0]
    puts $out [format "clock_pin %s %s %.6e" $window [get_full_name $inst] \
      [lindex [sta::instance_power $inst [sta::cmd_scene]] 0]]
  }
  puts [format "%s window: %d cells, %d registers, %.1f%% of pins annotated" $window [llength $cells] \
    [llength $flops] $share]
}
puts $out "end"
close $out
file rename -force $::env(FIT_OUT).new $::env(FIT_OUT)
puts "power of every cell and register clock pin at typ: $::env(FIT_OUT)"
