T2: testbench of the derivative icr_d3 (ring depth 3)
=====================================================

The derivative ``icr_d3`` is the block at ring depth 3 with release 1.2's status bits, so a tile row of a frame keeps
at most three events, and its ID reads 0x1C31. Its sources are the copy that ``make LEVEL=icr_d3 level-source`` writes
to ``build/icr_d3/src``. The testbench changes are ``levels/icr_d3/04_bench.patch``, applied after the frame_status
patches and the level's own patches 01 to 03. ``tb/`` and ``model/`` are unchanged. The model needs no patch, because
it already takes the depth from the ID read, keeps that many slots per ring and drops slot 0 on overflow, as the
interface document states under Function.

Before the patch the twelve runs already passed on the copy (commit 5cda179). The random runs overflowed rings 62 and
75 times against the model, but no run was aimed at the ring at depth 3. The only directed overflow case kept six
events in one tile, and the ID check took any depth of 3 or 4. A derivative built at depth 4 by mistake would therefore have passed with the
model at depth 4.

Cases
-----

Frames G and H are new in the corners run, after its frame of tag 16. G stores the rings and H probes them. The bench
derives every expected count from the depth that ID gives, and it checks these counts against the model.
The counter watch reads every frame's OVERFLOWS, MERGES and REHITS over the ring and checks them against the model.

+------------------------------------------+-------------+----------------------------------------------------------+
| case                                     | run         | checked                                                  |
+==========================================+=============+==========================================================+
| ID at power-up                           | all twelve  | exactly 0x1C31, and the model takes its depth from it    |
+------------------------------------------+-------------+----------------------------------------------------------+
| ID with NEW and LOST set                 | registers   | 0x1C31 after two unread snapshots, and the next FRAME    |
|                                          |             | read still shows both bits                               |
+------------------------------------------+-------------+----------------------------------------------------------+
| three, four and eight kept events in one | corners (G) | rows 2, 4, 6, 8 (four each in tiles 4 and 5) and 10.     |
| tile                                     |             | OVERFLOWS reads 13 (0, 1, 5, 2 and 5), and the retired   |
|                                          |             | words hold the last three of each tile in order          |
+------------------------------------------+-------------+----------------------------------------------------------+
| probes on dropped and kept slots         | corners (H) | a probe beside the dropped first event of row 4 is kept  |
|                                          |             | without a re-hit. Eight probes on row 6 merge three and  |
|                                          |             | keep five, which overflows twice                         |
+------------------------------------------+-------------+----------------------------------------------------------+
| merges into full rings                   | corners (H) | slots 0, 1 and 2 of one pixel back to back, then a       |
|                                          |             | re-hit. The newest slot as the only one under the        |
|                                          |             | ceiling. The newest and the oldest slot by column        |
+------------------------------------------+-------------+----------------------------------------------------------+
| window rows at the tile edges            | corners (H) | at each of the seven edges, full rings in both tiles of  |
|                                          |             | rows r - 1 to r + 1. Eight probes at column 32e in row r |
|                                          |             | and eight at 32e - 1 in row r + 1 give 13 merges and 3   |
|                                          |             | re-hits per edge                                         |
+------------------------------------------+-------------+----------------------------------------------------------+
| window rows at the frame edges           | corners (H) | the same full rings in rows 0 and 1 and in rows 254 and  |
|                                          |             | 255, with eight merges at row 0 and at row 255           |
+------------------------------------------+-------------+----------------------------------------------------------+
| words across tile edges                  | corners (G) | rows of three and three or two and three events in tiles |
|                                          |             | t - 1 and t, for t from 1 to 7                           |
+------------------------------------------+-------------+----------------------------------------------------------+
| row 0 after a repeated tag               | corners     | frame I keeps (255, 10), a blanked frame repeats its     |
|                                          |             | tag, and (0, 10) of the next frame finds no candidate    |
+------------------------------------------+-------------+----------------------------------------------------------+
| ring words after a clk_ring reset        | reset_ring  | the words at the first and the second edge after the pin |
|                                          |             | rises are lost. Before, only the first edge was tried    |
+------------------------------------------+-------------+----------------------------------------------------------+

The corners run notes its figures::

  NOTE ring depth 3 from ID 1c31
  NOTE depth 3: frame G 13 overflows, frame H 118 merges, 24 re-hits and 2 overflows

At depth 4 the same frames would give 8 overflows in G, and 120 merges, 24 re-hits and no overflow in H.

Results
-------

``make LEVEL=icr_d3 bench JOBS=4`` and ``make LEVEL=icr_d3 mutants JOBS=4`` on commit d6898c6::

  PASS  bench        17 of 17 items passed, 153 s
  PASS  coverage     3 of 3 items passed, 516 s
  PASS  mutants      2 of 2 items passed, 624 s

