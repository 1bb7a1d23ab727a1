# The derivative at ring depth 3
RING_DEPTH := 3

# Release 5.0's layers of the derivative (revision 3)
LEVEL_BASE_RECORD := tools/base_record_icr_d3.txt

# Release 2.0's outline, pins, obstructions and macro places, which later revisions keep
LEVEL_ABSTRACT_RECORD := records/abstract_icr_d3_release_2_0.txt
LEVEL_ABSTRACT_LABEL := the hand-off LEF and routed DEF of icr_d3's release 2.0 layers (build/icr_d3/handoff/icr_d3.lef and build/icr_d3/pnr/final.def of a build of release 3.0, commit 8bc679f, which keeps them)

# The 256x48 bank macro shares the names of most of its sub-cells with the block's 256x64 but draws them with
# another hierarchy. The structures used only below it take the level's name in the GDS, so that a chip
# library can hold the GDS of both levels.
GDS_OWN_MACROS := RM_IHPSG13_1P_256x48_c2_bm_bist
GDS_OWN_SUFFIX := _icr_d3
