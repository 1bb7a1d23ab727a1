Run S1: icr_160 from revision 5's RTL at 6.25 ns
================================================

S1 builds the new level ``icr_160`` (the block with clk_core at 6.25 ns) from revision 5's RTL through placement,
the clock tree and global routing, and measures where 6.25 ns breaks, class by class. It then weighs three RTL
fixes, each a patch under ``runs/s1_trial/`` that applies after the level's own patches, at placement and global
route. Nothing was detail-routed and sign-off's timing did not run on any ``icr_160`` layout, so every slack below is
the flow's timer at the slow corner, with scan flops, clock gates, the OCV derates of 5% and the setup uncertainty of
0.1875 ns in. Power figures are estimates at the typical corner.

The released levels
-------------------

The shared constraints now read the core period from each level's mode files. With that change the block and
``icr_d3`` were built again from commit 600cd98 in the main build folder, through routing, and both came out at
their recorded digests::

  BASE digest f7c3000c8f7ac626185e07cdd92d23e68b42e4575ad9a8352d5c534c759ff66e, instances 131919, macros 10, ...
  PASS level_digest: icr_d3 built to the released digest 289c1ba56a843f7e221b31bfc670d266b981e0f1609c5b5395f6f57b7c4e9b1e

After the synthesis script learned to read a trial's constraints (commit 743eabf), both were built again: the
block's netlist came out byte for byte the same, so no layout stage ran again, and ``icr_d3`` rebuilt to its digest.
``make early`` passed lock, sdc, constrained and exceptions on the block and on ``icr_160`` (crossing and core
reset bounds of 7.1428 and 6.25 ns). CI on commit 92eb07f, a fresh clone with an empty HOME, passed 29 of 29 steps in
1,527 s, with ``icr_160`` in a stream of its own: bench, mutants and coverage at 6.25 ns, power rules, bench faults,
placement, equivalence, early sign-off and the floorplan check.

The plain level
---------------

Synthesis at 6.25 ns gave 27,516 standard cells (6,105 flops, 165 clock gates), 18 more than the block's at
7.1428 ns, and a cell area of 498,412 um2. The floorplan check passes on the block's outline at a starting
utilization of 0.5335 (bar 0.54, tolerance 0.01), so the speed work has about 3% of cell area before the check's edge
at 0.55. Placement reaches 59.5% of the core.

The bench (all twelve runs at ``+period_ns=6.25`` through sign-off's bench, ``make LEVEL=icr_160 bench``) passes 17 of
17 items on the plain level once the bench derives its clock-ratio figures from the periods (run T5). The power rules
pass in all twelve runs at 6.25 ns on the combined trial of P3 and P4.

Setup slack by class (``make LEVEL=icr_160 slack-classes``), worst slack with failing endpoints in parentheses.
Placement times ideal clocks; global route times the built tree with the constraints read on it and the stage's own
parasitics. The table's session opens the saved stage afresh, and its port-started paths read up to 0.16 ns apart
from the stage's own summary (the ring core gate at -0.624 ns here, -0.564 ns in the stage's gating line; on trial
P1 (a) the summary read worse). The cause was not traced. The block's row is
the same stage of the block at 7.1428 ns, from the main build.

+---------------------------------+---------------+---------------+---------------+------------------------------------------------+
| class                           | icr_160,      | icr_160,      | block, global | worst path at global route (icr_160)           |
|                                 | placement     | global route  | route         |                                                |
+=================================+===============+===============+===============+================================================+
| bank read into capture          | -0.193 (17)   | -0.533 (17)   | +0.070        | bank 6 ``A_DOUT[42]`` to ``capture_data[42]``  |
+---------------------------------+---------------+---------------+---------------+------------------------------------------------+
| event input                     | -0.242 (11)   | -0.501 (11)   | +0.362        | ``evt_in_data[25]`` to ``ring.cfg_ceiling[5]`` |
+---------------------------------+---------------+---------------+---------------+------------------------------------------------+
| gate enables from ports         | +0.520        | -0.624 (1)    | +0.262        | ``evt_in_data[24]`` to the ring core gate      |
+---------------------------------+---------------+---------------+---------------+------------------------------------------------+
| gate enables from registers     | +0.835        | +0.348        | +0.666        | S0's ``head_odd[0]`` to a merge payload gate   |
+---------------------------------+---------------+---------------+---------------+------------------------------------------------+
| merge loop                      | +0.207        | +0.352        | +0.547        | ``merge.gather_tile[6]`` to ``pick_sum[4]``    |
+---------------------------------+---------------+---------------+---------------+------------------------------------------------+
| crossings                       | over +1.5     | +4.412        | +4.975        | ``ring.config_data[11]`` to ``cfg_ceiling[5]`` |
+---------------------------------+---------------+---------------+---------------+------------------------------------------------+
| rest                            | +0.010        | -0.198 (5)    | +0.363        | S0's ``gather_row[1]`` to a merge candidate's  |
|                                 |               |               |               | ``payload_sum[9]``                             |
+---------------------------------+---------------+---------------+---------------+------------------------------------------------+
| clk_core, all                   | -0.242 (28)   | -0.564 (34)   | +0.070        |                                                |
+---------------------------------+---------------+---------------+---------------+------------------------------------------------+

