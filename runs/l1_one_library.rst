L1: both levels in one chip library
===================================

Run L1 puts the views that ship for release 1.2 of ``icr`` and for ``icr_d3`` into one library. It merges the two GDS
files, compares every structure that both name, and reads both LEF abstracts, both slow Liberty views and both
hand-off netlists in one OpenROAD session (``make library``, commit c46e64f). The inputs were the hand-off folders of
a clean ``make signoff`` build of commit ae2dc10, ``build/eco/frame_status/handoff`` (the ECO's views, which ship for
release 1.2) and ``build/icr_d3/handoff``.

Cause
-----

The first comparison, on the derivative's GDS as that build wrote it, found 25 structures of one name that differ:

::

  RM_IHPSG13_1P_BITKIT_CELL_SUB different: placements; flat geometry equal
  RM_IHPSG13_1P_COLCTRL2 different: placements; flat geometry equal
  RM_IHPSG13_1P_COLUMN_64 different: child RM_IHPSG13_1P_BITKIT_16x2_SRAM; flat geometry equal
  FAIL gds_shared: 287 names in both, 262 equal, 25 different, 0 listed; 59 only in icr, 63 only in icr_d3
  icr_d3: 289 of 350 structures drawn as in its own GDS
  FAIL gds_library: library.gds has 376 structures and top cells VIA_M1_GatPoly_db_0x0283451d VIA_M2_M1_db_0x02838424
    VIA_M2_M1_db_0x0283bea5 VIA_M3_M2_db_0x0283beaf VIA_M3_M2_db_0x0400d91e VIA_M4_M3_db_0x0283a69e icr icr_d3;
    0 of icr drawn otherwise, 61 of icr_d3 drawn otherwise

The comparison ran the same script on a folder that held this GDS beside the derivative's current abstract, timing
view and netlist. All 25 are sub-cells of the single-port bank macros, named ``RM_IHPSG13_1P_`` and then
BITKIT_16x2_EDGE_LR, BITKIT_16x2_POWER_ramblk, BITKIT_16x2_SRAM, BITKIT_CELL, BITKIT_CELL_2x1, BITKIT_CELL_SUB,
BITKIT_EDGE_LR, BLDRV, COLCTRL2, COLDEC2, COLDRV13_FILL4, COLDRV13_FILL4C2, COLUMN_64, CTRL, DEC00 to DEC04,
DEC_LE_l0wire, DLY_MUX, ROWDEC0, ROWDEC6, ROWREG0 and ROWREG6. They come from the kit. Its GDS files of the 256x64 and
the 256x48 macro share 77 sub-cell names. In 25 of them the 256x64 places vias named ``M2_M1_CDNS_*`` and
``viagen12_CDNS_*``, and the 256x48 places the same vias named ``VIA_M2_M1_db_*``, or the structure holds such a
sub-cell. Each pair draws the same when flattened, but a library holds one structure a name. In the merged library
61 structures of ``icr_d3`` (the 25 and every structure above them, up to its top) took the block's hierarchy, and six via
structures of the derivative were left unplaced as extra top cells. The two-port FIFO macro, the memories' library
cells, the standard cells and the routing vias were equal in both files.

Fix
---

The derivative's GDS merge names its own structures. ``levels/icr_d3/level.mk`` names the 256x48 macro in
``GDS_OWN_MACROS``, and every structure that is used below it and by no other macro takes the suffix ``_icr_d3``
(``GDS_OWN_SUFFIX``). The macro keeps the kit's name, which the abstract, the netlist and sign-off's black boxes use.
The rule needs nothing from the block's build. It renames 16 structures that were equal too, so the library holds
two copies of those.

::

  GDS 101 structures used only below RM_IHPSG13_1P_256x48_c2_bm_bist take the suffix _icr_d3

With the suffix taken off again, all 350 structures of the renamed GDS equal those of the GDS before the change, so the change is a
renaming alone. The block sets neither variable. Its GDS and the ECO's were written again with the changed merge
script and differ from the released files only in the dates that the GDS writer stamps at each write. The digest
below is the SHA-256 of the file with those dates set to zero, computed as ``make library`` computes it for its
inputs.

