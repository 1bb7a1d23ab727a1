source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow route_settings.tcl]
source [file join [file dirname [info script]] layout_procs.tcl]

proc check_fail {message} {
  puts "FAIL spares: can't run: $message"
  exit 2
}

# The flow's queries stop a stage on a fault; here the fault is the check's to report.
proc stage_fail {message} {
  error $message
}

foreach name {SPARE_DEF SPARE_FLOORPLAN_DEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    check_fail "no layout in $name"
  }
}
if {![info exists ::env(SPARE_GROUPS)] || ![file exists $::env(SPARE_GROUPS)]} {
  check_fail "no record of the group centres in SPARE_GROUPS"
}

set failures 0

# ECO DESCRIPTION
# The spares that a metal-only change uses are the instances with the prefix that the connect and
# disconnect commands of its description name. The description runs in a safe interpreter with these
# commands, as in the ECO stage, but they only take note.
set description [expr {[info exists ::env(SPARE_ECO_DESCRIPTION)] ? $::env(SPARE_ECO_DESCRIPTION) : ""}]
set listed {}

proc note_spare {name} {
  set name [string map {\\ ""} $name]
  if {[string match $::spare_prefix* $name]} {
    dict set ::listed $name 1
  }
}

proc note_connect {inst pin net} {
  note_spare $inst
}

proc note_disconnect {inst pin} {
  note_spare $inst
}

proc note_create_net {name} {
}

proc note_revision {bit value} {
}

if {$description ne ""} {
  if {![file exists $description]} {
    check_fail "no ECO description $description"
  }
  set interpreter [interp create -safe]
  foreach command {connect disconnect create_net revision} {
    interp alias $interpreter $command {} note_$command
  }
  set file [open $description]
  set text [read $file]
  close $file
  $interpreter eval [list set description_text $text]
  if {[$interpreter eval {catch $description_text message options}]} {
    check_fail "$description line [$interpreter eval {dict get $options -errorline}]: [$interpreter eval {set message}]"
  }
  interp delete $interpreter
}

proc core_area {} {
  lassign [core_box] x0 y0 x1 y1
  return [expr {($x1 - $x0) * ($y1 - $y0)}]
}

read_physical

# FLOORPLAN
set floorplan_area 0.0
if {[catch {read_def $::env(SPARE_FLOORPLAN_DEF)} message]} {
  check_fail "reading the floorplan: $message"
}
foreach inst [[block] getInsts] {
  set floorplan_area [expr {$floorplan_area + [cell_area $inst]}]
}
set floorplan_core [core_area]
odb::dbChip_destroy [[ord::get_db] getChip]
if {[catch {read_def $::env(SPARE_DEF)} message]} {
  check_fail "reading the layout: $message"
}

# SPARES AND DESIGN
set kinds {}
for {set index 0} {$index < $spare_flops} {incr index} {
  dict set kinds flop_$index ""
}
foreach {kind master} $spare_cells {
  dict set kinds $kind $master
}
dict for {kind entry} $spare_ties {
  dict set kinds $kind [lindex $entry 0]
}

set groups {}
set unnamed {}
set design {}
set flop_counts {}
foreach inst [[block] getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || $master in $fill_cells} {
    continue
  }
  if {[string match $spare_prefix* $name]} {
    if {[regexp "^[string map {* \\*} $spare_prefix](\\d+)_(.+)$" $name -> id kind] && [dict exists $kinds $kind]} {
      dict set groups $id $kind $inst
    } else {
      lappend unnamed "$name ($master) is no cell of a group"
    }
    continue
  }
  lappend design $inst
  if {[is_flop $inst]} {
    dict incr flop_counts $master
  }
}
if {[dict size $groups] == 0} {
  check_fail "no spare groups in $::env(SPARE_DEF)"
}
set flop_master [lindex [lsort -stride 2 -index 1 -integer -decreasing $flop_counts] 0]

