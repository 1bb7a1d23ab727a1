# DESIGN
# The block's outline, pins, macro places, trunk plan and spare groups, under the level's own top
set design_top icr_160
