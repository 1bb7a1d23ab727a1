# CLOCKS
# clk_core at 140 MHz, with a setup uncertainty of 3% of its period
set core_period 7.1428
set core_setup_uncertainty 0.2143

source [file join [file dirname [info script]] icr_func_mode.sdc]
