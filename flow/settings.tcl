# KIT
set kit_dir $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $kit_dir/lef/sg13g2_tech.lef
set cell_lef $kit_dir/lef/sg13g2_stdcell.lef
set cell_site CoreSite
set layer_rc $kit_dir/setRC.tcl
# Cut resistance in ohms, from the kit's technology LEF. The platform's RC script sets a thousandth of
# these into the database, which left long nets' slew and delay short of sign-off's extraction.
set cut_resistance {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Corner names and the library suffixes of cells and memories
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
set setup_corner slow

set bank_masters {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}
set fifo_master RM_IHPSG13_2P_256x32_c2_bm_bist
set macro_masters [concat $bank_masters $fifo_master]

# DESIGN
set design_top icr
set power_net VDD
set ground_net VSS
set supply_pins {
  VDD {^VDD$ ^VDD!$ ^VDDARRAY!$}
  VSS {^VSS$ ^VSS!$}
}

# FLOORPLAN
# The outline is fixed: the frozen synthesis's cells and macros at the starting utilization, 2:1 on rows
# and sites. The die adds margins in the same ratio, so it is 2:1 too.
set start_utilization 0.54
set aspect_ratio 2.0
set core_size {2320.80 1160.46}
set core_margin {22.68 11.34}

# Tracks on Metal1 to Metal5 at the cells' own grid; the kit's pitches miss their pins.
set track_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set track_pitch_x 0.48
set track_pitch_y 0.42

# Signals stay within Metal1 to Metal5; Metal1 holds the rails and the cells' pins, so routes start on
# Metal2. TopMetal1 carries the supplies and TopMetal2 belongs to the chip.
set signal_layers {Metal2 Metal5}
set clock_layers {Metal3 Metal5}

# Macro rows, from north: A banks 0 and 1, channel N, B banks 2 and 3, C banks 4 and 5,
# channel S, D banks 6 and 7, E the two FIFO macros, channel L at the south edge.
# Orientation puts each macro's pin edge (its south edge in R0) towards its channel.
set bank_rows {
  A {0 1 R0}
  B {2 3 MX}
  C {4 5 R0}
  D {6 7 MX}
}
set fifo_row {E {*low* *high* R0}}    ;# the macros of the low and high halves of a word
set macro_column_gap 40.0             ;# between the two macros of a row
set macro_back_gap 2.0                ;# between rows that face away from each other
set macro_halo 5.0                    ;# rows cut this far from every macro edge
set pin_edge_keepout 10.0             ;# no cells this far below a macro's pin edge

# Pins by group: ports in order, edge, where the group starts, pitch in tracks. A group starts at
# the middle of the strip, at the middle of the edge, or at the south or west end of the edge.
set pin_groups {
  {evt_in_valid evt_in_ready evt_in_data*}                                       north strip 20
  {clk_link rst_link_n link_out_valid link_out_ready link_out_data*}              east end 4
  {clk_ring rst_ring_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*} west middle 16
  {clk_core rst_core_n}                                                          west end 8
  {scan_en test_mode scan_in* scan_out*}                                         south end 10
}
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_size_along 0.26
set pin_depth 1.0
set pin_end_offset 10.0                ;# from the core's corner to the first pin of a group at an end

# POWER GRID
# TopMetal1 straps are the block's supply pins. At about 40 mW the static drop stays under 1% of the
# 3% allowed, and the straps leave room for the chip's vias from TopMetal2.
set rail_width 0.44
set strap_layer TopMetal1
set strap_width 3.2
set strap_pitch 76.8
set strap_offset 19.2
# A 20 um pitch puts straps of both nets over the VDD! and VDDARRAY! halves of every macro.
set macro_strap_layer Metal5
set macro_strap_width 2.0
set macro_strap_pitch 20.0
set macro_strap_offset 8.0
set macro_grid_halo 1.0

# SCAN
set scan_chain_count 8
set scan_chain_clocks {
  clk_core {0 1 2 3 4 5}
  clk_link {6}
  clk_ring {7}
}
set scan_flops {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set scan_data_pin SCD
set scan_enable_pin SCE
set scan_output_pin Q

# First stages of synchronizers: a flop whose data comes straight from a flop of another clock,
# from a tie cell, or whose name matches one of these.
set synchronizer_first_stage {*_sync.first_stage* *_sync/first_stage*}

# SPARES
# Groups of spare cells let a later fix be made in metal and vias alone. Each group holds flops of the
# scan master that most design flops use, the gates below, and a tie of each value for their inputs.
set spare_prefix spare_
set spare_reach 150.0                 ;# um, most from a group centre to any standard cell centre
set spare_share 0.02                  ;# of the design's cells, ties left out, shared out by where they lie
set spare_flops 2
set spare_cells {
  nand2 sg13g2_nand2_1
  nor2 sg13g2_nor2_1
  and2 sg13g2_and2_1
  or2 sg13g2_or2_1
  xor2 sg13g2_xor2_1
  mux2 sg13g2_mux2_1
  a21oi sg13g2_a21oi_1
  o21ai sg13g2_o21ai_1
  inv_0 sg13g2_inv_2
  inv_1 sg13g2_inv_2
  buf sg13g2_buf_4
  diode sg13g2_antennanp
}
set spare_ties {tiehi {sg13g2_tiehi L_HI high} tielo {sg13g2_tielo L_LO low}}
set spare_high_pins {B B1}            ;# inputs on the high tie; all others on the low one
set spare_rows 2                      ;# rows of a group, stacked
# Release 1.2 used both spare clk_ring flops of release 1.1. The ring unit takes two groups, and clk_link two
# as well, so that each small clock keeps at least four spare flops.
set spare_clock_groups {clk_ring 2 clk_link 2}   ;# clocks that take more than one group, with their counts

# GLOBAL PLACEMENT
# The cells fill about 0.60 of the free area, so the density leaves them evenly spread.
set place_density 0.62
set place_padding 1                   ;# sites each side of a cell
set place_timing_driven 1
set channel_max_density 55            ;# percent, over channels N, S and L during global placement
set capture_region_masters {}         ;# macros whose read data registers stay beside their pin edge in global placement
set capture_region_depth 15.0         ;# um, depth of that strip beyond the pin edge keep-out

# DETAILED PLACEMENT
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}
set slew_margin 10
set cap_margin 10

# TIMING REPORT
set report_path_count 5
set wns_limit {clk_core -0.36 clk_link 0.0 clk_ring 0.0}

# LEVEL
# A derivative level's own values follow the block's.
if {[info exists ::env(PNR_LEVEL)] && $::env(PNR_LEVEL) ne ""} {
  source $::env(PNR_LEVEL)/settings.tcl
}
