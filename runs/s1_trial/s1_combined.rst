Trial S1 combined: frame decode, early enables and the bank read at the close on icr_160
=========================================================================================

The three fixes of trial S1 were each measured alone on ``icr_160``: the frame decode behind S0 (P4), the early
registered enables (P3) and the bank read launched at the close, candidate (a) of P1. Here they are stacked in one
trial folder and measured together at placement and after global routing. The released RTL is unchanged.

+------------------------------------+--------------------------------------------------------------------------+
| trial folder                       | contents                                                                 |
+====================================+==========================================================================+
| ``runs/s1_trial/s1_combined``      | ``01_frame_decode.patch`` (P4), ``02_early_enables.patch`` (P3 on P4),   |
|                                    | ``03_read_at_close.patch`` (P1 (a) on both), ``multicycle.sdc``,         |
|                                    | ``bad/early_capture.patch``, ``early_enable_check.sv``                   |
+------------------------------------+--------------------------------------------------------------------------+
| ``runs/s1_trial/s1_combined_g``    | the same 01 to 03 and ``multicycle.sdc``, and                            |
|                                    | ``04_read_lookup_ahead.patch``                                           |
+------------------------------------+--------------------------------------------------------------------------+

01 and 02 are copies of the P3+P4 trial's patches, and ``multicycle.sdc`` is candidate (a)'s fragment. 03 is
candidate (a)'s patch reworked, since four of its hunks in the sequencer do not apply once P3 has moved the bank
enables a cycle ahead.

The bank schedule after 03
--------------------------

03 keeps candidate (a)'s schedule as the record "Bank schedule of icr_160" gives it: the read registers load at C-1
from the issuing close, C launches the read and loads the write of row r, C+1 is held back, and C+2 writes and
captures. It differs from candidate (a) alone in these points:

- P3 already looks up the occupancy of row r+4 at the issue and carries it beside the token (``read_next``,
  ``close_a_read``). Candidate (a) had added the same lookup under other names, so 03 uses P3's flops.
- ``load_a`` keeps P3's form, in which an event of the closing row in S3 opens the banks even if it merged. In the new
  schedule that edge is C, the read's launch, so a close whose last event merged, with nothing to read or write,
  gets one bank edge at C with no access and no register load, as under P3.
- The phase gate's registered enable follows the new schedule. ``bank_enable_after`` now gives ``load_a`` and
  ``write_phase`` a cycle ahead. P3's term for the edge C+1 (``close_a_valid`` with a read or a write) is dropped,
  because that edge is now held back.
- The read's own enable, ``read_early``, comes from the issue and is known only in the issuing cycle. No register
  can hold it a cycle ahead, so the bank adds ``load_read_next`` (which equals ``read_early``) to ``phase_open`` at the
  phase gate. Before every edge ``phase_open || load_read_next`` equals ``enable_next || enable``, so a shut gate
  still hides only edges at which its flops would not change.
- ``read_phase`` is set only with ``write_phase``, so the close gate's registered enable (``close_open``) covers it
  without a new term.

We did not give the phase gate the head beat's close request instead of the issue, as the close gate has it. In a
stalled close that request stays high while no phase flop loads, and the power rules' phase gate check would reject
the open gate.
Making ``enable`` and ``load_read`` ungated flops would move the issue off the gate's enable too, at the cost of 16
flops clocked in every cycle, blanked frames included.

The testbench's bank read check, the power rules' bank gate window, write data gate and phase gate loads and the probe
names are candidate (a)'s, unchanged. The bad variant ``bad/early_capture.patch`` applies after 03 and captures one
edge early by opening C+1, as candidate (a)'s did.

Checks
------

All simulations ran at ``+period_ns=6.25``. The block's own period of 7.1428 ns was not run.

