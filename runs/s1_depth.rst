S1: ring depth from the first synthesis
=======================================

The plan sets ``RING_DEPTH`` after the first synthesis to the depth, 3 or 4, whose cell count lies nearest 31,000.
We synthesized the full RTL at both depths at the slow corner with the functional constraints, every register kept.

+------------------------------+----------+----------+
| figure                       | depth 4  | depth 3  |
+==============================+==========+==========+
| logic cells (no buffers/ties)| 29,340   | 23,560   |
+------------------------------+----------+----------+
| flops                        | 6,089    | 4,968    |
+------------------------------+----------+----------+
| cells                        | 31,509   | 25,592   |
+------------------------------+----------+----------+
| standard-cell area mm2       | 0.530    | 0.430    |
+------------------------------+----------+----------+
| macro area mm2               | 0.938    | 0.760    |
+------------------------------+----------+----------+
| estimated slack ns           | +0.02    | +0.002   |
+------------------------------+----------+----------+

The cells row is the synthesis report's count, which includes the ten SRAM macros. Without them, the basis of every
later count, depth 4 gives 31,499 cells and depth 3 gives 25,582. Depth 4 lies 499 cells from 31,000 and depth 3 lies
5,418 below it, so the block is built at depth 4. Throughput does not
depend on the depth. The estimate is the synthesis tool's own placement-free one, with ideal clocks.

The worst clk_core paths were the FIFO's discard count, which decodes the synchronized Gray read pointer and subtracts
it in one cycle, and the fan-out of the snapshot holding register's valid flag.
