source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] route_settings.tcl]

# After the tree, port budgets count from the mean arrival at the registers, so the constraints
# are read again with the tree in place.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  read_constraints
  set_propagated_clock [all_clocks]
}

proc open_routing_stage {database} {
  open_stage $database
  read_constraints_on_tree
  set_routing_layers -signal [join $::signal_layers -] -clock [join $::clock_layers -]
  set_dont_use $::dont_use_cells
}

# CLOCK QUERIES
proc is_clock_sink {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $::clock_gate_master} {
    return 0
  }
  return [expr {[lsearch -exact $::clock_sink_pins [[$iterm getMTerm] getName]] >= 0}]
}

proc is_clock_repeater {inst} {
  return [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]
}

# Register clock pins below a net, through repeaters and clock gates
proc sinks_below {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_clock_sink $iterm]} {
      lappend found $iterm
    } elseif {[[$inst getMaster] getName] eq $::clock_gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend found {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } elseif {[is_clock_repeater $inst]} {
      set next [output_net $inst]
      if {$next ne "NULL"} {
        lappend found {*}[sinks_below $next]
      }
    }
  }
  return $found
}

proc sta_pin {iterm} {
  return [get_pins [string map {\\ ""} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]]
}

# Latest rising arrival at each pin over the corners, in ns
proc arrivals {iterms} {
  set times {}
  foreach iterm $iterms {
    set pin [sta_pin $iterm]
    set time [get_property $pin arrival_max_rise]
    if {$time ne "" && abs($time) < 1e6} {
      lappend times $time
    }
  }
  return $times
}

proc mean {values} {
  if {[llength $values] == 0} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# CLOCK LEAVES
# A leaf head drives registers only: a clock gate with no gate below it, or a buffer of the trunk's
# ungated groups and of the registers beside gated branches. Delay cells stand in front of a head.
proc drives_gate {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      return 1
    }
    if {[is_clock_repeater $inst] && [drives_gate [output_net $inst]]} {
      return 1
    }
  }
  return 0
}

proc clock_leaves {} {
  set leaves {}
  foreach inst [[block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $::clock_gate_master} {
      if {![drives_gate [[$inst findITerm GCLK] getNet]]} {
        dict set leaves $name [list $inst [$inst findITerm CLK]]
      }
    } elseif {[string match clock_tap_* $name] || [string match clock_direct_* $name]} {
      dict set leaves $name [list $inst [$inst findITerm A]]
    }
  }
  return $leaves
}

proc leaf_latency {entry} {
  lassign $entry head input
  return [mean [arrivals [sinks_below [output_net $head]]]]
}

proc enable_slack {gate} {
  set paths [find_timing_paths -path_delay max -corner $::setup_corner -to [sta_pin [$gate findITerm GATE]] \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    return 1e9
  }
  return [get_property [lindex $paths 0] slack]
}

# Delay cells of a leaf: those in front of its head, and those right behind a gate
proc leaf_cells {entry} {
  lassign $entry head input
  set cells {}
  set net [$input getNet]
  while {[set driver [driver_of $net]] ne "NULL" && [string match balance_* [[$driver getInst] getName]]} {
    lappend cells [$driver getInst]
    set net [[[$driver getInst] findITerm A] getNet]
  }
  if {[[$head getMaster] getName] eq $::clock_gate_master} {
    set net [[$head findITerm GCLK] getNet]
    while {1} {
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
      if {[llength $loads] != 1 || ![string match balance_* [[lindex $loads 0] getName]]} {
        break
      }
      lappend cells [lindex $loads 0]
      set net [[[lindex $loads 0] findITerm X] getNet]
    }
  }
  return $cells
}