+------------------------------------------------------------+---------------------------+---------------------------+
| check                                                      | S1                        | S1 + 04                   |
+============================================================+===========================+===========================+
| ``make LEVEL=icr_160 TRIAL=... bench JOBS=3``              | lock 2/2, design 14/14,   | lock 2/2, design 14/14,   |
|                                                            | bench 17/17               | bench 17/17               |
+------------------------------------------------------------+---------------------------+---------------------------+
| ``make ... power-rules``, twelve runs with the rules and   | 12 of 12 pass             | 12 of 12 pass             |
| the bank read check                                        |                           |                           |
+------------------------------------------------------------+---------------------------+---------------------------+
| bank reads checked in short_rows, close_stall, workload    | 12,280, 4,096, 4,224      | 12,280, 4,096, 4,224      |
+------------------------------------------------------------+---------------------------+---------------------------+
| short_rows: stall cycles in rows 2 to 255 of frames 0 to 2 | 0, 0, 0                   | 0, 0, 0                   |
+------------------------------------------------------------+---------------------------+---------------------------+
| bad variant, twelve runs with the rules                    | 12 of 12 fail on the bank | 12 of 12 fail on the bank |
|                                                            | read check                | read check                |
+------------------------------------------------------------+---------------------------+---------------------------+
| early-enable check, twelve runs                            | 12 of 12 pass             | 12 of 12 pass             |
+------------------------------------------------------------+---------------------------+---------------------------+
| bank read proof, depth 24                                  | proved                    | proved                    |
+------------------------------------------------------------+---------------------------+---------------------------+
| bad variant's proof                                        | fails from reset, step 17 | fails from reset, step 23 |
+------------------------------------------------------------+---------------------------+---------------------------+

- The bad variant's first messages in short_rows (6682.6 ns on S1) were of all three kinds: an access at the edge
  after a read, no capture at the second edge and a capture with no read two edges before. Every failing run of both
  builds stopped on a bank read message. On S1 + 04 the same patch applies after 04.
- ``early_enable_check.sv`` is the P3+P4 trial's check with the phase gate's terms changed: ``phase_open`` must equal
  ``load_a || write_phase || enable`` and the gate's enable must equal ``enable_next || enable`` at every clk_core edge
  after a core reset (5,241 to 73,092 edges a run). It is bound in beside the power rules, with the same runner and
  simulator command as ``make power-rules`` and the file added at the end. A copy of S1 whose phase gate takes
  ``phase_open`` alone failed it in short_rows and workload (``early enable: bank 0 phase gate enable differs``), and
  short_rows then failed the bank read check and the expected words.
- ``formal/read_s1.sby`` proves candidate (a)'s property on S1's sequencer and one bank with ``-DEARLY_ENABLES``,
  which connects P3's ports. The induction needed two more lemmas: the registered enables of the close gate and of
  the phase gate are set whenever a flop under them is set. The bad variant failed from reset at step 17
  (``capture_only_second``), as candidate (a)'s did. ``formal/read_s1g.sby`` is the same proof on S1 + 04, whose bad
  variant failed from reset at step 23 (``no_access_between``).

Slack by class
--------------

Setup slack at the slow corner from ``make slack-classes``, worst slack with failing endpoints in parentheses, on
``5_detail_place`` and ``7_global_route``. The plain, P3+P4 and P1 (a) columns are the class tables of the builds
that their records describe. "S1 + 04" is ``s1_combined_g``.

+------------------------------------+-------------+-------------+-------------+-------+---------+
| class, placement                   | plain       | P3+P4       | P1 (a)      | S1    | S1 + 04 |
+====================================+=============+=============+=============+=======+=========+
| bank read into capture             | -0.193 (17) | -0.322 (11) | 4.356       | 4.140 | 3.934   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| event input                        | -0.242 (11) | 0.394       | -0.612 (11) | 0.906 | 0.938   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| ring core gate from a port         | 0.520       | none        | 0.209       | none  | none    |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| S0 port and skid gates (port)      | 1.777       | 1.508       | 1.953       | 1.722 | 1.898   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| link spare gate (port)             | 4.472       | 4.483       | 4.043       | 3.708 | 4.637   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| bank phase gates                   | 0.835       | 5.482       | 0.839       | 1.422 | 1.703   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| bank, control, data, capture gates | 4.468       | 4.282       | 4.810       | 4.660 | 4.466   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| merge gate                         | 1.491       | 3.669       | 2.178       | 2.591 | 3.573   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| payload gates                      | 0.891       | 1.061       | 1.024       | 1.510 | 1.503   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| other merge gates                  | 1.616       | 1.776       | 2.008       | 2.473 | 2.937   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| window tile gates                  | 2.636       | 3.904       | 1.724       | 3.740 | 4.197   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| window gate                        | 4.063       | 4.291       | 4.098       | 4.228 | 4.494   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| OCC                                | 1.204       | 5.462       | 1.083       | 5.535 | 5.503   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| SEQ                                | 1.820       | 3.365       | 2.725       | 3.494 | 3.684   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| RET regional                       | 2.538       | 5.535       | 2.213       | 5.518 | 5.448   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| retire fine gates                  | 1.688       | 2.318       | 1.852       | 2.155 | 2.812   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| RING from registers                | none        | 2.325       | none        | 3.189 | 3.043   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| RB regional                        | 3.215       | 2.629       | 3.296       | 3.623 | 3.679   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| row buffer fine gates              | 1.889       | 2.723       | 2.691       | 2.572 | 3.217   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| S0 input and row gates             | 2.653       | 3.152       | 1.728       | 2.328 | 2.929   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| output FIFO gates                  | 3.264       | 4.072       | 3.829       | 3.763 | 3.534   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| merge loop                         | 0.207       | 0.226       | 0.230       | 1.077 | 0.983   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| crossings                          | 3.975       | 4.021       | 4.326       | 3.993 | 4.035   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| rest                               | 0.010       | 0.154       | 0.224       | 0.964 | 0.975   |
+------------------------------------+-------------+-------------+-------------+-------+---------+

