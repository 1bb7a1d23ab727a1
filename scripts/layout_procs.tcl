# VERDICTS
# One PASS or FAIL line a check, with at most ten of its faults below it
proc verdict {name faults detail} {
  incr ::checks
  if {[llength $faults] == 0} {
    puts "PASS $name: $detail"
    return
  }
  incr ::failures
  puts "FAIL $name: [llength $faults] faults, $detail"
  foreach fault [lrange $faults 0 9] {
    puts "  $fault"
  }
}

# AREAS
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# KIT VIEWS
# The technology, the cells and each memory, the platform's view of a memory ahead of the kit's. This
# needs only the settings, for scripts that run without a build folder.
proc read_kit_views {} {
  read_lef $::tech_lef
  read_lef $::cell_lef
  foreach master $::macro_masters {
    foreach folder [list $::kit_dir $::sram_dir] {
      if {[file exists $folder/lef/$master.lef]} {
        read_lef $folder/lef/$master.lef
        break
      }
    }
  }
}
