# Writes a copy of a layout in which the buffer of spare group 07 is put in series ahead of the design
# inverter nearest to the group, and its first flop samples the same net, as a metal-only change
# would do it. Beside it go the change's description, and one that lists the group's first inverter
# in place of the buffer.
source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_physical
read_def $::env(SPARE_BAD_SOURCE)

set group ${spare_prefix}07
set buffer [[block] findInst ${group}_buf]
set flop [[block] findInst ${group}_flop_0]
if {$buffer eq "NULL" || $flop eq "NULL"} {
  puts "no buffer or first flop in $group"
  exit 1
}

# TARGET
# The design inverter nearest to the buffer whose input a logic cell drives
lassign [box_microns [$buffer getBBox]] x0 y0 x1 y1
set best inf
foreach inst [[block] getInsts] {
  if {![string match sg13g2_inv_* [[$inst getMaster] getName]] || [string match $spare_prefix* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [set driver [driver_of $net]] eq "NULL" ||
      [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [box_microns [$inst getBBox]] ix0 iy0 ix1 iy1
  set distance [expr {hypot(($ix0 + $ix1 - $x0 - $x1) / 2, ($iy0 + $iy1 - $y0 - $y1) / 2)}]
  if {$distance < $best} {
    set best $distance
    set target $inst
    set source_net $net
  }
}
if {![info exists target]} {
  puts "no design inverter with a driven input"
  exit 1
}

# DESCRIPTION
set inverter [$target getName]
set net [$source_net getName]
set lines [list \
  "# Spare buffer of $group ahead of $inverter, its first flop sampling the same net" \
  [list create_net eco_case_delayed] \
  [list disconnect $inverter A] \
  [list connect $inverter A eco_case_delayed] \
  [list disconnect ${group}_buf A] \
  [list connect ${group}_buf A $net] \
  [list connect ${group}_buf X eco_case_delayed] \
  [list disconnect ${group}_flop_0 D] \
  [list connect ${group}_flop_0 D $net]]
set description [join $lines \n]\n

# EDITS
# The description itself makes the change, so that layout and description agree.
proc create_net {name} {
  odb::dbNet_create [block] $name
}

proc disconnect {inst pin} {
  [[[block] findInst $inst] findITerm $pin] disconnect
}

proc connect {inst pin net} {
  [[[block] findInst $inst] findITerm $pin] connect [[block] findNet $net]
}

eval $description

file mkdir $::env(SPARE_REWIRED_DIR)
write_def $::env(SPARE_REWIRED_DIR)/rewired.def
set file [open $::env(SPARE_REWIRED_DIR)/listed.tcl w]
puts -nonewline $file $description
close $file
set file [open $::env(SPARE_REWIRED_DIR)/other.tcl w]
puts -nonewline $file [string map [list "${group}_buf X" "${group}_inv_0 Y" ${group}_buf ${group}_inv_0] $description]
close $file
puts [format "REWIRED %s_buf ahead of %s (%.1f um away) on %s, %s_flop_0 sampling it" $group $inverter $best $net $group]