+------------------------------------+-------------+-------------+-------------+-------+---------+
| class, global route                | plain       | P3+P4       | P1 (a)      | S1    | S1 + 04 |
+====================================+=============+=============+=============+=======+=========+
| bank read into capture             | -0.533 (17) | -0.075 (5)  | 4.525       | 4.012 | 3.420   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| event input                        | -0.501 (11) | 0.209       | -0.917 (11) | 0.085 | 0.277   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| ring core gate from a port         | -0.624 (1)  | none        | -1.054 (1)  | none  | none    |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| S0 port and skid gates (port)      | 0.735       | 0.671       | 1.108       | 0.593 | 0.371   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| link spare gate (port)             | 3.443       | 3.727       | 3.534       | 3.518 | 3.905   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| bank phase gates                   | 0.539       | 4.738       | 0.759       | 0.461 | 0.928   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| bank, control, data, capture gates | 3.064       | 3.245       | 2.888       | 3.143 | 2.980   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| merge gate                         | 0.352       | 1.112       | 0.490       | 1.357 | 0.975   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| payload gates                      | 0.348       | 0.153       | 0.336       | 0.341 | 0.490   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| other merge gates                  | 1.201       | 1.536       | 1.136       | 1.086 | 1.482   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| window tile gates                  | 0.965       | 1.867       | 1.023       | 1.676 | 1.489   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| window gate                        | 2.250       | 2.112       | 0.975       | 1.568 | 1.711   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| OCC                                | 0.798       | 3.872       | 0.743       | 3.745 | 3.452   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| SEQ                                | 0.871       | 1.933       | 1.508       | 1.787 | 1.410   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| RET regional                       | 1.018       | 3.181       | 1.098       | 2.714 | 3.177   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| retire fine gates                  | 1.209       | 1.035       | 0.792       | 1.415 | 1.212   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| RING from registers                | none        | 1.151       | none        | 1.677 | 1.866   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| RB regional                        | 1.236       | 0.740       | 0.672       | 1.093 | 0.916   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| row buffer fine gates              | 1.474       | 2.100       | 1.473       | 1.830 | 1.769   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| S0 input and row gates             | 1.083       | 2.178       | 1.082       | 1.459 | 1.572   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| output FIFO gates                  | 2.487       | 2.835       | 1.943       | 2.318 | 2.113   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| merge loop                         | 0.352       | 0.143       | 0.569       | 0.133 | 0.465   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| crossings                          | 4.412       | 4.114       | 4.236       | 3.926 | 3.906   |
+------------------------------------+-------------+-------------+-------------+-------+---------+
| rest                               | -0.198 (5)  | -0.246 (10) | -0.295 (9)  | 0.096 | 0.508   |
+------------------------------------+-------------+-------------+-------------+-------+---------+

S1 has no failing endpoint in any class at either stage. After global routing two paths lie under the +0.10 ns aim,
the event input's tile decode (``evt_in_data[9]`` to ``event_input.head_even[0]``, +0.085 ns) and the issuing close's
bank enable in "rest" (``event_input.open_row[3]`` to ``banks[0].bank.enable``, +0.096 ns). The flow's own lines
read clk_core at +0.906 ns after placement and +0.096 ns after global routing, hold at +0.011 ns slow and +0.054 ns
fast. The classes that none of the patches touch moved by up to 0.9 ns between these builds (merge loop +0.207 to
+1.077 ns at placement), so a difference of a few tenths in one row is placement, not the patches.

