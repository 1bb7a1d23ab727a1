D1 and D2: metal-only change drills on release 1.1
==================================================

Both drills ran on a scratch clone of commit caf76cd (D1's whole run on 2be2072), whose build inputs equal those of F3
(44a2081). Its own build of the base gave the digest of F3's base record (eb4fd771) line for line, so the drills
started from the released base. Each drill was written in the form of an ECO (``eco/NAME/`` with a description, any
patches and a sign-off configuration) and made with ``make eco ECO=NAME``. Neither is released, and neither is
committed as an ECO of the design. The description and patch lines below are the whole of each drill apart from its
configuration, which includes the locked limits and the shared settings and holds this frozen table and goals of 0 for
cells added, removed, moved and resized::

  [frozen]
  start = "build/pnr/final.def"
  keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

The first pass of D1 stopped at its description, because the revision nets carry dont_touch against repair::

  [ERROR ODB-0372] Attempt to disconnect iterm _27136_/A1 of dont_touch net ring.revision\[0\].revision_bit.low
  FAILED: eco/revision3/eco.tcl line 2: ODB-0372

The stage now lifts the flag for each edit and sets it again (commit c00f159), and both drills ran with that stage.

D1: metal revision 3
--------------------

The description moves bit 0 of the revision from its low tie to its high tie, and one patch raises the revision in
the RTL, the testbench and the model::

  revision 0 1

  -  localparam logic [3:0]  REVISION          = 4'd2;
  +  localparam logic [3:0]  REVISION          = 4'd3;
  -  localparam bit [3:0] EXPECTED_METAL_REVISION = 4'd2;  // ID bits 3:0, set in metal
  +  localparam bit [3:0] EXPECTED_METAL_REVISION = 4'd3;  // ID bits 3:0, set in metal
  -  localparam bit [3:0] METAL_REVISION = 4'd2;  // ID bits 3:0, raised by every release that changes the layout
  +  localparam bit [3:0] METAL_REVISION = 4'd3;  // ID bits 3:0, raised by every release that changes the layout

The stage gave::

  ECO start equals the released base (eb4fd77168e8e672d86ac4aba0a73bb865b46873db9d465ece9e935faed5d94f)
  ECO revision bit 0 to 1: 1 pins from ring.revision\[0\].revision_bit.low to ring.revision\[0\].revision_bit.high
  ECO cells_added 0
  ECO nets_rerouted 2
  ECO antenna violations 0, router markers 0

The whole ``signoff run eco/revision3/icr.toml`` (own ``--out``, 27 minutes at eight threads) gave SIGNOFF PASS.
Its equivalence, RTL and gate-level checks read the synthesis of the patched copy, and every testbench run read ID as
revision 3 on the RTL and on both netlists::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  equiv        6 of 6 items passed, 106 s
  PASS  frozen       6 of 6 items passed, 135 s
  PASS  bench        17 of 17 items passed, 270 s
  PASS  gatesim      24 of 24 items passed, 530 s
  PASS  rtl          7 of 7 items passed, 575 s
  PASS  drc          3 of 3 items passed, 1627 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS icr: 31 passed; not applicable: rebuilt, levels, faults

Frozen's figures were cells_added, cells_removed, cells_resized and cells_moved 0 and nets_rerouted 2. Setup
(+0.179 ns), hold (+0.100 ns) and power (21.67 mW) equal F3's. A first whole run, from the scratch clone before it
took F3's ``runs/signoff.csv``, passed every other check and failed only record against the figures of F2, so the
clone was brought up to the commit with F3's record (2be2072, the same build inputs) and the run repeated. That
clone sat beside the locked limits, so lock was compared too. ``make eco-checks ECO=revision3`` then ran the own
checks on the drill's routed netlist with the patched testbench, and every one passed (gated share 98.0%, reset
simulation, scan shift of 8 chains with 100 spares, clock report 2.948 / 0.284 ns for clk_core at slow, idle power
12.8%, power rules, spare check).

D2: spare buffer and spare clk_ring flop
----------------------------------------

The description puts the buffer of group 04, at the west edge beside the ring unit, in series between
``ring.ceiling[4]`` and its inverter, and takes the group's first flop, which hangs on a clk_ring leaf, into use: its
D input leaves its tie for ``ring.settle_count[1]`` and its Q output, already on the scan chain, drives an input of
the OR gate that read ``settle_count[1]``::

  create_net drill_ceiling4_buffered
  disconnect _27190_ A
  connect _27190_ A drill_ceiling4_buffered
  disconnect spare_04_buf A
  connect spare_04_buf A _00002_
  connect spare_04_buf X drill_ceiling4_buffered

  disconnect spare_04_flop_0 D
  connect spare_04_flop_0 D {ring.settle_count[1]}
  disconnect _46219_ B
  connect _46219_ B scan_spare_04_flop_0

The drill changes the function, delaying one bit of the ring's settle counter by a cycle, so it has no patch and is
judged only with ``--only frozen,lvs,drc,antenna,electrical,slack``. The stage gave cells added, removed, moved and
resized 0, 5 nets rerouted, and no antenna or router marker. Sign-off gave::

  PASS  antenna      1 of 1 items passed, 39 s
  PASS  frozen       6 of 6 items passed, 115 s
  PASS  electrical   19 of 19 items passed, 142 s
  PASS  slack        36 of 36 items passed, 143 s
  PASS  lvs          11 of 11 items passed, 691 s
  PASS  drc          3 of 3 items passed, 1619 s
  SIGNOFF PARTIAL icr (not signed off): 6 passed

with frozen's figures cells_added, cells_removed, cells_resized and cells_moved 0 and nets_rerouted 5, setup
+0.179 ns and hold +0.100 ns, as on the base.

Figures
-------

+--------------------+-------------+---------------+-------------+---------------+-----------------+
| drill              | cells_added | cells_removed | cells_moved | nets_rerouted | verdict         |
+====================+=============+===============+=============+===============+=================+
| D1, revision 3     | 0           | 0             | 0           | 2             | SIGNOFF PASS    |
+--------------------+-------------+---------------+-------------+---------------+-----------------+
| D2, ring spares    | 0           | 0             | 0           | 5             | 6 of 6 checks   |
|                    |             |               |             |               | pass            |
+--------------------+-------------+---------------+-------------+---------------+-----------------+

Not checked
-----------

No change of either drill needed the stage's antenna fallback, so the layer-raising step has not run on a real
offender. D2's spare check was not run: it would fail by design, because the drill takes two spares off their ties.
D2's function was not simulated, since it has no patch.