# NAMES
# Every cell with the prefix is a cell of a numbered group, and no cell without it looks like a spare:
# inputs all on ties or open, outputs all open.
proc driven_by_tie {net} {
  if {$net eq "NULL"} {
    return 1
  }
  set driver [driver_of $net]
  return [expr {$driver ne "NULL" && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]}]
}

proc open_output {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)}]
}

set faults $unnamed
foreach inst $design {
  set inputs 0
  set outputs 0
  set spare_like 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      incr inputs
      set spare_like [expr {$spare_like && [driven_by_tie [$iterm getNet]]}]
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
      set spare_like [expr {$spare_like && [open_output $iterm]}]
    }
  }
  if {$inputs > 0 && $outputs > 0 && $spare_like} {
    lappend faults "[$inst getName] ([[$inst getMaster] getName]) is tied and open like a spare but has no prefix"
  }
}
verdict "spares: names" $faults "[dict size $groups] groups named $spare_prefix<number>_<cell>"

# GROUPS
set faults {}
dict for {id cells} $groups {
  dict for {kind master} $kinds {
    if {![dict exists $cells $kind]} {
      lappend faults "group $id has no $kind"
      continue
    }
    set found [[[dict get $cells $kind] getMaster] getName]
    set expected [expr {$master eq "" ? $flop_master : $master}]
    if {$found ne $expected} {
      lappend faults "group $id: $kind is a $found, not a $expected"
    }
  }
}
verdict "spares: groups" $faults "[dict size $groups] groups of [dict size $kinds] cells each, flops of $flop_master"

# PLACEMENT
# Fixed, on a row with its orientation and on its sites, and the cells of a group abutting in stacked rows
# that start at the same x.
set rows {}
foreach row [[block] getRows] {
  lappend rows [list [box_microns [$row getBBox]] [$row getOrient] [microns [lindex [$row getOrigin] 0]] \
    [microns [[$row getSite] getWidth]]]
}

proc row_of {inst} {
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  foreach row $::rows {
    lassign $row box orient origin site
    lassign $box rx0 ry0 rx1 ry1
    if {abs($ry0 - $y0) < 1e-6 && $x0 >= $rx0 - 1e-6 && $x1 <= $rx1 + 1e-6} {
      return $row
    }
  }
  return ""
}

