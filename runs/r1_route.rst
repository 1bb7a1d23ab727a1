R1: first routed layout
=======================

R1 took C2's clock tree through global routing, detailed routing and finish, on the RTL of commit 4c2035a. The stage
scripts ran from the working tree before their commit (d5e3fa9). Global routing reported no overflow once the 2 um
gaps between back-to-back macro rows were closed below Metal5, and 6 to 8 gcell edges over capacity before that.
The router ended with no violation, and the flow's own timing met setup and hold.

The clock report on the extracted layout failed on clk_link and left clk_core at the edge of its skew limit::

  PASS clock_report: clk_core at slow: insertion 2.244 ns (limit 3.0), skew 0.587 ns (limit 0.6)
  FAIL clock_report: clk_link at slow: insertion 1.459 ns (limit 2.7), skew 0.923 ns (limit 0.5)
  FAIL clock_report: clk_link at typ: insertion 0.956 ns (limit 2.7), skew 0.603 ns (limit 0.5)

  region    flops   slow gate    min    max
  FR          160       0.558  1.445  1.459
  ungated      28           -  0.535  0.543

The 28 ungated clk_link flops hung straight on the clock net from the pin, with nothing in front of them that the
balancing could delay, so they arrived 0.9 ns ahead of the gated ones. On clk_core the row buffer's flops arrived
from 1.666 ns and the input unit's up to 2.197 ns, because the leaves had been balanced on the placement estimate
only.

The sign-off command's layout checks on R1 found further faults:

- a recovery check at -0.31 ns and hold at the fast corner at -0.033 ns,
- 39 nets without parasitics, where an instance and a net had the same name,
- 517 pins over the slew limit on tie nets, which repair had buffered into chains up to 1.4 mm long (a buf_1 driving
  0.4 pF), timed by the flow as slew 0 and by sign-off at 2.85 ns,
- 165 switching ports without a buffer.

R2 took the fixes (run record R2).

+----------------------------------+------------------+
| figure, slow corner              | R1               |
+==================================+==================+
| clk_core setup WNS, global route | +0.35 ns         |
+----------------------------------+------------------+
| clk_core setup WNS, final        | +0.44 ns         |
+----------------------------------+------------------+
| hold WNS, slow and fast          | +0.18 / +0.06 ns |
+----------------------------------+------------------+
| overflow, router violations      | 0, 0             |
+----------------------------------+------------------+
| clk_core insertion and skew      | 2.244 / 0.587 ns |
+----------------------------------+------------------+
| clk_link insertion and skew      | 1.459 / 0.923 ns |
+----------------------------------+------------------+
