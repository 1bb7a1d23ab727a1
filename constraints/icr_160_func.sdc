# CLOCKS
# clk_core at 160 MHz, with a setup uncertainty of 3% of its period
set core_period 6.25
set core_setup_uncertainty 0.1875

source [file join [file dirname [info script]] icr_func_mode.sdc]

# BANK READ
# A bank read reaches the macro at edge C and the capture registers take its data at C + 2. The bank's gate holds
# back C + 1, so no access comes between, and the capture registers load at no other edge. The macros' read data pins
# drive only those registers, so naming them gives exactly that path two cycles for setup, with hold left at the
# launching edge. Functional mode only, where scan_en is held low. The level's power rules assert this schedule in
# every bench run, and it is proved by k-induction on the sequencer with one bank. The block's Liberty view holds no
# macro, so a chip that times the block through that view finds no pin here, and the exception is left out there.
set bank_macros [get_cells -quiet -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
set bank_read_data [get_pins -quiet -of_objects $bank_macros -filter "direction == output"]
if {$bank_read_data ne ""} {
  # Read data captured at the second edge after the read
  set_multicycle_path 2 -setup -through $bank_read_data
  # Hold against the launching edge
  set_multicycle_path 1 -hold -through $bank_read_data
}
