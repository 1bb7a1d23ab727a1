T3: testbench findings of the derivative's draws
================================================

The derivative's extra mutant draws (run T2) left cases that only its bench patch held, an unreachable survivor whose
argument nothing checked, and ten survivors without a test. This run moves the two cases into the block's bench,
turns the argument into an assertion, and answers each of the ten survivors with a case or a reason from the RTL.
The RTL is unchanged.

Cases moved into the block's bench
----------------------------------

Commit 96559eb moves two cases from ``levels/icr_d3/04_bench.patch`` into ``tb/icr_tb.sv``, written for either depth,
and regenerates ``eco/frame_status/03_tb.patch``. The derivative's patch keeps the ID value, frames G and H and the
depth-3 counts.

- corners, frames I and J: frame I keeps an event at (255, 10), a blanked frame repeats its tag, and (0, 10) of the
  next frame must find no candidate, because the row left in the window belongs to a frame whose tag is not the one
  before the open frame's.
- reset_ring: ring words sent at the first and at the second clk_ring edge after the pin rises must be lost.

The corners comments now claim only the rows that the run reaches. Each planted fault was applied to a scratch copy of
the depth-4 RTL and run through the twelve runs in Verilator:

+------------------------------------------------+----------------+------------------------------------------------------+
| planted fault                                  | failing runs   | first failure                                        |
+================================================+================+======================================================+
| ``icr_merge.sv`` line 160, row 0 taken as      | corners        | ``word 322 is (row 255 col 10 tag 17 q 200) ...,     |
| having a row above                             | (3 failures)   | expected (row 255 col 10 tag 17 q 100)``             |
+------------------------------------------------+----------------+------------------------------------------------------+
| ring reset synchronizer, first stage stuck at  | reset_ring     | ``the ring node took word 10070000 while in reset or |
| 1                                              | (2 failures)   | in the first cycle after it``                        |
+------------------------------------------------+----------------+------------------------------------------------------+

``make bench`` passed on that commit (17 of 17 items). The eleven other runs pass with either fault.

Slot order assertion
--------------------

Commits aa3e385 and 8104b3b add the argument behind the survivor ``icr_retire.sv`` line 141 as a check: slot k of a
ring holds an event only when slot k - 1 does. It is checked at every clk_core edge on every window entry that holds a
stored row, every row buffer ring, every bank word being written and the retire unit's pending slots of every tile
after the first. It reads names inside ``icr``, which the sign-off bench may not reach and its flat netlists do not
keep, so it stands under ``ICR_RTL_CHECKS``. The power rules check defines that name, so ``make power-rules`` and
``make LEVEL=icr_d3 power-rules`` carry it. A row buffer that shows slot 0 of a full ring as empty fails it at both
depths:

.. code-block:: text

  test_workload   BENCH FAIL 39 passed, 40 failed  slot order: row buffer tile 6 holds slots 0000 20e0 58c8 257d
  test_corners    BENCH FAIL 484 passed, 36 failed slot order: row buffer tile 0 holds slots 0000 140c 1c0d 240e

Survivors of the extra draws
----------------------------

Three bench changes come with this run (commits d98d098 and d10dbe1):

- reset_core asserts 23 clk_core resets around frame ends. Sixteen fall at the first beat of rows 252 to 255 of a
  frame and rows 0 to 3 of the next, in the cycle after that beat and two cycles later, and seven one to eight cycles
  after the first beat of row 0 behind full frames. With the RTL checks the run counts the state at each assertion:
  ``clk_core resets: 5 with a close in S2, 4 with row 255 waiting to retire`` at depth 4 and 3.
- reset_core applies a clk_link reset after the word left on the port by the first clk_core reset has been taken, and
  the counter watch compares that frame's DISCARDS with the words lost.
- A frame whose ending beat was accepted at most 10 clk_ring cycles before a clk_core reset may lose its snapshot.
  The interface document did not say whether it does, and now states the loss under Reset of one domain. The RTL
  loses it at 7 of the 23 resets, 7 to 64 ns after the beat, and the bench notes each such frame instead of failing.

