Y1 and Y2: revision 5 and icr_d3 revision 2, first layouts
===========================================================

Revision 5 of the block and revision 2 of ``icr_d3`` carry fine clock gates below the regional gates, built into
``rtl/`` from the sets that run X1 tried. Y1 is the first routed pass of both levels, and Y2 the second, after the
merge payload gates and a new leaf tree below the fine gates. Both were built with ``make route`` at six threads in
one build folder per level, and weighed with the idle check, the gate fit and the clock report on the routed layouts
(typical corner for power, so every power figure is an estimate). Neither is a release: the sign-off runs below were
made in the working tree, not from a clean clone, although both levels' Y2 layouts pass it.

What the RTL holds
------------------

Y1 (commit 5dac0da) holds X1's sets A to D: load-condition gates on the banks' control and data, retire pending and
queue, row buffer slots, FIFO discard and spare word, the input skid and row, S0's data on ``port_load`` with its
control on the ungated leaf, a phase leaf gate beside each bank gate, and reader-valid gates on the merge gather, pick
and written registers, the bank capture and the FIFO write data. X1's branch gates (set E) are left out, because no
enable was built that is decoded a cycle ahead from every source of a bank access, and an occupancy-only enable loses
kept events.

Y2 (build inputs of commit b972323, records on abd5637) adds one gate per merge candidate for its payload (merged,
under and sum, 12 flops each, 24 gates in the block and 18 in ``icr_d3``). The enable is ``head_event``, the row's
qualification, the slot's occupied term and a target in the candidate's tile parity, because the pick reads a payload
only where a match bit of that candidate is set. The occupied term comes through the window's gather selection, since
no registered slot valid reaches the merge. The gather gate keeps the match bits and the shared fields (124 and 106
flops).

Flow changes
------------

- The tree stage treats every gate but the regional ones as a fine gate: a sink of the tree above it, with its own
  tree below it. In Y1 that tree halved the registers to eight per leaf buffer (``sg13g2_buf_4``) below a
  ``sg13g2_buf_16`` at the gate. Leaves spread across a unit left 39 clock pins over the sign-off's 150 ps slew at
  typical (194.66 ps at ``merge.pick_charge[9]``), and ``icr_d3``'s latest sink at 3.043 ns. In Y2 a leaf part wider
  than 100 um takes ``sg13g2_buf_8``, and the levels above drive six loads each with ``sg13g2_buf_16``.
- Spare flops take the net above a fine gate, never its output.
- The scan stitch takes a flop that its reset clears from another chain of the same clock when a chain holds none
  (chain 2 of the block in Y2 takes ``retire.pending[0]`` from chain 1, 450 um away), and still stops when no chain
  can spare one.
- Branches follow all trunk nodes (``node_path`` read the filtered list).
- ``icr_d3`` takes revision B's trunk plan, and its clk_link two spare groups, so that each small clock keeps four
  spare flops or more.

Results
-------

Figures on the routed layouts. Power at the typical corner in the idle check's windows, against release 3.0's
routed layouts (block 32.422 and 4.030 mW, ``icr_d3`` 27.792 and 3.915 mW). Latency and skew at slow with spare flops
in. Slack from the flow's final timing at slow and fast.

+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| figure                        | block Y1       | block Y2       | icr_d3 Y1      | icr_d3 Y2      | aim          |
+===============================+================+================+================+================+==============+
| full load, mW                 | 26.755         | 25.594 (-21.1%)| 23.157         | 22.343 (-19.6%)| -20%         |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| blanked frame, mW             | 3.195          | 3.562 (-11.6%) | 3.155          | 2.982 (-23.8%) | -10%         |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| idle share                    | 11.9%          | 13.9%          | 13.6%          | 13.3%          | 13.5%        |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| clk_core latest / skew, ns    | 2.845 / 0.378  | 2.744 / 0.336  | 3.043 / 0.419  | 2.804 / 0.289  | 2.85 / 0.6   |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| clk_link latest / skew, ns    | 1.840 / 0.113  | 1.309 / 0.143  | 1.414 / 0.147  | 1.332 / 0.193  | 2.7 / 0.5    |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| gates, flops below them       | 141, 5979      | 165, 5973      | 133, 4848      | 151, 4848      |              |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| gate fit, mW on edges that    | 9.366 of       | 9.100 of       | 7.722 of       | 7.761 of       |              |
| change nothing, full load     | 12.204         | 11.331         | 10.359         | 10.075         |              |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| setup slow / hold fast, ns    | +0.364 / +0.161| +0.299 / +0.139| +0.178 / +0.111| +0.309 / +0.057|+0.10 / +0.05 |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| starting utilization          | 0.5325         | 0.5328         |                | 0.5313         | 0.54 +- 0.01 |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+

The clock gating checks on Y2's global routes (setup at slow, hold at fast, into the enable pins) keep +0.337 and
+0.502 ns on the regional gates and +0.865 and +0.322 ns on the fine gates of the block, and +0.63, +0.508, +0.931 and
+0.311 ns on ``icr_d3``. They were not reported apart on the routed layouts.

