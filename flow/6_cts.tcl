source [file join [file dirname [info script]] route_setup.tcl]

open_stage 5_detail_place.odb
read_constraints
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $dont_use_cells

# PORTS AND CONSTANTS
# Every switching port gets a buffer of its own, and the tie cells stay one per pin from here on.
set_opt_config -keep_tie_cells 1 -keep_port_buffers 1
buffer_ports -inputs -outputs
repair_constants

set database [ord::get_db]
proc master {name} {
  set found [$::database findMaster $name]
  if {$found eq "NULL"} {
    stage_fail "no cell $name"
  }
  return $found
}

proc is_fine_gate {inst} {
  return [expr {[[$inst getMaster] getName] eq $::clock_gate_master
    && ![regexp $::regional_gate_pattern [string map {\\ ""} [$inst getName]]]}]
}

proc clean_name {name} {
  return [string trim [regsub -all {[^A-Za-z0-9]+} [string map {\\ ""} $name] _] _]
}

proc centroid {insts} {
  set xs {}
  set ys {}
  foreach inst $insts {
    lassign [inst_centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [mean $xs] [mean $ys]]
}

proc place_at {inst point} {
  lassign $point x y
  $inst setLocation [database_units $x] [database_units $y]
  $inst setPlacementStatus PLACED
}

# FLOORPLAN
# Channels are the gaps of over 50 um between macro rows and below the lowest one; the strip ends at
# the macros' west edge.
lassign [core_box] core_x0 core_y0 core_x1 core_y1
set strip_east $core_x1
set rows {}
foreach inst [macro_instances $macro_masters] {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  lappend rows [list $y0 $y1]
  set strip_east [expr {min($strip_east, $x0)}]
}
set channels {}
set top $core_y0
foreach row [lsort -real -index 0 $rows] {
  lassign $row y0 y1
  if {$y0 - $top > 50.0} {
    lappend channels [expr {($top + $y0) / 2.0}]
  }
  set top [expr {max($top, $y1)}]
}
if {[llength $channels] != 3} {
  stage_fail "[llength $channels] channels found, not L, S and N"
}
lassign $channels channel_l channel_s channel_n
puts [format "FLOORPLAN strip east edge %.2f, channel middles L %.2f S %.2f N %.2f" $strip_east $channel_l \
  $channel_s $channel_n]

# TRUNK PLAN
set clock_port [[block] findBTerm $trunk_clock]
set clock_net [$clock_port getNet]
lassign [box_microns [[lindex [$clock_port getBPins] 0] getBBox]] pin_x0 pin_y0 pin_x1 pin_y1
set pin_y [expr {($pin_y0 + $pin_y1) / 2.0}]
set west_x [expr {$core_x0 + $trunk_inset}]
set junction_x [expr {$strip_east - $trunk_inset}]
set east_x [expr {$core_x1 - $trunk_inset}]
set trunk_paths [list \
  main [list [list $west_x $pin_y] [list $west_x $channel_s] [list $junction_x $channel_s]] \
  north [list [list $junction_x $channel_s] [list $junction_x $channel_n] [list $east_x $channel_n]] \
  south [list [list $junction_x $channel_s] [list $east_x $channel_s]] \
  low [list [list $junction_x $channel_s] [list $junction_x $channel_l] [list $east_x $channel_l]]]

# Points at equal steps of at most the spacing along a path, its start left out
proc path_points {vertices spacing} {
  set lengths {}
  set total 0.0
  foreach from [lrange $vertices 0 end-1] to [lrange $vertices 1 end] {
    set length [expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    lappend lengths $length
    set total [expr {$total + $length}]
  }
  set count [expr {max(1, int(ceil($total / $spacing)))}]
  set points {}
  for {set step 1} {$step <= $count} {incr step} {
    set remaining [expr {$total * $step / $count}]
    foreach from [lrange $vertices 0 end-1] to [lrange $vertices 1 end] length $lengths {
      if {$remaining <= $length + 1e-6} {
        set share [expr {$length > 0 ? $remaining / $length : 0.0}]
        lappend points [list [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}] \
          [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]]
        break
      }
      set remaining [expr {$remaining - $length}]
    }
  }
  return $points
}

# Nodes of the trunk: name, place and the node that drives it
set nodes {}
dict set nodes main_0 [list [lindex [dict get $trunk_paths main] 0] {}]
foreach {path vertices} $trunk_paths {
  set parent [expr {$path eq "main" ? "main_0" : $junction}]
  set index 0
  foreach point [path_points $vertices $trunk_spacing] {
    incr index
    set name ${path}_$index
    dict set nodes $name [list $point $parent]
    set parent $name
  }
  if {$path eq "main"} {
    set junction $parent
  }
}

# GROUPS OF SINKS
# Each regional gate heads a group of its own; ungated registers are grouped by the unit they belong
# to. A register that drives a gate's enable joins that gate's place, and so does the rest of its unit.
set gates {}
set loose {}
set spare_sinks {}
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] eq $clock_gate_master && ![is_fine_gate $inst]} {
    lappend gates $inst
  } elseif {[string match $spare_prefix* [$inst getName]]} {
    lappend spare_sinks $iterm
  } else {
    set name [string map {\\ ""} [$inst getName]]
    set unit [expr {[regexp {^([^.]+)\.} $name -> prefix] ? $prefix : $name}]
    dict lappend loose $unit $iterm
  }
}

