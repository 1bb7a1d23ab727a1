F5: the block, its ECO and icr_d3 from a clean checkout
=======================================================

Run F5 is ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 7ed90ac with an empty build
folder, beside the locked limits. It built the block's base, its hand-off views, its whole sign-off and own checks,
the digest of the base, the ECO ``eco/frame_status`` with its own sign-off and own checks, and then the derivative
``icr_d3`` from its patched sources to GDS and hand-off views, with its whole sign-off in both modes and its own
checks. It took 97 minutes at eight threads.

::

  SIGN-OFF icr: SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  BASE DIGEST: eb4fd77168e8e672d86ac4aba0a73bb865b46873db9d465ece9e935faed5d94f built,
               eb4fd77168e8e672d86ac4aba0a73bb865b46873db9d465ece9e935faed5d94f in tools/base_record.txt: equal
  ECO frame_status: SIGNOFF PASS icr: 31 passed; not applicable: rebuilt, levels, faults, exit 0
  HAND-OFF icr_d3 read back: 66 checks passed
  SIGN-OFF icr_d3: SIGNOFF PASS icr_d3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr_d3: exit 0

The block
---------

The base's figures equal those of F3 and F4, and the --record left its rows of ``runs/signoff.csv`` unchanged. Its own
checks all passed, now with the floorplan check on the routed layout too (8 of 8, chains traced through the hold
repair's delay cells). The ECO stage found the rebuilt base equal to the record, rerouted 26 nets and added, removed,
moved and resized no cell, and the ECO's whole sign-off passed with its frozen base layers. The shared scripts that the
derivative changed therefore leave release 1.2 as released.

The derivative
--------------

The derivative's layout is that of R5, built here at the flow's default thread counts, with the same figures. Its
sign-off ran the testbench with its depth-3 cases (run T2) on the RTL and, in the gate-level check, on the
synthesized and the routed netlists from three random starts and from all ones (24 items, all passed). The record
check had no row to compare with, so this run wrote the derivative's 19 figures into ``runs/signoff.csv``.

+------------------------------+--------------------------------------------------------------+
| figure                       | F5, sign-off of icr_d3                                       |
+==============================+==============================================================+
| setup, slow, func            | +0.334 ns, bank 3 read data into its capture flop            |
+------------------------------+--------------------------------------------------------------+
| hold, fast                   | +0.089 ns                                                    |
+------------------------------+--------------------------------------------------------------+
| die, utilization             | 2,288,816 um2 (goal at most 2,310,000), 64.4%                |
+------------------------------+--------------------------------------------------------------+
| power over the workload      | 18.85 mW (typical), clock 6.32 mW, SRAMs 3.01 mW             |
+------------------------------+--------------------------------------------------------------+
| static IR drop               | 0.047% (0.56 mV)                                             |
+------------------------------+--------------------------------------------------------------+
| mutants, coverage            | 28 of 30 drawn, 17 of 20 control; 99.01% lines, 98.08%       |
|                              | branches                                                     |
+------------------------------+--------------------------------------------------------------+
| DRC, LVS, antennas, routing  | pass, 0 markers                                              |
+------------------------------+--------------------------------------------------------------+

Every own check passed on the routed netlist: the floorplan check with the derivative's die box, gated share 97.6%,
the reset simulation with FRAME read back known, the scan shift through all eight chains (5,074 flops, 90 of them
spares), the clock report (clk_core 2.676 / 0.301 ns and clk_link 1.105 / 0.174 ns at slow, with latency per region as
in R5), idle power 14.1% of full load (typical-corner estimate), the power rules and the spare check (farthest cell
139.3 um, spare flops 78 on clk_core, 6 on clk_link, 6 on clk_ring).

Not run in F5: the release bars of either level (``--release``), ``make handoff-bad`` and the bad cases of the own
checks. CI runs those of the floorplan, spare and power-rule checks on the block, and the new bad case of the
floorplan check on a routed layout (``make LEVEL=icr_d3 floorplan-layout-bad``) was run on R5's layout, where it found
all five planted faults. The release run of ``icr_d3`` is the next job.
