source [file join [file dirname [info script]] settings.tcl]

set build_dir $::env(PNR_BUILD)
set stage_start [clock seconds]

proc stage_fail {message} {
  puts "FAILED: $message"
  exit 1
}

proc stage_done {name} {
  puts [format "STAGE %s done in %d s" $name [expr {[clock seconds] - $::stage_start}]]
}

proc macro_view {master kind suffix} {
  foreach folder [list $::kit_dir $::sram_dir] {
    set path $folder/$kind/$master$suffix
    if {[file exists $path]} {
      return $path
    }
  }
  stage_fail "no $kind view of $master"
}

# LIBRARIES
proc read_libraries {} {
  define_corners {*}[dict keys $::corners]
  dict for {corner suffixes} $::corners {
    lassign $suffixes cell_suffix macro_suffix
    read_liberty -corner $corner $::kit_dir/lib/sg13g2_stdcell_$cell_suffix.lib
    foreach master $::macro_masters {
      read_liberty -corner $corner [macro_view $master lib _$macro_suffix.lib]
    }
  }
}

proc read_physical {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters {
    read_lef [macro_view $master lef .lef]
  }
}

proc open_stage {database} {
  read_libraries
  read_db $::build_dir/$database
  source $::layer_rc
  dict for {name ohms} $::cut_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $ohms
  }
}

# An SDC line that matches nothing warns and goes on, so any warning while reading fails the stage.
proc read_constraints {} {
  utl::teeStringBegin
  read_sdc $::env(PNR_SDC)
  set messages [utl::teeStringEnd]
  set warnings [regexp -all -inline -line {^.*WARNING.*$} $messages]
  if {[llength $warnings] > 0} {
    stage_fail "[llength $warnings] constraint warnings, first: [lindex $warnings 0]"
  }
}

# Before stitching, the open scan data pins and the spare flops are the only endpoints allowed without
# a constraint.
proc check_constrained {{open_pins {}}} {
  utl::teeStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops
  set messages [utl::teeStringEnd]
  set faults {}
  foreach line [split $messages \n] {
    if {[string match "Warning:*" $line]} {
      set heading $line
    } elseif {[string trim $line] ne "" && 1 ni [lmap pattern $open_pins {string match $pattern [string trim $line]}]} {
      lappend faults "$heading [string trim $line]"
    }
  }
  if {[llength $faults] > 0} {
    stage_fail "timing setup is not clean, [llength $faults] items: [lindex $faults 0]"
  }
}

# Every supply pin on its net, and every shape of each supply net joined to the pins of the block.
proc check_supplies {args} {
  foreach inst [[block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        stage_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    }
  }
  foreach net [list $::power_net $::ground_net] {
    if {[catch {check_power_grid -net $net {*}$args} result] || $result == 0} {
      stage_fail "grid of $net is not connected: $result"
    }
  }
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

# QUERIES
proc block {} {
  return [ord::get_db_block]
}

proc microns {value} {
  return [expr {double($value) / [[block] getDbUnitsPerMicron]}]
}

proc database_units {value} {
  return [expr {round($value * [[block] getDbUnitsPerMicron])}]
}

proc macro_instances {masters} {
  set found {}
  foreach inst [[block] getInsts] {
    if {[lsearch -exact $masters [[$inst getMaster] getName]] >= 0} {
      lappend found $inst
    }
  }
  return $found
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    stage_fail "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

# The index of a macro is the number in its name that takes each value once among its kind.
proc instance_index {insts count} {
  set numbers {}
  foreach inst $insts {
    lappend numbers [regexp -all -inline {\d+} [$inst getName]]
  }
  set positions [llength [lindex $numbers 0]]
  for {set position 0} {$position < $positions} {incr position} {
    set values {}
    foreach list $numbers {
      lappend values [scan [lindex $list $position] %d]
    }
    set expected {}
    for {set value 0} {$value < $count} {incr value} {
      lappend expected $value
    }
    if {[lsort -integer $values] eq $expected} {
      set map {}
      foreach inst $insts value $values {
        dict set map $value $inst
      }
      return $map
    }
  }
  stage_fail "no index 0 to [expr {$count - 1}] in the names of [llength $insts] macros"
}

proc box_microns {box} {
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

proc core_box {} {
  return [box_microns [[block] getCoreArea]]
}

proc boxes_overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 - 1e-6 && $bx0 < $ax1 - 1e-6 && $ay0 < $by1 - 1e-6 && $by0 < $ay1 - 1e-6}]
}