# An ungated register that placement put more than a trunk step from the rest of its unit joins the unit of
# the nearest ungated register elsewhere, as a spare flop does below. Left in its own unit it took that unit's
# balancing delay and then the repeaters out to it (the FIFO's flush flag, 1.6 mm west of the write side, was
# the latest clk_core register by 0.14 ns). A register that drives a gate's enable stays beside its gate.
proc drives_enable {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] eq $::clock_gate_master && [[$load getMTerm] getName] eq "GATE"} {
          return 1
        }
      }
    }
  }
  return 0
}

set far {}
dict for {unit iterms} $loose {
  set plain [lmap iterm $iterms {expr {[is_fine_gate [$iterm getInst]] ? [continue] : $iterm}}]
  if {[llength $plain] < 3} {
    continue
  }
  lassign [centroid [lmap iterm $plain {$iterm getInst}]] centre_x centre_y
  foreach iterm $plain {
    lassign [inst_centre [$iterm getInst]] x y
    if {abs($x - $centre_x) + abs($y - $centre_y) > $trunk_spacing && ![drives_enable [$iterm getInst]]} {
      lappend far $iterm
      dict set loose $unit [lsearch -all -inline -not -exact [dict get $loose $unit] $iterm]
    }
  }
}
foreach iterm $far {
  lassign [inst_centre [$iterm getInst]] x y
  set best ""
  dict for {unit iterms} $loose {
    foreach other $iterms {
      if {[is_fine_gate [$other getInst]]} {
        continue
      }
      lassign [inst_centre [$other getInst]] other_x other_y
      set distance [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $unit
        set best_distance $distance
      }
    }
  }
  dict lappend loose $best $iterm
  puts [format "FAR %s joins %s, %.0f um away" [string map {\\ ""} [[$iterm getInst] getName]] $best $best_distance]
}

