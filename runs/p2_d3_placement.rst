P2: floorplan and placement of icr_d3
=====================================

Run P2 is ``make LEVEL=icr_d3 place PNR_THREADS=8`` on the settings of commit 78a6491, from S4's netlist. The block's
floorplan, grid, scan, spare and placement stages ran unchanged on the derivative's settings, in 10 s.

::

  OUTLINE cells 423358 um2, macros 759332 um2, core 2094.24 x 1047.06 um, die 2139.60 x 1069.74 um, utilization 0.5394
  STRIP east edge 671.14 um, channels 143.64 um
  CHANNEL N 795.93 to 939.62 um
  CHANNEL S 412.73 to 556.37 um
  CHANNEL L 11.34 to 154.98 um
  SPARES 45 groups of 16 cells (sg13g2_sdfrbpq_1 flops), 720 cells, 2.94% of 24478 design cells
  SPARES flops by clock: clk_ring 6 clk_core 78 clk_link 6

The FIFO row (1445.66 um) is wider than the bank block (1232.96 um), so it sets the strip's east edge, and the strip
is 648 um wide. The three channels take 38 rows each. Channel L keeps 143.64 um, above the 134.2 um that the 68 link
and clk_link pins need at their pitch, so the floorplan stage placed them without its fault. Beside the bank rows the
213 um east of the strip edge holds logic, and the spare stage gave it three groups of its own. clk_ring takes two
groups by the derivative's setting and a third lies nearest ring logic, so six spare flops sit on clk_ring.

Bank read at placement
----------------------

With ideal clocks, OCV and uncertainty at the slow corner::

  SETUP slow {clk_core} WNS 0.490 TNS 0.000 failing endpoints 0
     0.490  banks[5].bank.storage.depth3.ram/A_DOUT[26]  banks[5].bank.capture_data[26]$_DFF_P_/D
            start 5.530, cells 0.477 (5), nets 0.090 over 1113 um
  SETUP slow {clk_link} WNS 2.688 TNS 0.000 failing endpoints 0
  SETUP slow {clk_ring} WNS 18.913 TNS 0.000 failing endpoints 0

The bank read class keeps 0.490 ns, above the flow's ECO margin of 0.22 ns, so the read data is taken in the cycle
that the block takes it, and the derivative's RTL patch holds no change of the read. The hold misses at the banks'
write data (-0.618 ns at slow) are left, as in P1, to the hold repair after the clock tree.

The floorplan check passes on P2 with the derivative's die box::

  PASS utilization: starting 0.5395 (target 0.54, tolerance 0.01)
  PASS outline: die 2139.60 x 1069.74 um, 2288816 um2, placed utilization 0.6022
  PASS pins: 190 signal ports on their edges, supply pins on TopMetal1
  PASS chains: 8 chains of 788, 789, 789, 788, 789, 789, 194, 148 flops

.. image:: p2_d3_placement.png
   :width: 600