Bank schedule paths
-------------------

From ``p1_bank_paths.tcl`` on each stage, run as the P1 record ran it (``BANK_PATHS_DATABASE`` naming the stage,
with the trial build's flow settings). The P1 (a) column is that record's.

+----------------------------------------------+--------+--------+---------+
| group, placement                             | P1 (a) | S1     | S1 + 04 |
+==============================================+========+========+=========+
| bank read into capture                       | +4.356 | +4.140 | +3.934  |
+----------------------------------------------+--------+--------+---------+
| phase gate enables from the input unit       | +0.839 | +1.422 | +1.703  |
+----------------------------------------------+--------+--------+---------+
| phase gate enables from the sequencer        | +1.355 | +2.042 | +2.038  |
+----------------------------------------------+--------+--------+---------+
| phase flops from the input unit              | +0.708 | +1.064 | +1.611  |
+----------------------------------------------+--------+--------+---------+
| control and write data registers             | +1.612 | +1.232 | +1.759  |
+----------------------------------------------+--------+--------+---------+
| bank, control, data and capture gate enables | +4.810 | +4.660 | +4.466  |
+----------------------------------------------+--------+--------+---------+
| bank into window                             | +0.378 | +1.026 | +1.009  |
+----------------------------------------------+--------+--------+---------+

+----------------------------------------------+--------+--------+---------+
| group, global route                          | P1 (a) | S1     | S1 + 04 |
+==============================================+========+========+=========+
| bank read into capture                       | +4.525 | +4.012 | +3.420  |
+----------------------------------------------+--------+--------+---------+
| phase gate enables from the input unit       | +0.759 | +0.461 | +0.928  |
+----------------------------------------------+--------+--------+---------+
| phase gate enables from the sequencer        | +1.802 | +1.321 | +1.613  |
+----------------------------------------------+--------+--------+---------+
| phase flops from the input unit              | +0.937 | +0.096 | +1.527  |
+----------------------------------------------+--------+--------+---------+
| control and write data registers             | +1.783 | +1.298 | +1.555  |
+----------------------------------------------+--------+--------+---------+
| bank, control, data and capture gate enables | +2.888 | +3.143 | +2.980  |
+----------------------------------------------+--------+--------+---------+
| bank into window                             | +0.145 | +0.645 | +0.646  |
+----------------------------------------------+--------+--------+---------+

With P3, the phase gates see no path from the row buffer any more, since its terms reach ``phase_open`` a cycle ahead.
What is left at the gate is the issuing close's read. After global routing no endpoint is under zero for hold at
slow or fast in either build.

The phase flops from the input unit carry the same logic in P1 (a) and S1, yet read +0.937 ns there and +0.096 ns
here. The path on S1 after global routing:

::

  2.620  event_input.open_row[3]/CLK       (input gate, row gate, a balancing delay cell of 0.670 ns)
  3.102  event_input.open_row[3]/Q
  5.817  after the 256-way occupancy lookup of row r+4 and the issue
  7.408  rebuffer4966/Y                     (0.766 ns, toward bank 0)
  8.078  banks[0].bank.enable/D             data arrival
  8.175  data required (phase gate output slew 0.905 ns at the flop)
  0.096  slack

The lookup is the part that a register can take off this path, which 04 does.

Lookup one close ahead (04)
---------------------------

Cause: the issuing close's bank enable runs from the open row through the occupancy lookup of row r+4, the issue
decision, and on to the phase flops and gates of all eight banks. Only the issue has to be decided in that cycle.

Fix: ``04_read_lookup_ahead.patch`` makes ``read_next`` a flop under the close gate that loads
``occupancy[open_row + 5]`` at each issue, the edge at which the open row moves from r-1 to r. It therefore holds the
occupancy of row r+4 when the close of row r issues. Between the two issues only the closes of rows r-1 and earlier
write the map, never row r+4, and from a core reset to the first close the map is clear, which the flop's reset
value matches. At the frame boundary the rows wrap as before (the close of row 251 loads row 0 of the frame then
closing, for the close of row 252).

Result after global routing: the phase flops from the input unit +0.096 to +1.527 ns, the phase gate enables from
the input unit +0.461 to +0.928 ns. The new lookup path into ``sequencer.read_next`` reads +0.985 ns. Synthesis gives
92 cells fewer and 1,696 um2 less than S1, with one flop more. No path of S1 + 04 is under +0.10 ns after global
routing, and clk_core reads +0.281 ns, hold +0.210 ns slow and +0.090 ns fast.

Size and power
--------------

+---------------------------------+-----------+-----------+-----------+-------------------+-------------------+
|                                 | plain     | P3+P4     | P1 (a)    | S1                | S1 + 04           |
+=================================+===========+===========+===========+===================+===================+
| cells                           | 27,526    | 27,698    | 27,767    | 28,008            | 27,916            |
+---------------------------------+-----------+-----------+-----------+-------------------+-------------------+
| flops                           | 6,105     | 6,122     | 6,114     | 6,130             | 6,131             |
+---------------------------------+-----------+-----------+-----------+-------------------+-------------------+
| standard-cell area, um2         | 498,412   | 499,720   | 499,147   | 502,830 (+0.89%)  | 501,134 (+0.55%)  |
+---------------------------------+-----------+-----------+-----------+-------------------+-------------------+
| starting utilization            | 0.5334    |           | 0.5337    | 0.5352            | 0.5345            |
+---------------------------------+-----------+-----------+-----------+-------------------+-------------------+
| full load, standard cells, mW   | 28.106    |           |           | 29.628            | 29.583            |
+---------------------------------+-----------+-----------+-----------+-------------------+-------------------+
| idle, standard cells, mW        | 3.465     |           |           | 3.915             | 4.064             |
+---------------------------------+-----------+-----------+-----------+-------------------+-------------------+
| idle share                      | 12.3%     |           |           | 13.2%             | 13.7%             |
+---------------------------------+-----------+-----------+-----------+-------------------+-------------------+

Cells, flops and area are synthesis's counts, and the utilization is the floorplan check's
(``make ... floorplan-check``, 8 of 8 checks passed on both builds). The flops of S1 are those of P3+P4 and candidate (a)'s, less the lookup flop
that both had.

The power figures are estimates: ``make LEVEL=icr_160 TRIAL=... idle-power CHECKS_STAGE=7_global_route
CHECKS_SPEF=build/.../pnr/7_global_route_slow.spef``, the workload run on the globally routed netlist weighed at the
typical corner with the router's estimate of the wires, the same method as the plain level's figures. Full load is
29.63 mW on S1 and 29.58 mW on S1 + 04, under the 30.98 mW that the plan allows. The idle shares pass the 15% limit,
and that of S1 + 04 lies 0.2 points over the 13.5% aim. Against the plain level the idle window gained 0.45 mW on S1,
0.35 mW of it in cells outside the units (clock tree, balancing and repair buffers), and S1 + 04 another 0.15 mW
there, while its sequencer rose by 0.004 mW. Those figures move with each tree that is built, and the idle breakdown,
which needs routed parasitics, was not run.

What remains
------------

- Event input: S0's tile decode reads +0.085 and +0.277 ns after global routing. Moving it behind S0 would lengthen
  the gather paths.
- Gather sums into the payload registers (``payload_sum``, ``payload_under``): +0.127 to +0.19 ns on S1 and +0.51 ns
  on S1 + 04 after global routing, but -0.246 ns with 10 failing on P3+P4. They failed in every earlier trial, so
  they remain the class to mend next (part of the sum or the compare a cycle earlier, or an occupied flag per slot).
  The payload gates read +0.34 and +0.49 ns.
- Bank into window, the popcount of the capture into the entry counts: +0.645 ns on both builds, against +0.11 to
  +0.23 ns in earlier builds.
- The merge loop reads +0.133 ns on S1 and +0.465 ns on S1 + 04.
- S0's port gate from ``evt_in_valid``: +0.593 and +0.371 ns, left for sign-off's gating check.
- Hold on S1 read +0.011 ns at slow after global routing in the flow's own line, under the +0.05 ns budget. S1 + 04
  read +0.210 ns. Hold is settled after detailed routing.
- Not run: detailed routing, sign-off timing and its gating check, the clock report, mutants, equivalence,
  gate-level simulation, the bench at 7.1428 ns, the idle breakdown and the bad variant without the RTL checks.
- The interface's rule for a register write against a frame's first beat, which P4 changes, is still to be revised.