# A spare flop joins the unit of the nearest ungated register.
set registers $loose
foreach iterm $spare_sinks {
  lassign [inst_centre [$iterm getInst]] x y
  set best ""
  dict for {unit iterms} $registers {
    foreach other $iterms {
      lassign [inst_centre [$other getInst]] other_x other_y
      set distance [expr {hypot($other_x - $x, $other_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $unit
        set best_distance $distance
      }
    }
  }
  dict lappend loose $best $iterm
}

set groups {}
set anchors {}
set enable_flops {}
foreach gate $gates {
  set loads {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  set key [clean_name [$gate getName]]
  dict set groups $key [list gate $gate]
  dict set anchors $key [centroid $loads]
  set driver [driver_of [[$gate findITerm GATE] getNet]]
  if {$driver ne "NULL" && [is_flop [$driver getInst]]} {
    dict set enable_flops [$driver getInst] $key
  }
}
dict for {unit iterms} $loose {
  set key [clean_name $unit]
  set insts [lmap iterm $iterms {$iterm getInst}]
  dict set groups $key [list registers $iterms]
  dict set anchors $key [centroid $insts]
  foreach inst $insts {
    if {[dict exists $enable_flops $inst]} {
      dict set anchors $key [dict get $anchors [dict get $enable_flops $inst]]
    }
  }
}

proc nearest_node {anchor} {
  lassign $anchor x y
  set best ""
  dict for {node entry} $::nodes {
    lassign [lindex $entry 0] node_x node_y
    set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $node
      set best_distance $distance
    }
  }
  return $best
}

# Branches follow the whole trunk's nodes, also those that no tap keeps on the trunk itself
proc node_path {node} {
  set all [expr {[info exists ::all_nodes] ? $::all_nodes : $::nodes}]
  set path {}
  while {$node ne ""} {
    set path [linsert $path 0 $node]
    set node [lindex [dict get $all $node] 1]
  }
  return $path
}

# GATED BRANCHES
# A gate that drives other gates, such as those of the row buffer's tiles in channels N and S, sits
# where the trunk paths to its gates part, and its output follows the trunk to each of them with
# buffers of its own. Its gates then stand at their own nodes like the regional ones.
set branched {}
foreach gate $gates {
  set subgates {}
  set registers {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[$inst getMaster] getName] eq $clock_gate_master && ![is_fine_gate $inst]} {
      lappend subgates $inst
    } else {
      lappend registers $inst
    }
  }
  if {[llength $subgates] < $branch_min_subgates} {
    continue
  }
  set placed {}
  set common {}
  set paths {}
  foreach subgate $subgates {
    set loads {}
    foreach iterm [[[$subgate findITerm GCLK] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    set node [nearest_node [centroid $loads]]
    dict lappend placed $node $subgate
    lappend paths [node_path $node]
  }
  # The gate's own registers may lie far from its sub-gates (RET's queue and packer along channel L, its
  # row registers across the strip), so their buffer can take a node of its own on the branch.
  set direct_node ""
  if {$branch_direct_node && [llength $registers] > 0} {
    set direct_node [nearest_node [centroid $registers]]
    lappend paths [node_path $direct_node]
  }
  foreach path $paths {
    if {$common eq ""} {
      set common $path
    } else {
      set length 0
      while {$length < [llength $common] && [lindex $common $length] eq [lindex $path $length]} {
        incr length
      }
      set common [lrange $common 0 [expr {$length - 1}]]
    }
  }
  dict set branched [clean_name [$gate getName]] [list $gate [lindex $common end] $placed $direct_node]
}

# Each group hangs on the nearest trunk node, a branched gate where its paths part
set taps {}
dict for {key anchor} $anchors {
  if {[dict exists $branched $key]} {
    dict lappend taps [lindex [dict get $branched $key] 1] $key
  } else {
    dict lappend taps [nearest_node $anchor] $key
  }
}

# Nodes with no tap at or beyond them are left out
set all_nodes $nodes
set used {}
dict for {node keys} $taps {
  while {$node ne "" && ![dict exists $used $node]} {
    dict set used $node 1
    set node [lindex [dict get $nodes $node] 1]
  }
}
set nodes [dict filter $nodes script {node entry} {dict exists $used $node}]

# TRUNK
set trunk_master [master $trunk_buffer]
set tap_master [master $tap_buffer]
set trunk_insts {}
set trunk_insts_extra {}
set trunk_nets {}
proc new_buffer {master name point} {
  set inst [odb::dbInst_create [block] $master $name]
  place_at $inst $point
  set net [odb::dbNet_create [block] ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm X] connect $net
  return $inst
}

dict for {node entry} $nodes {
  set inst [new_buffer $trunk_master clock_trunk_$node [lindex $entry 0]]
  dict set trunk_insts $node $inst
  lappend trunk_nets [[$inst findITerm X] getNet]
}
dict for {node entry} $nodes {
  set parent [lindex $entry 1]
  set input [[dict get $trunk_insts $node] findITerm A]
  if {$parent eq ""} {
    $input connect $clock_net
  } else {
    $input connect [[[dict get $trunk_insts $parent] findITerm X] getNet]
  }
}

# HEADS AT THE TAPS
# Gates move to their tap; ungated registers get a buffer there. Enable registers stand beside their gate.
set heads {}
set tap_nets {}
set ungated_taps {}
dict for {node keys} $taps {
  set point [lindex [dict get $nodes $node] 0]
  foreach key $keys {
    lassign [dict get $groups $key] kind members
    if {$kind eq "gate"} {
      set head $members
      place_at $head $point
      [$head findITerm CLK] disconnect
      set input [$head findITerm CLK]
    } else {
      # A fine gate of the group is a head of its own at the node, so that its registers are balanced apart
      # from the group's plain registers.
      set fine_heads [lmap iterm $members {expr {[is_fine_gate [$iterm getInst]] ? $iterm : [continue]}}]
      set members [lmap iterm $members {expr {[is_fine_gate [$iterm getInst]] ? [continue] : $iterm}}]
      set count 0
      foreach iterm $fine_heads {
        $iterm disconnect
        dict set heads ${key}_fine[incr count] [list [$iterm getInst] $iterm]
        dict lappend taps $node ${key}_fine$count
      }
      if {[llength $members] == 0} {
        dict set taps $node [lsearch -all -inline -not -exact [dict get $taps $node] $key]
        continue
      }
      set head [new_buffer $tap_master clock_tap_$key $point]
      lappend ungated_taps $head
      foreach iterm $members {
        $iterm disconnect
        $iterm connect [[$head findITerm X] getNet]
        if {[dict exists $enable_flops [$iterm getInst]]} {
          place_at [$iterm getInst] $point
        }
      }
      set input [$head findITerm A]
      lappend tap_nets [[$head findITerm X] getNet]
    }
    dict set heads $key [list $head $input]
  }
}

# Pins beyond the fanout limit share extra buffers at the driver, which keeps room for other pins
proc drive {net inputs point name {room 0}} {
  set room [expr {$room > 0 ? $room : $::clock_fanout}]
  set level 0
  while {[llength $inputs] > $room} {
    incr level
    set shares {}
    for {set first 0} {$first < [llength $inputs]} {incr first $::clock_fanout} {
      set extra [new_buffer [master $::tap_buffer] ${name}_${level}_[llength $shares] $point]
      lappend ::trunk_insts_extra $extra
      foreach input [lrange $inputs $first [expr {$first + $::clock_fanout - 1}]] {
        $input connect [[$extra findITerm X] getNet]
      }
      lappend shares [$extra findITerm A]
    }
    set inputs $shares
  }
  foreach input $inputs {
    $input connect $net
  }
}

set branch_nets {}
dict for {key entry} $branched {
  lassign $entry gate common placed direct_node
  set gate_net [[$gate findITerm GCLK] getNet]
  set loads {}
  foreach iterm [$gate_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
      $iterm disconnect
    }
  }
  set registers [lmap iterm $loads {expr {[[[$iterm getInst] getMaster] getName] ne $clock_gate_master ? $iterm : [continue]}}]
  set fine_gates [lmap iterm $loads {expr {[is_fine_gate [$iterm getInst]] ? $iterm : [continue]}}]
  # The gate's own output is weak, so one strong buffer beside it drives the branches.
  set root [new_buffer $trunk_master clock_branch_$key [lindex [dict get $all_nodes $common] 0]]
  lappend trunk_insts_extra $root
  [$root findITerm A] connect $gate_net
  lappend branch_nets $gate_net
  set branch [dict create $common [[$root findITerm X] getNet]]
  set inputs [dict create]
  set onward [dict create]
  set ends [dict keys $placed]
  if {$direct_node ne "" && [lsearch -exact $ends $direct_node] < 0} {
    lappend ends $direct_node
  }
  foreach node [lsort -dictionary $ends] {
    set path [node_path $node]
    set path [lrange $path [lsearch -exact $path $common] end]
    foreach parent [lrange $path 0 end-1] child [lrange $path 1 end] {
      if {![dict exists $branch $child]} {
        set buffer [new_buffer $trunk_master clock_branch_${key}_$child [lindex [dict get $all_nodes $child] 0]]
        lappend trunk_insts_extra $buffer
        dict set branch $child [[$buffer findITerm X] getNet]
        dict lappend [expr {$branch_far_direct ? "onward" : "inputs"}] $parent [$buffer findITerm A]
      }
    }
    foreach subgate [expr {[dict exists $placed $node] ? [dict get $placed $node] : {}}] {
      place_at $subgate [lindex [dict get $all_nodes $node] 0]
      dict lappend inputs $node [$subgate findITerm CLK]
    }
  }
  if {[llength $registers] > 0} {
    set direct_at [expr {$direct_node eq "" ? $common : $direct_node}]
    set direct_point [expr {$direct_node eq "" ? [inst_centre $gate] : [lindex [dict get $all_nodes $direct_node] 0]}]
    set direct [new_buffer $tap_master clock_direct_$key $direct_point]
    foreach iterm $registers {
      $iterm connect [[$direct findITerm X] getNet]
    }
    dict lappend inputs $direct_at [$direct findITerm A]
    lappend tap_nets [[$direct findITerm X] getNet]
  }
  # Fine gates below a branched gate take the branch at the node of its own registers, beside their buffer.
  foreach iterm $fine_gates {
    dict lappend inputs [expr {$direct_node eq "" ? $common : $direct_node}] $iterm
  }
  # The next branch buffer takes the branch net itself, so the long wire between nodes keeps a strong driver.
  dict for {node pins} $onward {
    foreach pin $pins {
      $pin connect [dict get $branch $node]
    }
  }
  set branch_nodes [dict keys $inputs]
  foreach node [dict keys $onward] {
    if {[lsearch -exact $branch_nodes $node] < 0} {
      lappend branch_nodes $node
    }
  }
  foreach node $branch_nodes {
    set net [dict get $branch $node]
    lappend branch_nets $net
    set pins [expr {[dict exists $inputs $node] ? [dict get $inputs $node] : {}}]
    set room [expr {$clock_fanout - ([dict exists $onward $node] ? [llength [dict get $onward $node]] : 0)}]
    drive $net $pins [lindex [dict get $all_nodes $node] 0] clock_branch_${key}_${node}_tap $room
  }
  puts "BRANCH $key at $common to [join [dict keys $placed] {, }][expr {$direct_node eq "" ? "" : ", registers at $direct_node"}]"
}

# A node drives the next nodes and its heads; beyond the fanout limit the heads share extra buffers. The
# heads with the most registers below them stay on the node itself, since their deeper trees end latest and
# set the target that balancing delays every other leaf to. A bank's phase gate with three registers can
# take the extra stage; a row buffer's branch cannot.
proc head_sinks {entry} {
  lassign $entry head input
  set net [output_net $head]
  return [expr {$net eq "NULL" ? 0 : [llength [sinks_below $net]]}]
}

dict for {node entry} $nodes {
  set net [[[dict get $trunk_insts $node] findITerm X] getNet]
  set children [llength [$net getITerms]]
  set keys [expr {[dict exists $taps $node] ? [dict get $taps $node] : {}}]
  set ranked [lsort -integer -decreasing -index 1 [lmap key $keys {list $key [head_sinks [dict get $heads $key]]}]]
  set inputs [lmap pair $ranked {lindex [dict get $heads [lindex $pair 0]] 1}]
  set room [expr {$clock_fanout - ($children - 1)}]
  if {[llength $inputs] > $room} {
    set direct [expr {$room - 1}]
    while {$direct > 0 && $direct + int(ceil(double([llength $inputs] - $direct) / $clock_fanout)) > $room} {
      incr direct -1
    }
    foreach input [lrange $inputs 0 [expr {$direct - 1}]] {
      $input connect $net
    }
    puts "NODE $node: heads [join [lmap pair [lrange $ranked 0 [expr {$direct - 1}]] {lindex $pair 0}] {, }] on the node,\
      [expr {[llength $inputs] - $direct}] more behind extra buffers"
    set inputs [lrange $inputs $direct end]
    set point [lindex $entry 0]
    set count 0
    while {[llength $inputs] > 0} {
      incr count
      set extra [new_buffer $tap_master clock_trunk_${node}_tap$count $point]
      [$extra findITerm A] connect $net
      lappend trunk_nets [[$extra findITerm X] getNet]
      dict set trunk_insts ${node}_tap$count $extra
      foreach input [lrange $inputs 0 [expr {$clock_fanout - 1}]] {
        $input connect [[$extra findITerm X] getNet]
      }
      set inputs [lrange $inputs $clock_fanout end]
    }
  } else {
    foreach input $inputs {
      $input connect $net
    }
  }
  if {[llength [$net getITerms]] - 1 > $clock_fanout} {
    stage_fail "trunk node $node drives [expr {[llength [$net getITerms]] - 1}] pins"
  }
}
if {[llength [$clock_net getITerms]] != 1} {
  stage_fail "$trunk_clock still drives [llength [$clock_net getITerms]] pins beside the trunk"
}
dict for {node keys} $taps {
  lassign [lindex [dict get $nodes $node] 0] x y
  puts [format "TAP %-10s at %7.1f %7.1f: %s" $node $x $y [join $keys ", "]]
}

# Below a gate that drives both gates and registers, the registers get a buffer of their own, so
# that they can be delayed like the gated branches beside them.
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set net [[$inst findITerm GCLK] getNet]
  set registers {}
  set subgates 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
      incr subgates
    } else {
      lappend registers $iterm
    }
  }
  set key [clean_name [$inst getName]]
  if {[dict exists $branched $key]} {
    continue
  }
  if {$subgates > 0 && [llength $registers] > 0} {
    set direct [new_buffer $tap_master clock_direct_$key [inst_centre $inst]]
    [$direct findITerm A] connect $net
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect [[$direct findITerm X] getNet]
    }
    lappend tap_nets [[$direct findITerm X] getNet]
  }
}

