# DESIGN
set design_top icr_d3

# FLOORPLAN
# The first synthesis at depth 3 gave 423,176 um2 of cells and 759,332 um2 of macros (run S4). At 54%
# that needs 2,189,830 um2 of core, so 277 rows (1047.06 um) and 4,363 sites (2094.24 um) at 2:1. The
# die keeps the block's margins.
set core_size {2094.24 1047.06}
set core_margin {22.68 11.34}

# SPARES
# Release 1.2 used both spare clk_ring flops of the block, so the ring unit gets two groups here, and clk_link
# two as well, so that each small clock keeps at least four spare flops.
set spare_clock_groups {clk_ring 2 clk_link 2}

# FLOORPLAN CHECK
# Die and core boxes in um; the rows start on the 0.48 um site grid, 0.36 um inside the margin.
set level_floorplan_targets {
  target_die {0 0 2139.60 1069.74}
  target_core {23.04 11.34 2116.80 1058.40}
  target_die_area 2310000
}
