# BANK READ (clk_core)
# A bank read reaches the macro at edge C and the capture registers take its data at C + 2. The bank's gate holds
# back C + 1, so no access comes between, and the capture registers load at no other edge, which the testbench's bank
# read check holds the design to with scan_en low. The macros' read data pins drive only those registers, so naming
# them gives exactly that path two cycles for setup, with hold left at the launching edge. Functional mode only,
# where scan_en is held low.
set bank_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_256x64_c2_bm_bist" *]
set bank_read_data [get_pins -of_objects $bank_macros -filter "direction == output"]
set_multicycle_path 2 -setup -through $bank_read_data
set_multicycle_path 1 -hold -through $bank_read_data
