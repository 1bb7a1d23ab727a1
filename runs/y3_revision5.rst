Y3: third power attempt and hold margins by path class
======================================================

Run Y3 routed revision 5 of the block and revision 2 of ``icr_d3`` again, with the RTL of run Y2 and a new clock tree
stage and hold repair. Its layouts are the bases of release 4.0. It ran in the main build at the pinned thread
counts, and the flow commits are 406c78e, 28ca49b and 86a0690 (base records in a89d1dc).

Cause
-----

Run Y2 left the block's idle share at 13.9% against the aim of 13.5%, and ``icr_d3``'s full load at 22.343 mW
against 22.23 mW. The idle breakdown of Y2 pointed at the clock tree rather than at the registers:

- Balancing put 541 delay cells into the block (542 in ``icr_d3``), all in front of the head of each early leaf.
  In front of a gate they toggle on every edge that reaches the gate, so they took 1.388 mW at full load and
  0.397 mW on a blanked frame (``icr_d3`` 1.448 and 0.466 mW). The largest shares were the merge payload gates
  (0.417 mW at full load, open in about a tenth of the merge's edges) and the eight bank phase gates (0.168 mW
  on every edge, blanked frames included).
- The tree builder gave the FIFO write side's 29 ungated clk_core registers 14 buffers, seven of them
  ``sg13g2_buf_16`` driving three flops each, for 0.358 mW on every edge.
- Y2's latest clk_core sink in ``icr_d3`` was a leaf that its own delay cells had taken past the balance target,
  because a cell that drives a gate's whole load runs slower than its listed delay.

The spare gates with a tie enable, planned after Y2, were not built. The breakdown gives the spares 0.259 mW at full
load and 0.034 mW on a blanked frame, so they could not lift the idle share, and each group's gate would have put a
stage into every spare flop's clock at up to 0.2 ns past the 2.85 ns target.

Fix
---

- A gate's delay cells go behind it, on its output, where the gate drives a buffer and as far as its enable keeps
  0.45 ns of setup slack at the slow corner, and in front of its clock pin beyond that. The slack is read with the
  gate's clock pin still early.
- The balance target is the latest leaf without delay cells. A leaf that its cells took more than half the
  tolerance past it loses the cell nearest the excess.
- An ungated trunk group of more than eight registers takes the halved leaf tree of the fine gates, with its leaf
  parts kept within 300 um and a part farther than a trunk step from the root reached through ``sg13g2_buf_16``
  repeaters. Three groups of the block (FIFO write side, ring unit, window) and two of ``icr_d3`` qualified.
- A fine gate with eight registers or fewer spread over more than 100 um drives them through one ``sg13g2_buf_8``.
- The routed-layout hold repair works to 0.10 ns, and further per path class (below), in place of one 0.16 ns for
  the block and 0.03 ns for ``icr_d3``.

Steps and results
-----------------

The tree changes went in one at a time, each routed on both levels and weighed with the idle check. Power is at
the typical corner in the idle check's windows, an estimate; latency is the clock report's at slow with spare flops
in. The last row of the second table is Y3, the layouts of release 4.0.

+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| figure                        | block Y2       | block Y3       | icr_d3 Y2      | icr_d3 Y3      | aim          |
+===============================+================+================+================+================+==============+
| full load, mW                 | 25.594         | 24.640 (-24.0%)| 22.343         | 21.743 (-21.8%)| -20%         |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| blanked frame, mW             | 3.562          | 3.244 (-19.5%) | 2.982          | 2.831 (-27.7%) | -10%         |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| idle share                    | 13.9%          | 13.2%          | 13.3%          | 13.0%          | 13.5%        |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| clk_core latest / skew, ns    | 2.744 / 0.336  | 2.759 / 0.404  | 2.804 / 0.289  | 2.737 / 0.322  | 2.85 / 0.6   |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| clk_link latest / skew, ns    | 1.309 / 0.143  | 1.301 / 0.140  | 1.332 / 0.193  | 1.334 / 0.203  | 2.7 / 0.5    |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| delay cells, full / idle mW   | 541, 1.388 /   | 432, 0.801 /   | 542, 1.448 /   | 431, 0.886 /   |              |
|                               | 0.397          | 0.331          | 0.466          | 0.391          |              |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| gate fit, mW on edges that    | 9.100 of       | 8.640 of       | 7.761 of       | 7.388 of       |              |
| change nothing, full load     | 11.331         | 10.754         | 10.075         | 9.576          |              |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+
| flow setup slow / hold fast   | +0.299 / +0.139| +0.243 / +0.115| +0.309 / +0.057| +0.370 / +0.124|+0.10 / +0.05 |
+-------------------------------+----------------+----------------+----------------+----------------+--------------+

