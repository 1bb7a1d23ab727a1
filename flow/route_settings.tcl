# CLOCK TREE
# The clk_core trunk runs from the pin north along the west side of the strip, east at the height of
# channel S to a junction at the strip's east edge, and on from there into channels N, S and L.
set trunk_clock clk_core
set trunk_buffer sg13g2_buf_16
set trunk_spacing 600.0               ;# longest wire between two trunk buffers, um
set trunk_inset 20.0                  ;# trunk distance from the core edge and from the strip edge, um
set tap_buffer sg13g2_buf_4           ;# head of a group of ungated registers, or of extra taps
set clock_gate_master sg13g2_slgcp_1
set clock_fanout 8                    ;# the library's fanout limit binds the tree too
set leaf_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set leaf_max_skew 0.15

set fine_leaf_spread 100.0            ;# um, half-perimeter of a fine gate's leaf part above which it takes the larger buffer
set fine_upper_fanout 6               ;# loads of a buffer above the leaf level of a fine gate's tree
set ungated_part_spread 300.0        ;# um, half-perimeter of an ungated group's leaf part, split further beyond it
set fine_part_spread 300.0           ;# um, the same for a fine gate's leaf part
set fine_gate_reach 1e9              ;# um, a fine gate farther than this from its few registers moves to them

# Fine gates: every gate but the regional ones, their tile gates and the branch gates, one for a single register
# group below a regional gate or on the ungated leaves. Each drives its group as a leaf, so it is a sink of the tree
# above it like a register, and it never heads a branch.
set regional_gate_pattern {^(event_input\.input_gate|merge\.merge_gate|window\.window_gate|window\.entries\[\d+\]\.tiles\[\d+\]\.tile_gate|rowbuf\.rowbuf_gate|rowbuf\.tiles\[\d+\]\.tile_gate|banks\[\d+\]\.bank\.bank_gate|retire\.(retire|row)_gate|output_fifo\.(write|read)_gate|sequencer\.(close|occupancy)_gate|ring\.core_gate|(north|south)_gate)\.gate_cell$}

# A gate with this many sub-gates or more stands where the trunk paths to them part and drives copies of
# the trunk out to them. Its own registers can take the node nearest them on that branch, and the next
# branch buffer can take the branch net directly instead of a share of the fanout buffers.
set branch_min_subgates 1
set branch_direct_node 1
set branch_far_direct 1

# Regions of the trunk clock by the name of the regional gate; % stands for the bank number.
set clock_regions {
  {^event_input\.} IN
  {^merge\.} MRG
  {^window\.} WIN
  {^rowbuf\.} RB
  {^banks\[([0-9]+)\]\.} BANK%
  {^retire\.} RET
  {^output_fifo\.write_gate} FW
  {^sequencer\.occupancy_gate} OCC
  {^sequencer\.close_gate} SEQ
  {^ring\.core_gate} RING
}

# Near regions wait for the far ones: a group whose mean latency lies more than the tolerance ahead
# of the latest group gets delay cells in front of its head. Below a gate they go behind it, where they
# toggle only on the edges that it lets through, for as much delay as its enable's setup slack keeps the
# margin. The slack is read with the gate's clock pin still early, so later rounds can only add to it.
set balance_tolerance 0.10
# The ring core gate's enable read 0.27 ns worse on the global routes than on the placement estimate in run Y3.
set balance_gate_margin 0.45          ;# ns, setup slack kept at a gate's enable at the slow corner
set balance_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2}
set balance_rounds 6

# Sinks that count as registers of a clock tree, by master and clock pin
set clock_sink_pins {CLK A_CLK B_CLK}

# TIMING REPAIR
# Sign-off extracts 12% more capacitance than the flow's rules at the slow corner, so slew and
# capacitance are repaired with more margin than in placement.
set route_slew_margin 25
set route_cap_margin 20
# Hold into the SRAMs needs margin beyond the library's own figures.
set hold_margin 0.10
set setup_margin 0.0

# GLOBAL ROUTE
# Capacity cut per layer; crowding Metal2 slows detailed routing most.
set route_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set antenna_diode sg13g2_antennanp
set antenna_margin 10

# DETAILED ROUTE AND FINISH
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_threads 8

# ECO
# The routed layout is timed with the kit's extraction, as at sign-off, which scales capacitance by 1.12 at
# the slow corner. With the spare groups in, the flow read a 670 um bank read path 0.089 ns better than
# sign-off, and a 0.10 ns margin left 0.034 ns there. At 0.22 ns sign-off kept 0.179 ns of setup, room for
# a metal-only change to reroute a few nets. Endpoints under these margins, and pins over a slew or
# capacitance limit, are repaired on the routed database.
set eco_setup_margin 0.22
# Hold is repaired to 0.10 ns on the routed layout, and further where a class of paths reads better in the
# flow than at sign-off. Run Y2 measured the flow's timer against sign-off on the 140 paths of sign-off's hold
# reports of both levels (scripts/hold_classes.py): at the fast corner the flow read memory inputs up to 0.046 ns,
# scan inputs up to 0.066 ns and port inputs up to 0.052 ns better. Each class keeps 0.05 ns at sign-off on top;
# no path between registers stood in those reports.
set eco_hold_margin 0.10
set eco_hold_class_margins {register 0.10 memory 0.10 scan 0.12 port 0.11}

# LEVEL
# The level's settings are read again here, because they also hold its values of the settings above.
if {[info exists ::env(PNR_LEVEL)] && $::env(PNR_LEVEL) ne ""} {
  source $::env(PNR_LEVEL)/settings.tcl
  if {[file exists $::env(PNR_LEVEL)/route_settings.tcl]} {
    source $::env(PNR_LEVEL)/route_settings.tcl
  }
}