# The other clocks' ungated registers beside a gate get a buffer of their own in the same way.
foreach port {clk_link clk_ring} {
  set net [port_net $port]
  set registers {}
  set gated 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] eq $clock_gate_master} {
        incr gated
      } else {
        lappend registers $iterm
      }
    }
  }
  if {$gated > 0 && [llength $registers] > 0} {
    set tap [new_buffer $tap_master clock_tap_$port [centroid [lmap iterm $registers {$iterm getInst}]]]
    foreach iterm $registers {
      $iterm disconnect
      $iterm connect [[$tap findITerm X] getNet]
    }
    [$tap findITerm A] connect $net
    lappend tap_nets [[$tap findITerm X] getNet]
  }
}

detailed_placement
set branch_gates {}
dict for {key entry} $branched {
  dict for {node subgates} [lindex $entry 2] {
    lappend branch_gates {*}$subgates
  }
}
foreach inst [concat [dict values $trunk_insts] $trunk_insts_extra $branch_gates \
    [lmap entry [dict values $heads] {lindex $entry 0}]] {
  $inst setPlacementStatus LOCKED
}

# LEAF TREES
# The tree builder builds below the taps only: below every clock gate, below the buffers of the
# ungated groups, and the whole trees of clk_link and clk_ring. Each leaf tree is kept as short as it
# can be, since the groups are balanced against each other below, and not by delaying the trees.
foreach inst [[block] getInsts] {
  set net [expr {[[$inst getMaster] getName] eq $clock_gate_master ? [[$inst findITerm GCLK] getNet] : "NULL"}]
  if {$net ne "NULL" && [lsearch -exact $branch_nets $net] < 0 && ![is_fine_gate $inst]} {
    lappend tap_nets $net
  }
}

