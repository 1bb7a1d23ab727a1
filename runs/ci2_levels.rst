Run CI2: CI with the derivative level
=====================================

CI now runs the block, its ECOs and each derivative level as three streams side by side. The derivative icr_d3
gets its own bench, mutants and coverage on its patched copy, its placement flow, equivalence of the placed
netlist with its RTL, its early sign-off and its floorplan check on every landing (design review, row H3). One
after the other, the three streams' steps take about 30 minutes at 4 threads, against 16 minutes for CI before.
Each stream therefore builds in folders of its own and gets 4 threads: the block in ``build/``, the ECO's patched
copy in ``build/eco/frame_status`` with its bench in ``build/signoff/eco-frame_status-bench``, and the derivative in
``build/icr_d3``. We listed the build folder after the run, and no two streams had written the same folder. Steps
keep their order within a stream, each stream writes its own log under ``build/ci``, and the logs are printed once
every stream has ended. A stream that stops before its end, or runs no step, counts as a failed step.

We ran ``bash .ci/run`` twice in a fresh clone of branch ``ci``, with an empty HOME, CI=true and no input, and
with no other run of the project on the machine. Run 1 was on commit 3bcd286, before the derivative's settings
gave it an outline. Run 2 was on commit 98d0a96, which has its outline.

+--------+---------------------------------------------------+---------+---------+
| stream | step                                              | run 1 s | run 2 s |
+========+===================================================+=========+=========+
| icr    | bench, mutants and coverage                       |     390 |     433 |
+--------+---------------------------------------------------+---------+---------+
|        | power rules                                       |       5 |       5 |
+--------+---------------------------------------------------+---------+---------+
|        | power rules reject broken RTL                     |      14 |      16 |
+--------+---------------------------------------------------+---------+---------+
|        | placement flow                                    |      91 |      66 |
+--------+---------------------------------------------------+---------+---------+
|        | equivalence                                       |       6 |       5 |
+--------+---------------------------------------------------+---------+---------+
|        | early sign-off                                    |      31 |      28 |
+--------+---------------------------------------------------+---------+---------+
|        | floorplan check                                   |       6 |       6 |
+--------+---------------------------------------------------+---------+---------+
|        | floorplan check rejects a bad input               |       6 |       7 |
+--------+---------------------------------------------------+---------+---------+
|        | spare check                                       |       8 |       8 |
+--------+---------------------------------------------------+---------+---------+
|        | spare check rejects a bad input                   |      34 |      33 |
+--------+---------------------------------------------------+---------+---------+
|        | stream                                            |     591 |     607 |
+--------+---------------------------------------------------+---------+---------+
| eco    | frame_status: patched bench, mutants and coverage |     532 |     553 |
+--------+---------------------------------------------------+---------+---------+
|        | stream                                            |     532 |     553 |
+--------+---------------------------------------------------+---------+---------+
| icr_d3 | bench, mutants and coverage                       |     534 |     546 |
+--------+---------------------------------------------------+---------+---------+
|        | placement flow                                    |      51 |      48 |
+--------+---------------------------------------------------+---------+---------+
|        | equivalence                                       |       5 |       5 |
+--------+---------------------------------------------------+---------+---------+
|        | early sign-off                                    |      25 |      24 |
+--------+---------------------------------------------------+---------+---------+
|        | floorplan check                                   |  5 FAIL |       5 |
+--------+---------------------------------------------------+---------+---------+
|        | stream                                            |     620 |     628 |
+--------+---------------------------------------------------+---------+---------+
| all    | wall time of the streams                          |     620 |     628 |
+--------+---------------------------------------------------+---------+---------+
|        | whole run, with installs and tool check           |     623 |     630 |
+--------+---------------------------------------------------+---------+---------+
|        | steps passed, failed                              |   15, 1 |   16, 0 |
+--------+---------------------------------------------------+---------+---------+

The wall time is set by the longest stream, about 10.5 minutes in both runs. The bench, mutants and coverage step
takes most of each stream, and is slower on the ECO's and the derivative's copies than on the block. The load
average stayed near 11 on the 15 cores.

Run 1 placed icr_d3 in the block's outline, because its settings did not give one yet, and the floorplan check
failed on the starting utilization, as it should:

::

  OUTLINE cells 423358 um2, macros 759332 um2, core 2320.80 x 1160.46 um, die 2366.16 x 1183.14 um, utilization 0.4391
  FAIL utilization: 1 faults, starting 0.4392 (target 0.54, tolerance 0.01)

Run 2 took the derivative's own outline (commit 78a6491) and passed every step:

::

  OUTLINE cells 423358 um2, macros 759332 um2, core 2094.24 x 1047.06 um, die 2139.60 x 1069.74 um, utilization 0.5394
  PASS utilization: starting 0.5395 (target 0.54, tolerance 0.01)
  PASS outline: die 2139.60 x 1069.74 um, 2288816 um2, placed utilization 0.6022
  PASS chains: 8 chains of 788, 789, 789, 788, 789, 789, 194, 148 flops

The placed derivative has +0.490 ns of clk_core setup slack at the slow corner, and equivalence proved its placed
netlist equal to the depth-3 RTL. The early sign-off passed its sdc, constrained and exceptions checks on 22,268
timed endpoints. The derivative's mutants leave five survivors. Four of them survive on the block too. Survivor 9,
in the retire logic (``retire.second``), is the derivative's own, and the block's survivor 10 is caught at depth 3.

Not run
-------

- The lock check is not applicable in a clone without a copy of the lock beside it, so both runs show it as N/A.
  In the work tree, beside the lock, ``--only lock`` passed for icr and icr_d3 (2 of 2 items each).
- ``make signoff`` now builds icr_d3 to its hand-off views after the block and its ECOs, runs its whole sign-off
  into ``build/icr_d3/signoff/icr_d3`` and its own checks, and prints the rebuilt base's digest against the base
  record. It was not run whole. ``make -n signoff`` gives the steps in that order, one whole sign-off at a time. Of
  the derivative's part we ran the sources, synthesis, placement, clock tree and global route, in 94 s at 4
  threads: clk_core setup +0.309 ns at the slow corner, hold +0.018 ns slow and +0.060 ns fast, no overflow.
  We did not run detailed routing, the GDS, the hand-off views, the whole sign-off or the own checks of icr_d3
  through ``make signoff``. Run R5 ran them from the main build. Its whole sign-off failed only on the record
  check, because ``runs/signoff.csv`` has no row for icr_d3 yet, and ``make signoff`` fails on it too until a run
  with --record is committed.
- CI does not route the base, so it cannot show that the base keeps its digest after a change to a flow file that
  both levels read. Run B1 showed it for 78a6491 (eb4fd771), and ``make signoff`` prints it on every release run.
- CI runs no spare check and no power rules on the derivative.

A third run in a fresh clone of commit 7b5d12e, after run F5 had recorded the derivative's figures and the floorplan
check had learned routed layouts, passed all 16 steps in 11.0 minutes. Its longest stream was icr_d3 at 659 s, 580 s
of them in its bench, mutants and coverage.
