D4: metal-only drill on revision 5's base
=========================================

The drill puts a clk_core spare flop into use and raises the ID revision from 5 to 6 in metal alone, on the base of
release 4.0 (run Y3's layout of the block, base record f7c3000c in ``tools/base_record.txt``). It ran in the main
build with ``make eco ECO=revision6`` at four threads, from a copy of ``runs/d4_revision6/`` placed under ``eco/``
for the run. It is not released, and ``eco/`` holds no ECO of the design, so ``make signoff`` does not make it.

Description
-----------

The revision moves from 5 (0101) to 6 (0110): bit 0 goes to its low tie and bit 1 to its high tie. The spare flop
``spare_29_flop_0`` hangs on the same clock leaf as ``sequencer.occupancy[116]``, behind the sequencer's occupancy
gate, and shares its reset. The drill clones that register: the spare takes its next state and drives two of its
three loads, while its output already continues the scan chain::

  revision 0 0
  revision 1 1
  disconnect spare_29_flop_0 D
  connect spare_29_flop_0 D _21554_
  disconnect _26994_ B1
  connect _26994_ B1 scan_spare_29_flop_0
  disconnect _26831_ A2
  connect _26831_ A2 scan_spare_29_flop_0

The patch raises the revision in the ring unit and the expectation together (``01_revision.patch``); the testbench,
model and ``design.json`` are unchanged. The configuration (``icr.toml``) includes the locked limits and the shared
settings, compares the layout with the base's DEF and holds goals of 0 cells added, removed, moved and resized.

Results
-------

The stage gave::

  ECO start equals the released base (f7c3000c8f7ac626185e07cdd92d23e68b42e4575ad9a8352d5c534c759ff66e)
  ECO revision bit 0 to 0: 1 pins from ring.revision\[0\].revision_bit.high to ring.revision\[0\].revision_bit.low
  ECO revision bit 1 to 1: 1 pins from ring.revision\[1\].revision_bit.low to ring.revision\[1\].revision_bit.high
  ECO cells_added 0
  ECO cells_removed 0
  ECO cells_moved 0
  ECO cells_resized 0
  ECO nets_rerouted 8
  ECO antenna violations 0, router markers 0

Sign-off ran with ``--only`` while the release run used most of the machine::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 1 s
  PASS  placement    3 of 3 items passed, 209 s
  PASS  antenna      1 of 1 items passed, 230 s
  PASS  frozen       6 of 6 items passed, 258 s
  PASS  electrical   19 of 19 items passed, 294 s
  PASS  slack        36 of 36 items passed, 294 s
  PASS  bench        17 of 17 items passed, 344 s
  PASS  routing      6 of 6 items passed, 395 s
  PASS  equiv        6 of 6 items passed, 403 s
  PASS  lvs          11 of 11 items passed, 426 s
  PASS  rtl          7 of 7 items passed, 462 s
  PASS  goals        6 of 6 items passed, 0 s
  SIGNOFF PARTIAL icr (not signed off): 13 passed

Equivalence proved all 6,116 registers' next states equal to the synthesis of the patched copy, the cloned
occupancy bit included, and the testbench, which compares ID with the expectation at every power-up, passed on
the patched RTL at revision 6. Setup is +0.171 ns and hold +0.096 ns
over every mode and corner. Frozen's figures were 0 cells added, removed, resized and moved and 8 nets rerouted.

``make eco-checks ECO=revision6`` built the drill's hand-off views, compared them with the base's (outline, 192 pins,
obstructions, Liberty pins and 47,158 cells equal) and saw the view comparison reject a moved pin. It then stopped at
its reset simulation's bad case: that case takes the reset off the first spare flop that the description wires up and
expects the four-state simulation to find FRAME's answer unknown, which held for release 1.2's status bits but not for
a cloned occupancy bit, whose unknown value does not reach a watched output in the 2,000 ns window. The check itself
passed on the drill's netlist. In the order of ``eco-checks`` as it stands now, the scan shift, spares, clock report
and idle power come before the bad case and only the spare picture after it, so the bad case's choice of flop was
what stood open (see the next section).

Own checks with the revision bits as the bad case
-------------------------------------------------

A spare flop without reset is seen only where its value reaches a watched output, and a cloned occupancy bit behind
a closed gate never does. What every metal revision has in common is the revision field, so the reset simulation now
reads ID after FRAME, and the bad case leaves open the ties that the description moves the revision bits to (bits 0
and 1 on D4). We ran the drill again on 24 December 2026 on commit 4a93870, in a build whose base
``make route`` rebuilt to f7c3000c, with ``make eco ECO=revision6`` and then ``make eco-checks ECO=revision6`` at two
threads (the base's route at three, its detail routing and repair at the router's default of eight). The stage gave
the same figures as above (0 cells added, removed, moved and resized, 8 nets rerouted). The bad case now gives::

  revision bit 0: tie of 0 left open, \ring.revision[0].revision_bit.low keeps 1 loads and no driver
  revision bit 1: tie of 1 left open, \ring.revision[1].revision_bit.high keeps 1 loads and no driver
    the answer to a read of ID is unknown (04071c4X)
  FAIL reset_sim: a control output is unknown after reset (..., FRAME answer 04060000, ID answer 04071c4X)
  the reset_sim check rejects the broken input

The spare flop without reset still passes the new reads, and the open ties pass the reads of FRAME alone, so the
read of ID is what rejects the bad case. ``make eco-checks`` ran to its end with exit 0. Its own checks run before
the view comparison and the bad cases, and only the spare picture follows the bad case. The results:

+--------------------------------+------------------------------------------------------------+
| check                          | result on D4                                               |
+================================+============================================================+
| floorplan on the layout        | PASS, 0 of 8 checks failed                                 |
+--------------------------------+------------------------------------------------------------+
| gated share                    | PASS, 99.1% of 5,775 clk_core design flops                 |
+--------------------------------+------------------------------------------------------------+
| reset simulation               | PASS, FRAME and ID answers known (04060000, 04071c46)      |
+--------------------------------+------------------------------------------------------------+
| reset simulation, bad case     | rejected, ID answer unknown                                |
+--------------------------------+------------------------------------------------------------+
| scan shift                     | PASS, 8 chains, 6,205 flops of which 100 spares            |
+--------------------------------+------------------------------------------------------------+
| clock report                   | PASS, clk_core 2.759 ns and skew 0.404 ns at slow,         |
|                                | clk_link 1.301 and 0.140 ns                                |
+--------------------------------+------------------------------------------------------------+
| idle power and its breakdown   | PASS, 3.244 of 24.640 mW, 13.2% (typical, estimate)        |
+--------------------------------+------------------------------------------------------------+
| gate fit                       | PASS, 165 gates, 80.4% of gated edges idle at full load    |
+--------------------------------+------------------------------------------------------------+
| power rules                    | PASS, 12 runs                                              |
+--------------------------------+------------------------------------------------------------+
| spares                         | PASS, ``spare_29_flop_0`` in use, 89 clk_core, 4 clk_link  |
|                                | and 6 clk_ring flops left                                  |
+--------------------------------+------------------------------------------------------------+
| abstract                       | PASS, equal to release 1.2's record                        |
+--------------------------------+------------------------------------------------------------+
| views against the base's       | PASS, 192 pins, 47,158 cells, 0 differ                     |
+--------------------------------+------------------------------------------------------------+
| views, bad case                | rejected, lef_pins differ on clk_core                      |
+--------------------------------+------------------------------------------------------------+
| spare picture                  | written                                                    |
+--------------------------------+------------------------------------------------------------+

The same bad case was rejected on two scratch descriptions applied to this base, one that moves bit 1 alone in the
form of drill D3 (ID 0x1C47) and one that clones the occupancy bit without moving a bit (all four bits opened), and
the reset simulation passed on both before the break. D3 itself no longer builds, since its description moves bit 0
to 1 and the stage refuses it on revision 5 ("revision bit 0 reads 1 already"). The sign-off of this run, with the
same ``--only`` list as above, passed 12 of its 13 checks at the same setup and hold figures and failed the lock,
because the lock now holds ``signoff/icr_160.limits.toml``, which this commit does not have.

Not checked
-----------

DRC, gate-level simulation, mutants, coverage, power, IR drop, clocks and crossings did not run on the drill.
