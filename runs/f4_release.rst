F4: release 1.2 from a clean checkout
=====================================

Run F4 is ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 7c8de90 with an empty build
folder, beside the locked limits. It rebuilt synthesis, the layout of release 1.1, the GDS and the hand-off views, ran
the base's whole sign-off and own checks, then made the ECO ``eco/frame_status`` on that base with its own whole
sign-off and own checks, 88 minutes in all at eight threads.

Base
----

The base's sign-off gave::

  PASS  equiv        6 of 6 items passed, 193 s
  PASS  slack        36 of 36 items passed, 612 s
  PASS  drc          3 of 3 items passed, 1809 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures equal those of F3, and the --record left ``runs/signoff.csv`` unchanged. Every own check passed on the
base's routed netlist, the spare check with ``0 spares in use; flops left unused: clk_core 94, clk_link 4, clk_ring 2``
and the reset simulation with the new read of FRAME.

ECO
---

The ECO stage read the rebuilt base and found its digest equal to the base record::

  ECO start equals the released base (eb4fd77168e8e672d86ac4aba0a73bb865b46873db9d465ece9e935faed5d94f)
  ECO cells_added 0
  ECO cells_removed 0
  ECO cells_moved 0
  ECO cells_resized 0
  ECO nets_rerouted 26
  ECO antenna violations 0, router markers 0

Its whole sign-off (``signoff run eco/frame_status/icr.toml``, with the synthesis of the patched copy as
``files.synth``) gave::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 111 s
  PASS  equiv        6 of 6 items passed, 390 s
  PASS  bench        17 of 17 items passed, 394 s
  PASS  slack        36 of 36 items passed, 504 s
  PASS  gatesim      24 of 24 items passed, 786 s
  PASS  rtl          7 of 7 items passed, 821 s
  PASS  mutants      2 of 2 items passed, 915 s
  PASS  drc          3 of 3 items passed, 1839 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS icr: 31 passed; not applicable: rebuilt, levels, faults

Frozen's figures were cells_added, cells_removed, cells_resized and cells_moved 0 and nets_rerouted 27. The
testbench read NEW, LOST and ID 0x1C43 on the patched RTL and on both netlists (bench and gatesim). The own checks
on the ECO's routed netlist all passed::

  PASS reset_sim: ... FRAME read back known (... FRAME answer 04060000)
  PASS scan_shift: 8 chains, 6203 flops of which 100 spares, ... 7:140+2
  PASS clock_report: clk_core at slow: insertion 2.948 ns (limit 3.0), skew 0.284 ns (limit 0.6), ...
  PASS idle_power: idle 4.128 mW is 12.8% of full load 32.265 mW, standard cells (limit 15%)
  PASS spares: use: eco/frame_status/eco.tcl: 13 spares in use (...); flops left unused: clk_core 94,
       clk_link 4, clk_ring 0
  HANDOFF COMPARE: 8 passed, 0 failed

with gated share 98.0% and the power rules, and both bad cases of the ECO failed as they must (a pin of the LEF moved
by 1 um, and the NEW flop without its reset, whose FRAME answer read 0x0406X000). The view comparison of this run was
made before the comparison also noted each corner's output timing (commit 1d4bf61 and later), and gave the same
verdicts. ``runs/f4_spares.png`` is the ECO's spare map, with the 13 spares in use marked in groups 04 and 08.

Figures
-------

+------------------------------------------+-------------------+-------------------+
| figure                                   | base (as F3)      | ECO, release 1.2  |
+==========================================+===================+===================+
| synthesized cells                        | 30,179            | 30,011 (patched   |
|                                          |                   | RTL), layout the  |
|                                          |                   | base's cells      |
+------------------------------------------+-------------------+-------------------+
| spare cells in use                       | 0                 | 13 (groups 04, 08)|
+------------------------------------------+-------------------+-------------------+
| setup, slow, functional (sign-off)       | +0.179 ns         | +0.179 ns         |
+------------------------------------------+-------------------+-------------------+
| hold, fast (sign-off)                    | +0.100 ns         | +0.100 ns         |
+------------------------------------------+-------------------+-------------------+
| power, workload (sign-off)               | 21.67 mW          | 21.671 mW         |
+------------------------------------------+-------------------+-------------------+
| static IR drop (sign-off)                | 0.054%            | 0.054%            |
+------------------------------------------+-------------------+-------------------+
| wire length                              | 3,773,480 um      | 3,775,100 um      |
+------------------------------------------+-------------------+-------------------+
| clk_core insertion / skew, slow          | 2.948 / 0.284 ns  | 2.948 / 0.284 ns  |
+------------------------------------------+-------------------+-------------------+
| idle power, share of full load (typical, | 12.8% (4.13 of    | 12.8% (4.13 of    |
| estimate)                                | 32.34 mW)         | 32.27 mW)         |
+------------------------------------------+-------------------+-------------------+
| mutants caught, all / control            | 28 of 30, 17 of 20| 28 of 30, 17 of 20|
+------------------------------------------+-------------------+-------------------+
| cells added, removed, moved, resized     |                   | 0, 0, 0, 0        |
+------------------------------------------+-------------------+-------------------+

Not checked
-----------

Sign-off's drc leaves out density and the inside of the kit's macros, as for every release. The idle-power share is an
estimate at the typical corner. The stage's antenna fallback did not run, since no changed net broke the rule. The
repeated placement-legality block of the flow stages that build the base (``flow/5_detail_place.tcl``,
``flow/6_cts.tcl``, ``flow/7_global_route.tcl``, ``flow/10_finish.tcl``) is left as released, so that the base still
gives its recorded digest.