# FINE GATE LEAVES
# Below a fine gate its registers are halved along the longer side of their spread until each part is within the
# fanout limit, and each part gets a buffer at its centre, level by level up to a strong buffer at the gate. The tree
# builder balanced such groups, which can be spread across the die, with detours that made every register as late
# as the farthest.
proc spread {entries} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] \
    - [tcl::mathfunc::min {*}$ys]}]
}

proc halves {entries limit {span 1e9}} {
  if {[llength $entries] <= $limit && ([llength $entries] == 1 || [spread $entries] <= $span)} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set entries [lsort -real -index $axis $entries]
  set half [expr {[llength $entries] / 2}]
  return [concat [halves [lrange $entries 0 [expr {$half - 1}]] $limit $span] \
    [halves [lrange $entries $half end] $limit $span]]
}

proc leaf_tree {head net {span 1e9}} {
  set entries {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend entries [list $iterm {*}[inst_centre [$iterm getInst]]]
    }
  }
  if {[llength $entries] <= $::clock_fanout && ($span < 1e9 || [spread $entries] <= $::fine_leaf_spread)} {
    return 0
  }
  foreach entry $entries {
    [lindex $entry 0] disconnect
  }
  # A few registers spread wide get one buffer at their centre, since the gate's drive of 1 gave a bank's three
  # phase flops over 160 um a slew at the limit.
  if {[llength $entries] <= $::clock_fanout && [spread $entries] <= $::fine_part_spread} {
    set point [list [mean [lmap entry $entries {lindex $entry 1}]] [mean [lmap entry $entries {lindex $entry 2}]]]
    set buffer [new_buffer [master [lindex $::leaf_buffers 1]] clock_fine_[clean_name [$head getName]]_1_1 $point]
    foreach entry $entries {
      [lindex $entry 0] connect [[$buffer findITerm X] getNet]
    }
    [$buffer findITerm A] connect $net
    return 1
  }
  # Each part of registers gets a buffer at its centre, the larger one where the part is spread wide, and the
  # levels above take strong buffers with fewer loads, since their wires are the longest. A part is also split
  # until it spans at most the part spread: a bank's address flop that placement put 770 um from the other four
  # of its part gave their sg13g2_buf_8 a slew of 340 ps at the typical corner.
  set base clock_fine_[clean_name [$head getName]]
  set level 0
  while {[llength $entries] > ($level == 0 ? $::clock_fanout : $::fine_upper_fanout)
      || ($level == 0 && [spread $entries] > $::fine_part_spread)} {
    incr level
    set count 0
    set next {}
    foreach part [halves $entries [expr {$level == 1 ? $::clock_fanout : $::fine_upper_fanout}] \
        [expr {$level == 1 ? min($span, $::fine_part_spread) : 1e9}]] {
      set point [list [mean [lmap entry $part {lindex $entry 1}]] [mean [lmap entry $part {lindex $entry 2}]]]
      set size [expr {$level > 1 ? 2 : [spread $part] > $::fine_leaf_spread}]
      set buffer [new_buffer [master [lindex $::leaf_buffers $size]] ${base}_${level}_[incr count] $point]
      foreach entry $part {
        [lindex $entry 0] connect [[$buffer findITerm X] getNet]
      }
      lappend next [list [$buffer findITerm A] {*}$point]
    }
    set entries $next
  }
  # The head is weak, so one strong buffer beside it drives the top of the tree. Where the parts are kept within a
  # span, a part that lies farther than a trunk step from it is reached through strong repeaters a step apart.
  set root_point [inst_centre $head]
  set root [new_buffer [master [lindex $::leaf_buffers end]] ${base}_root $root_point]
  set hops 0
  foreach entry $entries {
    lassign $entry pin x y
    lassign $root_point x0 y0
    set steps [expr {$span < 1e9 ? int(ceil((abs($x - $x0) + abs($y - $y0)) / $::trunk_spacing)) : 1}]
    set driver $root
    for {set step 1} {$step < $steps} {incr step} {
      set share [expr {double($step) / $steps}]
      set repeater [new_buffer [master [lindex $::leaf_buffers end]] ${base}_hop[incr hops] \
        [list [expr {$x0 + $share * ($x - $x0)}] [expr {$y0 + $share * ($y - $y0)}]]]
      [$repeater findITerm A] connect [[$driver findITerm X] getNet]
      set driver $repeater
    }
    $pin connect [[$driver findITerm X] getNet]
  }
  [$root findITerm A] connect $net
  return 1
}