+--------------------+---------------------+---------------------+------------------+
| run                | checks before       | checks after        | simulated        |
+====================+=====================+=====================+==================+
| workload           | 2,096               | 2,096               | 69 us            |
+--------------------+---------------------+---------------------+------------------+
| random, seed 1     | 2,583               | 2,583               | 66 us            |
+--------------------+---------------------+---------------------+------------------+
| random, seed 2     | 2,701               | 2,701               | 71 us            |
+--------------------+---------------------+---------------------+------------------+
| corners            | 453                 | 695                 | 48 us, now 83 us |
+--------------------+---------------------+---------------------+------------------+
| short_rows         | 2,529               | 2,529               | 43 us            |
+--------------------+---------------------+---------------------+------------------+
| blanked            | 112                 | 112                 | 32 us            |
+--------------------+---------------------+---------------------+------------------+
| reset_core         | 3,209               | 3,209               | 98 us            |
+--------------------+---------------------+---------------------+------------------+
| reset_link         | 1,948               | 1,948               | 40 us            |
+--------------------+---------------------+---------------------+------------------+
| reset_ring         | 1,426               | 1,426               | 46 us            |
+--------------------+---------------------+---------------------+------------------+
| registers          | 4,599               | 4,601               | 196 us           |
+--------------------+---------------------+---------------------+------------------+
| close_stall        | 2,121               | 2,121               | 68 us            |
+--------------------+---------------------+---------------------+------------------+
| dense_sparse       | 1,608               | 1,608               | 35 us            |
+--------------------+---------------------+---------------------+------------------+

Every run passes. The twelve runs took 0.66 s of wall time together in Verilator, against the 40 s of the design's
bench limit. By hand they also pass in Verilator from zeros, all ones and random starts, the random run with seeds 3 to
40, and all twelve in the four-state simulator.

+-----------------------------+-------------------------+-------------------------+-------------+
| figure                      | before the patch        | after the patch         | bar         |
+=============================+=========================+=========================+=============+
| mutants, all modules        | 28 of 30 (2 equivalent) | 28 of 30 (2 equivalent) | 26 of 30    |
+-----------------------------+-------------------------+-------------------------+-------------+
| mutants, control logic      | 17 of 20                | 17 of 20                | 14 of 20    |
+-----------------------------+-------------------------+-------------------------+-------------+
| lines                       | 99.01% (600 of 606)     | 99.01% (600 of 606)     | 90%         |
+-----------------------------+-------------------------+-------------------------+-------------+
| branches                    | 98.08% (255 of 260)     | 98.08% (255 of 260)     | 90%         |
+-----------------------------+-------------------------+-------------------------+-------------+

The lines and branches not reached are those of release 1.2 (``icr_fifo.sv`` lines 110, 111, 116 and 234, the
test-mode bypass of ``icr_reset_sync.sv`` and the waiting snapshot in ``icr_ring.sv``). The verification notes give
their reasons.

Survivors
---------

Four of the five survivors of the sign-off draw are those of release 1.2 (``icr_input.sv`` lines 83 and 97,
``icr_retire.sv`` line 56 and ``icr_sequencer.sv`` line 229), which the verification notes explain. The fifth is new
at depth 3:

- ``icr_retire.sv`` line 141, the term that takes a word's newer event from the next tile, stuck at 0. In the mutated
  netlist it sits at index 4, tile 1 slot 1. The term needs slot 1 of tile 1 pending without slot 0 while tile 1 is
  the second tile with events. A ring fills from slot 0 and shifts down when it drops one, and a kept event or a
  merged sum never has charge 0, so slot 1 holds an event only when slot 0 does. A tile gives up events only once it is
  the first tile. No input reaches the term, and the mutant passed all twelve runs and the random run with 30 seeds.

Two more draws (``signoff run signoff/icr_d3.toml --only mutants --seed N -j 4``) look for weaknesses that the sign-off
draw misses.

+------------------+------------------------------+------------------------------+
| draw             | first patch (03618f7)        | commit d6898c6               |
+==================+==============================+==============================+
| seed 2, all      | 25 of 30, under the bar      | 27 of 30                     |
+------------------+------------------------------+------------------------------+
| seed 2, control  | 18 of 20 (1 set aside)       | 18 of 20 (1 set aside)       |
+------------------+------------------------------+------------------------------+
| seed 3, all      |                              | 29 of 30 (1 set aside)       |
+------------------+------------------------------+------------------------------+
| seed 3, control  |                              | 16 of 20 (2 equivalent)      |
+------------------+------------------------------+------------------------------+

