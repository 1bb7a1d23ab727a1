R7: icr_160 revision 8 laid out and signed off
==============================================

Run R7 lays out the faster grade ``icr_160`` (clk_core at 6.25 ns, ID 0x1C48) and signs it off beside the block and
``icr_d3``. A plain ``make signoff`` from a clean checkout of commit 4ad450a stopped in the ECO stage of ``icr_160``,
and the level's verdicts then failed for want of a sign-off. The level had never been routed. Its RTL was revision
6's, which run S1 found 0.5 ns short of 6.25 ns in the bank read, and its RTL fixes stood in trial folders only.
Every step below was judged on the level's own build at four threads for placement and eight for routing, and the
release run is ``make signoff`` on a clean clone.

Causes and fixes
----------------

- ECO stop. The class hold round put a delay cell in front of every endpoint short of its class margin, and one of
  them was the scan input of a spare flop, which carries dont_touch. The insertion stopped the stage with
  ``RSZ-3017`` at ``spare_00_flop_0/SCD``. The stage now lifts the flag for that insertion only, and the flop itself
  stays as it is (commit 43ffed8). On the same routed layout of revision 6's RTL the stage then completes with hold
  +0.111 ns, and setup stays at -0.487 ns, the bank read that no placement closes.
- RTL. The four fixes of trial ``s1_combined_g`` became the level's patches 04 to 07 (commit c0a2968), the bank read
  got its two cycles in ``constraints/icr_160_func.sdc``, and the power rules, the bank read proof and the unit
  proofs cover the new schedule on the level's copy (commits a69dc60 to 6533910, see the verification notes).
- Capture registers. With the read given two cycles, timing no longer held a bank's 64 capture registers at its
  macro, and placement spread them towards the window, up to 2.6 mm apart. Their gates' trees came out late and
  long: bank 3's capture registers arrived between 2.526 and 3.066 ns. Two phase gates also lay 430 and 480 um from
  their four flops and drove that wire alone, with a slew of 0.95 ns. During global placement the capture registers
  now stay in a strip 15 um deep along their macro's pin edge, and a fine gate more than 100 um from its few
  registers moves to them before its leaf is built (commit 2e52a4e). In this build no gate needed the move.
- Hand-off SDC. The read data exception names pins inside the block, which the chip's view of the block as one
  Liberty cell does not have, so the read-back of that view failed on four warnings. The exception is now made only
  where the pins exist.
- Sign-off configuration. The power check's workload run was named in the file that the block and ``icr_160`` share,
  and no run of ``icr_160`` carried that name, since its runs give ``+period_ns=6.25``. Power and IR drop stopped
  with an error. Each level now names its own workload run.
- Abstract check. ``icr_160`` takes the block's slot, and its LEF and DEF matched release 1.2's record in outline,
  pins, obstructions and macro places but not in the macro's name. The level now names the macro that the record
  was written for, ``icr``, and its LEF must still carry its own name.

Layout steps, the flow's figures at the slow corner (clk_core latest and skew over all registers, spare flops in):

+---------------------------------+-----------------+-----------------+------------------+------------------+
| step                            | after the tree  | global route    | global route     | routed, after    |
|                                 | latest / skew   | latest / skew   | setup / hold     | the ECO stage    |
+=================================+=================+=================+==================+==================+
| revision 6's RTL (4ad450a)      | not read        | not read        | not read         | -0.487 / +0.111  |
+---------------------------------+-----------------+-----------------+------------------+------------------+
| the four fixes                  | 2.928 / 0.539   | 3.177 / 0.932   | -0.465 / -0.074  | +0.102 / +0.116  |
+---------------------------------+-----------------+-----------------+------------------+------------------+
| capture strips                  | 2.545 / 0.269   | 2.664 / 0.390   | +0.255 / -0.003  | +0.385 / +0.117  |
+---------------------------------+-----------------+-----------------+------------------+------------------+

On the routed layout of the four fixes alone the clock report read clk_core at 3.066 / 0.814 ns at slow, over both
limits. With the strips it reads 2.645 / 0.396 ns. Global routing has no overflow on either, with 494 and 7 gcell
edges over the adjusted capacity.

