S4: first synthesis of icr_d3
=============================

Run S4 is ``make LEVEL=icr_d3 synth`` on commit 5cda179. It synthesized the derivative's patched copy (release 1.2's
RTL with the FRAME status bits, ``RING_DEPTH`` 3, top ``icr_d3``, metal revision 1) at the slow corner with the
functional constraints and every register kept, in 40 s.

::

  Note: [FLOW-040] 24498 cells, 4984 of them registers, area 1182508.2; the clock of 7.14 ns is met with
  0.010 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)

+----------------------------------+-----------+-------------------------------+
| figure                           | icr_d3    | icr base, synthesis of F4     |
+==================================+===========+===============================+
| cells, ten macros not counted    | 24,488    | 30,179                        |
+----------------------------------+-----------+-------------------------------+
| logic cells (no buffers, ties)   | 22,970    | 27,941                        |
+----------------------------------+-----------+-------------------------------+
| flops                            | 4,984     | 6,103                         |
+----------------------------------+-----------+-------------------------------+
| clock gates                      | 59        | 59                            |
+----------------------------------+-----------+-------------------------------+
| standard-cell area um2           | 423,176   | 520,262                       |
+----------------------------------+-----------+-------------------------------+
| macro area um2                   | 759,332   | 937,978                       |
+----------------------------------+-----------+-------------------------------+

The synthesis report's count of 24,498 includes the ten SRAM macros. The table gives standard cells only, the count that
the sign-off record keeps (``synth_cells``), for both levels. S1 counted 25,592 cells, macros
included, at depth 3 on an earlier RTL, without the revision ties, the FRAME status bits and the reset and gating
changes that came after it. S4's count is the one that sets the outline.

Outline
-------

At 54% the cells and macros need 2,189,830 um2 of core. At 2:1 on the rows (3.78 um) and sites (0.48 um) that is
277 rows and 4,363 sites, a core of 2094.24 x 1047.06 um, and the die adds the block's margins of 22.68 and 11.34 um:
2139.60 x 1069.74 um, 2,288,816 um2, under the locked goal of 2.31e6 um2. The starting utilization of the floorplan,
which holds the netlist as synthesized, is 0.5395. These numbers stand in ``levels/icr_d3/settings.tcl``.
