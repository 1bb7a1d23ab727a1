G1: gate fit of the block's base and icr_d3
===========================================

Revision B measures how well the clock gates fit the work, from the idle check's two windows, as the basis for the
job that cuts the clock power. Run G1 adds that check (``make gate-fit``, ``scripts/gate_fit.tcl`` and
``scripts/gate_fit.py``) with its bad case and runs both on commit cf63d7a. The check carries no target.

The layouts are built in the run's own build folder with ``make final handoff`` and ``make LEVEL=icr_d3 final
handoff``. The block's base rebuilds to digest eb4fd771 (``make base-record``), the layout of release 1.2's base
without the ECO, because revision B's fold and trunk are not on this commit. ``icr_d3`` is at its release 2.0 layers
and its idle check gives run I2's 3.915 of 27.792 mW (14.1%). The block's idle check gives 4.128 of 32.343 mW (12.8%).
Then, for each level::

  make idle-power
  make gate-fit
  make gate-fit-bad

How the figures are made
------------------------

The timer reads the routed layout, the functional constraints and the extraction that the idle check reads, at the
typical corner, and takes each window's activity file. It writes every cell's internal, switching and leakage power,
and then every flop's internal power once more with the activity of its data pins and output set to zero at their
own duty, which leaves the clock pin's part. The script traces every sg13g2_slgcp_1 and every clock port down through
buffers and inverters to the flops, SRAM clock pins and gates below, and reads the edges and output toggles of each
from the activity file. A flop's wasted edges are its clock's rising edges less its output toggles. Its clock power
is its clock pin's power plus an equal share of each net above it up to its gate, and the wasted part is that power
scaled by the wasted share. For a gate, edges that reach a shut fine gate below it count as wasted as well.

