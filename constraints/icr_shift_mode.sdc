# CLOCKS
# Scan shift runs every clock at 25 MHz from its own pin.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_link -period 40.0 [get_ports clk_link]
create_clock -name clk_ring -period 40.0 [get_ports clk_ring]

set_clock_uncertainty -setup 1.2 [get_clocks {clk_core clk_link clk_ring}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk_core clk_link clk_ring}]

# TEST CONTROLS
# Every flop loads its scan input while shifting, and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Each reset pin reaches its flops around the synchronizer in test.
set_case_analysis 1 [get_ports test_mode]

# RESETS
# The tester holds every reset released while it shifts, or the chains would clear.
set_case_analysis 1 [get_ports {rst_core_n rst_link_n rst_ring_n}]

source [file join [file dirname [info script]] icr_common.sdc]