On Y2 the gated share is 99.1% of 5,775 clk_core design flops in the block and 98.9% of 4,654 in ``icr_d3``, with
88 of 90 and 80 of 80 spare flops behind regional gates. Both levels keep at least four spare flops on clk_link and
clk_ring (block 4 and 6, ``icr_d3`` 6 and 4). The floorplan check passes on both, because the starting utilization
stays within 0.01 of 0.54, so the feared failure of the kept outline does not occur.

The merge gather, the largest waste in Y1 (412 flops, open at nearly every edge, 2.14 mW on edges that change
nothing), fell to 2.369 mW for the whole merge unit at full load in Y2, against 3.960 mW in Y1. The block's full load
then met its aim. Its blanked frame rose by 0.37 mW, most of it in clock cells outside the units (2.555 against
2.184 mW) and on the ungated clk_core and clk_link leaves, so the idle share missed 13.5%. ``icr_d3`` missed its
full-load aim by 0.11 mW (22.343 against 22.23 mW). Run X1 saw the same RTL move by up to 0.8 mW between tree
settings, so neither miss has been traced to one cause yet.

Sign-off
--------

The sign-off command ran on Y1's block layout in the working tree (``signoff run signoff/icr.toml``) and failed on
two checks: the clock slew above, and the record, whose figures belong to revision B (workload power 17.703 against
21.808 mW, ``synth_cells`` 27,264 against 30,378). Every other check passed, the mutants and gate-level simulation
(24 of 24) included.

On Y2's block layout ``signoff run signoff/icr.toml --record`` in the working tree gave SIGNOFF PASS with 29 checks
in 31 minutes at eight threads, the record written anew::

  PASS  clocks       22 of 22 items passed, 1049 s
  PASS  gatesim      24 of 24 items passed, 1036 s
  PASS  mutants      2 of 2 items passed, 1147 s
  PASS  drc          3 of 3 items passed, 1873 s
  SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its own figures: setup +0.262 ns and hold +0.093 ns over every path group, mode and corner, 27,498 cells after
synthesis, 816,170 um2 of cell area, and a workload power of 17.57 mW against release 3.0's 21.81 mW.

On Y2's ``icr_d3`` layout ``signoff run signoff/icr_d3.toml --record`` then gave SIGNOFF PASS with 29 checks in 28
minutes, its record written anew: setup +0.264 ns, 22,316 cells, 646,170 um2 and a workload power of 15.284 mW
against release 3.0's 18.85 mW. Its hold slack is +0.026 ns, under the job's aim of +0.05 ns, on one path in shift
mode at the fast corner, from ``banks[7].bank.data[15]`` to the data pin of bank 7's macro. In the func mode the
least hold slack is +0.194 ns. The routed-layout hold repair of ``icr_d3`` keeps release 2.0's margin of 0.03 ns, and
this path was not repaired further.

``make -k checks`` on both Y2 layouts passed every own check. Scan shift moved each pattern through all eight chains
of both levels with every gate open in shift, and every chain ends on a flop that its reset clears. The four-state
reset simulation left no control output unknown. The block's abstract (outline, pins, obstructions and macro places)
equals release 1.2's record::

  PASS scan_shift: 8 chains, 6205 flops of which 100 spares, each pattern of length + 64 bits arrived intact ...
  PASS reset_sim: no control output unknown in the 2000 ns watched, last unknown 0.0 ns after the last release ...
  PASS gated_share: 99.1% of 5775 clk_core design flops behind regional gates (5723 gated, target >= 90%) ...
  PASS abstract: outline 2366.16 x 1183.14 um at 0 0, 192 pins (190 signal) with 374 rectangles ...
  PASS gated_share: 98.9% of 4654 clk_core design flops behind regional gates (4602 gated, target >= 90%) ...

``make handoff`` on both Y2 layouts read back 66 of 66 checks each, and ``make library`` put both levels' GDS and
views in one library (246 shared structures, all equal; both tops linked in one session)::

  PASS gds_shared: 246 names in both, 246 equal, 0 different, 0 listed; 100 only in icr, 104 only in icr_d3
  PASS library: icr and icr_d3 share one library

CI (``.ci/run``) on a clean clone of commit c8700bd with an empty HOME, at three threads a stream while the
derivative's sign-off ran beside it, passed 21 of 21 steps in 1,475 s. A first attempt failed the mutants of both
streams with a missing proof file of the sign-off command, because the processes of an earlier CI run, stopped by
hand, still wrote into the same folder. The second ran in a folder of its own.
CI on a clean clone of commit 15049aa, at its own six threads a stream with an empty HOME, passed 21 of 21 steps in
1,295 s.

Open
----

- The block's idle share (13.9% against 13.5%) and ``icr_d3``'s full load (22.343 against 22.23 mW) after two
  attempts. Spare gates of their own, enabled by a tie that a metal fix re-straps, are the next attempt: the gate fit
  of Y1 puts 0.96 mW of full-load clock power on the block's spare flops.
- The worst setup path (bank read into capture) before and after the capture gate, the hold repair's margins per path
  class, and the OCC enable gap were not measured. ``icr_d3``'s hold slack of +0.026 ns in shift is under the
  +0.05 ns aim.
- The gate fit still checks a nested gate's enable only one way (at least as many open edges as enabled cycles).
- The specification's gate tables still describe revision B.
- No release run: ``make signoff --record`` from a clean clone, the ECO drill, ``icr_d3``'s abstract against release
  2.0's and the release bars were not made.
