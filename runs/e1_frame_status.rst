E1 and E2: the ECO of release 1.2 on the main build
===================================================

Both runs made ``eco/frame_status`` on the main build, whose base gave the digest of the base record (eb4fd771) when
it was rebuilt at the start of the work. E1 was the first pass of the description, judged by the layout and timing
checks alone. E2 was the whole sign-off of the ECO's configuration, once the patches of the model and the testbench
were in (commit f98d755 and later, with the same description).

Finding the nets
----------------

No tool computes a functional patch, so the change was mapped by hand. We simulated the released netlist's ring cone
with 8,192 random words (bits biased towards FRAME's address, hop 0 and a request) and random register states, and
compared each net's values with those of the wanted functions. The decode of hop 0, a request and FRAME's address
exists as one net (``_03163_``, an AND2 with 6 loads), and so does the snapshot capture (``_03635_`` and 25 buffered
copies). The answer's select and the clear do not, because the released RTL needs neither. The description builds
them, both next states and answer bits 13 and 14 from 13 spare cells (see the specification, section Release 1.2).

E1: first pass
--------------

``make eco ECO=frame_status`` with ``ECO_SIGNOFF_FLAGS="--only frozen,equiv,structure,slack,electrical,antenna,routing"``
(commit 781f57d). The stage took 5 s after reading the base::

  ECO start equals the released base (eb4fd77168e8e672d86ac4aba0a73bb865b46873db9d465ece9e935faed5d94f)
  ECO revision bit 0 to 1: 1 pins from ring.revision\[0\].revision_bit.low to ring.revision\[0\].revision_bit.high
  ECO cells_added 0
  ECO cells_removed 0
  ECO cells_moved 0
  ECO cells_resized 0
  ECO nets_rerouted 26
  ECO antenna violations 0, router markers 0

All seven checks passed, equivalence with the synthesis of the patched RTL included, with setup +0.179 ns and hold
+0.100 ns, as on the base. A timing run of our own on E1's layout, with the sign-off's fast extraction, gave the hold
slack of the new paths from ``ring_in_*``:

+----------------------------------------+------------------------------------------------+----------------+
| endpoint                               | shortest path                                  | hold slack, ns |
+========================================+================================================+================+
| ``spare_04_flop_0/D`` (NEW)            | ``ring_in_valid``, input buffer, NAND2, NOR2,  | +0.300         |
|                                        | MUX2                                           |                |
+----------------------------------------+------------------------------------------------+----------------+
| ``spare_04_flop_1/D`` (LOST)           | ``ring_in_valid``, input buffer, NAND2, NOR2,  | +0.312         |
|                                        | O21AI                                          |                |
+----------------------------------------+------------------------------------------------+----------------+
| ``ring_out_data[13]`` flop             | ``ring_in_valid``, input buffer, NAND2, INV,   | +0.344         |
|                                        | A21OI, INV                                     |                |
+----------------------------------------+------------------------------------------------+----------------+
| ``ring_out_data[14]`` flop             | its own Q through the enable MUX2 and the OR2  | +0.365         |
+----------------------------------------+------------------------------------------------+----------------+

No spare buffer in series was needed, so none was used.

The own checks on E1 found a fault of the make rules. The checks' call of make did not pass the ECO's database to
the hand-off rules, so the SPEF of the ECO's views was extracted again from the base (the log read
``build/pnr/final.odb``), and the clock report and idle power read the base's parasitics. The rule now passes it
(commit 272ca4c). The own checks of drill D1 ran before the fix and read the base's SPEF in the same way, so their
clock and idle-power figures are the base's.

E2: whole sign-off
------------------

``make eco ECO=frame_status JOBS=8`` then ``make eco-checks ECO=frame_status`` (commit a1ef2ec), 33 minutes at eight
threads for both::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 125 s
  PASS  bench        17 of 17 items passed, 210 s
  PASS  equiv        6 of 6 items passed, 602 s
  PASS  lvs          11 of 11 items passed, 612 s
  PASS  gatesim      24 of 24 items passed, 770 s
  PASS  rtl          7 of 7 items passed, 812 s
  PASS  mutants      2 of 2 items passed, 925 s
  PASS  drc          3 of 3 items passed, 1795 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS icr: 31 passed; not applicable: rebuilt, levels, faults

Frozen's figures were cells_added, cells_removed, cells_resized and cells_moved 0 and nets_rerouted 27 (the stage
counts 26, and the sign-off also counts the revision bit's net). Every own check passed on the routed netlist of the
ECO::

  PASS reset_sim: ... FRAME read back known (... FRAME answer 04060000)
  PASS scan_shift: 8 chains, 6203 flops of which 100 spares, ... 7:140+2
  PASS idle_power: idle 4.128 mW is 12.8% of full load 32.265 mW, standard cells (limit 15%)
  PASS spares: use: eco/frame_status/eco.tcl: 13 spares in use (...); flops left unused: clk_core 94, clk_link 4,
       clk_ring 0
  HANDOFF COMPARE: 8 passed, 0 failed

The two spare flops in use sit in chain 7, whose shift passed with them. The reset simulation read FRAME as
0x04060000 after reset, so NEW and LOST were known. The bad case of the ECO's reset simulation, with the reset of
``spare_04_flop_0`` tied off, failed on the answer 0x0406X000, as it must.

+------------------------+------------+------------+
| figure                 | base (F3)  | E2         |
+========================+============+============+
| setup slack, ns        | +0.179     | +0.179     |
+------------------------+------------+------------+
| hold slack, ns         | +0.100     | +0.100     |
+------------------------+------------+------------+
| power, mW              | 21.67      | 21.671     |
+------------------------+------------+------------+
| wire length, um        | 3,773,480  | 3,775,100  |
+------------------------+------------+------------+
| synthesis cells        | 30,179     | 30,011     |
+------------------------+------------+------------+
| cells added, removed,  |            | 0, 0, 0, 0 |
| moved, resized         |            |            |
+------------------------+------------+------------+

The synthesis count is that of the patched RTL, which the equivalence and RTL checks read. The ECO's layout holds the
base's cells and no others.

Not checked
-----------

The antenna fallback of the stage did not run, since no changed net broke the rule. The mutants of the sign-off drew
none in the new logic, and the testbench's record (run T1) gives the hand-made changes that stand in for them.