Gate enables by region at global route, the lowest of each:

+-------------------------------------------+----------+-----------------------------------------------------------+
| gates                                     | slack    | from                                                      |
+===========================================+==========+===========================================================+
| ring core gate (port)                     | -0.624   | ``evt_in_data[24]``                                       |
+-------------------------------------------+----------+-----------------------------------------------------------+
| merge payload gates                       | +0.348   | S0's ``head_odd[0]``                                      |
+-------------------------------------------+----------+-----------------------------------------------------------+
| merge gate                                | +0.352   | S0's ``head_data[8]``                                     |
+-------------------------------------------+----------+-----------------------------------------------------------+
| bank phase gates (banks 0 to 7)           | +0.539   | ``sequencer.close_a_row[2]``                              |
+-------------------------------------------+----------+-----------------------------------------------------------+
| S0's skid and port gates (port)           | +0.735   | ``evt_in_valid``                                          |
+-------------------------------------------+----------+-----------------------------------------------------------+
| OCC                                       | +0.798   | ``sequencer.close_b_row[1]``                              |
+-------------------------------------------+----------+-----------------------------------------------------------+
| SEQ close gate                            | +0.871   | S0's ``head_data[26]``                                    |
+-------------------------------------------+----------+-----------------------------------------------------------+
| window tile gates                         | +0.965   | ``window.fill_strobe[0]``                                 |
+-------------------------------------------+----------+-----------------------------------------------------------+
| RET                                       | +1.018   | ``sequencer.close_b_row[5]``                              |
+-------------------------------------------+----------+-----------------------------------------------------------+

Three classes fail as the plan expected. The bank read has one cycle for 5.45 ns of macro access, and no placement
closes it. The event pins reach the in-use configuration and the ring unit's gate through the frame decode. The rest
is the merge's gather, S0's row select through the window entry's slots into the candidates' sums, which fails by up
to 0.2 ns. The merge loop itself keeps +0.35 ns.

The clock tree stage's region table at the slow corner, from its placement estimate (the flow's ``REGION`` lines,
``6_cts`` stage), with spare flops in::

  region    sinks    gate     min     max
  IN           90   1.552   2.292   2.441
  MRG         557   0.328   2.357   2.494
  WIN        2106   0.328   2.341   2.473
  RB          533   0.562   2.326   2.458
  BANK0       146   2.180   2.310   2.472
  BANK1       143   2.124   2.306   2.463
  BANK2       143   2.180   2.318   2.489
  BANK3       143   2.124   2.316   2.451
  BANK4       143   2.242   2.321   2.485
  BANK5       143   2.215   2.337   2.469
  BANK6       143   2.238   2.358   2.595
  BANK7       143   2.224   2.317   2.520
  RET         817   0.562   2.330   2.548
  FW           95   1.039   2.267   2.445
  OCC         262   1.623   2.366   2.375
  SEQ          54   1.589   2.398   2.409
  RING        164   1.690   2.434   2.440
  ungated      52       -   2.353   2.432
  all 5877 sinks, insertion 2.595, skew 0.328

The own checks read the level's constraints. The clock report on the tree stage's layout (``make LEVEL=icr_160
clock-report``, a placement estimate, since no routed layout exists) reads the ring core gate at -0.943 ns from
``evt_in_data[24]``, where the block's tree stage reads -0.021 ns from ``evt_in_data[25]`` at 7.1428 ns. The
shorter period takes 0.893 ns of the difference, the smaller uncertainty gives 0.027 ns back, and the other 0.056 ns
is the other placement. On that estimate the report's clk_core insertion is
2.996 ns at slow for ``icr_160`` and 3.271 ns for the block, whose routed layout reads 2.731 ns (run C5), so the tree
stage's estimate judges neither tree.

Global routing has no overflow (89 edges over the adjusted capacity with free tracks). Hold at global route is
+0.061 ns at the fast corner.

Full-load power of the plain level at global route (``make LEVEL=icr_160 idle-power CHECKS_STAGE=7_global_route
CHECKS_SPEF=build/icr_160/pnr/7_global_route_slow.spef``, which reads the layout, netlist and wire estimate that the
global route stage writes, with the workload simulated at 6.25 ns on that netlist, typical corner)::

  PASS idle_power: idle 3.465 mW is 12.3% of full load 28.106 mW, standard cells (limit 15%)

