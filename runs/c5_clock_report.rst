C5: the clock report on sign-off's terms
========================================

The clock report of the own checks (``make clock-report``) gives the latency per region of every clock and the setup
slack of every clock gate's enable. Until this run it timed the routed layout in a way of its own, and its enable
slacks differed from sign-off's in two ways. It read the kit's standard-cell Liberty (revision 0.1.4) and the hand-off
SPEF, which run C4 found to read register-started enables 0.25 to 0.28 ns low. It also read the constraints before the
clocks were propagated, so the port budgets, which ``at_mean_arrival`` counts from the mean register arrival once the
tree is built, counted from an ideal edge. An enable launched from ``evt_in_data`` or ``evt_in_valid`` then arrived
about 2.4 ns early, and the report hid the port-started paths that fail first at 6.25 ns.

Fix
---

- ``scripts/clock_latency.tcl`` sets ``::clock_tree_built`` and propagates the clocks when it reads the constraints,
  as ``flow/route_setup.tcl`` does for the routing stages, so the input delays take a reference pin.
- It reads the flow platform's cell Liberty, the copy that placement, the tree builder, repair and sign-off read.
- The flow writes one extraction of the routed layout (``final.spef``, typical wires, read for both corners). The
  script now extracts the routed DEF in each corner's session with the platform's rules and the flow's via
  resistances, and scales the capacitance by 1.12 at slow and 0.88 at fast, as the hand-off SPEF does. It no longer
  needs ``make handoff``.
- ``scripts/clock_report.py`` fails when an enable misses its gating check at slow or fast, and names the gates.
  Its insertion, skew and target verdicts are unchanged.
- ``scripts/gate_enable_path.tcl`` reads the constraints the same way, and ``scripts/path_figures.tcl`` gives a
  port-started path its launch at the reference clock arrival.

What was run
------------

- ``make route JOBS=3 PNR_THREADS=3 ROUTE_THREADS=3`` from commit e787ef5, whose flow, RTL and constraints are those
  of release 4.0 (c569350), in about 15 min. Its ``final.def`` is byte for byte that of an earlier build of release
  4.0, so this is Y3's layout. The flow's final timing reads +0.243 ns setup at slow and +0.115 ns hold at fast.
- ``make clock-report`` with the new scripts at three threads. Every verdict passed: clk_core 2.731 ns / 0.404 ns at
  slow against the 2.85 ns target, clk_link 1.278 / 0.136 ns, enables worst 0.175 ns at slow and 2.311 ns at fast.
- ``signoff run signoff/icr.toml --only timing --out build/signoff/timing -j 3`` on the same layout: SIGNOFF
  PARTIAL, all eight timing checks passing, setup +0.171 ns and hold +0.096 ns, as in R4. Its enable slacks are the
  ``slack max setup`` items of the ``GATE`` pins in the functional sessions at slow and fast.
- The earlier ``clock_latency.tcl`` (commit e787ef5) on the same DEF with the hand-off SPEF of release 4.0, for the
  before column. It reproduces the enable table that the specification gave for Y3.
- ``make clock-report-bad``.

Enable slacks beside sign-off's
-------------------------------

Setup slack of the clock gating check at the enable of the ten worst gates of sign-off, and a few more, in ns. The
rank is sign-off's among the 165 gates. The before column is the earlier report, which read three of the port-started
enables from a register (``event_input.open_row[0]``). A payload gate is named by candidate row, tile and slot.

Slow corner (1.08 V, 125 C):

+------+------------------------------+------------------+--------+----------+-------------------------------+
| rank | gate                         | before           | report | sign-off | enable from                   |
+======+==============================+==================+========+==========+===============================+
| 1    | ``ring.core_gate``           | 1.058 (register) | 0.1747 | 0.1747   | ``evt_in_data[24]``           |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 2    | payload gate 2.1.3           | 0.635            | 0.8245 | 0.8245   | ``event_input.head_odd[1]``   |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 3    | payload gate 0.0.1           | 0.591            | 0.8329 | 0.8329   | ``event_input.gather_row[0]`` |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 4    | payload gate 1.1.0           | 0.655            | 0.8632 | 0.8632   | ``event_input.gather_row[0]`` |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 5    | ``event_input.port_gate``    | 1.059 (register) | 0.8654 | 0.8654   | ``evt_in_valid``              |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 6    | payload gate 1.0.1           | 0.656            | 0.8730 | 0.8730   | ``event_input.gather_row[0]`` |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 7    | payload gate 1.1.3           | 0.654            | 0.8760 | 0.8760   | ``event_input.head_odd[1]``   |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 8    | payload gate 1.0.3           | 0.660            | 0.8785 | 0.8785   | ``event_input.gather_row[0]`` |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 9    | payload gate 0.1.3           | 0.682            | 0.8859 | 0.8859   | ``event_input.head_odd[1]``   |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 10   | payload gate 0.1.0           | 0.739            | 0.9107 | 0.9107   | ``event_input.head_odd[1]``   |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 13   | ``sequencer.occupancy_gate`` | 0.715            | 0.9671 | 0.9671   | ``sequencer.close_b_row[2]``  |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 21   | ``event_input.skid_gate``    | 1.034 (register) | 1.0086 | 1.0086   | ``evt_in_valid``              |
+------+------------------------------+------------------+--------+----------+-------------------------------+
| 116  | ``output_fifo.spare_gate``   | 4.807            | 3.6141 | 3.6141   | ``link_out_ready``            |
+------+------------------------------+------------------+--------+----------+-------------------------------+