The counts are held against each other, and both levels pass every test: each gate's input edges equal its source's,
each flop's edges its gate's, no flop toggles more often than it is clocked, each gated clock's high time is within
one half cycle of its open edges and its enable time within two cycles (the largest difference seen was 0.8 cycles, at
the row buffer's gate of ``icr_d3``). The totals of the session equal the idle check's within 0.001 mW, and the clock
network found by tracing equals the timer's clock group within 0.001 mW::

  PASS gate_fit: 59 gates, 5913 flops below them; full: 84.7% of gated edges change nothing, 15.284 of 17.787 mW below the gates on them; idle: 95.2% of gated edges change nothing, 0.328 of 0.344 mW below the gates on them (typ, estimate)
  PASS gate_fit: 59 gates, 4783 flops below them; full: 84.1% of gated edges change nothing, 12.629 of 14.887 mW below the gates on them; idle: 95.0% of gated edges change nothing, 0.319 of 0.334 mW below the gates on them (typ, estimate)

Figures by unit
---------------

Gated flops by unit, from the two table files (``build/checks/gate_fit/table.txt`` and
``build/icr_d3/checks/gate_fit/table.txt``). Edges are clock edges per clk_core cycle summed over the unit's flops,
waste is the share of them that change nothing, mW the flops' clock power and the part of it on those edges. The
block's base::

  unit                              flops  full edges full waste%     full mW full wst mW  idle edges idle waste%     idle mW idle wst mW
  banks                              1112      417.20       92.54        4.92        4.57        0.00        0.00        0.00        0.00
  event_input                          48       48.00       99.47        0.58        0.57        6.00       95.87        0.07        0.07
  merge                               541      541.00       71.60        4.72        3.44        0.00        0.00        0.00        0.00
  output_fifo                         253      172.08       84.92        1.87        1.60        0.00        0.00        0.00        0.00
  retire                              794      285.86       90.90        2.44        2.23        0.00        0.00        0.00        0.00
  ring                                162        0.16       97.53        0.00        0.00        0.00        0.00        0.00        0.00
  rowbuf                              504       75.34       89.56        1.04        0.94        0.00        0.00        0.00        0.00
  sequencer                           307       25.59       94.34        0.35        0.33       19.12       94.79        0.26        0.25
  spares                               92       37.45      100.00        0.43        0.43        0.75      100.00        0.01        0.01
  window                             2100       82.21       86.43        1.05        0.91        0.00        0.00        0.00        0.00
  gated flops                        5913     1684.89       84.72       17.39       15.01       25.88       95.19        0.34        0.33

``icr_d3``::

  unit                              flops  full edges full waste%     full mW full wst mW  idle edges idle waste%     idle mW idle wst mW
  banks                               856      321.16       90.43        3.78        3.42        0.00        0.00        0.00        0.00
  event_input                          48       48.00       99.47        0.68        0.68        6.00       95.87        0.09        0.08
  merge                               449      449.00       72.67        3.98        2.93        0.00        0.00        0.00        0.00
  output_fifo                         253      172.16       84.88        1.82        1.56        0.00        0.00        0.00        0.00
  retire                              665      264.13       90.15        2.13        1.92        0.00        0.00        0.00        0.00
  ring                                162        0.16       97.22        0.00        0.00        0.00        0.00        0.00        0.00
  rowbuf                              376       55.65       85.30        0.71        0.61        0.00        0.00        0.00        0.00
  sequencer                           307       25.59       94.34        0.33        0.31       19.12       94.79        0.25        0.24
  spares                               83       24.33      100.00        0.27        0.27        0.00        0.00        0.00        0.00
  window                             1584       62.16       82.05        0.83        0.69        0.00        0.00        0.00        0.00
  gated flops                        4783     1422.33       84.07       14.54       12.40       25.12       95.05        0.33        0.32

The regional gates are open at full load in every cycle (IN, MRG, FR), in 91 to 92% (RB), 75% (RET), 62% (FW), 37.5%
(each bank, three cycles of each eight-cycle row), 20 to 22% (WIN, each of its 32 fine gates 3 to 4%) and 0.1%
(RING), and OCC stays shut. On a blanked frame only IN (12.5%) and SEQ (37.5%) open. The merge stage's flops take the
largest wasted clock power, 3.44 mW in the block and 2.93 mW in ``icr_d3``, because its gate is open in every cycle
and its flops change at fewer than three edges in ten. The ungated flops are listed in the same table by clock and
unit. On a blanked frame they take about 3 mW with their share of the trunk and leaves, nearly all of it on edges that
change nothing.

Bad case
--------

``make LEVEL=icr_d3 gate-fit-bad`` writes a full window in which one flop changes five more times than it is clocked
and an idle window in which one gate passes two more toggles than it gets, runs the timer and the script on them, and
must see a FAIL with both faults named. It then drops one gate's enable from a window, and removes a window, and must
see the check refuse to run. The block's bad case passes the same way. From the log::

    idle: standard cells 3.9202 mW, the idle check gave 3.915 mW
    full: flop banks[0].bank.address[0]$_DFFE_PP_ changes 773 times in 768 clock edges
    idle: gate banks[0].bank.bank_gate.gate_cell passes 3954 clock toggles of 3952
    idle: gate banks[0].bank.bank_gate.gate_cell is high for 0.0 half cycles with 1977.0 open edges
    idle: gate banks[0].bank.bank_gate.gate_cell opens 1977 times with its enables high for 0.0 cycles
  ...
    and 92 more
  FAIL gate_fit: 59 gates, 4783 flops below them; full: 84.1% of gated edges change nothing, 12.626 of 14.887 mW below the gates on them; idle: 95.0% of gated edges change nothing, 0.319 of 0.337 mW below the gates on them (typ, estimate)
  the gate_fit check rejects the broken input
  FAIL gate_fit: can't run: no activity on banks[0].bank.bank_gate.gate_cell/GATE in build/icr_d3/checks/bad/gate_fit/no_enable/full.saif
  FAIL gate_fit: can't run: FIT_IDLE is not set or names no file
  FAIL gate_fit: can't run: no activity file build/icr_d3/checks/bad/gate_fit/missing/idle.saif
  the gate fit rejects the broken counts and refuses a window without an enable or a missing window

What is not checked
-------------------

- Every figure is an estimate: the simulation has no timing, power is at the typical corner only with the kit's
  extraction rules, and the SRAM clock pins are left out because their models are abstract.
- A net's power is shared equally among the pins below it, not by pin capacitance.
- The gate cells' own internal power stays outside the figures, since it is spent on the incoming clock.
- A flop's changes are its output toggles. Edges after which a flop holds X are not counted as changes.
- The block's figures are on release 1.2's base. Revision B's fold and new trunk will move them, so the check must run
  again on revision B's layout. The slow corner was not run.
