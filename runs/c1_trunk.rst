C1 and C2: spacing of the clk_core trunk
========================================

Both runs built the clock tree on the placed database of the RTL of commit 4c2035a (P1's floorplan, 5,772 clk_core
flops and 57 gates). The trunk runs from the southwest pin north along the strip's west side, east through channel S
to the junction at the strip edge, and on through channels N, S and L, as the specification describes under Clock
trunk as built. The stage scripts ran from the working tree before their commit (d5e3fa9).

C1 placed a sg13g2_buf_8 every 300 um and hung every gate at its trunk node, the window and row buffer gates with all
their sub-gates below them. Balancing then aimed every leaf at 2.97 ns at the slow corner, the latest leaf of clk_core,
which leaves nothing of the 3.0 ns limit for routing. The farthest banks sit about 3.2 mm of trunk from the pin, so a
300 um step puts about eleven buffers on that path. The window and row buffer gates drove their far sub-gates directly,
and one sg13g2_slgcp_1 driving 500 um of wire alone took 1 ns.

C2 doubled the step to at most 600 um and moved each gate that drives gates to the node where the trunk paths to its
sub-gates part, with a buf_8 beside it and buf_8 copies of the trunk out to the sub-gates. The balancing target fell
to 2.36 ns.

+----------------------------------+------------------+------------------+
| figure, slow corner              | C1, 300 um       | C2, 600 um,      |
|                                  |                  | branched gates   |
+==================================+==================+==================+
| balancing target, clk_core       | 2.97 ns          | 2.36 ns          |
+----------------------------------+------------------+------------------+
| clk_core setup WNS               | +0.34 ns         | +0.52 ns         |
+----------------------------------+------------------+------------------+
| TNS                              | 0                | 0                |
+----------------------------------+------------------+------------------+
| hold WNS, slow and fast          | +0.19 / +0.10 ns | +0.19 / +0.10 ns |
+----------------------------------+------------------+------------------+

The 600 um trunk with branched gates was kept for every later run. Both figures rest on placement parasitics, and the
latency of each region was measured only on the routed layouts (run records R1 to R3).
