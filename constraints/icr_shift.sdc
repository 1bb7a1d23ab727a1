# CROSSINGS
# Shift keeps the functional bound on crossings, one clk_core period at 140 MHz.
set core_period 7.1428

source [file join [file dirname [info script]] icr_shift_mode.sdc]
