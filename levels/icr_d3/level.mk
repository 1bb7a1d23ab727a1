# The derivative at ring depth 3
RING_DEPTH := 3

# Release 2.0's layers, which the derivative keeps while the block changes
LEVEL_BASE_RECORD := tools/base_record_icr_d3.txt

# The 256x48 bank macro shares the names of most of its sub-cells with the block's 256x64 but draws them with
# another hierarchy. The structures used only below it take the level's name in the GDS, so that a chip
# library can hold the GDS of both levels.
GDS_OWN_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist
GDS_OWN_SUFFIX := _icr_d3
