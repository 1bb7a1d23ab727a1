S2: spare groups
================

Release 1.0 has no spare cells, so a functional fix after it needs every layer again. Run S2 is the flow of commit
d1fedeb, from synthesis to the routed layout with an empty build folder, followed by ``make checks``, the bad-input
targets of the changed checks and ``make floorplan-check``. The release figures beside it come from the flow of the
release, run in the same way on the same machine, whose clock report gave the release's 2.874 ns again.

Groups
------

Each group holds two sg13g2_sdfrbpq_1 flops (the scan master of 6,099 of the 6,103 design flops), NAND2, NOR2, AND2,
OR2, XOR2, MUX2, A21OI and O21AI gates, two sg13g2_inv_2, a sg13g2_buf_4, one open sg13g2_antennanp and a tie of each
value, 16 cells in two abutting rows of about 35 um. Gate inputs B and B1 take the high tie and every other input the
low one, so that both ties keep loads. The groups are fixed before the global placement that is kept, on grids found
from the rows and macros:

+-----------------------+-------------------+---------+-----------------------+
| region                | design cells      | groups  | pitch um              |
+=======================+===================+=========+=======================+
| strip                 | 21,232 (69.7%)    | 4 x 7   | 177.8 x 165.2         |
+-----------------------+-------------------+---------+-----------------------+
| channel L             | 3,693 (12.1%)     | 7       | 229.9 along           |
+-----------------------+-------------------+---------+-----------------------+
| channel S             | 2,676 (8.8%)      | 7       | 229.9 along           |
+-----------------------+-------------------+---------+-----------------------+
| channel N             | 2,601 (8.5%)      | 7       | 229.9 along           |
+-----------------------+-------------------+---------+-----------------------+
| rows beside row E     |                   | 1       |                       |
+-----------------------+-------------------+---------+-----------------------+

The design cells are those of a first untimed global placement, ties left out. Each region takes its share of 2% of
the 30,471 design cells, but never fewer groups than the 150 um reach needs. The channels need 7 groups each for the
reach, about twice their share, and the strip takes its share, so its grid is the denser one. The 50 groups hold 800
cells, 2.63% of the design cells before placement and 1.99% of the routed layout's 40,233 cells beside spares and ties.

Clocks
------

A first run hung each spare flop on the clock net of the nearest design flop. Insertion of clk_core at the slow corner
rose from 2.874 to 2.965 ns: the window's tile gates drive 64 flops each, which the tree builder takes in two levels
of eight, and a 65th flop adds a third level, about 0.1 ns, to which balancing then delays every other leaf. The stitch
stage now takes the clock net of the nearest design flop whose leaf keeps its depth with one sink more. The window's
latest flop came back to 2.852 ns (2.848 in the release flow). One group in the strip's northwest corner found no such
leaf within reach, and its flops grow the shallowest leaf there.

The latest clk_core sinks of S2 are a bank 6 capture flop at 2.991 ns and a bank 7 one at 2.927 ns, 0.12 and 0.06 ns
after the rest of their regions. The tree builder put the first on a leaf branch that runs down into channel L and
back, and the second stands in channel L itself, as 20 of bank 7's capture flops do in the release flow (2.835 ns
there). Without these two the latest sink is at 2.867 ns, and the spare flops' latest is 2.863 ns. Two groups sit on
clk_link at the east end of channel L and one on clk_ring at the west edge, beside the ring's flops.

Figures
-------

+------------------------------------+---------------------+---------------------+
| figure, flow's own report          | release 1.0 flow    | S2, spares in       |
+====================================+=====================+=====================+
| cells without fill                 | 47,690              | 48,691              |
+------------------------------------+---------------------+---------------------+
| standard-cell area um2             | 785,265             | 798,755             |
+------------------------------------+---------------------+---------------------+
| utilization at the floorplan       | 0.5419              | 0.5467 with spares  |
+------------------------------------+---------------------+---------------------+
| utilization routed, fill left out  | 0.6400              | 0.6450              |
+------------------------------------+---------------------+---------------------+
| clk_core setup WNS, slow           | +0.397 ns           | +0.183 ns           |
+------------------------------------+---------------------+---------------------+
| hold WNS, slow / fast              | +0.154 / +0.067 ns  | +0.179 / +0.081 ns  |
+------------------------------------+---------------------+---------------------+
| clk_core insertion / skew, slow    | 2.874 / 0.244 ns    | 2.991 / 0.429 ns    |
+------------------------------------+---------------------+---------------------+
| clk_core insertion / skew, fast    | 1.192 / 0.124 ns    | 1.311 / 0.258 ns    |
+------------------------------------+---------------------+---------------------+
| clk_link insertion / skew, slow    | 0.865 / 0.154 ns    | 0.838 / 0.125 ns    |
+------------------------------------+---------------------+---------------------+
| overflow, router markers, antennas | 0, 0, 0             | 0, 0, 0             |
+------------------------------------+---------------------+---------------------+
| gated share of clk_core            | 98.0%               | 98.0% (design       |
|                                    |                     | flops; 91 of 94     |
|                                    |                     | spares gated)       |
+------------------------------------+---------------------+---------------------+
| idle power, share of full load     | 12.5%               | 12.3%               |
+------------------------------------+---------------------+---------------------+

The gated share and idle power of the release are those of run F2. The worst setup path is still a bank read into its capture register: bank 6's data bit 34 into a capture flop that
placement put in the strip, 0.88 ns of wire through two buffers. The routed timing stands without the ECO stage, whose
setup margin is 0.10 ns.

Scan chains hold 100 spare flops, and the scan shift simulation passed every chain::

  PASS scan_shift: 8 chains, 6203 flops of which 100 spares, ... (design and spare flops 0:966+12 1:962+16
  2:966+12 3:964+14 4:958+20 5:959+20 6:188+4 7:140+2)

The spare check passed on the routed layout (the farthest of 132,889 cells, fill included, lies 145.1 um from a group
centre) and on the placed one, and failed its bad case on groups, placement, reach and connections. The gated share,
scan shift and clock report checks rejected their bad inputs, and the floorplan check passed and rejected its own.
Equivalence and the early sign-off passed on the placed netlist of the same flow. The whole sign-off was not run, so
the slack, clock and electrical figures above are the flow's.
