# TEST CONTROLS
# Placement, clock tree and repair see scan_en and test_mode free, so that shift paths and the reset bypass get
# buffered and repaired for hold too. Both change only between shift and capture, and get half a shift period
# (20 ns) to settle. Their input delay only marks them as timed for the flow's own checks.
unset_case_analysis [get_ports {scan_en test_mode}]
set_input_delay 0.0 -clock clk_core [get_ports {scan_en test_mode}]
set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
