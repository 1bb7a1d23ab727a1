# CLOCKS
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_link -period 10.0 [get_ports clk_link]
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

set_clock_uncertainty -setup $core_setup_uncertainty [get_clocks clk_core]
set_clock_uncertainty -setup 0.30 [get_clocks clk_link]
set_clock_uncertainty -setup 1.5 [get_clocks clk_ring]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_link clk_ring}]

# TEST CONTROLS
# Scan shifting is off in functional mode, so every clock gate follows its enable.
set_case_analysis 0 [get_ports scan_en]
# The resets pass their synchronizers in functional mode.
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] icr_common.sdc]

# RESETS
# Each raw reset reaches only the clear pins of its own synchronizer, which takes the release again on its clock.
# We bound the pin by one period of that clock to keep the net short, and leave hold to the synchronizer.

# Core reset, one clk_core period
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]
set_false_path -hold -from [get_ports rst_core_n]

# Link reset, one clk_link period
set_max_delay 10.0 -ignore_clock_latency -from [get_ports rst_link_n]
set_false_path -hold -from [get_ports rst_link_n]

# Ring reset, one clk_ring period
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_ring_n]
set_false_path -hold -from [get_ports rst_ring_n]