+------------------------------------------+--------+----------------------------------------------------------------+
| survivor                                 | draw   | answer                                                         |
+==========================================+========+================================================================+
| ``icr_fifo.sv`` line 271, the port word  | seed 3 | killed by the DISCARDS case:                                   |
| left by a core reset counted             |        | ``frame tag 43: DISCARDS 138, expected 139``                   |
+------------------------------------------+--------+----------------------------------------------------------------+
| ``icr_sequencer.sv`` line 207,           | seed 2 | reason, reached by the sweep (4 resets)                        |
| ``pending_last`` never reset             |        |                                                                |
+------------------------------------------+--------+----------------------------------------------------------------+
| ``icr_sequencer.sv`` line 123,           | seed 3 | reason, reached by the sweep (5 resets)                        |
| ``close_a_valid`` never reset            |        |                                                                |
+------------------------------------------+--------+----------------------------------------------------------------+
| ``icr_retire.sv`` line 159, bit 4 of a   | seed 3 | reason, and the slot order assertion                           |
| newer event at tile 0 slot 2             |        |                                                                |
+------------------------------------------+--------+----------------------------------------------------------------+
| ``icr_retire.sv`` line 72, bit 4 of      | seed 2 | reason                                                         |
| a row's word count                       |        |                                                                |
+------------------------------------------+--------+----------------------------------------------------------------+
| ``icr_clock_gate.sv`` line 9, test       | seed 2 | reason                                                         |
| enable of the FIFO's read gate at 1      |        |                                                                |
+------------------------------------------+--------+----------------------------------------------------------------+
| ``icr_reset_sync.sv`` line 12, core      | seed 2 | reason                                                         |
| first stage never reset                  |        |                                                                |
+------------------------------------------+--------+----------------------------------------------------------------+
| ``icr_bank.sv`` line 33, bank 7 enable   | seed 2 | reason                                                         |
| never reset                              |        |                                                                |
+------------------------------------------+--------+----------------------------------------------------------------+
| ``icr_sequencer.sv`` line 222,           | seed 3 | reason                                                         |
| ``write_phase`` stuck at 1               |        |                                                                |
+------------------------------------------+--------+----------------------------------------------------------------+
| ``icr_ring.sv`` line 234, dirty flag     | seed 3 | open, reasoned only                                            |
| inverted in the hold term                |        |                                                                |
+------------------------------------------+--------+----------------------------------------------------------------+

The reasons, from the RTL of the derivative's copy:

- ``close_a_valid`` and ``pending_last``. The internal core reset lasts from the pin's fall to the second edge after
  its rise, so at least two clk_core edges fall inside it. Both flops keep the close gate open while they are 1. At the
  first edge in reset ``close_a_valid`` loads ``issue_close``, which is 0 because ``core_up`` is reset. For
  ``pending_last``, ``close_b_valid`` is reset and the retire unit is free (``words_left`` reset), so the early retire
  clears it at that edge. Before that edge they reach only flops that are held in reset, or registers read only
  under ``close_b_valid``, ``entry_valid`` or ``retire_valid``, which are reset. The sweep reaches both states at the
  assertion and both mutants pass reset_core.
- ``icr_retire.sv`` line 159. The mutated OR feeds the newer event only when index 2 (tile 0, slot 2) is selected as
  the second slot of a word. Tile 0 is always the first tile with pending slots, its slots fill from 0 and leave in
  pairs from slot 0, so slot 2 is always the older event of the row's second word. The slot order assertion checks the
  premise.
- ``icr_retire.sv`` line 72. Bit 4 of the count plus one needs 15 or more events in one stored row. The interface
  allows at most eight beats to a row, so a stored row holds at most eight events at either depth.
- ``icr_clock_gate.sv`` line 9, read gate of the FIFO. With its enable low the link side is running, no word is
  available, no output register is valid and no read is landing. Every flop behind the gate then loads its own value
  again, except ``link_out_data``, which may load the macro output while ``link_out_valid`` is 0. The interface holds
  the data only while a word is offered, and the next word loads it from the same sources in both cases.
- ``icr_reset_sync.sv`` line 12, core. The core is released one clk_core edge early and every step of its start moves
  with it. The interface bounds ``evt_in_ready`` only from edge 11 after the pin rises. In reset_core the mutant's
  earliest rise is edge 13, against 15 without it, and the run passes.
- ``icr_bank.sv`` line 33, bank 7. The enable loads ``enable_next``, which is 0 in reset, so the mutant gives the bank
  one extra clock edge at the first clk_core edge in reset. At that edge the macro repeats its last access, with the
  same address and data, and the control registers clear the memory enable. Without the mutant the same access is
  repeated at the bank's next first edge instead, which the RTL's own comment already allows. The memory content is
  the same either way, and the occupancy map is cleared by the reset.
- ``icr_sequencer.sv`` line 222. ``write_phase`` reaches only the close gate's enable and ``bank_enable_next``, so
  the mutant keeps the close gate and every bank gate open. Each flop behind the close gate changes only under
  ``issue_close``, ``close_a_valid``, ``close_b_valid``, ``frame_end`` or ``pending_last``, which are all 0 while the
  gate would be shut. The banks' control registers clear the memory enable on idle edges, and the capture registers
  reload the macro output, which holds the read word until the next read. Only power changes.