That is 0.176 nJ per event (28.106 mW at 160 M events/s), the same as revision 5's routed figure at 140 MHz, and
2.87 mW under the job's aim of 30.98 mW. The estimate has no hold repair and no routed wire, which on revision 5
together added little: its routed full load was 24.640 mW, and 24.640 x 160/140 is 28.16 mW.

Trials
------

Each trial's record holds its patches, tests and full tables: ``s1_trial/p1_schedule.rst`` (the per-edge schedule
of banks, capture and window, written first), ``s1_trial/p1_bank_read.rst`` (P1) and
``s1_trial/p34_decode_enables.rst`` (P3 and P4).

+-----------------------------------+-------------------------------------------------------------------------------+
| trial                             | change                                                                        |
+===================================+===============================================================================+
| P1 (a), ``p1a_read_at_close``     | the read launched at C, bank enables decoded a cycle earlier from the issuing |
|                                   | close, C+1 held back, capture at C+2; a multicycle of 2 on the macros' read   |
|                                   | data pins                                                                     |
+-----------------------------------+-------------------------------------------------------------------------------+
| P1 (b), ``p1b_capture_ahead``     | a second set of 512 capture flops reading a row further ahead                 |
+-----------------------------------+-------------------------------------------------------------------------------+
| P4, ``p4_frame_decode``           | frame decode behind S0 without a stage                                        |
+-----------------------------------+-------------------------------------------------------------------------------+
| P3, ``p3_early_enables``          | registered enables for the bank phase, window tile, OCC, RET and SEQ gates    |
+-----------------------------------+-------------------------------------------------------------------------------+
| P3 and P4, ``p34_combined``       | both, P3 rebased on P4                                                        |
+-----------------------------------+-------------------------------------------------------------------------------+

What each fix gained at global route, worst slack and failing endpoints:

+--------------------------------+-------------+--------------+--------------+-------------+-------------+-------------+
| class                          | plain       | P1 (a)       | P1 (b)       | P4          | P3          | P3 and P4   |
+================================+=============+==============+==============+=============+=============+=============+
| bank read into capture         | -0.533 (17) | +4.525       | +4.057       | -0.098 (21) | -1.077 (85) | -0.075 (5)  |
+--------------------------------+-------------+--------------+--------------+-------------+-------------+-------------+
| event input                    | -0.501 (11) | not changed  | not changed  | +0.311      | -0.412 (12) | +0.209      |
+--------------------------------+-------------+--------------+--------------+-------------+-------------+-------------+
| ring core gate from a port     | -0.624 (1)  | not changed  | not changed  | none        | -0.546 (1)  | none        |
+--------------------------------+-------------+--------------+--------------+-------------+-------------+-------------+
| bank phase gates               | +0.539      | +0.759       | +0.612       | +0.742      | +4.974      | +4.738      |
+--------------------------------+-------------+--------------+--------------+-------------+-------------+-------------+
| merge gate                     | +0.352      |              |              | +0.547      | +0.963      | +1.112      |
+--------------------------------+-------------+--------------+--------------+-------------+-------------+-------------+
| payload gates                  | +0.348      |              |              | +0.238      | +0.502      | +0.153      |
+--------------------------------+-------------+--------------+--------------+-------------+-------------+-------------+
| merge loop                     | +0.352      |              |              | +0.312      | +0.223      | +0.143      |
+--------------------------------+-------------+--------------+--------------+-------------+-------------+-------------+
| rest (merge gather)            | -0.198 (5)  |              |              | -0.020 (1)  | -0.341 (17) | -0.246 (10) |
+--------------------------------+-------------+--------------+--------------+-------------+-------------+-------------+

Empty cells were not read in that trial's record. The bank read moves between -0.075 and -1.077 ns in trials that do
not touch it, and the merge loop and the gather by up to 0.2 ns, because each RTL change gives another placement. So
only the large steps are the fixes' own: P1 closes the bank read by over 4 ns, P4 takes the pins off the
configuration and the ring unit's gate, and P3 lifts every registered enable by 0.5 to 4.4 ns and the merge gate by
0.6 ns. P1 (a) costs 9 flops and 0.15% of cell area and is the one the job should take; (b) costs 538 flops, 5.95% of
cell area (starting utilization 0.5444) and about 1.2 to 1.5 mW.

All three fixes together
------------------------

P1 (a) does not apply on top of P3, since both move the bank enables a cycle ahead. ``s1_trial/s1_combined`` stacks
P4, P3 and P1 (a) reworked: the phase gate's registered enable follows the new schedule, and the issuing close's read,
known only in its own cycle, joins it beside the gate, so the gate's enable still equals the same-cycle one before
every edge. ``s1_combined_g`` adds one more fix for the path that the stack left lowest, the issuing close's bank
enable through the 256-way occupancy lookup: the lookup moves one close earlier into a flop. Its record
(``s1_trial/s1_combined.rst``) has every gate region at both stages.