+----------------------------------+------------------+------------------+------------------+------------------+
| file                             | SHA-256 before   | SHA-256 after    | digest before    | digest after     |
+==================================+==================+==================+==================+==================+
| ``build/pnr/final.gds`` (base)   | 00fb0a8b08690cd7 | 8f608f8fde2faef5 | 9c99cf3ab601b7e3 | 9c99cf3ab601b7e3 |
+----------------------------------+------------------+------------------+------------------+------------------+
| ``build/eco/frame_status/``      | 2280092ba62aece9 | 4f18af32265e962b | fb20a3d3235f6d3f | fb20a3d3235f6d3f |
| ``final.gds`` (release 1.2)      |                  |                  |                  |                  |
+----------------------------------+------------------+------------------+------------------+------------------+
| ``build/icr_d3/pnr/final.gds``   | 82c0bb06bec843da | 0df055124a4dc5f6 | 87e815b1a8730bf8 | 1bac2ecc15c079ac |
+----------------------------------+------------------+------------------+------------------+------------------+

``make LEVEL=icr_d3 route handoff`` ran the GDS merge and the hand-off views again, and no layout stage. The read back
passed its 66 checks. On the renamed GDS, sign-off's DRC and LVS checks of ``signoff/icr_d3.toml`` passed:

::

  PASS  drc          3 of 3 items passed, 994 s
        note: black boxes, not checked inside: RM_IHPSG13_1P_256x48_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
  PASS  lvs          11 of 11 items passed, 226 s

The two checks ran one after the other, each with ``--only`` and four jobs. The DRC items were 0 database shapes
missing from the GDS, 0 cells differing from the database and 0 markers from 862 rules of the kit's deck. LVS found 0
macros differing from their own GDS files, 0 opens, 0 shorts and 0 port faults, and compared 109,339 instances,
40,468 nets and 192 ports of ``icr_d3``.

Result
------

::

  PASS gds_shared: 246 names in both, 246 equal, 0 different, 0 listed; 100 only in icr, 104 only in icr_d3
    icr: 346 of 346 structures drawn as in its own GDS
    icr_d3: 350 of 350 structures drawn as in its own GDS
  PASS gds_library: library.gds has 450 structures and top cells icr icr_d3; 0 of icr drawn otherwise, 0 of icr_d3 drawn otherwise
  PASS views_session: 6 LEF libraries, 6 Liberty libraries and 2 netlists read in one session
  PASS views_names: 0 names in more than one library of their kind (LEF masters, Liberty libraries and cells, netlist modules)
  PASS views_tops: one of each wanted, both linked side by side: icr 1 LEF master, 1 Liberty cell, 1 module,
    50409 instances linked; icr_d3 1 LEF master, 1 Liberty cell, 1 module, 39882 instances linked
  PASS library: icr and icr_d3 share one library

Shared structure names by kind, before and after the fix (``build/library/groups.txt``):

+-----------------------------------------+-----------------+-----------------+-------------------+
| kind                                    | shared, before  | shared, after   | only icr / icr_d3 |
|                                         | (equal, diff.)  | (equal, diff.)  | after             |
+=========================================+=================+=================+===================+
| standard cells                          | 59 (59, 0)      | 59 (59, 0)      | 2 / 0             |
+-----------------------------------------+-----------------+-----------------+-------------------+
| single-port SRAM structures             | 38 (13, 25)     | 0               | 43 / 44           |
+-----------------------------------------+-----------------+-----------------+-------------------+
| two-port SRAM structures                | 49 (49, 0)      | 49 (49, 0)      | 0 / 0             |
+-----------------------------------------+-----------------+-----------------+-------------------+
| SRAM library cells (``RSC_IHPSG13_*``)  | 37 (37, 0)      | 35 (35, 0)      | 2 / 4             |
+-----------------------------------------+-----------------+-----------------+-------------------+
| SRAM vias and markers (``*_CDNS_*``,    | 86 (86, 0)      | 85 (85, 0)      | 51 / 54           |
| ``VIA_*_db_*``, ``lvsres_db_*``)        |                 |                 |                   |
+-----------------------------------------+-----------------+-----------------+-------------------+
| routing vias (``VIA_*``)                | 18 (18, 0)      | 18 (18, 0)      | 1 / 1             |
+-----------------------------------------+-----------------+-----------------+-------------------+
| top cells                               | 0               | 0               | 1 / 1             |
+-----------------------------------------+-----------------+-----------------+-------------------+
| all                                     | 287 (262, 25)   | 246 (246, 0)    | 100 / 104         |
+-----------------------------------------+-----------------+-----------------+-------------------+

