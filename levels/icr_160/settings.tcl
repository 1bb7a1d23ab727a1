# DESIGN
# The block's outline, pins, macro places, trunk plan and spare groups, under the level's own top
set design_top icr_160

# GLOBAL PLACEMENT
# The bank read has two cycles here, so timing no longer holds a bank's 64 capture registers at the macro, and
# placement spread them over up to 2.6 mm towards the window, which left their gates' trees 0.8 ns of skew at slow.
set capture_region_masters {RM_IHPSG13_1P_256x64_c2_bm_bist}

# CLOCK TREE
# Banks 2 and 3 placed their phase gates 430 and 480 um from their four flops.
set fine_gate_reach 100.0
