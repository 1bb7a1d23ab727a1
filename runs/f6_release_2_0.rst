F6: release 2.0 from a clean checkout
=====================================

Run F6 is ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 5fa87f3, the release 2.0 commit,
with an empty build folder, beside the locked limits. It built and signed off the block's base, checked its digest,
made the ECO ``eco/frame_status`` with its sign-off and own checks, built the derivative ``icr_d3`` from its patched
sources to GDS and hand-off views with its sign-off and own checks, and ended with the one-library run of the shipped
views of both levels. It took 126 minutes at eight threads, against F5's 97, because the second clone of the release bars was built beside
it for its first 12 minutes and CI ran beside it twice (``v2_0_release.rst``).

::

  SIGN-OFF icr: SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  BASE DIGEST: eb4fd77168e8e672d86ac4aba0a73bb865b46873db9d465ece9e935faed5d94f built,
               eb4fd77168e8e672d86ac4aba0a73bb865b46873db9d465ece9e935faed5d94f in tools/base_record.txt: equal
  ECO frame_status: SIGNOFF PASS icr: 31 passed; not applicable: rebuilt, levels, faults, exit 0
  HAND-OFF icr_d3 read back: 66 checks passed
  SIGN-OFF icr_d3: SIGNOFF PASS icr_d3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr_d3: exit 0
  LIBRARY: PASS library: icr and icr_d3 share one library, exit 0

The block
---------

The base's sign-off figures equal those of F3, F4 and F5 (setup +0.179 ns, hold +0.100 ns, 30,179 cells, 21.67 mW),
and the --record left its rows of ``runs/signoff.csv`` unchanged. Its testbench is release 2.0's, with the two cases
moved from the derivative's patch, the frame-end reset sweep and the DISCARDS case (run T3). It passed on the RTL and,
in the gate-level check, on the synthesized and routed netlists (24 items), and mutants and coverage passed. The ECO
stage found the rebuilt base equal to the record and rerouted 26 nets with no cell added, removed, moved or resized.
The ECO's sign-off passed with its frozen base layers (6 items) and its record (21 items), so the layout of release 1.2
is as released.

+-------------------------------+--------------------------------------+--------------------------------------+
| own check                     | base                                 | ECO (release 1.2)                    |
+===============================+======================================+======================================+
| floorplan on the layout       | 8 of 8                               | 8 of 8                               |
+-------------------------------+--------------------------------------+--------------------------------------+
| gated share                   | 98.0% of 5,775                       | 98.0% of 5,775                       |
+-------------------------------+--------------------------------------+--------------------------------------+
| reset simulation              | pass, FRAME known                    | pass, FRAME known                    |
+-------------------------------+--------------------------------------+--------------------------------------+
| scan shift                    | 8 chains, 6,203 flops                | 8 chains, 6,203 flops                |
+-------------------------------+--------------------------------------+--------------------------------------+
| clock report, slow            | clk_core 2.948 / 0.284 ns, clk_link  | clk_core 2.948 / 0.284 ns, clk_link  |
|                               | 0.848 / 0.129 ns                     | 0.848 / 0.129 ns                     |
+-------------------------------+--------------------------------------+--------------------------------------+
| idle power, typical           | 12.8%, 4.128 of 32.343 mW            | 12.8%, 4.128 of 32.265 mW            |
+-------------------------------+--------------------------------------+--------------------------------------+
| idle breakdown, slow share    | 12.7%                                | 12.7%                                |
+-------------------------------+--------------------------------------+--------------------------------------+
| power rules with the slot     | 12 of 12 runs                        | 12 of 12 runs                        |
| order assertion               |                                      |                                      |
+-------------------------------+--------------------------------------+--------------------------------------+
| spares                        | reach 145.1 um, 0 in use             | reach 145.1 um, 13 in use            |
+-------------------------------+--------------------------------------+--------------------------------------+
| hand-off views against the    |                                      | outline, pins, obstructions, Liberty |
| base                          |                                      | pins and 50,409 cells equal          |
+-------------------------------+--------------------------------------+--------------------------------------+

The derivative
--------------

The derivative's routed DEF is byte for byte that of F5, so its layout and the picture of R5 stand, and its sign-off
figures equal F5's: setup +0.334 ns, hold +0.089 ns, 24,488 cells, die 2,288,816 um2, 18.85 mW, 22,268 timed
endpoints. The --record left its rows of ``runs/signoff.csv`` unchanged. Its GDS is the one with the structures below
the 256x48 macros renamed (run L1), and DRC and LVS passed on it in the whole sign-off. The hand-off views read back
with all 66 checks passing.

+-------------------------------+------------------------------------------------------------------------+
| own check                     | icr_d3                                                                 |
+===============================+========================================================================+
| floorplan on the layout       | 8 of 8, die 2139.60 x 1069.74 um, starting utilization 0.5395          |
+-------------------------------+------------------------------------------------------------------------+
| gated share                   | 97.6%, 4,540 of 4,654                                                  |
+-------------------------------+------------------------------------------------------------------------+
| reset simulation              | pass, FRAME known                                                      |
+-------------------------------+------------------------------------------------------------------------+
| scan shift                    | 8 chains, 5,074 flops of which 90 spares                               |
+-------------------------------+------------------------------------------------------------------------+
| clock report, slow            | clk_core 2.676 / 0.301 ns, clk_link 1.105 / 0.174 ns                   |
+-------------------------------+------------------------------------------------------------------------+
| idle power and breakdown      | 14.1% typical (3.915 of 27.792 mW), 13.9% slow                         |
+-------------------------------+------------------------------------------------------------------------+
| power rules with the slot     | 12 of 12 runs                                                          |
| order assertion               |                                                                        |
+-------------------------------+------------------------------------------------------------------------+
| spares                        | 45 groups, reach 139.3 um, spare flops 78, 6 and 6                     |
+-------------------------------+------------------------------------------------------------------------+

The ECO's layout picture of F6 is byte for byte that of F4 (``f4_spares.png``), and the derivative's routed layout is
that of R5 (``r5_d3_routed.png``).

One library
-----------

The last step merged the GDS of the ECO (release 1.2) and of ``icr_d3`` into one library and read both levels' views in
one session, as in run L1::

  PASS gds_shared: 246 names in both, 246 equal, 0 different, 0 listed; 100 only in icr, 104 only in icr_d3
  PASS gds_library: library.gds has 450 structures and top cells icr icr_d3; 0 of icr drawn otherwise, 0 of icr_d3 drawn otherwise
  PASS views_names: 0 names in more than one library of their kind (LEF masters, Liberty libraries and cells, netlist modules)

Not run in F6: the release bars (``--release``), which ran in a fresh clone (``v2_0_release.rst``), and the bad cases
of the own checks, which run K1 ran on the derivative's layout of F5. The testbench cases added after the release
commit (the staged CEILING writes, the reset release check and the bank and link gate rules, run T3) are not in F6.