# A fine gate with a few registers close together can still lie far from them, and its weak drive then takes the
# whole wire: a bank's phase gate 430 um from its four flops gave them a slew of 0.95 ns. Such a gate moves to their
# centre, beyond the reach that the level sets.
foreach inst [[block] getInsts] {
  if {![is_fine_gate $inst] || [$inst getPlacementStatus] eq "LOCKED"} {
    continue
  }
  set loads [lmap iterm [[[$inst findITerm GCLK] getNet] getITerms] \
    {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
  if {[llength $loads] == 0 || [llength $loads] > $clock_fanout} {
    continue
  }
  set point [centroid $loads]
  lassign [inst_centre $inst] x y
  set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
  if {$distance > $fine_gate_reach} {
    place_at $inst $point
    puts [format "FINE gate %s moved %.1f um to its %d registers" [string map {\\ ""} [$inst getName]] $distance \
      [llength $loads]]
  }
}

foreach inst [[block] getInsts] {
  if {[is_fine_gate $inst]} {
    leaf_tree $inst [[$inst findITerm GCLK] getNet]
  }
}

# UNGATED LEAVES
# The ungated registers of a unit on the trunk toggle on every edge, blanked frames included, and the tree builder
# gave their few registers many strong buffers (29 FIFO registers took 14, seven of them driving three each). They
# take the same halved tree as the fine gates instead, with leaf parts kept within a span, since a register that
# placement put far from its unit (the FIFO's flush flag, 1.5 mm west) left a leaf buffer a 182 ps slew.
foreach head $ungated_taps {
  set net [[$head findITerm X] getNet]
  if {[leaf_tree $head $net $ungated_part_spread]} {
    set tap_nets [lsearch -all -inline -not -exact $tap_nets $net]
    puts "UNGATED [string map {\\ ""} [$head getName]]: a halved tree of its own"
  }
}

foreach port {clk_link clk_ring} {
  lappend tap_nets [port_net $port]
}
set tap_net_names [lmap net $tap_nets {$net getName}]
clock_tree_synthesis -clk_nets $tap_net_names -sink_clustering_size $clock_fanout -buf_list $leaf_buffers \
  -max_skew $leaf_max_skew -no_insertion_delay -no_tree_balance
set_propagated_clock [all_clocks]

# A net with ten registers or fewer may be left without a tree; one buffer then drives them.
foreach name $tap_net_names {
  set net [[block] findNet $name]
  set driver [driver_of $net]
  set driver_inst [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$driver_inst ne "NULL" && ([is_clock_repeater $driver_inst] || [is_fine_gate $driver_inst])} {
    continue
  }
  # Fine gates below count as sinks: a gate moved to a trunk node is too weak for the wire out to them.
  set direct 0
  set fine 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_clock_sink $iterm]} {
      incr direct
    } elseif {[$iterm isInputSignal] && [is_fine_gate [$iterm getInst]]} {
      incr fine
    }
  }
  if {$direct + $fine > 0} {
    insert_buffer -net [get_nets [string map {\\ ""} $name]] -buffer_cell [lindex $leaf_buffers [expr {$fine > 0}]] \
      -buffer_name clock_leaf_[clean_name $name] -net_name clock_leaf_[clean_name $name]_net
    puts "LEAF buffer for $name, $direct registers, $fine fine gates"
  }
}

