I1: idle power on blanked frames
================================

The first estimate of idle power on the placed netlist gave 29.6% of full load against the 15% target (run record
P1). Built again from the RTL of commit 4c2035a for this run, it gave 30.8%. We read the power of every instance in
the idle window of the workload run and summed it by register group.

+------------------------------+---------+---------------------------------------------------------------------+
| group                        | idle mW | why it switched                                                     |
+==============================+=========+=====================================================================+
| retire buffer, 480 flops     | 2.53    | the retire gate opened at every close, and the buffer loaded the    |
|                              |         | stale slots of the next window entry every row                      |
+------------------------------+---------+---------------------------------------------------------------------+
| retire queue, 256 flops      | 1.32    | clocked under the same gate                                         |
+------------------------------+---------+---------------------------------------------------------------------+
| S1 gather registers          | 1.9     | every marker opened MRG and loaded S1 with the sums of stale slots  |
+------------------------------+---------+---------------------------------------------------------------------+
| combinational logic          | 1.64    | the gather and S1 logic followed the markers' random columns, and   |
|                              |         | the 512-bit retire read switched twice a row                        |
+------------------------------+---------+---------------------------------------------------------------------+
| sequencer, 51 ungated flops  | 0.60    | close tokens, rows and tags were clocked every cycle                |
+------------------------------+---------+---------------------------------------------------------------------+
| window strobes, bank load    | about   | strobed or clocked for empty rows                                   |
| phase, row buffer counts     | 0.25    |                                                                     |
+------------------------------+---------+---------------------------------------------------------------------+

The fix keeps every region shut that a marker or an empty row does not need. MRG opens only for an event in S0, not for
any beat. RET opens only for the load of a stored row that holds events, and its row data got a gate of their own. A
new gate (SEQ) covers the sequencer's close pipeline, 51 flops that change only while a close is on its way. The bank
load-read phase now uses the same term as the bank enable at that edge. The window load strobe fires only for an
occupied row or a valid entry, and the row buffer opens for a clear only when it holds events. A marker loads only row,
tag and charge into the port register, so the gather logic stays still. The retire entry select moves only to an entry
that holds a row. S0 and the bank enable flops stay ungated as before (Design review, R3 and R9).

The figures come from our own build of each step, with the same testbench and check scripts, at the typical corner with
placement parasitics and no clock tree.

+-------------------------------------+----------------------+----------------------+----------------------+
| figure                              | commit 4c2035a       | first six changes    | commit ccaa130       |
+=====================================+======================+======================+======================+
| idle, standard cells                | 11.231 mW            | 3.112 mW             | 2.363 mW             |
+-------------------------------------+----------------------+----------------------+----------------------+
| full load, standard cells           | 36.487 mW            | 33.725 mW            | 33.574 mW            |
+-------------------------------------+----------------------+----------------------+----------------------+
| idle against full load              | 30.8%, FAIL          | 9.2%                 | 7.0%                 |
+-------------------------------------+----------------------+----------------------+----------------------+
| pin toggles in the idle window      | 976,656              | 548,528              | 198,122              |
+-------------------------------------+----------------------+----------------------+----------------------+
| gated clk_core flops                | 97.2%, 162 of 5,772  | 98.1%, 112 of 5,772  | 98.0%, 114 of 5,775  |
|                                     | ungated              | ungated              | ungated              |
+-------------------------------------+----------------------+----------------------+----------------------+
| cells, flops, clock gates           | 31,055, 6,100, 57    | 30,507, 6,100, 59    | 30,483, 6,103, 59    |
+-------------------------------------+----------------------+----------------------+----------------------+
| cell area                           | 527,915 um2          | 519,858 um2          | 520,842 um2          |
+-------------------------------------+----------------------+----------------------+----------------------+
| placed clk_core setup WNS           | +0.597 ns            | +0.498 ns            | +0.499 ns            |
+-------------------------------------+----------------------+----------------------+----------------------+
| placed hold at slow, ideal clocks   | -0.662 ns, 611       |                      | -0.654 ns, 620       |
|                                     | endpoints            |                      | endpoints            |
+-------------------------------------+----------------------+----------------------+----------------------+

By unit the idle power fell from 4.269 to 0.007 mW in the retire unit, from 2.656 to 0.004 mW in the merge unit and
from 1.637 to 0.268 mW in combinational logic. Full load fell by 2.9 mW, mostly in the retire buffer, which is now
clocked once a row instead of every cycle while RET is open. The hold misses are the same SRAM write-data paths as in
P1, left to the clock tree stage.

About 1.6 mW of the 2.36 mW left is flops and gates clocked every cycle: S0 (0.34 mW), the FIFO write side and its
synchronizers (0.53 mW), the bank enable flops (0.40 mW), the window strobes, the ring unit's clk_core side and the
close gate. The rest is combinational logic and IN once a row.

The testbench passes all twelve runs with 1000 events per 1000 cycles, the four-state reset simulation passes on the
synthesized netlist, and five mutants of the new enables each fail the testbench. The new gate enables were timed with
ideal clocks only, where the close gate has 2.11 ns of slack and about 1.3 ns once its gate sits 0.8 ns ahead of its
flops on a trunk tap. The estimate leaves out the trunk and the leaves that feed the gates and the ungated flops every
cycle, so the ratio will be higher on the routed layout. Idle power was not measured on a routed layout of this RTL.