# SCAN QUERIES
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A flop belongs to the clock port that its clock pin reaches back to, through clock gates, buffers
# and inverters, so a gated clock stays with its master.
proc clock_root {net} {
  set start [$net getName]
  if {[info exists ::clock_roots($start)]} {
    return $::clock_roots($start)
  }
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        set ::clock_roots($start) [$bterm getName]
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set net [$clock_input getNet]
    } elseif {[llength $inputs] == 1} {
      set net [[lindex $inputs 0] getNet]
    } else {
      break
    }
  }
  stage_fail "clock net $start does not reach a clock port"
}

proc is_flop {inst} {
  return [regexp {^sg13g2_s?df} [[$inst getMaster] getName]]
}

proc flop_clock {inst} {
  return [clock_root [[$inst findITerm CLK] getNet]]
}

# A synchronizer's first stage takes its data straight from a flop of another clock or from a
# constant. A chain must not end on one, because its output may be metastable.
proc first_stage {inst} {
  foreach pattern $::synchronizer_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  set driver [driver_of [[$inst findITerm D] getNet]]
  while {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
    set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
  }
  if {$driver eq "NULL"} {
    return 0
  }
  set source [$driver getInst]
  if {[string match *tie* [[$source getMaster] getName]]} {
    return 1
  }
  return [expr {[is_flop $source] && [flop_clock $source] ne [flop_clock $inst]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# CONSTANTS
# Synthesis leaves one tie cell of each value behind a buffer tree, and repairs buffer the nets of tie
# cells as if they switched. Long buffered constant nets break the slew limit at sign-off, which times
# constants too. Each pin behind a tie, through any buffers and inverters, gets a tie of its own value
# (beside it once placed), and the buffers go. The ties of the revision bits are left as they are, the
# unused one of each pair with its stub net, so that a bit can later be changed in metal alone.
set revision_ties *revision_bit*

proc repair_constants {} {
  set ties {sg13g2_tiehi {L_HI 1} sg13g2_tielo {L_LO 0}}
  set repeaters {}
  set loads {}
  foreach inst [[block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $ties $master] || [string match $::revision_ties [$inst getName]]} {
      continue
    }
    # Spare groups keep their own ties
    if {[string match $::spare_prefix* [$inst getName]]} {
      continue
    }
    lassign [dict get $ties $master] pin value
    set queue [list [list [[$inst findITerm $pin] getNet] $value]]
    while {[llength $queue] > 0} {
      set queue [lassign $queue head]
      lassign $head net level
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set kind [[$load getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv)_} $kind]} {
          dict set repeaters $load 1
          lappend queue [list [output_net $load] [expr {[string match sg13g2_inv_* $kind] ? 1 - $level : $level}]]
        } else {
          lappend loads [list $iterm $level]
        }
      }
    }
  }
  set count 0
  set replaced 0
  foreach entry $loads {
    lassign $entry iterm level
    set net [$iterm getNet]
    set driver [driver_of $net]
    if {$driver ne "NULL" && [dict exists $ties [[[$driver getInst] getMaster] getName]] &&
        [llength [$net getITerms]] == 2} {
      continue
    }
    set master [expr {$level ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set name constant_[incr count]
    set tie [odb::dbInst_create [block] [[ord::get_db] findMaster $master] $name]
    set load [$iterm getInst]
    if {[$load isPlaced]} {
      set box [$load getBBox]
      $tie setLocation [$box xMin] [$box yMin]
      $tie setPlacementStatus PLACED
    }
    set tie_net [odb::dbNet_create [block] ${name}_net]
    [$tie findITerm [lindex [dict get $ties $master] 0]] connect $tie_net
    $iterm disconnect
    $iterm connect $tie_net
    incr replaced
  }
  set removed 1
  set candidates [concat [dict keys $repeaters] [lmap inst [[block] getInsts] \
    {expr {[dict exists $ties [[$inst getMaster] getName]] &&
      ![string match $::revision_ties [$inst getName]] ? $inst : [continue]}}]]
  while {$removed > 0} {
    set removed 0
    set kept {}
    foreach inst $candidates {
      set out [output_net $inst]
      if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} {
        lappend kept $inst
        continue
      }
      odb::dbInst_destroy $inst
      if {$out ne "NULL" && [llength [$out getITerms]] == 0 && [llength [$out getBTerms]] == 0} {
        odb::dbNet_destroy $out
      }
      incr removed
    }
    set candidates $kept
  }
  puts "CONSTANTS [llength $loads] pins behind ties, $replaced given a tie of their own, [dict size $repeaters] buffers and inverters on constants"
}