# The floor that balancing aims at: each region before any delay cell
estimate_parasitics -placement
report_clock_regions "placement estimate, before balancing"

# BALANCE
# On the placement estimate here, and once more on the global routes
balance_clock_leaves -placement
detailed_placement

# Hand-built parts of the tree stay as they are from here on
set_dont_touch [get_cells [lmap inst [concat [dict values $trunk_insts] $trunk_insts_extra] \
  {string map {\\ ""} [$inst getName]}]]
set_dont_touch [get_nets [lmap net [concat $trunk_nets $branch_nets] {string map {\\ ""} [$net getName]}]]

# The spare flops are sinks of the tree now, and timing repair leaves them alone from here on like the
# rest of their groups.
set spare_flop_names [lmap inst [[block] getInsts] \
  {expr {[string match $spare_prefix* [$inst getName]] && [is_flop $inst] ? [$inst getName] : [continue]}}]
set_dont_touch [get_cells $spare_flop_names]

# TIMING REPAIR
read_constraints_on_tree
estimate_parasitics -placement
repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
utl::teeStringBegin
check_placement -verbose
set placement_report [string trim [utl::teeStringEnd]]
if {$placement_report ne ""} {
  stage_fail "placement is not legal: [lindex [split $placement_report \n] 0]"
}
global_connect
check_supplies

# REPORTS
estimate_parasitics -placement
check_constrained
report_design_area
report_clock_leaves
report_clock_regions "placement estimate"
report_clock_skew -setup
report_clock_skew -hold
timing_summary cts $build_dir/6_cts.timing.txt

save_outputs 6_cts
stage_done clock_tree
