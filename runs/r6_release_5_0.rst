R6: release 5.0, revision 6 and icr_d3 revision 3
=================================================

Run R6 lays out the block's revision 6 (ID 0x1C46) and ``icr_d3``'s revision 3 (ID 0x1C33) and signs both off. The
RTL differs from revision 5 in the ring unit alone (commit aae81c7): the core counts a configuration transfer as fresh
only when its request rose after the core saw it low following its reset, which takes three clk_core flops. Outline,
pins and macro places are release 4.0's. The layout steps ran in the main build at six or seven threads; the release
run is ``make signoff`` on a clean clone.

Cause
-----

On release 4.0 a CONTROL or CEILING write that the ring side took while clk_core was in reset reached the core only
as a staged transfer, after the first frame following the reset had started with the values from before the write.
The ring side had started a transfer during the reset, and the core put it into use as fresh at its release. The
testbench's run reset_core_config (commit 6556b8a) sweeps such writes across resets of 3 and 16 clk_ring edges, with
transfers in flight at the assertion and clk_ring resets before, inside and across the core reset. On release 4.0's
ring unit, with the ID raised to 6, it fails 34 of its 68 cases (writes at edges 4 to 16 of the long reset among
them), and the other eleven runs pass. ``make bench-faults`` keeps the old condition as the fault
``config_fresh_unarmed``, which the run catches.

Layout steps
------------

The first layout of revision 6 used release 4.0's flow. Placement differed enough that the trunk's taps moved: the
occupancy map's gate went to main_0 at the pin, bank 6's gate to main_2, and main_1 and main_2 took nine and seven heads.
Each fix below went into the flow and both levels were routed again. Clock figures are the own clock report's at the
slow corner on the routed layout; slack is sign-off's with ``--only`` (setup / hold, all modes and corners).

+------------------------------------------+-----------------------+-----------------------+------------------------+
| step                                     | block clk_core        | icr_d3 clk_core       | sign-off slack, block, |
|                                          | latest / skew ns      | latest / skew ns      | icr_d3 ns              |
+==========================================+=======================+=======================+========================+
| release 4.0's flow                       | not read              | not read              | +0.204 / +0.020,       |
|                                          |                       |                       | +0.254 / +0.098        |
+------------------------------------------+-----------------------+-----------------------+------------------------+
| ECO stage: second hold round on the      | 3.049 / 0.443         | 2.996 / 0.300         | +0.204 / +0.092,       |
| routed layout                            |                       |                       | +0.254 / +0.098        |
+------------------------------------------+-----------------------+-----------------------+------------------------+
| tree: heads with the most registers on   | 2.794 / 0.458         | 2.796 / 0.341         | +0.200 / +0.101,       |
| the node, far registers regrouped        |                       |                       | +0.222 / +0.100        |
+------------------------------------------+-----------------------+-----------------------+------------------------+
| tree: fine gates' leaf parts within      | 2.841 / 0.618         | 2.764 / 0.278         | +0.290 / +0.093,       |
| 300 um                                   |                       |                       | +0.103 / +0.085        |
+------------------------------------------+-----------------------+-----------------------+------------------------+
| global route: second balance on the      | 2.828 / 0.411         | 2.761 / 0.275         | +0.260 / +0.071,       |
| whole route                              |                       |                       | +0.163 / +0.095        |
+------------------------------------------+-----------------------+-----------------------+------------------------+

- Hold. In the ECO stage the slew repair upsized the driver of a long net into bank 6's ``A_DIN[47]``
  (``rebuffer8271``, sg13g2_inv_2 to inv_4), and the hold repair judged the path on estimated wires. Routed, it had
  +0.020 ns at fast in sign-off, against +0.271 ns before the stage. The stage now extracts its routed result and
  gives each endpoint still short of its class margin at either corner a delay cell, with only those nets routed
  again. On the block that took two cells (memory and scan classes).
- Trunk. With more heads than the fanout allows, every head of main_1 and main_2 sat behind an extra sg13g2_buf_4,
  so the row buffer and retire gates saw the clock 0.21 ns later than on release 4.0's build, and balancing delayed
  every other leaf to the row buffer's (targets 2.729 against 2.447 ns on the placement estimate). Only the heads
  with the fewest registers below them now share the extra buffer (target 2.573 ns). The FIFO's flush flag, placed
  1.6 mm west of the write side, took its unit's balancing delay and two repeaters and was the latest register
  (2.945 ns with the first fix alone); it now joins the ring unit's group, 38 um away.
- Slew. A partial sign-off of the block after the trunk fix failed only its clock slew at the typical corner:
  340.3 ps against 150 ps at ``banks[1].bank.address[6]``, 11 of 6,208 pins over, because placement put that flop
  770 um from the other four of its leaf part on one sg13g2_buf_8. Its other 23 checks passed, DRC, LVS, IR drop and
  power included (the goals check had no bench figure, since the bench was left out). Fine gates' leaf parts now
  take the 300 um span of the ungated groups' parts.
