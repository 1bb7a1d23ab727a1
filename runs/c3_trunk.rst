C3: clk_core trunk for revision B
=================================

Revision B must bring the latest clk_core register to 2.85 ns at the slow corner on the routed tree, spare flops in,
with skew within 0.6 ns. Release 2.0's tree gives 2.948 ns (F6). Every run here starts from the block's placed
database of release 2.0, which the build rebuilt byte for byte (``5_detail_place.def`` equal to F6's), and runs the
tree stage and the routing stages at four threads. The tree stage now prints the latency per region on the
placement estimate before balancing and after it, and the global route stage prints it on the global routes.

Plan 0: release 2.0's tree
--------------------------

The tree stage of commit dbe9827, given release 2.0's values of the new settings (those of icr_d3), rebuilt F6's
tree exactly (the same balance targets, 2.680 to 2.647 ns). Before balancing, the latest regions on the placement
estimate were::

  REGION RB          530   0.684   2.055   2.466
  REGION BANK1       140   1.249   2.197   2.322
  REGION WIN        2104   0.389   1.614   2.302
  REGION RET         819   1.097   2.555   2.692
  REGION all 5879 sinks, insertion 2.692, skew 2.145

RET sets the floor, and the balance step then holds every other region near it. Its latest leaf, traced stage by
stage on the estimate (cell, place in um, arrival at its output in ns):

::

  clock_trunk_low_2             sg13g2_buf_8     1295.8   107.7   1.095
  retire.retire_gate.gate_cell  sg13g2_slgcp_1   1303.0   107.7   1.271
  clkbuf_0__00664_              sg13g2_buf_4     1287.8   100.2   1.471
  clkbuf_leaf_0__00664_         sg13g2_buf_16     963.6    88.8   1.647
  retire.row_gate.gate_cell     sg13g2_slgcp_1    432.7    69.9   1.847
  (five levels of the leaf tree, 12.1 mm of wire)                 2.692

The RET gate hangs on low_2, at the centroid of its queue and packer registers (307 flops along channel L). Its
row gate and that gate's 512 registers lie across the west half of the strip (centroid at 495, 436 um), so the
clock runs out along channel L to x = 1300 um and back 870 um west before the row gate. The window's path had a
similar fault of its own: at main_1 the branch to main_2 was one of 18 pins, and the fanout rule put it behind a
sg13g2_buf_4, which then drove 626 um of wire (0.21 ns). The trunk's sg13g2_buf_8 took 0.18 to 0.29 ns a step.

Before settling on a plan we tried what the tree builder's own choices give on the same estimate: a sg13g2_buf_16
root, sg13g2_buf_16 for the whole tree, and a 150 ps slew aim at the registers. The depth below the gates moved by
-0.09 to +0.07 ns and the floor did not fall, because the leaves are deep from the spread of their registers (a
window tile's 64 flops span 420 by 930 um), not from the cells. A sg13g2_buf_16 trunk at 400 um steps was 0.15 ns
later than at 600 um, since buffer delay dominates there.

Plan A: stronger trunk, RET branched at the junction
----------------------------------------------------

The plan takes three fixes together, each behind a setting of ``flow/route_settings.tcl`` whose derivative value,
in ``levels/icr_d3/settings.tcl``, keeps release 2.0's tree:

- the trunk and the branch copies are sg13g2_buf_16 at the same 600 um steps (``trunk_buffer``),
- a gate with one sub-gate is branched too, and a branched gate's own registers take the node nearest their
  centroid on the branch (``branch_min_subgates 1``, ``branch_direct_node 1``). RET's gate now stands at the
  junction main_2 with its row gate, and a copy of the branch runs through low_1 to the registers' buffer at low_2.
  The window's gate moves to main_0, where its 56 strobe registers are, and the row buffer's registers get their
  buffer at north_2,
- the next branch buffer takes the branch net itself, and only the pins at the node share the fanout buffers
  (``branch_far_direct 1``).

The route stages read the level's settings again after ``flow/route_settings.tcl``, because they read the block's
route settings after the level's.

+---------+-------------------+-------------------+-----------------+------------------+
| region  | plan 0, estimate, | plan A, estimate, | F6, routed, max | C3, routed, max  |
|         | before balancing  | before balancing  |                 |                  |
+=========+===================+===================+=================+==================+
| RET     | 2.692             | 2.213             | 2.928           | 2.470            |
+---------+-------------------+-------------------+-----------------+------------------+
| RB      | 2.466             | 2.297             | 2.948           | 2.457            |
+---------+-------------------+-------------------+-----------------+------------------+
| BANK1   | 2.322             | 2.152             | 2.931           | 2.382            |
+---------+-------------------+-------------------+-----------------+------------------+
| WIN     | 2.302             | 2.052             | 2.946           | 2.434            |
+---------+-------------------+-------------------+-----------------+------------------+
| BANK7   | 2.107             | 1.903             | 2.865           | 2.597            |
+---------+-------------------+-------------------+-----------------+------------------+
| BANK6   | 2.028             | 1.836             | 2.908           | 2.560            |
+---------+-------------------+-------------------+-----------------+------------------+
| balance | 2.647             | 2.276             | 2.802 (global   | 2.387 (global    |
| target  |                   |                   | routes)         | routes)          |
+---------+-------------------+-------------------+-----------------+------------------+

Plan A was settled on the estimate, with the balance target 0.371 ns below plan 0's and RB now setting the floor,
and then routed (``make final``) on commit 40b8883. Global route showed no overflow, and detailed routing left no
router marker and no antenna fault. The tree holds 11 trunk and 12 branch sg13g2_buf_16 and 213 delay cells, against
262 in F6.

Routed figures
--------------

From ``make clock-report`` on the hand-off SPEF of each corner::

  PASS clock_report: clk_core at slow: insertion 2.597 ns (limit 3.0), skew 0.365 ns (limit 0.6), 94 spare flops among the sinks
  PASS clock_report: clk_core at typ: insertion 1.682 ns (limit 3.0), skew 0.275 ns (limit 0.6), 94 spare flops among the sinks
  PASS clock_report: clk_core at fast: insertion 1.160 ns (limit 3.0), skew 0.222 ns (limit 0.6), 94 spare flops among the sinks

+---------------------------+------------------------+------------------------+
| clk_core                  | F6 (release 2.0)       | C3                     |
+===========================+========================+========================+
| insertion, slow           | 2.948 ns               | 2.597 ns               |
+---------------------------+------------------------+------------------------+
| skew, slow / typ / fast   | 0.284 / 0.173 / 0.132  | 0.365 / 0.275 / 0.222  |
+---------------------------+------------------------+------------------------+
| insertion, typ / fast     | 1.829 / 1.223 ns       | 1.682 / 1.160 ns       |
+---------------------------+------------------------+------------------------+
| latest spare flop, slow   | 2.946 ns               | 2.470 ns               |
+---------------------------+------------------------+------------------------+
| setup, sign-off           | +0.179 ns              | +0.272 ns              |
+---------------------------+------------------------+------------------------+
| hold, sign-off            | +0.100 ns              | +0.106 ns              |
+---------------------------+------------------------+------------------------+

The latest registers are seven read data capture flops of banks 6 and 7 (2.551 to 2.597 ns), 0.09 to 0.13 ns after
the rest of their regions; every other region ends at 2.47 ns or earlier. They set the skew, which rose from 0.284
to 0.365 ns. ``signoff run signoff/icr.toml --only slack`` passed 36 of 36 items: the worst setup path is bank 0's
read into its capture flop (+0.272 ns), and the worst hold path is bank 7's write data into its macro at the fast
corner (+0.106 ns). ``--only electrical,clocks`` passed 19 of 19 and 22 of 22 items.

The RET gate now sees the clock 0.59 ns earlier, so its enable, decoded from ``sequencer.close_b_row``, has 0.728 ns
of slack in the clock report against 1.168 ns on F3. OCC's enable keeps the lowest, 0.522 ns.

The derivative
--------------

``make LEVEL=icr_d3 final`` (four threads) on commit 40b8883 rebuilt icr_d3 through routing in this build, and its
``final.def`` is byte-identical with release 2.0's (F6). It was byte-identical before the change too.

Not run, and open
-----------------

- The whole sign-off was not run on C3. Of the own checks, the floorplan check on the layout, the spare check and the
  gated share passed (98.0% of 5,775 flops behind gates, 94 spare flops on clk_core), and the reset and scan shift
  simulations, idle power, its breakdown and the power rules were not run.
- The block's base changes with the tree, so its digest no longer equals the base record of release 1.2's ECO, and
  ``make signoff`` will report that difference until revision B's base record is written.
- The RTL fold and the extra clk_ring spare group of revision B come from other branches and were not in this
  build. They add a few tens of cells and a spare group, so the figures above move a little after the merge.
- The estimate still reads 0.32 ns short of the routed figure (2.276 ns balance target, 2.597 ns routed), against
  0.30 ns in F6.
- The clock report's verdict still checks the specification's 3.0 ns, not revision B's 2.85 ns.

.. image:: c3_trunk.png
   :width: 600
