R3: repair margins for sign-off's extraction
============================================

R3 is the routed database that the hand-off views and the trunk plan of the specification come from. It repeats R2
with the slew and capacitance repair margins raised to 25% and 20%, and with a design repair after the last global
route. The RTL is that of commit 4c2035a, before the changes for idle power. The stage scripts ran from the working
tree before their commit (d5e3fa9).

At global routing one path missed setup by 0.185 ns, a bank read into its capture flop. The detailed route and the
finish recovered it, the router ended with no violation and no antenna violation, and the flow's limit report found
only the 512 read-data pins of the bank macros, whose Liberty capacitance limit is close to zero::

  LIMITS 512 pins over a slew, capacitance or fanout limit, 0 beside the memories' read data
  SETUP final slow {clk_core} WNS 0.222 TNS 0.000 failing 0
  HOLD final slow {clk_core} WNS 0.173 TNS 0.000 failing 0
  HOLD final fast {clk_core} WNS 0.058 TNS 0.000 failing 0

The sign-off command's layout checks then passed on parasitics, electrical rules, corners, slack and clocks. Its worst
paths were these:

+--------------------------------+------------+-----------------------------------------------------------------+
| check                          | slack      | path                                                            |
+================================+============+=================================================================+
| setup, func, slow              | +0.170 ns  | bank 7 read data bit 31 to its capture flop                     |
+--------------------------------+------------+-----------------------------------------------------------------+
| hold, func, fast               | +0.053 ns  | FIFO read pointer bit 6 to the read address of the upper FIFO   |
|                                |            | macro                                                           |
+--------------------------------+------------+-----------------------------------------------------------------+
| recovery, func, slow           | +1.296 ns  | clk_core reset synchronizer to the enable flop of bank 0        |
+--------------------------------+------------+-----------------------------------------------------------------+
| port skew, clk_core, slow      | 0.086 ns   | 94 port registers against their mean arrival of 2.343 ns        |
+--------------------------------+------------+-----------------------------------------------------------------+

+----------------------------------+------------------+------------------+
| figure, slow corner              | R2               | R3               |
+==================================+==================+==================+
| clk_core setup WNS, final        | +0.63 ns         | +0.222 ns        |
+----------------------------------+------------------+------------------+
| TNS                              | 0                | 0                |
+----------------------------------+------------------+------------------+
| hold WNS, slow and fast          | +0.18 / +0.085 ns| +0.17 / +0.058 ns|
+----------------------------------+------------------+------------------+
| overflow, router violations      | 0, 0             | 0, 0             |
+----------------------------------+------------------+------------------+
| clk_core insertion and skew      | 2.472 / 0.285 ns | 2.483 / 0.299 ns |
+----------------------------------+------------------+------------------+
| clk_link insertion and skew      | 1.173 / 0.124 ns | 1.163 / 0.119 ns |
+----------------------------------+------------------+------------------+
| sign-off setup and hold WNS      | +0.517 / +0.059  | +0.170 / +0.053  |
+----------------------------------+------------------+------------------+
| pins over the slew limit         | 4                | 0                |
+----------------------------------+------------------+------------------+

The larger margins cost setup slack but clear every limit that sign-off checks. The layout has 0.756 mm2 of movable
cells after global routing, 63.5% of the core with the macros, and 88,312 fill cells. Run times on four threads were
50 s for the clock tree, 90 to 135 s for global routing, 26 to 57 s for detailed routing and 9 s for the finish, and a
second run gave a byte-identical DEF.

R4 tried a setup repair after the last route on top of R3. It gave +0.188 ns of setup and +0.021 ns of hold at the fast
corner, both worse than R3, and was dropped.

A full run of the sign-off command on R3 passed DRC, LVS, antennas, the power grid and static IR drop (0.047% on VDD
and 0.044% on VSS against 3%), and failed only on equivalence with the present RTL and its netlist::

  rtl registers fail 1421 of 6103 registers' next states differ from the RTL: banks[0].bank.load_read, ...
  equiv registers fail 1049 of 6110 registers' next states differ from the synthesised netlist: ...

This layout carries 5,772 clk_core flops and 57 gates. The RTL of commit ccaa130, with the SEQ gate and 5,775 flops,
has not been placed and routed in the project's build yet, so its trunk tap, latency and idle power on a routed layout
are still to be measured.