Fast corner (1.32 V, -40 C):

+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| rank | gate                         | before                   | report | sign-off | enable from                   |
+======+==============================+==========================+========+==========+===============================+
| 1    | ``ring.core_gate``           | 3.299                    | 2.3105 | 2.3105   | ``evt_in_data[24]``           |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 2    | ``event_input.port_gate``    | 3.597                    | 2.5781 | 2.5781   | ``evt_in_valid``              |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 3    | ``event_input.skid_gate``    | 3.646                    | 2.6129 | 2.6129   | ``evt_in_valid``              |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 4    | payload gate 0.0.1           | 4.405                    | 4.5258 | 4.5258   | ``event_input.gather_row[0]`` |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 5    | payload gate 2.1.3           | 4.468                    | 4.5623 | 4.5623   | ``event_input.head_odd[1]``   |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 6    | ``merge.merge_gate``         | 4.486 (``head_data[9]``) | 4.5656 | 4.5656   | ``event_input.head_data[8]``  |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 7    | payload gate 0.0.2           | 4.443                    | 4.5720 | 4.5720   | ``event_input.gather_row[0]`` |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 8    | payload gate 0.1.2           | 4.443                    | 4.5730 | 4.5730   | ``event_input.gather_row[0]`` |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 9    | payload gate 1.1.3           | 4.470                    | 4.5730 | 4.5730   | ``event_input.head_odd[1]``   |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 10   | payload gate 0.1.3           | 4.445                    | 4.5739 | 4.5739   | ``event_input.gather_row[0]`` |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 39   | ``sequencer.occupancy_gate`` | 4.604                    | 4.7290 | 4.7290   | ``sequencer.close_b_row[2]``  |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+
| 45   | ``output_fifo.spare_gate``   | 5.356                    | 4.8673 | 4.8673   | ``link_out_ready``            |
+------+------------------------------+--------------------------+--------+----------+-------------------------------+

- The report now equals sign-off on all 165 gates at both corners, start points included, within the 0.00005 ns of
  its four decimals. Both sessions choose the same reference pins for the port budgets
  (``window.entries[3].tiles[0].tile_slots[32]`` for clk_core at slow, ``tiles[4].tile_slots[27]`` at fast), and
  the report's SPEF of each corner differs from sign-off's own extraction in its date line alone. The hand-off SPEF
  holds 561.98 against 549.11 capacitance units at slow.
- Before, the 161 enables that start at registers read 0.028 to 0.274 ns low at slow (median 0.142 ns) and 0.012 to
  0.139 ns low at fast. The four that start at ports read too good. At slow the ring core gate and both of S0's gates
  showed a register path in place of the port path, and the FIFO's spare gate, whose enable starts at
  ``link_out_ready``, read 1.193 ns too good. At fast the four read 0.489 to 1.033 ns too good.

The ring core gate's enable at slow, from ``scripts/gate_enable_path.tcl`` on the report's extraction. The input delay
counts from the clk_core arrival at the reference register, 2.47 ns, where the earlier session counted from 0::

                    0.0514    0.0067    2.4705 ^ window.entries[3].tiles[0].tile_slots[32]$_DFFE_PP_/CLK
                              3.2000    5.6705 ^ input external delay
     1    0.0041    0.0343    0.0056    5.6761 ^ evt_in_data[24] (in)
  ...
                                        7.9787   data arrival time
                             -0.2021    8.1534   library setup time
                                        0.1747   slack (MET)

On revision B's layout sign-off read this gate at 0.256 ns from the same bit. With a 6.25 ns clock and the same
3.2 ns input budget the period shrinks by 0.893 ns and the uncertainty by 0.027 ns, so this path would miss by about
0.69 ns.

Bad cases
---------

``make clock-report-bad`` passed. Bank 5's leaf buffers swapped for delay cells still fail on skew and insertion
(clk_core 5.176 ns and 2.749 ns skew at slow). That copy stays on a placement estimate: its extraction wrote nets
whose wires no longer reach the swapped cells' pins, and the timer refused the file (``STA-1670`` syntax error),
which the report, as it should, failed as unable to run. The new case reads the routed layout with
``tests/cases/late_event_bit.sdc``, the functional constraints with 1.5 ns more input delay on ``evt_in_data[24]``::

  FAIL clock_report: gate enables at slow: 1 of 165 miss the gating check
    ring.core_gate.gate_cell at slow: -1.325 ns from evt_in_data[24]
  PASS clock_report: gate enables at fast: 165 timed, worst 0.810 ns at ring.core_gate.gate_cell from evt_in_data[24]
  the clock report names ring.core_gate.gate_cell late

The latency script also fails as unable to run when it is asked to extract a layout without routed clock nets.

Not done
--------

- The specification's latency tables per region, of the block and of ``icr_d3``, are still the earlier report's. On
  this layout the new report gives clk_core 2.731 against 2.759 ns latest at slow, and every region moves by a
  similar amount. They were not rewritten here.
- ``icr_d3`` was not built or read again, so its enable figures in the specification stay the earlier report's.
- Hold on the gating checks is not part of the report, which reads setup paths only. Sign-off's hold items of the
  enables pass.
- The extraction takes about 30 s in each of the three sessions. It is not shared between them.
