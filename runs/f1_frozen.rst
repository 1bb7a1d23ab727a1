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

Whole sign-off run on F1
------------------------

``signoff run signoff/icr.toml -D build=build/freeze -j 8 --record`` on the routed layout F1 (RTL freeze commit,
layout built with ``make BUILD=build/freeze route``). Excerpt of its summary:

::

  FAIL  slack        35 of 36 items passed
          fail setup/func/slow_1p08V_125C: -0.011822 ns (at least 0), banks[7].bank.storage.depth4.ram/A_DOUT[10]
          to banks[7].bank.capture_data[10]$_DFF_P_/D; 1 of 12961 endpoints miss
  PASS  drc, lvs, routing, antenna, grid, ir, clocks, electrical, parasitics, power, gatesim, crossings, bench,
        coverage, mutants, sdc, constrained, exceptions, corners, macros, placement, structure, size, design, lock
  equiv and rtl: all items pass (the pending rows for them were stale)
  figures: setup_slack_ns=-0.011822 hold_slack_ns=0.076883 power_mw=21.413 cell_area_um2=7.8433e+05
  SIGNOFF FAIL icr (not signed off): 26 passed; failed: equiv, rtl, slack, record

equiv, rtl and record failed only on pending rows that no longer matched a miss; those rows are removed.
``runs/signoff.csv`` is written by this run (the sign-off command's --record).

Own checks on routed F1 (``make BUILD=build/freeze checks``): gated share 98.0% pass; clock report pass at all three
corners (clk_core slow 2.818 ns insertion, 0.319 ns skew; clk_link slow 1.188 ns, 0.121 ns); scan shift pass, 8 chains,
6103 flops; idle power 12.4% of full load, pass (estimate from the flow's SPEF); reset simulation FAIL: scan_out[6]
unknown after reset, since chain 6 ends on a flop without reset (listed in signoff/pending).