- ``icr_ring.sv`` line 234. The inverted hold term makes the dirty flag toggle while a transfer runs and set itself
  while idle, so transfers run back to back, each carrying the register file's current values. A write then always
  meets a running transfer and waits for it, at most one clk_ring cycle longer than the running-transfer case that the
  interface document already allows (staged up to about seven clk_ring cycles later). Whether the worst write phase
  still meets the testbench rule of 10 clk_ring cycles was not measured, and no case was written.

Draws
-----

+-------------------------------+-----------------------------+------------------------------+--------------------------+
| draw                          | before (commit)             | after (commit)               | survivors after          |
+===============================+=============================+==============================+==========================+
| derivative, seed 2            | 27 of 30, 18 of 20 (1 set   | 27 of 30, 18 of 20 (1 set    | 5: pending_last, read    |
|                               | aside) (ec79d7b)            | aside) (d10dbe1)             | gate, word count, core   |
|                               |                             |                              | synchronizer, bank 7     |
+-------------------------------+-----------------------------+------------------------------+--------------------------+
| derivative, seed 3            | 29 of 30 (1 set aside), 16  | 29 of 30 (1 set aside), 17   | 4: tile 0 slot 2, dirty  |
|                               | of 20 (2 equivalent)        | of 20 (2 equivalent)         | flag, write phase,       |
|                               | (ec79d7b)                   | (d10dbe1)                    | close_a_valid            |
+-------------------------------+-----------------------------+------------------------------+--------------------------+
| derivative, sign-off draw     | 28 of 30 (2 equivalent), 17 | 28 of 30 (2 equivalent), 17  | the same five            |
|                               | of 20 (d6898c6, run T2)     | of 20 (d98d098)              |                          |
+-------------------------------+-----------------------------+------------------------------+--------------------------+
| block, sign-off draw          | 28 of 30, 17 of 20          | 28 of 30 (1 equivalent), 17  | the same five            |
|                               | (ccaa130)                   | of 20 (d98d098)              |                          |
+-------------------------------+-----------------------------+------------------------------+--------------------------+
| ECO frame_status              | 28 of 30, 17 of 20 (T2)     | 28 of 30 (1 equivalent), 17  | the same five            |
|                               |                             | of 20 (see below)            |                          |
+-------------------------------+-----------------------------+------------------------------+--------------------------+

On d98d098 the derivative's sign-off run gave lines 99.01% (600 of 606) and branches 98.077% (255 of 260), and the
block's gave 98.998% (593 of 599) and 98.062% (253 of 258). ``make eco-bench ECO=frame_status`` passed (bench 17 of
17, coverage 99.01% and 98.077%), but its copy of the sources was rewritten during the run, so its bench and coverage
ran on d98d098 and its mutants on d10dbe1. The seed 2 and 3 draws on d98d098 gave 27 of 30 and 18 of 20, and 29 of 30
and 17 of 20, with the same survivors as on d10dbe1.

``make bench JOBS=4`` on d10dbe1 gave ``PASS  bench  17 of 17 items passed, 116 s``.

``make power-rules`` and ``make LEVEL=icr_d3 power-rules`` on d10dbe1::

  PASS power_rules: all 12 runs pass with the rules bound in
  NOTE clk_core resets: 5 with a close in S2, 4 with row 255 waiting to retire
  NOTE slot order checked in 72543 clk_core cycles at ring depth 4      (reset_core, depth 4)
  NOTE slot order checked in 72510 clk_core cycles at ring depth 3      (reset_core, depth 3)

Not checked
-----------

- The derivative's and the block's sign-off draws ran on d98d098, before the sweep gained its seven late resets. The
  late resets touch only reset_core and were run with the RTL checks, not in those draws.
- The interface document now states that a snapshot not yet written when ``rst_core_n`` falls is lost, and the
  bench allows that loss within 10 clk_ring cycles of the ending beat. Its figure for ``evt_in_ready`` after resets in
  mid-traffic was edges 15 to 21, and now gives the sweep's 15 to 31.
- The dirty flag survivor of ``icr_ring.sv`` has no case and no measured margin.
- The new cases ran on RTL only, not on the ECO's netlists.

After release 2.0
-----------------

Three parts of a second bench effort were ported onto the bench after the release 2.0 commit (5fa87f3), so the
release's own sign-off runs do not contain them. The RTL and the model are unchanged.