set faults {}
set centres {}
dict for {id cells} $groups {
  set levels {}
  foreach inst [dict values $cells] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    set row [row_of $inst]
    if {$row eq ""} {
      lappend faults "$name stands on no row"
    } else {
      lassign $row box orient origin site
      if {[$inst getOrient] ne $orient} {
        lappend faults "$name is [$inst getOrient] on a row of $orient"
      }
      set offset [expr {([microns [[$inst getBBox] xMin]] - $origin) / $site}]
      if {abs($offset - round($offset)) > 1e-6} {
        lappend faults "$name is off the sites of its row"
      }
    }
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    dict lappend levels [format %.3f $y0] [list $x0 $x1 $y1]
  }
  set starts {}
  set previous ""
  foreach level [lsort -real [dict keys $levels]] {
    set run [lsort -real -index 0 [dict get $levels $level]]
    lappend starts [lindex $run 0 0]
    foreach left [lrange $run 0 end-1] right [lrange $run 1 end] {
      if {abs([lindex $left 1] - [lindex $right 0]) > 1e-6} {
        lappend faults [format "group %s has a gap or overlap at x %.2f in the row at %.2f" $id [lindex $left 1] $level]
      }
    }
    if {$previous ne "" && abs($level - $previous) > 1e-6} {
      lappend faults [format "group %s: its row at %.2f does not follow the one below" $id $level]
    }
    set previous [lindex $run 0 2]
  }
  if {[llength [lsort -unique -real $starts]] > 1} {
    lappend faults "group $id: its rows start at [join [lsort -unique -real $starts] {, }]"
  }
  set xs {}
  set ys {}
  foreach inst [dict values $cells] {
    lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  dict set centres $id [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
}

# Each group's box keeps the centre at which the flow placed it.
set recorded {}
set file [open $::env(SPARE_GROUPS)]
foreach line [split [string trim [read $file]] \n] {
  if {![regexp "^[string map {* \\*} $spare_prefix](\\d+) (\\S+) (\\S+)$" $line -> id x y] ||
      ![string is double $x] || ![string is double $y]} {
    check_fail "unparsed line in $::env(SPARE_GROUPS): $line"
  }
  if {![dict exists $centres $id]} {
    lappend faults "group $id of the record has no cells in the layout"
  } elseif {hypot([lindex [dict get $centres $id] 0] - $x, [lindex [dict get $centres $id] 1] - $y) > 0.01} {
    lappend faults [format "group %s has its centre at %.2f %.2f, not at %.2f %.2f" $id {*}[dict get $centres $id] $x $y]
  }
  dict set recorded $id 1
}
close $file
foreach id [dict keys $centres] {
  if {![dict exists $recorded $id]} {
    lappend faults "group $id is not in the record"
  }
}
verdict "spares: placement" $faults \
  "every spare fixed on the sites of its row, each group abutting in stacked rows at its recorded centre"

# REACH
set faults {}
set worst 0.0
set cells 0
foreach inst [[block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  incr cells
  lassign [box_microns [$inst getBBox]] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set nearest inf
  dict for {id centre} $centres {
    set nearest [expr {min($nearest, hypot([lindex $centre 0] - $x, [lindex $centre 1] - $y))}]
  }
  set worst [expr {max($worst, $nearest)}]
  if {$nearest > $spare_reach} {
    lappend faults [format "%s at %.1f %.1f lies %.1f um from the nearest group" [$inst getName] $x $y $nearest]
  }
}
verdict "spares: reach" $faults [format "%d standard cells, fill included, the farthest %.1f um from a group centre (limit %.0f um)" \
  $cells $worst $spare_reach]

# CONNECTIONS
# Gate inputs on their group's ties, outputs open, the diode open. Flops: data on the low tie, clock and
# reset those of a clock's design flops, scan enable from scan_en, scan data and output in a chain.

# The source of a net through buffers, inverters and delay cells: {port NAME}, {cell INST} or nothing.
proc source_of {net} {
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
      return [list cell $inst]
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return {}
    }
  }
  return {}
}

proc loads_beyond_repeaters {net} {
  set loads {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      lappend loads [list port [$bterm getName]]
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        lappend nets [output_net $inst]
      } else {
        lappend loads [list pin $iterm]
      }
    }
  }
  return $loads
}