No structure is listed. The renamed ones are the 101 below the 256x48 macro, 41 of which had shared a name with a
structure of the block (the 25 that differed, 13 more single-port sub-cells, ``RSC_IHPSG13_DFPQD_MSAFFX2N``,
``RSC_IHPSG13_DFPQD_MSAFFX2N_half`` and ``lvsres_db_0x0283151a``).

The session linked a probe module with one instance of each top, read from both netlists, into one design of 90,291
instances. The only warning was the link's note that hierarchical linking is new, which the run expects.

Bad inputs
----------

``make library-bad`` runs the check without the derivative's views, and then on a derivative whose GDS has a 0.1 um
square added on Metal1 to ``RM_IHPSG13_2P_BITKIT_CELL``, whose slow Liberty view takes the library and cell names of
the block's, and whose session prints one more line. The check refused both runs:

::

  FAIL inputs: 4 missing, first build/library/bad/none/icr_d3.gds
  RM_IHPSG13_2P_BITKIT_CELL different: layer 8/0; flat layers 8/0 differ
  RM_IHPSG13_2P_256x32_c2_bm_bist different: child RM_IHPSG13_2P_MATRIX_64x64; flat layers 8/0 differ
  FAIL gds_shared: 246 names in both, 241 equal, 5 different, 0 listed; 100 only in icr, 104 only in icr_d3
  FAIL gds_library: library.gds has 450 structures and top cells icr icr_d3; 0 of icr drawn otherwise, 6 of icr_d3 drawn otherwise
  [WARNING STA-1140] build/library/bad/icr_d3/icr_d3_slow_1p08V_125C.lib line 2, library icr_slow_1p08V_125C already exists.
  unparsed: LINKED every instance
  clash liberty_library icr_slow_1p08V_125C in icr_slow_1p08V_125C icr_slow_1p08V_125C
  clash liberty_cell icr in icr_slow_1p08V_125C icr_slow_1p08V_125C
  FAIL views_session: 6 LEF libraries, 6 Liberty libraries and 2 netlists read in one session, 2 lines unexpected, ...
  FAIL views_names: 2 names in more than one library of their kind (LEF masters, Liberty libraries and cells, netlist modules)
  FAIL views_tops: ... icr 1 LEF master, 2 Liberty cell, 1 module, 50409 instances linked; icr_d3 1 LEF master,
    0 Liberty cell, 1 module, 39882 instances linked
  the library run rejects the bad inputs

Not checked
-----------

- GDS properties, text sizes and fonts, and structures of the kit that neither top places were not compared.
- Only the slow Liberty views were read. SPEF and SDC files were not read, because they define no cell.
- The merged library keeps the first structure of a name, as a library does that takes one structure a name. How
  another tool resolves two structures of one name was not tried.
- Within each level, the merge already reads one structure of a name from both memory macros, the two-port one
  last. We compared the 37 and 36 structures that the 256x64 and 256x48 files share with the two-port file, in the same
  way but outside the make target, and all were equal. ``make library`` does not repeat that.
- The hand-off folder of the ECO was not rebuilt. Its GDS is the copy of the ECO's GDS from before the change, with
  the same digest as the one written again.
- Only the DRC and LVS checks of the derivative's sign-off ran on the renamed GDS. The rest of its sign-off reads no
  GDS. The block's sign-off was not run again, because its GDS did not change.
