# DESIGN
set design_top icr_d3
