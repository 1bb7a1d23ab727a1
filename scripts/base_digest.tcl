source [file join [file dirname [info script]] layout_procs.tcl]

# BASE LAYERS
# One line per instance (name, master, origin in database units, orientation), fill and taps
# included, sorted. Names lose their escapes, so a database and its DEF give the same lines.
proc base_layer_lines {block} {
  set lines {}
  foreach inst [$block getInsts] {
    lassign [$inst getLocation] x y
    lappend lines [format "%s %s %d %d %s" [string map {\\ ""} [$inst getName]] [[$inst getMaster] getName] \
      $x $y [$inst getOrient]]
  }
  return [lsort $lines]
}

# Instances by the kind of their master
proc base_layer_counts {block} {
  set counts [dict create instances 0 macros 0 fill 0 taps 0 ties 0 antenna 0 cells 0]
  foreach inst [$block getInsts] {
    dict incr counts instances
    set master [$inst getMaster]
    switch -glob -- [$master getType] {
      BLOCK* { dict incr counts macros }
      CORE_SPACER { dict incr counts fill }
      CORE_WELLTAP { dict incr counts taps }
      CORE_ANTENNACELL { dict incr counts antenna }
      default {
        if {[string match *tie* [$master getName]]} {
          dict incr counts ties
        } else {
          dict incr counts cells
        }
      }
    }
  }
  return $counts
}

# Writes the sorted lines to a file and returns the SHA-256 of that file with the counts.
proc base_digest {block list_file} {
  set lines [base_layer_lines $block]
  set out [open $list_file w]
  puts $out [join $lines \n]
  close $out
  set digest [lindex [exec sha256sum $list_file] 0]
  return [dict merge [dict create digest $digest] [base_layer_counts $block]]
}

proc base_digest_lines {digest} {
  set lines {}
  dict for {key value} $digest {
    lappend lines "$key $value"
  }
  return [join $lines \n]
}

# STANDALONE
# BASE_LAYOUT is a routed database or a DEF (read with the kit's LEF views); the digest and counts go
# to BASE_DIGEST, the sorted instances to BASE_INSTANCES. The script runs only when BASE_DIGEST is set,
# because make exports a BASE_LAYOUT given on its command line, and the ECO stage sources this file
# for its procs alone.
if {[info exists ::env(BASE_DIGEST)]} {
  set layout [expr {[info exists ::env(BASE_LAYOUT)] ? $::env(BASE_LAYOUT) : ""}]
  if {$layout eq "" || ![file exists $layout]} {
    puts "FAILED: no layout $layout"
    exit 1
  }
  if {[file extension $layout] eq ".def"} {
    source [file join [file dirname [info script]] .. flow settings.tcl]
    read_kit_views
    read_def $layout
  } else {
    read_db $layout
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    puts "FAILED: no design in $layout"
    exit 1
  }
  set digest [base_digest $block $::env(BASE_INSTANCES)]
  set out [open $::env(BASE_DIGEST) w]
  puts $out [base_digest_lines $digest]
  close $out
  puts "BASE [string map {\n ", "} [base_digest_lines $digest]]"
}
