# CLOCKS
# clk_core at 160 MHz, with a setup uncertainty of 3% of its period
set core_period 6.25
set core_setup_uncertainty 0.1875

source [file join [file dirname [info script]] icr_func_mode.sdc]
