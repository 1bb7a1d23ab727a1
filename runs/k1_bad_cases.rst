K1: own checks seen to fail on icr_d3's routed layout
=====================================================

A check that reads one of the block's files instead of the level's can pass on the derivative for the wrong reason.
Run K1 therefore ran the hand-off read back's bad case and the bad case of every own check once on the derivative's
routed layout, the layout of run F5, and the routed floorplan check's bad case once on the block's routed base. The
calls were ``make LEVEL=icr_d3 handoff-bad``, ``make -k LEVEL=icr_d3 floorplan-layout-bad gated-share-bad
reset-sim-bad scan-shift-bad clock-report-bad idle-power-bad power-rules-bad spare-check-bad`` and
``make LEVEL=icr_d3 floorplan-check-bad`` on commit cff7cce, and ``make floorplan-layout-bad`` on the base, at four
threads.

Every bad case was rejected except the power rules'. That check passed its first broken input on the derivative::

  PASS power_rules: all 12 runs pass with the rules bound in
  the power_rules check did not reject the broken input, see build/icr_d3/checks/bad/rules/marker_load/rules.log

The bad case broke a copy of the block's ``rtl/`` and then put the broken files in place of the design's files by the
prefix ``rtl/``. The derivative's design files lie in its patched copy (``build/icr_d3/src/rtl``), so no file was
replaced, and the rules ran on the unbroken derivative. The fix breaks the copy that the rules run on, the level's or
the ECO's, and stops when any design file lies outside it (commit c39e937). With the old prefix forced back, the call
now stops with ``design files outside rtl``. After the fix all three breaks fail all twelve runs on the derivative and
on the block.

+---------------------------+-----------------------------------------------+----------------------------------------+
| bad case                  | broken input                                  | icr_d3, what the check reported        |
+===========================+===============================================+========================================+
| hand-off read back        | LEF without ``evt_in_data[5]`` and its Metal3 | lef_pins, lef_obstructions,            |
|                           | obstruction, fast Liberty with slow delays,   | spef_nets (one loaded net without      |
|                           | SPEF without one net, SDC sourcing the        | parasitics), corner_order, sdc_names   |
|                           | sign-off helper, SDC with 6 arrivals at zero  | (3 faults), sdc_match (2.518 ns)       |
+---------------------------+-----------------------------------------------+----------------------------------------+
| floorplan, routed layout  | grown die, turned macro, pin on the wrong     | outline, macros, pins, chains (4       |
|                           | edge, chain into another clock's, signal wire | faults), layers                        |
|                           | on TopMetal1                                  |                                        |
+---------------------------+-----------------------------------------------+----------------------------------------+
| floorplan, placed layout  | the same faults on the placed layout          | outline, macros, pins, chains, layers  |
+---------------------------+-----------------------------------------------+----------------------------------------+
| gated share               | window flops clocked straight from the port   | 63.5% of 4,654 (limit 90%)             |
+---------------------------+-----------------------------------------------+----------------------------------------+
| reset simulation          | the link side's state register without reset  | ``evt_in_ready`` and ``link_out_valid``|
|                           |                                               | unknown after reset                    |
+---------------------------+-----------------------------------------------+----------------------------------------+
| scan shift                | a chain that skips one flop                   | 1 of 8 chains lost the pattern         |
+---------------------------+-----------------------------------------------+----------------------------------------+
| clock report              | bank 5's leaf buffers swapped for delay cells | clk_core 4.039 ns insertion, 1.598 ns  |
|                           |                                               | skew at slow                           |
+---------------------------+-----------------------------------------------+----------------------------------------+
| idle power                | the full-load stretch marked as idle          | idle 100.0% of full load               |
+---------------------------+-----------------------------------------------+----------------------------------------+
| power rules (after fix)   | marker load, retire gate held open, write of  | 12 of 12 runs fail for each break      |
|                           | an empty row                                  |                                        |
+---------------------------+-----------------------------------------------+----------------------------------------+
| spares                    | faults in groups, placement and reach, then a | groups, placement, reach (1,943        |
|                           | spare rewired into the design                 | cells), connections, use               |
+---------------------------+-----------------------------------------------+----------------------------------------+

On the block's routed base the floorplan check's bad case was rejected on the same five checks (outline with 2
faults, macros, pins, chains with 4 faults, layers).

Not run: the ECO start check's bad case, because the derivative has no ECO stage. The own checks' good runs on the
derivative were those of F5, and the power rules' good run was not repeated after the fix, which changed only the bad
case.