# A reset source by name; a tie counts as none.
proc reset_source {inst} {
  set net [[$inst findITerm RESET_B] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  lassign [source_of $net] kind value
  if {$kind eq "port"} {
    return $value
  }
  if {$kind eq "cell" && ![string match sg13g2_tie* [[$value getMaster] getName]]} {
    return [$value getName]
  }
  return ""
}

# The synchronized reset of a clock is the source that most of its design flops share.
set design_resets {}
foreach inst $design {
  if {[is_flop $inst] && [set source [reset_source $inst]] ne ""} {
    dict incr design_resets [list [flop_clock $inst] $source]
  }
}
set domain_reset {}
foreach {key count} [lsort -stride 2 -index 1 -integer -increasing $design_resets] {
  dict set domain_reset {*}$key
}

# What sets a spare cell apart, in the order found. {spare TEXT} is where it differs from an unused
# spare, {kept TEXT} where it lost the clock, reset, scan enable or chain that a used flop keeps as well,
# and {used TEXT} a fault of a used cell alone.
proc chain_load {load} {
  lassign $load kind value
  return [expr {($kind eq "port" && [string match scan_out* $value]) ||
    ($kind eq "pin" && [[$value getMTerm] getName] eq $::scan_data_pin && [is_flop [$value getInst]])}]
}

proc flop_findings {inst prefix tie_nets} {
  set name [$inst getName]
  set found {}
  set data [[$inst findITerm D] getNet]
  if {![dict exists $tie_nets low] || $data ne [dict get $tie_nets low]} {
    lappend found [list spare "$name/D is not on ${prefix}_low"]
  }
  if {$data eq "NULL"} {
    lappend found [list used "$name/D is open"]
  }
  set enable [[$inst findITerm $::scan_enable_pin] getNet]
  if {$enable eq "NULL" || [source_of $enable] ne {port scan_en}} {
    lappend found [list kept "$name/$::scan_enable_pin does not come from scan_en"]
  }
  if {[[$inst findITerm CLK] getNet] eq "NULL" || [catch {flop_clock $inst} clock]} {
    return [lappend found [list kept "$name has no clock from a port"]]
  }
  if {![dict exists $::scan_chain_clocks $clock]} {
    return [lappend found [list kept "$name runs on $clock, which has no chain"]]
  }
  dict lappend ::domains $clock $name
  set source [reset_source $inst]
  if {![dict exists $::domain_reset $clock] || $source ne [dict get $::domain_reset $clock]} {
    lappend found [list kept "$name takes its reset from '$source', not the synchronized reset of $clock"]
  }
  set scan_data [[$inst findITerm $::scan_data_pin] getNet]
  lassign [expr {$scan_data eq "NULL" ? {} : [source_of $scan_data]}] source_kind source
  if {!($source_kind eq "port" && [string match scan_in* $source]) &&
      !($source_kind eq "cell" && [is_flop $source])} {
    lappend found [list kept "$name/$::scan_data_pin takes no flop output or scan input"]
  }
  set output [[$inst findITerm $::scan_output_pin] getNet]
  set loads [expr {$output eq "NULL" ? {} : [loads_beyond_repeaters $output]}]
  if {[llength $loads] != 1 || ![chain_load [lindex $loads 0]]} {
    lappend found [list spare "$name/$::scan_output_pin drives [llength $loads] loads, not the next scan input alone"]
  }
  set next [llength [lsearch -all [lmap load $loads {chain_load $load}] 1]]
  if {$next != 1} {
    lappend found [list used "$name/$::scan_output_pin reaches $next scan inputs, not the next one alone"]
  }
  return $found
}

proc gate_findings {inst prefix tie_nets} {
  set name [$inst getName]
  set found {}
  set outputs [llength [lsearch -all -inline [lmap other [$inst getITerms] {$other isOutputSignal}] 1]]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm isOutputSignal]} {
      if {![open_output $iterm]} {
        lappend found [list spare "$name/$pin drives a load"]
      }
    } elseif {[$iterm isInputSignal]} {
      set level [expr {$pin in $::spare_high_pins ? "high" : "low"}]
      if {$outputs == 0} {
        if {[$iterm getNet] ne "NULL"} {
          lappend found [list spare "$name/$pin is connected to [[$iterm getNet] getName]"]
        }
      } else {
        if {![dict exists $tie_nets $level] || [$iterm getNet] ne [dict get $tie_nets $level]} {
          lappend found [list spare "$name/$pin is not on ${prefix}_$level"]
        }
        if {[$iterm getNet] eq "NULL"} {
          lappend found [list used "$name/$pin is open"]
        }
      }
    }
  }
  return $found
}

# A spare that the description lists is held to the kept items alone; every other spare is held to
# all but the used ones, as an unused spare. A spare that differs from an unused one is in use.
set faults {}
set domains {}
set in_use {}
set scan_enable [[[block] findBTerm scan_en] getNet]
dict for {id cells} $groups {
  set prefix $spare_prefix$id
  set tie_nets {}
  dict for {kind entry} $spare_ties {
    lassign $entry master pin level
    if {![dict exists $cells $kind]} {
      continue
    }
    set tie [dict get $cells $kind]
    set net [[$tie findITerm $pin] getNet]
    if {$net eq "NULL" || [$net getName] ne "${prefix}_$level"} {
      lappend faults "$prefix $kind does not drive ${prefix}_$level"
      continue
    }
    dict set tie_nets $level $net
    foreach iterm [$net getITerms] {
      if {![string match ${prefix}_* [[$iterm getInst] getName]]} {
        dict set in_use [$tie getName] 1
        if {![dict exists $listed [$tie getName]]} {
          lappend faults "${prefix}_$level reaches [[$iterm getInst] getName] outside the group"
        }
      }
    }
    if {[llength [$net getITerms]] < 2 || [llength [$net getBTerms]] > 0} {
      lappend faults "${prefix}_$level drives no spare input, or a port"
    }
  }
  dict for {kind inst} $cells {
    if {[dict exists $spare_ties $kind]} {
      continue
    }
    set name [$inst getName]
    set found [expr {[is_flop $inst] ? [flop_findings $inst $prefix $tie_nets] : [gate_findings $inst $prefix $tie_nets]}]
    set used [dict exists $listed $name]
    foreach finding $found {
      lassign $finding kind text
      if {$kind eq "spare"} {
        dict set in_use $name 1
      }
      if {$kind eq "kept" || ($kind eq "spare" && !$used) || ($kind eq "used" && $used)} {
        lappend faults $text
      }
    }
  }
}
verdict "spares: connections" $faults \
  "inputs on their group's ties, outputs open, flops on clock, reset, scan enable and chain, used flops too"