# A delay cell leaves the chain: the side net that holds nothing else goes with it.
proc drop_cell {inst} {
  set in [[$inst findITerm A] getNet]
  set out [[$inst findITerm X] getNet]
  set driver [driver_of $in]
  set touched [list [$in isDoNotTouch] [$out isDoNotTouch]]
  $in setDoNotTouch 0
  $out setDoNotTouch 0
  if {[llength [$in getITerms]] == 2 && [llength [$in getBTerms]] == 0 && $driver ne "NULL"} {
    [$inst findITerm A] disconnect
    $driver disconnect
    $driver connect $out
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $in
    $out setDoNotTouch [lindex $touched 1]
  } else {
    set loads [lmap iterm [$out getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    odb::dbInst_destroy $inst
    foreach iterm $loads {
      $iterm connect $in
    }
    odb::dbNet_destroy $out
    $in setDoNotTouch [lindex $touched 0]
  }
}

# Leaves that arrive early get delay cells, as many of the largest cell that fits as the gap takes, each
# clock against its own latest leaf. The delays are the slow corner's. Below a gate that drives a buffer the cells
# go on its output while its enable keeps the margin, and in front of its clock pin beyond that. The target is the
# latest leaf without delay cells, and a leaf that its cells took past it by more than half the tolerance
# loses the cell nearest to the excess, since a cell that drives the gate's load runs slower than listed.
# A gate whose output, past its delay cells, drives a single buffer: cells behind it then drive only that buffer,
# where beside flops they would give them the slew of a cell of drive 1 over the gate's whole load.
proc drives_buffer {gate} {
  set net [[$gate findITerm GCLK] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1 || ![is_clock_repeater [lindex $loads 0]]} {
      return 0
    }
    if {![string match balance_* [[lindex $loads 0] getName]]} {
      return 1
    }
    set net [[[lindex $loads 0] findITerm X] getNet]
  }
}

proc balance_clock_leaves {estimate} {
  set cell_delay {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.215 sg13g2_buf_2 0.11}
  set tolerance $::balance_tolerance
  set leaves [clock_leaves]
  for {set round 1} {$round <= $::balance_rounds} {incr round} {
    estimate_parasitics $estimate
    set latency {}
    set target {}
    set latest {}
    dict for {key entry} $leaves {
      set clock [clock_root [[lindex $entry 1] getNet]]
      set time [leaf_latency $entry]
      set cells [leaf_cells $entry]
      dict set latency $key [list $clock $time $cells]
      if {![dict exists $latest $clock] || $time > [dict get $latest $clock]} {
        dict set latest $clock $time
      }
      if {[llength $cells] == 0 && (![dict exists $target $clock] || $time > [dict get $target $clock])} {
        dict set target $clock $time
      }
    }
    dict for {clock time} $latest {
      if {![dict exists $target $clock]} {
        dict set target $clock $time
      }
    }
    set removed 0
    dict for {key value} $latency {
      lassign $value clock time cells
      set excess [expr {$time - [dict get $target $clock]}]
      if {$excess <= $tolerance / 2 || [llength $cells] == 0} {
        continue
      }
      set best ""
      foreach inst $cells {
        set delay [dict get $cell_delay [[$inst getMaster] getName]]
        if {$delay < 2 * $excess && ($best eq "" || abs($delay - $excess) < abs($best_delay - $excess))} {
          set best $inst
          set best_delay $delay
        }
      }
      if {$best ne ""} {
        drop_cell $best
        incr removed
      }
    }
    set inserted 0
    set behind 0
    dict for {key value} $latency {
      lassign $value clock time cells
      set gap [expr {[dict get $target $clock] - $time - $tolerance / 2}]
      if {$gap <= $tolerance / 2} {
        continue
      }
      foreach {cell delay} $cell_delay {
        if {$delay <= $gap} {
          break
        }
      }
      lassign [dict get $leaves $key] head input
      set count [expr {max(1, int($gap / $delay))}]
      set after 0
      if {[[$head getMaster] getName] eq $::clock_gate_master && [drives_buffer $head]} {
        set room [expr {[enable_slack $head] - $::balance_gate_margin}]
        set after [expr {min($count, max(0, int(floor($room / $delay))))}]
      }
      set base balance_[string trim [regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $key] _] _]
      # A hand-built net of the trunk is held for the repairs, and free only while a pad goes in.
      for {set index 0} {$index < $count} {incr index} {
        set name ${base}_$round$index
        if {$index < $after} {
          set held [[$head findITerm GCLK] getNet]
          set touched [$held isDoNotTouch]
          $held setDoNotTouch 0
          insert_buffer -net [get_nets [string map {\\ ""} [$held getName]]] -buffer_cell $cell \
            -location [inst_centre $head] -buffer_name $name -net_name ${name}_net
          $held setDoNotTouch $touched
          incr behind
        } else {
          set held [$input getNet]
          set touched [$held isDoNotTouch]
          $held setDoNotTouch 0
          insert_buffer -load_pins [sta_pin $input] -buffer_cell $cell -location [inst_centre $head] \
            -buffer_name $name -net_name ${name}_net
          $held setDoNotTouch $touched
        }
        incr inserted
      }
    }
    set targets [join [lmap {clock time} $target {format "%s %.3f" $clock $time}] ", "]
    puts "BALANCE round $round: targets $targets ns, $inserted delay cells, $behind of them behind gates, $removed removed"
    if {$inserted == 0 && $removed == 0} {
      break
    }
  }
}