.. image:: r7_160_routed.png
   :width: 600
   :alt: routed layout of icr_160, the logic strip west, the banks in four rows east with channels N and S between them

Release run
-----------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` ran on a clean clone of commit 25c1d83 beside the lock, with an empty
build folder and an empty HOME, the levels in turn, in about 230 minutes (CI ran beside it for its first 40). Make
stopped on no error, and every status that it tests was 0::

  HAND-OFF icr read back: 66 checks passed
  SIGN-OFF icr: SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr: exit 0
  BASE DIGEST: 336a4f29...1c2b built, 336a4f29...1c2b in tools/base_record.txt: equal
  LEVEL icr_160: build and judgement exit 0
  LEVEL icr_160 layers: level icr_160 names no released layers (LEVEL_BASE_RECORD), so its layout is not compared
  HAND-OFF icr_160 read back: 66 checks passed
  SIGN-OFF icr_160: SIGNOFF PASS icr_160: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr_160: exit 0
  LEVEL icr_d3: build and judgement exit 0
  LEVEL icr_d3 layers: PASS level_digest: icr_d3 built to the released digest ba949a36...4d9d
  HAND-OFF icr_d3 read back: 66 checks passed
  SIGN-OFF icr_d3: SIGNOFF PASS icr_d3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr_d3: exit 0
  LIBRARY: PASS library: icr and icr_d3 share one library, exit 0

The block's and ``icr_d3``'s sign-off figures equal R6's (setup +0.260 and +0.163 ns, hold +0.071 and +0.095 ns),
and ``runs/signoff.csv`` kept their rows.

CI (``.ci/run``, a fresh clone of 25c1d83 beside the lock, empty HOME) passed 34 of 34 steps in 2,369 s beside the
release run, the five new steps of the ``icr_160`` stream among them (bank read and early-enable checks on broken
copies, the bank read proof and its broken copy, the unit proofs on the level's RTL and their broken enables).

Sign-off's worst paths on ``icr_160``::

  setup/func/slow_1p08V_125C 0.25039 ns, sequencer.close_entry[0] to retire.pending[17]
  hold/func/fast_1p32V_m40C  0.10673 ns, banks[3].bank.memory_enable to banks[3].bank.storage.depth4.ram/A_MEN

+--------------------------------------+---------------------+
| figure                               | icr_160 R7          |
+======================================+=====================+
| setup / hold, sign-off, ns           | +0.250 / +0.107     |
+--------------------------------------+---------------------+
| standard cells after synthesis       | 27,851              |
+--------------------------------------+---------------------+
| cell area, um2                       | 802,730             |
+--------------------------------------+---------------------+
| power over the workload, mW (typ)    | 20.30               |
+--------------------------------------+---------------------+
| full load / blanked, mW (idle check) | 30.213 / 4.010      |
+--------------------------------------+---------------------+
| idle share                           | 13.3%               |
+--------------------------------------+---------------------+
| clk_core latest / skew, ns (slow)    | 2.645 / 0.396       |
+--------------------------------------+---------------------+
| static IR drop, VDD / VSS            | 0.051% / 0.063%     |
+--------------------------------------+---------------------+

Full load is 0.77 mW under the grade's aim of 30.98 mW, and 0.189 nJ per event against revision 5's 0.176 nJ, 7.3%
more. The idle share is under the aim of 13.5%. The bench passes 17 of 17 items and the gate-level runs 24 of 24 at
6.25 ns. Sign-off's mutant draw caught 29 of 30 and 18 of 20, with coverage of 99.08% of lines and 98.53% of
branches. ``runs/signoff.csv`` holds the figures that R7 wrote.

What was not run, and what stays open
-------------------------------------

- The release bars (``--release``) were not run on any level.
- The one-library run takes the views of the block and ``icr_d3`` only, not ``icr_160``'s.
- Three mutants survive on ``icr_160``: two in the input unit that the power rules catch and the bench does not,
  and one in the ring unit that may change no output. No case was added for them.
- The bank read proof covers the sequencer with bank 0. The other seven banks are held by the power rules'
  assertion in the twelve runs, not by a proof.
- The full-load and idle figures are estimates from an activity run without cell delays.
- The fine gate reach was not exercised on this build, since no gate lay beyond it.
