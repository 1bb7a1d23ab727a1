# CROSSINGS
# Shift keeps the functional bound on crossings, one clk_core period at 160 MHz.
set core_period 6.25

source [file join [file dirname [info script]] icr_shift_mode.sdc]