- Skew. The first balance on the global routes reads incremental routes, which the whole route after the antenna
  repair replaces. It took two delay cells out of bank 3's macro clock leaf, which then came out 0.24 ns early, and
  the block's skew reached 0.618 ns against 0.6 ns. A second balance on the whole route moved nine delay cells.

The clock report reads the block's latest register at 2.828 ns and ``icr_d3``'s at 2.761 ns, inside the 2.85 ns
target of the trunk plan.

Release run
-----------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record RELEASE_LEVELS=icr_d3`` ran on a clean clone of commit 9bdbb02 beside
the lock, with an empty build folder and an empty HOME, in 102 minutes (CI ran beside it for 29 of them). ``icr_160``
was left out of ``RELEASE_LEVELS`` (see below). The summary::

  HAND-OFF icr read back: 66 checks passed, see build/handoff/readback.txt
  SIGN-OFF icr: SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr: exit 0, see build/release/checks.log
  BASE DIGEST: 336a4f29...1c2b built, 336a4f29...1c2b in tools/base_record.txt: equal
  LEVEL icr_d3: build and judgement exit 0, see build/release/level-icr_d3.log
  LEVEL icr_d3 layers: PASS level_digest: icr_d3 built to the released digest ba949a36...4d9d
  HAND-OFF icr_d3 read back: 66 checks passed, see build/icr_d3/handoff/readback.txt
  SIGN-OFF icr_d3: SIGNOFF PASS icr_d3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr_d3: exit 0, see build/icr_d3/release/checks.log
  LIBRARY: PASS library: icr and icr_d3 share one library, exit 0

Sign-off's worst paths::

  icr    setup/func/slow_1p08V_125C 0.25967 ns, banks[7].bank.storage.depth4.ram/A_DOUT[4] to banks[7].bank.capture_data[4]
  icr    hold/func/fast_1p32V_m40C  0.071275 ns, banks[7].bank.data[37] to banks[7].bank.storage.depth4.ram/A_DIN[37]
  icr_d3 setup/func/slow_1p08V_125C 0.16303 ns, event_input.gather_row[0] to merge...candidate_slots[0].payload_sum[9]
  icr_d3 hold/func/fast_1p32V_m40C  0.094773 ns, banks[1].bank.address[6] to banks[1].bank.storage.depth3.ram/A_ADDR[6]

+--------------------------------------+---------------+---------------+---------------+---------------+
| figure                               | icr R4        | icr R6        | icr_d3 R4     | icr_d3 R6     |
+======================================+===============+===============+===============+===============+
| setup / hold, sign-off, ns           | +0.171 /      | +0.260 /      | +0.310 /      | +0.163 /      |
|                                      | +0.096        | +0.071        | +0.100        | +0.095        |
+--------------------------------------+---------------+---------------+---------------+---------------+
| standard cells after synthesis       | 27,498        | 27,375        | 22,316        | 22,276        |
+--------------------------------------+---------------+---------------+---------------+---------------+
| cell area, um2                       | 786,014       | 795,555       | 644,350       | 651,210       |
+--------------------------------------+---------------+---------------+---------------+---------------+
| power over the workload, mW (typ)    | 16.97         | 17.17         | 14.93         | 15.17         |
+--------------------------------------+---------------+---------------+---------------+---------------+
| full load / blanked, mW (idle check) | 24.640 /      | 24.971 /      | 21.743 /      | 22.056 /      |
|                                      | 3.244         | 3.187         | 2.831         | 2.952         |
+--------------------------------------+---------------+---------------+---------------+---------------+
| idle share                           | 13.2%         | 12.8%         | 13.0%         | 13.4%         |
+--------------------------------------+---------------+---------------+---------------+---------------+
| clk_core latest / skew, ns (slow)    | 2.759 / 0.404 | 2.828 / 0.411 | 2.737 / 0.322 | 2.761 / 0.275 |
+--------------------------------------+---------------+---------------+---------------+---------------+
| static IR drop, VDD                  | 0.052%        | 0.064%        | 0.073%        | 0.051%        |
+--------------------------------------+---------------+---------------+---------------+---------------+

Mutants scored 30 of 30 and 17 of 20 on both levels, and coverage 99.04% of lines and 98.45% of branches. The
gate-level runs passed 24 of 24 on each level, reset_core_config included. Full load stays under the aims of release
4.0 (25.94 and 22.23 mW), ``icr_d3``'s by 0.17 mW. R4's clock figures are the clock report's reading before run C5,
which read the block's latest register 0.03 ns later than C5 does. ``runs/signoff.csv`` holds the figures that R6
wrote.

CI (``.ci/run``, a fresh clone beside the lock, empty HOME) passed 29 of 29 on commit c1df5c0, whose build inputs are
9bdbb02's, in 1,737 s beside the release run, and 29 of 29 on commit 9439b44, with R6's records, in 1,416 s.

What was not run
----------------

- ``icr_160`` was left out of the release run (``RELEASE_LEVELS=icr_d3``): it is in trial, and its layout at 6.25 ns
  was not routed. It builds from revision 6's RTL through placement in CI.
- The layout steps were judged with partial sign-off runs only, and the own checks ran on the second, the third and
  the last step.
