# Output folder, ring depth of the sources, RTL files
lassign $argv out_dir ring_depth
set rtl_files [lrange $argv 2 end]
set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : "icr"}]
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cells $pdk/sg13g2_stdcell
set srams $pdk/sg13g2_sram

# LIBRARIES
switch -- $ring_depth {
    3 { set bank RM_IHPSG13_1P_256x48_c2_bm_bist }
    4 { set bank RM_IHPSG13_1P_256x64_c2_bm_bist }
    default { error "ring depth '$ring_depth' has no bank macro" }
}
set macros [list $bank RM_IHPSG13_2P_256x32_c2_bm_bist]

# Slow corner (1.08 V, 125 C), cells first because the first file sets the units
read_liberty $cells/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
    read_liberty $srams/lib/${macro}_slow_1p08V_125C.lib
}

# Wires from the technology and the layout's own values, not from the library's wire-load model
read_lef -tech $cells/lef/sg13g2_tech.lef
read_lef -library $cells/lef/sg13g2_stdcell.lef
foreach macro $macros {
    read_lef -library $srams/lef/$macro.lef
}
flow_source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# CELLS
# Fill, decap, antenna, delay, bus-holder and three-state cells serve layout only. Scan flops are swapped in after
# the floorplan, and sg13g2_dfrbp_2 stays out as in the kit's own flow.
set_dont_use {sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp sg13g2_sighold sg13g2_dlygate4sd*
    sg13g2_sdf* sg13g2_dfrbp_2 sg13g2_ebufn_* sg13g2_einvn_*}

# The library bars the gating cell, which the RTL places in its clock gate wrapper. Synthesis infers no gates.
unset_dont_use sg13g2_slgcp_1
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# REGISTERS
# Every register of the RTL keeps its own flop and polarity, so that sign-off can pair them with the source.
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_link_n rst_ring_n}
set_design_rules -same_polarity

# Where both arms of a choice agree, the gates give that value too, so that a four-state simulation of the netlist
# shows no unknown clock gate enable while unreset data registers are still unknown.
set_design_rules -needed_arms

# DESIGN
set_thread_count 4
read_rtl -top $top $rtl_files
link_design $top

# The regional clock gates stand in the RTL and stay, also where an enable looks constant.
set gates [get_cells -hierarchical *gate_cell]
if {![llength $gates]} {
    error "no instantiated clock gate found"
}
foreach gate $gates {
    if {[get_property $gate ref_name] ne "sg13g2_slgcp_1"} {
        error "[get_full_name $gate] is no clock gate"
    }
}
set_dont_touch $gates

# Each revision bit has a tie of either value, and both stay with a net of their own, the unused one a stub,
# so that a later release changes the bit in metal alone. The nets under dont_touch keep the constant from
# being folded into the read logic, which would leave the used tie without a load.
set revision_ties [get_cells -hierarchical *revision_bit.*_tie]
if {![llength $revision_ties] || [llength $revision_ties] % 2} {
    error "revision ties come in pairs, found [llength $revision_ties]"
}
foreach tie $revision_ties {
    set master [get_property $tie ref_name]
    if {$master ni {sg13g2_tiehi sg13g2_tielo}} {
        error "[get_full_name $tie] is $master, no tie cell"
    }
}
set revision_nets [get_nets -hierarchical {*revision_bit.high *revision_bit.low}]
if {[llength $revision_nets] != [llength $revision_ties]} {
    error "[llength $revision_ties] revision ties but [llength $revision_nets] kept revision nets"
}
set_dont_touch $revision_ties
set_dont_touch $revision_nets

# A trial's constraints are a file in its build folder that sources the level's and its own by full path, so
# those folders are named as readable too.
set sdc_dirs [list /opt/signoff]
if {[info exists ::env(SYNTH_SDC_DIRS)]} {
    lappend sdc_dirs {*}$::env(SYNTH_SDC_DIRS)
}
read_sdc {*}[concat {*}[lmap dir $sdc_dirs {list -read_dir $dir}]] $::env(SYNTH_SDC)

# A late derate 5% above layout's leaves room for what placement and the tree lose.
set_layout_estimate -figures {derate 0.05}

# SYNTHESIS
file mkdir $out_dir
synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v

# Paths within each clock, ports included, then the bounded crossings and resets
foreach clock {clk_core clk_link clk_ring} {
    report_checks -path_count 5 -from [get_clocks $clock] -to [get_clocks $clock] > $out_dir/timing_$clock.rpt
}
report_checks -path_count 5 -from [get_clocks {clk_link clk_ring}] -to [get_clocks clk_core] > $out_dir/timing_crossings.rpt
report_checks -path_count 5 -from [get_clocks clk_core] -to [get_clocks {clk_link clk_ring}] >> $out_dir/timing_crossings.rpt
report_checks -path_count 5 -from [get_ports {rst_core_n rst_link_n rst_ring_n}] > $out_dir/timing_resets.rpt
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cell_usage.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types > $out_dir/checks.rpt

# CELL AND AREA REPORT
# Buffers and ties are left to layout to change, so logic cells count without them.
set counts [dict create cells 0 buffers 0 ties 0 flops 0 gates 0 macros 0]
set areas [dict create cells 0.0 macros 0.0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    dict incr counts cells
    dict set areas cells [expr {[dict get $areas cells] + $area}]
    if {[get_property $cell is_macro]} {
        dict incr counts macros
        dict set areas macros [expr {[dict get $areas macros] + $area}]
    } elseif {[get_property $cell is_buffer]} {
        dict incr counts buffers
    } elseif {[string match sg13g2_tie* $master]} {
        dict incr counts ties
    } elseif {$master eq "sg13g2_slgcp_1"} {
        dict incr counts gates
    } elseif {[string match sg13g2_*df* $master]} {
        dict incr counts flops
    }
}
set logic [expr {[dict get $counts cells] - [dict get $counts buffers] - [dict get $counts ties]}]
set cell_area [expr {[dict get $areas cells] - [dict get $areas macros]}]

set report [open $out_dir/cells.rpt w]
puts $report [format "%-24s %10s" "ring depth" $ring_depth]
puts $report [format "%-24s %10d" "logic cells" $logic]
puts $report [format "%-24s %10d" "flops" [dict get $counts flops]]
puts $report [format "%-24s %10d" "clock gates" [dict get $counts gates]]
puts $report [format "%-24s %10d" "macros" [dict get $counts macros]]
puts $report [format "%-24s %10d" "buffers" [dict get $counts buffers]]
puts $report [format "%-24s %10d" "ties" [dict get $counts ties]]
puts $report [format "%-24s %10d" "cells" [dict get $counts cells]]
# Standard cells without the macros are the count that the documents and the sign-off record give.
puts $report [format "%-24s %10d" "standard cells" [expr {[dict get $counts cells] - [dict get $counts macros]}]]
puts $report [format "%-24s %10.1f" "cell area um2" $cell_area]
puts $report [format "%-24s %10.1f" "macro area um2" [dict get $areas macros]]
puts $report [format "%-24s %10.1f" "area um2" [dict get $areas cells]]
close $report