proc report_clock_leaves {} {
  dict for {key entry} [clock_leaves] {
    lassign $entry head input
    set times [arrivals [sinks_below [output_net $head]]]
    if {[llength $times] == 0} {
      puts "LATENCY [string map {\\ ""} $key] has no timed sinks"
      continue
    }
    puts [format "LATENCY %-56s sinks %4d min %.3f mean %.3f max %.3f" [string map {\\ ""} $key] [llength $times] \
      [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]]
  }
}

# Latency per region of the trunk clock: the regional gate's clock pin, and the earliest and latest of
# the register and memory clock pins below it, then the registers that no gate drives.
proc region_of {name} {
  foreach {pattern region} $::clock_regions {
    if {[regexp $pattern $name -> index]} {
      return [string map [list % $index] $region]
    }
  }
  return $name
}

proc regional_heads {net} {
  set gates {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $::clock_gate_master && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend gates $inst
    } elseif {[is_clock_sink $iterm]} {
      lappend sinks $iterm
    } elseif {[is_clock_repeater $inst] && [output_net $inst] ne "NULL"} {
      lassign [regional_heads [output_net $inst]] more_gates more_sinks
      lappend gates {*}$more_gates
      lappend sinks {*}$more_sinks
    }
  }
  return [list $gates $sinks]
}

