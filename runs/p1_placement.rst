P1: first placement on the designed floorplan
=============================================

The first run through detailed placement used the depth-4 netlist with 6,089 flops swapped to scan flops and
stitched into eight chains by location. The floorplan script derived a core of 2328.48 x 1164.24 um at 54.15%
starting utilization, a logic strip 742.08 um wide and channels of 181.44 um.

::

  SETUP slow {clk_core} WNS 0.512 TNS 0.000 failing endpoints 0
  SETUP slow {clk_link} WNS 2.536 TNS 0.000 failing endpoints 0
  SETUP slow {clk_ring} WNS 19.095 TNS 0.000 failing endpoints 0
  HOLD slow {clk_core} WNS -0.661 TNS -319.074 failing endpoints 631

The worst setup paths run from the bank macros' read data to the capture flops at their pins. The macros give the
data 5.42 ns after the clock, which leaves 0.5 ns for two cells and the wire. The hold misses are all at the bank
write-data pins, whose hold requirement is about 1 ns at the slow corner. The clocks are ideal here, so these are left
to the clock tree and the hold repair that follows it.

The four-state reset simulation of this netlist found ``scan_out`` unknown after reset, because six chains end on data
flops without a reset. The estimate of idle power (no extracted parasitics, no clock tree) gave 29.6% of full load
against the 15% target, with the retire and merge units toggling on every blanked row. Both are open.
