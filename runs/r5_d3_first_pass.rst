R5: first routed pass of icr_d3
===============================

Run R5 takes P2 through the block's clock tree, routing, timing ECO and finish stages on the derivative's settings
(``make LEVEL=icr_d3 final gds``, eight threads, one minute), then the hand-off views, the whole sign-off of
``signoff/icr_d3.toml`` in both modes and every own check, all on the main build of commits 78a6491 and 3498796.

Clock tree and routing
----------------------

The trunk stage planned the clk_core trunk from the derivative's own floorplan: main from the southwest pin north to
the height of channel S and east to the strip's edge, with branches into channels N, S and L. The window's gate sits
at main_1 and the row buffer's at main_2, as in the block, but the trunk turns east 57 um nearer the pin and the strip
is 63 um narrower, so their gated branches are shorter.

::

  BALANCE round 5: targets clk_core 2.400, clk_link 1.053 ns, 0 delay cells       (tree, placement estimate)
  BALANCE round 2: targets clk_core 2.504, clk_link 1.046 ns, 0 delay cells       (global route)
  ROUTE overflow on 0 gcell edges, 240 over the adjusted capacity with free tracks
  ECO before: setup 0.378 ns, hold 0.051 ns, 2 pins over a limit (margins 0.22 and 0.03 ns)
  ECO after: setup 0.378 ns, hold 0.109 ns, 0 pins over a limit
  ANTENNA nets with violations: 0
  DRC router markers: 0

The block's balance target at global route was 2.802 ns in F3, against 2.504 ns here.

Sign-off
--------

::

  PASS  equiv        6 of 6 items passed, 115 s
  PASS  routing      6 of 6 items passed, 432 s
  PASS  slack        36 of 36 items passed, 473 s
  PASS  lvs          11 of 11 items passed, 547 s
  PASS  gatesim      24 of 24 items passed, 967 s
  PASS  ir           2 of 2 items passed, 1019 s
  PASS  mutants      2 of 2 items passed, 1136 s
  PASS  drc          3 of 3 items passed, 1414 s
  PASS  goals        2 of 2 items passed, 0 s
  ERROR record       0 of 1 items passed, 0 s
        error run: runs/signoff.csv has no row for icr_d3: run once with --record, and commit it
  SIGNOFF FAIL icr_d3 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Every check but the record passed. The record needs a run with --record, which the release run of the derivative
gives. The main figures:

+------------------------------+--------------------------------------------------------------+
| figure                       | R5, sign-off                                                 |
+==============================+==============================================================+
| setup, slow, func            | +0.334 ns, bank 3 read data into its capture flop            |
+------------------------------+--------------------------------------------------------------+
| hold, fast                   | +0.089 ns (shift), +0.089 ns (func)                          |
+------------------------------+--------------------------------------------------------------+
| die, utilization             | 2,288,816 um2, 64.4%                                         |
+------------------------------+--------------------------------------------------------------+
| power over the workload      | 18.85 mW (typical), clock 6.32 mW                            |
+------------------------------+--------------------------------------------------------------+
| static IR drop               | 0.047% (0.56 mV)                                             |
+------------------------------+--------------------------------------------------------------+
| mutants, coverage            | 28 of 30 drawn, 17 of 20 control; 99.01% lines, 98.08%       |
|                              | branches                                                     |
+------------------------------+--------------------------------------------------------------+

The bank read class was read at every step: +0.490 ns at placement with ideal clocks, +0.378 ns in the flow after
routing and +0.334 ns at sign-off, where F3's bank 6 read kept +0.179 ns. It stays above the ECO margin of 0.22 ns,
so the read is not moved to a later cycle. The five surviving mutants are the block's, on the testbench of release
1.2 as it stood before the derivative's own cases.

Own checks
----------

The first hand-off read back failed its SDC match on clk_link by 9.2 ps, over the 5 ps that it allows::

  FAIL sdc_match_func_slow_1p08V_125C: 187 ports against the helper's reading, setup differs by at most
  0.0092 ns (link_out_ready), hold differs by at most 0.0084 ns (link_out_data[46])

The derivative's clk_link tree has two clusters (166 gated flops at 1.10 ns and 28 ungated ones at 1.01 ns at slow),
and the hand-off SDC counted its budgets from their mean, which lay 9 ps from the nearest register, where the
project's constraints count from that register. The hand-off writer now takes the arrival of the register nearest
the mean, and every read-back check passes with 0.0 ns between the two readings. The base's views, rebuilt with the
new writer on B1's layout, pass all 66 read-back checks too.

Every own check then passed on the routed netlist::

  PASS gated_share: 97.6% of 4654 clk_core design flops behind regional gates (4540 gated, target >= 90%)
  PASS reset_sim: no control output unknown in the 2000 ns watched, FRAME read back known (FRAME answer 04060000)
  PASS scan_shift: 8 chains, 5074 flops of which 90 spares
  PASS clock_report: clk_core at slow: insertion 2.676 ns (limit 3.0), skew 0.301 ns (limit 0.6), 78 spare flops
  PASS clock_report: clk_link at slow: insertion 1.105 ns (limit 2.7), skew 0.174 ns (limit 0.5), 6 spare flops
  PASS idle_power: idle 3.915 mW is 14.1% of full load 27.792 mW, standard cells (limit 15%)
  PASS power_rules: all 12 runs pass with the rules bound in
  PASS spares: reach: 109329 standard cells, fill included, the farthest 139.3 um from a group centre (limit 150 um)
  PASS spares: domains: clk_core 78, clk_link 6, clk_ring 6

The latest clk_core register sees 2.676 ns at slow, under the 2.85 ns set for the derivative, with the spare flops
among the sinks. The regions that were latest in F3 moved most:

+--------+-------------------+-------------------+
| region | F3, slow max (ns) | R5, slow max (ns) |
+========+===================+===================+
| WIN    | 2.946             | 2.676             |
+--------+-------------------+-------------------+
| RB     | 2.948             | 2.625             |
+--------+-------------------+-------------------+
| BANK1  | 2.931             | 2.600             |
+--------+-------------------+-------------------+
| RET    | 2.928             | 2.578             |
+--------+-------------------+-------------------+

Idle power is 14.1% of full load against 12.8% for the block. Both are typical-corner estimates on the standard
cells. The ungated port register, sequencer and synchronizers are those of the block, while the gated window, row
buffer and bank interfaces shrink with the depth, which we take to be why the share rose. It was not analysed further.

Not run here: the derivative's bench with its own depth-3 cases, which came later, and the release run with --record.

.. image:: r5_d3_routed.png
   :width: 600

.. image:: r5_d3_trunk.png
   :width: 600
