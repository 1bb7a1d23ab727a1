F1: layout of the frozen RTL
============================

The whole sign-off run on R3 failed only equiv and rtl, because that layout was placed from a netlist older than the
frozen RTL (1049 and 1421 registers differ), and record, because ``runs/signoff.csv`` holds no row yet. It passed drc,
lvs, routing, antenna, grid, slack, clocks, electrical, parasitics, power, ir, sdc and constrained. DRC markers of rule
NW.b1 (1479) lie inside the SRAMs of rows B to E beside the 2 um gaps between back-to-back macros; the kit's macros are
black boxes to the check, so they did not count, and their cause is not confirmed.

We then rebuilt every stage from the frozen RTL in a folder of its own (``make BUILD=build/freeze route``), so that the
next whole run judges a layout that matches the RTL (``signoff run signoff/icr.toml -D build=build/freeze``).

::

  TARGET clk_core setup WNS 0.499 against -0.36: met      (placement)
  BALANCE round 4: targets clk_core 2.663, clk_link 1.213 ns, 3 delay cells
  SETUP final slow {clk_core} WNS 0.059 TNS 0.000 failing 0
  HOLD final slow {clk_core} WNS 0.088 TNS 0.000 failing 0
  HOLD final fast {clk_core} WNS 0.053 TNS 0.000 failing 0

The clk_core slack after routing fell from +0.222 ns (R3) to +0.059 ns, and the balance target of the tree rose to
2.66 ns. The new SEQ gate is one more leaf to balance. These are the flow's own figures. No whole sign-off run, clock
report, reset simulation, scan shift or idle-power check has been made on this layout yet.