Two survivors of seed 2 led to the last two cases of the table above, and both now fail a run. The test of the row
above in the merge unit (``icr_merge.sv`` line 160, row 0 taken as having a row above) fails corners with
``frame tag 20: MERGES 1, expected 0``. It shows only when the row left in the window carries the tag before the open
frame's, which takes a repeated tag. The ring's reset synchronizer with its first stage stuck at 1 releases an edge
early and fails reset_ring with ``the ring node answered a word sent in reset or at the first two edges after it``.

These survivors of the extra draws remain:

- ``icr_retire.sv`` line 159 (seed 3), charge bit 4 of a word's newer event at index 2, tile 0 slot 2. That slot is
  always the older event of a row's second word, as slot 3 was at depth 4.
- ``icr_retire.sv`` line 72 (seed 2), bit 4 of the word count of a row. It needs 15 or more events in a stored row,
  and a row keeps at most eight.
- ``icr_clock_gate.sv`` line 9 (seed 2), a test enable stuck at 1, which only opens a gate.
- ``icr_sequencer.sv`` line 207 (seed 2, ``pending_last``) and line 123 (seed 3, ``close_a_valid``), each never
  reset. These flops are set only for a few cycles around a row close or a frame end, and no run asserts
  ``rst_core_n`` at such a cycle. A run that sweeps a clk_core reset across a frame end would answer both.
- ``icr_reset_sync.sv`` line 12 (seed 2), the core's first stage never reset, which releases an edge early. The
  interface document bounds ``evt_in_ready`` only from edge 11, and the runs see it rise at edge 15 or later.
- ``icr_bank.sv`` line 33 (seed 2), bank 7's enable never reset, ``icr_ring.sv`` line 234 (seed 3), the
  configuration's dirty flag inverted, ``icr_sequencer.sv`` line 222 (seed 3), the write phase stuck at 1, and
  ``icr_fifo.sv`` line 271 (seed 3), the word left on the port after a core reset counted in the FIFO. We did not
  analyse these four to the end.

Seen to fail
------------

Hand-made faults in scratch copies of the patched RTL and model, outside the repository, each built in Verilator and
run through the twelve runs with the bench before and after the patch:

+----------------------------------------------------+------------------------+--------------------------------+
| fault                                              | runs failing before    | runs failing after             |
+====================================================+========================+================================+
| ID reads depth 4 (0x1C41) at depth 3               | 8, on the model's      | 12, on the ID read             |
|                                                    | overflows              |                                |
+----------------------------------------------------+------------------------+--------------------------------+
| a full ring drops the new event, not slot 0        | 8                      | 8                              |
+----------------------------------------------------+------------------------+--------------------------------+
| the overflow shift skips slot 1                    | 8                      | 8                              |
+----------------------------------------------------+------------------------+--------------------------------+
| no newer event from tile 1 slot 0                  | 12                     | 12                             |
+----------------------------------------------------+------------------------+--------------------------------+
| older slot found with 4 slots per tile             | 5                      | 6, corners included            |
+----------------------------------------------------+------------------------+--------------------------------+
| slot 2 not masked for the event behind a pick      | 4                      | 5, corners included            |
+----------------------------------------------------+------------------------+--------------------------------+
| slot 2 not masked for the event behind a write     | 3                      | 4, corners included            |
+----------------------------------------------------+------------------------+--------------------------------+
| row 0 taken as having a row above                  | 0                      | 1 (corners)                    |
+----------------------------------------------------+------------------------+--------------------------------+
| ring reset released an edge early                  | 0                      | 1 (reset_ring)                 |
+----------------------------------------------------+------------------------+--------------------------------+
| model without the overflow count                   |                        | corners, on the G and H counts |
|                                                    |                        | and on OVERFLOWS 13 read over  |
|                                                    |                        | the ring                       |
+----------------------------------------------------+------------------------+--------------------------------+

Before the patch the masks of slot 2 were caught only by the random runs. Corners now fails on them at row 0 of
frame H.

Not checked
-----------

- The gate-level runs were not made here. They belong to the derivative's sign-off on its netlists.
- The depth-4 base is not affected. ``make bench JOBS=4`` (12 of 12 runs) and ``make eco-bench ECO=frame_status
  JOBS=4`` (28 of 30 and 17 of 20 mutants, 99.01% of lines and 98.08% of branches) still pass. The cases of the last two
  rows of the case table are in the derivative's patch only, so the base's bench still lacks them.
- The interface document's register table gives 0x1C33 for depth 3, the value at release 1.2's revision. The
  derivative's first layout reads 0x1C31, which the bench expects, and no document states that value yet.
- Ten survivors of the extra draws are listed above without a test. The sign-off draw does not contain them.