Both builds pass the bench (17 of 17 items at 6.25 ns), the power rules and the bank read check in all twelve runs,
the early-enable check, and the bank read proof by k-induction at depth 24 with its bad variant failing from reset.
Short_rows has no stall in rows 2 to 255.

+--------------------------------+-------------+-------------+-------------+-------------+
| class, global route            | plain       | P3 and P4   | all three   | all three   |
|                                |             |             |             | and 04      |
+================================+=============+=============+=============+=============+
| bank read into capture         | -0.533 (17) | -0.075 (5)  | +4.012      | +3.420      |
+--------------------------------+-------------+-------------+-------------+-------------+
| event input                    | -0.501 (11) | +0.209      | +0.085      | +0.277      |
+--------------------------------+-------------+-------------+-------------+-------------+
| ring core gate from a port     | -0.624 (1)  | none        | none        | none        |
+--------------------------------+-------------+-------------+-------------+-------------+
| S0 port and skid gates (port)  | +0.735      | +0.671      | +0.593      | +0.371      |
+--------------------------------+-------------+-------------+-------------+-------------+
| bank phase gates               | +0.539      | +4.738      | +0.461      | +0.928      |
+--------------------------------+-------------+-------------+-------------+-------------+
| payload gates                  | +0.348      | +0.153      | +0.341      | +0.490      |
+--------------------------------+-------------+-------------+-------------+-------------+
| merge gate                     | +0.352      | +1.112      | +1.357      | +0.975      |
+--------------------------------+-------------+-------------+-------------+-------------+
| merge loop                     | +0.352      | +0.143      | +0.133      | +0.465      |
+--------------------------------+-------------+-------------+-------------+-------------+
| crossings                      | +4.412      | +4.114      | +3.926      | +3.906      |
+--------------------------------+-------------+-------------+-------------+-------------+
| rest                           | -0.198 (5)  | -0.246 (10) | +0.096      | +0.508      |
+--------------------------------+-------------+-------------+-------------+-------------+

+---------------------------------+--------------+--------------+--------------+
|                                 | plain        | all three    | all three    |
|                                 |              |              | and 04       |
+=================================+==============+==============+==============+
| cells                           | 27,526       | 28,008       | 27,916       |
+---------------------------------+--------------+--------------+--------------+
| flops                           | 6,105        | 6,130        | 6,131        |
+---------------------------------+--------------+--------------+--------------+
| starting utilization            | 0.5334       | 0.5352       | 0.5345       |
+---------------------------------+--------------+--------------+--------------+
| full load, typical (estimate)   | 28.106 mW    | 29.628 mW    | 29.583 mW    |
+---------------------------------+--------------+--------------+--------------+
| blanked frame and idle share    | 3.465 mW,    | 3.915 mW,    | 4.064 mW,    |
|                                 | 12.3%        | 13.2%        | 13.7%        |
+---------------------------------+--------------+--------------+--------------+
| hold at global route, slow /    | +0.092 /     | +0.011 /     | +0.210 /     |
| fast                            | +0.061       | +0.054       | +0.090       |
+---------------------------------+--------------+--------------+--------------+

With the three fixes no class fails at placement or after global route, and with 04 no path is under the +0.10 ns
aim. Every class is then within 5% of the period (0.31 ns), the bar for starting detailed routing. Full-load power
stays under the aim of 30.98 mW on both builds (1.35 and 1.40 mW under), and the idle share of 13.7% with 04 is over
the aim of 13.5% and under the limit of 15%, most of its rise in the clock tree and buffers, which move from build to
build. The power figures are estimates at the typical corner from the router's wire estimate, without hold repair.

What remains
------------

- The merge's gather sums into the payload registers failed on every build before the three fixes stood together and
  read +0.13 to +0.19 ns on the stack; they are the next class to watch.
- The event input's worst path is now S0's own tile decode (+0.085 to +0.277 ns), and S0's port gate from
  ``evt_in_valid`` needs sign-off's gating check.
- The bank-into-window popcount (+0.645 ns) and the merge loop (+0.133 to +0.465 ns) stay one cycle.
- Hold of the stack read +0.011 ns at slow after global route, under the budget of +0.05 ns, which the hold repair
  on the routed layout is there to settle.
- Classes that no patch touches moved by up to 0.9 ns between builds, so differences of a few tenths between columns
  are placement, not the patches.
- The interface's rule for a register write against a frame boundary changes in one point with P4 and must be
  revised before P4 goes into the RTL.
- Not run on any trial: detailed routing, extraction, sign-off's timing and gating checks, the clock report,
  equivalence and gate-level runs, and the idle breakdown. The plain level ran through CI's steps (bench, mutants
  and coverage at 6.25 ns, power rules, bench faults, placement, equivalence, early sign-off, floorplan check).