- registers: six CEILING writes staged before a frame start while no configuration transfer runs (commit 3ad766f).
  Each frame must already use the value written before it, as the interface document states under When requests
  meet.
- Under ``ICR_RTL_CHECKS``, each domain's internal reset must still be asserted after the first edge of its own clock
  after the pin rises and released at the second (commit 3ad766f).
- Two more power rules, a bank gate open only at edges C to C + 2 of a close and the FIFO's link-side gate open only
  during a flush or with a word available, held or on its way, with four more bad inputs for the power rules check
  (commits 7f3cc09 and c6a0dfa). The bad inputs break the copy of the RTL that the rules run on, the derivative's own
  copy at its level.

The ECO's and the derivative's bench patches were regenerated, and both apply without offset or fuzz.

The dirty flag survivor (``icr_ring.sv`` line 234, hold term inverted) is now killed. Applied by hand to the block's
and the derivative's RTL, it fails the registers run at depth 4 (25 failures) and depth 3 (41 failures), first on the
frame after the first staged write:

.. code-block:: text

  BENCH FAIL 89432.9 ns: word 3840 is (row 10 col 30 tag 23 q 100) (row 10 col 90 tag 23 q 100), expected (row 10
  col 30 tag 23 q 400) (row 10 col 90 tag 23 q 400)
  BENCH FAIL 96561.7 ns: frame tag 24: MERGES 0, expected 4

The seed 3 draw catches it in the registers run (``94,control,caught,test=registers``).

+-----------------------------------------+-------------------------------+-----------------------------------------+
| run on commit c6a0dfa                   | result                        | before (T3, commit d10dbe1 or d98d098)  |
+=========================================+===============================+=========================================+
| ``make bench``                          | 17 of 17 items, registers     | 17 of 17 items, registers 4,078 checks  |
|                                         | 4,208 checks                  | (ccaa130)                               |
+-----------------------------------------+-------------------------------+-----------------------------------------+
| ``make mutants``                        | 28 of 30 (1 equivalent), 17   | 28 of 30 (1 equivalent), 17 of 20       |
|                                         | of 20, lines 98.998%,         |                                         |
|                                         | branches 98.062%              |                                         |
+-----------------------------------------+-------------------------------+-----------------------------------------+
| ``make eco-bench ECO=frame_status``     | bench 17 of 17, 28 of 30 (1   | 28 of 30 (1 equivalent), 17 of 20       |
|                                         | equivalent), 17 of 20, lines  |                                         |
|                                         | 99.01%, branches 98.077%      |                                         |
+-----------------------------------------+-------------------------------+-----------------------------------------+
| ``make LEVEL=icr_d3 mutants``           | 28 of 30 (2 equivalent), 17   | 28 of 30 (2 equivalent), 17 of 20       |
|                                         | of 20, lines 99.01%, branches |                                         |
|                                         | 98.077%                       |                                         |
+-----------------------------------------+-------------------------------+-----------------------------------------+
| derivative, seed 3 draw                 | 29 of 30 (1 set aside), 18 of | 29 of 30 (1 set aside), 17 of 20 (2     |
|                                         | 20 (2 equivalent)             | equivalent)                             |
+-----------------------------------------+-------------------------------+-----------------------------------------+
| ``make power-rules``,                   | all 12 runs pass at depth 4   | all 12 runs pass                        |
| ``make LEVEL=icr_d3 power-rules``       | and 3                         |                                         |
+-----------------------------------------+-------------------------------+-----------------------------------------+
| ``make power-rules-bad``,               | each of the 7 bad inputs      | 3 bad inputs, each rejected             |
| ``make LEVEL=icr_d3 power-rules-bad``   | rejected at both depths       |                                         |
+-----------------------------------------+-------------------------------+-----------------------------------------+

The survivors of the block's and the ECO's draws are the same five as before. The seed 3 draw keeps three: tile 0 slot
2 of the retire unit, ``write_phase`` stuck at 1 and ``close_a_valid`` never reset. The new bad inputs for the power
rules fail as follows (runs failing of twelve, depth 4 and 3): bank_gate 12 and 12, link_gate 12 and 12,
release_early 12 and 12, slot_gap 7 and 10. The early release fails first on ``clk_ring reset released at the first
edge``, and its logs also hold the clk_core and clk_link releases failing. bank_gate is the survivor ``write_phase``
stuck at 1, link_gate the survivor at the FIFO's read gate and release_early the survivor of the core's reset
synchronizer in all three domains. They still survive in the sign-off draws, because the sign-off bench may not reach
inside the design.

Not checked after release 2.0: the new cases ran on the RTL only, not on the ECO's netlists, and the derivative's seed
2 draw was not run again.
