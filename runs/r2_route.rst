R2: ties, port buffers and clk_link balanced
============================================

R2 repeated R1 on the same placed database with the fixes for R1's faults. The clock tree stage now gives every
switching port a buffer and every pin behind a tie cell a tie of its own, so that no repair can chain tie nets again.
Nets are named apart from instances. The ungated clk_link flops beside the link gate get a tap buffer of their own,
which the balancing can delay, and the leaves are balanced a second time on the global routes.

+----------------------------------+------------------+------------------+
| figure, slow corner              | R1               | R2               |
+==================================+==================+==================+
| clk_core setup WNS, final        | +0.44 ns         | +0.63 ns         |
+----------------------------------+------------------+------------------+
| TNS                              | 0                | 0                |
+----------------------------------+------------------+------------------+
| hold WNS, slow and fast          | +0.18 / +0.06 ns | +0.18 / +0.085 ns|
+----------------------------------+------------------+------------------+
| overflow, router violations      | 0, 0             | 0, 0             |
+----------------------------------+------------------+------------------+
| clk_core insertion and skew      | 2.244 / 0.587 ns | 2.472 / 0.285 ns |
+----------------------------------+------------------+------------------+
| clk_link insertion and skew      | 1.459 / 0.923 ns | 1.173 / 0.124 ns |
+----------------------------------+------------------+------------------+
| sign-off setup WNS               |                  | +0.517 ns        |
+----------------------------------+------------------+------------------+
| sign-off hold WNS                | -0.033 ns        | +0.059 ns        |
+----------------------------------+------------------+------------------+
| pins over the slew limit         | 517              | 4                |
+----------------------------------+------------------+------------------+

The clock report passed at every corner. Balancing on the global routes raised clk_core's latest arrival by 0.23 ns
and halved its skew. Four pins stayed over the slew limit at sign-off, on repair buffer nets with 1.2 to 1.4 ns of
slew at the slow corner. Sign-off extracts about 12% more capacitance than the flow's own rules at that corner, so the
repair margins of the flow were too small for them. R3 raised the margins (run record R3).