proc report_clock_regions {label} {
  lassign [regional_heads [[[block] findBTerm $::trunk_clock] getNet]] gates ungated
  set rows {}
  foreach gate $gates {
    set region [region_of [string map {\\ ""} [$gate getName]]]
    dict lappend rows $region [list [$gate findITerm CLK] [sinks_below [[$gate findITerm GCLK] getNet]]]
  }
  set order {}
  foreach {pattern region} $::clock_regions {
    foreach name [lsort -dictionary [dict keys $rows]] {
      if {[regexp "^[string map {% {[0-9]+}} $region]\$" $name] && [lsearch -exact $order $name] < 0} {
        lappend order $name
      }
    }
  }
  foreach name [dict keys $rows] {
    if {[lsearch -exact $order $name] < 0} {
      lappend order $name
    }
  }
  puts "REGION $::trunk_clock at the slow corner, $label (ns)"
  puts [format "REGION %-8s %6s %7s %7s %7s" region sinks gate min max]
  set all {}
  foreach name $order {
    set gate_times {}
    set times {}
    foreach entry [dict get $rows $name] {
      lassign $entry clock_pin sinks
      lappend gate_times {*}[arrivals [list $clock_pin]]
      lappend times {*}[arrivals $sinks]
    }
    lappend all {*}$times
    puts [format "REGION %-8s %6d %7.3f %7.3f %7.3f" $name [llength $times] [tcl::mathfunc::max {*}$gate_times] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  set times [arrivals $ungated]
  if {[llength $times] > 0} {
    lappend all {*}$times
    puts [format "REGION %-8s %6d %7s %7.3f %7.3f" ungated [llength $times] - [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times]]
  }
  set earliest [tcl::mathfunc::min {*}$all]
  set latest [tcl::mathfunc::max {*}$all]
  puts [format "REGION all %d sinks, insertion %.3f, skew %.3f" [llength $all] $latest [expr {$latest - $earliest}]]
}

proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# TIMING SUMMARY
proc group_slack {group delay corner} {
  set worst [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] -group_path_count 1 \
    -sort_by_slack]
  if {[llength $worst] == 0} {
    return [list none 0.0 0]
  }
  set failing [find_timing_paths -path_delay $delay -corner $corner -path_group [list $group] \
    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach path_end $failing {
    set total [expr {$total + [get_property $path_end slack]}]
  }
  return [list [format %.3f [get_property [lindex $worst 0] slack]] $total [llength $failing]]
}

# One line per clock group and corner, setup and hold
proc timing_summary {stage file} {
  set summary [open $file w]
  foreach group [sta::path_group_names] {
    if {$group eq "unconstrained"} {
      continue
    }
    foreach corner [dict keys $::corners] {
      lassign [group_slack $group max $corner] wns tns count
      set line [format "SETUP %s %s {%s} WNS %s TNS %.3f failing %d" $stage $corner $group $wns $tns $count]
      puts $line
      puts $summary $line
    }
    foreach corner [dict keys $::corners] {
      lassign [group_slack $group min $corner] wns tns count
      set line [format "HOLD %s %s {%s} WNS %s TNS %.3f failing %d" $stage $corner $group $wns $tns $count]
      puts $line
      puts $summary $line
    }
  }
  close $summary
  report_checks -path_delay max -corner $::setup_corner -group_path_count 3 -endpoint_path_count 1 \
    -fields {slew capacitance fanout} -digits 3
  report_checks -path_delay min -corner fast -group_path_count 3 -endpoint_path_count 1 -digits 3
}

proc save_outputs {name} {
  save_stage $name
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

# MEMORY READ PATHS
# For each macro, its worst read path at the setup corner: the clock at the macro's pin and at the
# capturing register, the access time, and how the rest splits into cells and wires over what distance.
proc point_centre {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return {}
  }
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc report_macro_reads {file} {
  set report [open $file w]
  puts $report [format "%-40s %8s %8s %8s %8s %8s %8s %8s %6s  %s" macro slack clock access cells wires capture \
    "length" near endpoint]
  foreach inst [macro_instances $::macro_masters] {
    set name [$inst getName]
    set paths [find_timing_paths -path_delay max -corner $::setup_corner -from [get_cells [string map {\\ ""} $name]] \
      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts $report "$name no read paths"
      continue
    }
    set worst [lindex $paths 0]
    set near [llength [lsearch -all -inline -not [lmap path $paths {expr {[get_property $path slack] < 0.5}}] 0]]
    set points [get_property $worst points]
    set output [get_full_name [get_property [lindex $points 0] pin]]
    regexp {^(.*)/([AB])_DOUT} $output -> macro port
    set clock [get_property [get_pins $macro/${port}_CLK] arrival_max_rise]
    set access [expr {[get_property [lindex $points 0] arrival] - $clock}]
    set cells 0.0
    set wires 0.0
    set length 0.0
    set previous [lindex $points 0]
    foreach point [lrange $points 1 end] {
      set pin [get_property $point pin]
      set delay [expr {[get_property $point arrival] - [get_property $previous arrival]}]
      set here [point_centre $pin]
      set there [point_centre [get_property $previous pin]]
      if {[get_property $pin direction] eq "input"} {
        set wires [expr {$wires + $delay}]
        if {$here ne {} && $there ne {}} {
          set length [expr {$length + abs([lindex $here 0] - [lindex $there 0]) + abs([lindex $here 1] - [lindex $there 1])}]
        }
      } else {
        set cells [expr {$cells + $delay}]
      }
      set previous $point
    }
    set capture_pin [get_property $worst endpoint_clock_pin]
    set capture [expr {$capture_pin eq "" ? 0.0 : [get_property $capture_pin arrival_max_rise]}]
    puts $report [format "%-40s %8.3f %8.3f %8.3f %8.3f %8.3f %8.3f %8.0f %6d  %s" [string map {\\ ""} $name] \
      [get_property $worst slack] $clock $access $cells $wires $capture $length $near \
      [get_full_name [get_property $worst endpoint]]]
  }
  close $report
}