# DOMAINS
set faults {}
foreach clock [dict keys $scan_chain_clocks] {
  if {![dict exists $domains $clock]} {
    lappend faults "no spare flop on $clock"
  }
}
verdict "spares: domains" $faults [join [lmap clock [dict keys $scan_chain_clocks] \
  {format "%s %d" $clock [expr {[dict exists $domains $clock] ? [llength [dict get $domains $clock]] : 0}]}] ", "]

# USE
# Every spare in use is listed, and every listed spare is in use.
set spares {}
dict for {id cells} $groups {
  foreach inst [dict values $cells] {
    dict set spares [$inst getName] $inst
  }
}
set origin [expr {$description eq "" ? "no ECO description" : $description}]
set faults {}
foreach name [lsort [dict keys $listed]] {
  if {![dict exists $spares $name]} {
    lappend faults "$origin names $name, which is no spare cell of this layout"
  } elseif {![dict exists $in_use $name]} {
    lappend faults "$name is listed in $origin but still wired as an unused spare"
  }
}
foreach name [lsort [dict keys $in_use]] {
  if {![dict exists $listed $name]} {
    lappend faults [expr {$description eq "" ? "$name is wired into the design, and no ECO description is given" :
      "$name is wired into the design, and $description does not list it"}]
  }
}
set left {}
dict for {clock names} $domains {
  dict set left $clock [llength [lmap name $names {expr {[dict exists $in_use $name] ? [continue] : $name}}]]
}
verdict "spares: use" $faults [format "%s: %d spares in use%s; flops left unused: %s" $origin [dict size $in_use] \
  [expr {[dict size $in_use] > 0 ? " ([join [lsort [dict keys $in_use]] {, }])" : ""}] \
  [join [lmap clock [dict keys $scan_chain_clocks] \
  {format "%s %d" $clock [expr {[dict exists $left $clock] ? [dict get $left $clock] : 0}]}] ", "]]

# TOTALS
set spare_count 0
set spare_area 0.0
dict for {id cells} $groups {
  foreach inst [dict values $cells] {
    incr spare_count
    set spare_area [expr {$spare_area + [cell_area $inst]}]
  }
}
set logic 0
set area 0.0
foreach inst [[block] getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $fill_cells} {
    continue
  }
  set area [expr {$area + [cell_area $inst]}]
  if {![[$inst getMaster] isBlock] && ![string match $spare_prefix* [$inst getName]] && ![string match *tie* $master]} {
    incr logic
  }
}
puts [format "  totals: %d groups, %d spare cells, %.0f um2, %.2f%% of the layout's %d other cells beside ties" \
  [dict size $groups] $spare_count $spare_area [expr {100.0 * $spare_count / $logic}] $logic]
puts [format "  utilization: %.4f at the floorplan, %.4f with the spares; %.4f in this layout, spares in, fill out" \
  [expr {$floorplan_area / $floorplan_core}] [expr {($floorplan_area + $spare_area) / $floorplan_core}] \
  [expr {$area / [core_area]}]]

exit [expr {$failures > 0}]
