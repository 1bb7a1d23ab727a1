# MERGE GATES BESIDE THEIR GATHER SELECTION
# The merge gate, the gather gate and the 24 payload gates keep enables that the beat in S0 and the window's gather
# read decide in the cycle that they gate. After global placement each of these gates is put on the cell that drives
# its enable, the last gate of its selection logic, so that the enable's last wire is short. The legalizer then moves
# it to the nearest free site. Sourced in a stage that has the global placement open, before detailed placement.
set merge_gate_pattern {^merge\.(merge_gate|gather_gate|candidate_rows\[\d\]\.candidate_tiles\[\d\]\.candidate_slots\[\d\]\.payload_gate)\.gate_cell$}

set moved 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if {![regexp $merge_gate_pattern $name]} {
    continue
  }
  set net [[$inst findITerm GATE] getNet]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    error "$name: no cell drives its enable"
  }
  lassign [[$driver getInst] getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
if {$moved != 26} {
  error "$moved merge gates found, 26 expected"
}
puts "MERGE GATES $moved placed on the drivers of their enables"
