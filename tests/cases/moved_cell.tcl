source [file join [file dirname [info script]] .. .. flow setup.tcl]

read_db $::env(ECO_BAD_SOURCE)

# The first logic cell by name moves one site to the east, on top of whatever fill lies there.
set cells [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [lmap inst [[block] getInsts] {expr {[[$inst getMaster] getType] eq "CORE" ? $inst : [continue]}}]]
set cell [lindex $cells 0]
lassign [$cell getLocation] x y
set site [[[lindex [[block] getRows] 0] getSite] getWidth]
$cell setLocation [expr {$x + $site}] $y
puts [format "MOVED %s (%s) from %.2f %.2f to %.2f %.2f um" [$cell getName] [[$cell getMaster] getName] \
  [microns $x] [microns $y] [microns [expr {$x + $site}]] [microns $y]]

file mkdir [file dirname $::env(ECO_BAD_START)]
write_db $::env(ECO_BAD_START)