The steps, on the same RTL:

+----------------------------------------------+-----------------------+-----------------------+
| step                                         | block full / blanked  | icr_d3 full / blanked |
|                                              | / share               | / share, latest sink  |
+==============================================+=======================+=======================+
| delay behind gates (margin 0.30 ns)          | 25.154 / 3.459 / 13.8%| 21.779 / 2.845 /      |
|                                              |                       | 13.1%, 2.852 ns       |
+----------------------------------------------+-----------------------+-----------------------+
| and the target without padded leaves         | 24.741 / 3.363 / 13.6%| 21.666 / 2.813 /      |
|                                              |                       | 13.0%, 2.697 ns       |
+----------------------------------------------+-----------------------+-----------------------+
| and halved trees for ungated groups          | 24.543 / 3.178 / 12.9%| 21.617 / 2.709 /      |
|                                              |                       | 12.5%, 2.727 ns       |
+----------------------------------------------+-----------------------+-----------------------+
| and parts within 300 um, delay behind a gate | 24.640 / 3.244 / 13.2%| 21.743 / 2.831 /      |
| only over a buffer, margin 0.45 ns (Y3)      |                       | 13.0%, 2.737 ns       |
+----------------------------------------------+-----------------------+-----------------------+

The first step alone missed the trunk plan's 2.85 ns on ``icr_d3`` by 2 ps (the clock report's target check failed),
at a row buffer slot gate whose cells had overshot. The second brought the balance target on the global routes from
2.657 to 2.496 ns there. The third took the FIFO write side's ungated tree from 0.358 to 0.155 mW, but a rehearsal
of the release run on that layout (commit e5abfc0) failed the block's clock slew at sign-off's typical corner,
182.21 ps against 150 ps at ``output_fifo.wr_flushing``: placement had put that flop 1.5 mm west of its unit, and its
leaf buffer sat at the mean of a part that held it. The same layouts showed the ring core gate's enable at -0.004 ns
on one run's global routes, with the delay moved behind it on a placement estimate that read the path 0.27 ns better.
The last step keeps leaf parts within 300 um with repeaters to far ones, raises the margin to 0.45 ns, and moves delay
behind a gate only where the gate drives a buffer, since a cell of drive 1 beside a bank's three phase flops left them
at 0.213 ns of slew at the slow corner. It gave back 0.1 mW of full load and 0.07 mW of the blanked frame. On the
final global routes the gating checks keep +0.284 ns setup and +0.551 ns hold on the block's regional gates and
+0.666 and +0.311 ns on its fine gates, and +0.641, +0.592, +0.571 and +0.310 ns on ``icr_d3``. The bank phase gates
keep most of their delay in front, because their enables arrive late.

Hold by path class
------------------

``make hold-classes`` reads sign-off's hold reports of a run and times each of their paths again in the flow's timer
on the routed database (``scripts/hold_classes.py`` and ``.tcl``). On Y2's two sign-off runs, 140 paths:

+----------------+--------+-------+---------------------------+---------------------------------------------+
| class          | corner | paths | flow minus sign-off, ns   | worst                                       |
+================+========+=======+===========================+=============================================+
| memory input   | fast   | 30    | +0.013 to +0.046          | ``output_fifo.storage.high_ram/A_DIN[21]``  |
+----------------+--------+-------+---------------------------+---------------------------------------------+
| scan input     | fast   | 18    | -0.005 to +0.066          | ``ring.staged_ceiling[1]/SCD``              |
+----------------+--------+-------+---------------------------+---------------------------------------------+
| port input     | fast   | 22    | -0.006 to +0.052          | ``event_input.skid_data[10]/D``             |
+----------------+--------+-------+---------------------------+---------------------------------------------+
| memory input   | slow   | 24    | -0.065 to +0.001          |                                             |
+----------------+--------+-------+---------------------------+---------------------------------------------+

No path between two registers stood in those reports. Each class's margin is the largest difference plus 0.05 ns,
rounded up: memory 0.10, scan 0.12, port 0.11 and registers 0.10 ns (``flow/route_settings.tcl``). On Y3 the hold
repair at 0.10 ns added 1,431 cells to the block and 1,163 to ``icr_d3``, and the class step one scan-input cell to
each; the ECO stage changed 1,494 and 1,232 cells in all, against 3,841 and 1,217 on Y2.

Not done
--------

- The class margins rest on the 15 to 20 worst paths that each of sign-off's reports lists, so classes with no path
  there (registers) keep the base margin unmeasured.
- Sign-off of these layouts is the release run's (``runs/r4_release_4_0.rst``).
