# ENVIRONMENT
# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_link clk_ring}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Design rules
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl

# EVENT INPUT (clk_core)
set core_outside [at_mean_arrival clk_core]
set_input_delay {*}$core_outside -max 3.2 [get_ports {evt_in_valid evt_in_data[*]}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {evt_in_valid evt_in_data[*]}]
set_output_delay {*}$core_outside -max 3.2 [get_ports evt_in_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports evt_in_ready]

# OUTPUT LINK (clk_link)
set link_outside [at_mean_arrival clk_link]
set_output_delay {*}$link_outside -max 4.0 [get_ports {link_out_valid link_out_data[*]}]
set_output_delay {*}$link_outside -min 0.0 [get_ports {link_out_valid link_out_data[*]}]
set_input_delay {*}$link_outside -max 4.0 [get_ports link_out_ready]
set_input_delay {*}$link_outside -min 0.0 [get_ports link_out_ready]

# REGISTER RING (clk_ring)
set ring_outside [at_mean_arrival clk_ring]
set_input_delay {*}$ring_outside -max 25.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data[*]}]
set_output_delay {*}$ring_outside -max 25.0 [get_ports {ring_out_valid ring_out_data[*]}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data[*]}]

# SCAN PORTS
# Chains 0 to 5 shift on clk_core, chain 6 on clk_link and chain 7 on clk_ring. A quarter of the chain clock's
# period lies outside the block in every mode.
foreach {bits clock} {{0 1 2 3 4 5} clk_core {6} clk_link {7} clk_ring} {
    set outside [at_mean_arrival $clock]
    set budget [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set inputs [get_ports [lmap bit $bits { format {scan_in[%d]} $bit }]]
    set outputs [get_ports [lmap bit $bits { format {scan_out[%d]} $bit }]]
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0.0 $inputs
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0.0 $outputs
}

# CROSSINGS
# The three clocks are asynchronous. Every crossing enters a two-flop synchronizer (Gray pointers, request and
# acknowledge levels), or is data held still while its synchronized request is up. Each path is bounded by the
# faster period of its two clocks, so that a Gray pointer never shows two steps at once and held data settles
# before its request is seen. Hold across is left to the synchronizers. The link and the ring never meet.

# FIFO write pointer and flush request, into the link side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_link]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_link]

# FIFO read pointer, flush acknowledge and link request, into the core side
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_link] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_link] -to [get_clocks clk_core]

# Counter snapshots and their request, into the ring
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# Configuration values and their request, into the core
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
