D3: metal-only drill on revision B's base
=========================================

The drill ran on a scratch clone of commit e1b702c, whose base record is revision B's, with the main build's synthesis
and routed stages copied into its build folder. It was written in the form of an ECO (``eco/revision5/`` with a
description, one patch and a sign-off configuration) and made with ``make eco ECO=revision5`` at four threads. It is
not released and is not committed as an ECO of the design. Its configuration includes the locked limits and the
shared settings, holds the frozen table below, and sets goals of 0 cells added, removed, moved and resized::

  [frozen]
  start = "build/pnr/final.def"
  keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]

The description moves bit 0 of the revision from its low tie to its high tie, and the patch raises the revision from
4 to 5 in the ring unit, the model and the testbench::

  revision 0 1

  -  localparam logic [3:0]  REVISION          = 4'd4;
  +  localparam logic [3:0]  REVISION          = 4'd5;

The stage gave::

  ECO start equals the released base (55c7773aa0fbe6807d79e8155db450fbbd4e0a9bf98eaece1554a7e2c928ff31)
  ECO revision bit 0 to 1: 1 pins from ring.revision\[0\].revision_bit.low to ring.revision\[0\].revision_bit.high
  ECO cells_added 0
  ECO cells_removed 0
  ECO cells_moved 0
  ECO cells_resized 0
  ECO nets_rerouted 2
  ECO antenna violations 0, router markers 0

The sign-off ran with ``--only`` while the release run of revision B used most of the machine, so it is partial::

  PASS  design       14 of 14 items passed, 2 s
  PASS  frozen       6 of 6 items passed, 152 s
  PASS  equiv        6 of 6 items passed, 217 s
  PASS  antenna      1 of 1 items passed, 323 s
  PASS  routing      6 of 6 items passed, 400 s
  PASS  bench        17 of 17 items passed, 422 s
  PASS  slack        36 of 36 items passed, 460 s
  PASS  rtl          7 of 7 items passed, 483 s
  PASS  lvs          11 of 11 items passed, 554 s
  ERROR goals        5 of 6 items passed, 0 s

The goal that failed, the die area, has its figure from the placement check, which that run left out. A second run of
``frozen``, ``placement`` and ``goals`` gave the die area and the four cell goals, and left out the bench's figure in
turn. Between them every goal held. The bench read ID as revision 5 on the RTL, and equivalence proved the patched
copy's synthesis against its RTL. The lock was not compared, because the scratch clone stood without the locked limits
beside it. DRC, gate-level simulation, mutants, coverage, power, IR drop and the electrical checks did not run on the
drill.
