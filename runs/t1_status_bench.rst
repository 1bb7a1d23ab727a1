T1: testbench of the FRAME status bits (release 1.2)
====================================================

Release 1.2 adds two read-only bits to FRAME: NEW (bit 13), set by a snapshot and cleared by a read of FRAME, and
LOST (bit 14), set by a snapshot written while NEW is 1. ID reads 0x1C43. The model and testbench changes are the
patches ``02_model.patch`` and ``03_tb.patch`` in ``eco/frame_status/``, applied after the RTL patch to the copy that
``make eco-source ECO=frame_status`` builds. The released ``tb/`` and ``model/`` are unchanged, and the tests were
written from the rules of the interface document, not from the RTL patch.

Model and timing
----------------

The model holds NEW and LOST beside FRAME and steps them with the next-state rule of the interface document, for a
snapshot and a read of FRAME at one edge or either alone. A read taken at hop 0 clears them, and each frame's record
keeps the bits as they stand just after its snapshot, so the model predicts LOST for every frame. ``METAL_REVISION`` is
3, and so is the bench's ``EXPECTED_METAL_REVISION``.

The model is untimed. It writes a snapshot when the beat that ends the frame is accepted, and the registers take it
up to 10 clk_ring cycles later. We therefore judge a read against the model only when no frame has ended for 16
clk_ring cycles and none ends within the next 80 beats. For reads close to a snapshot the bench sends words back to
back, one per clk_ring edge. The answers show the old frame up to the capture edge and the new one after it, which
locates that edge exactly, and the model's rule then gives the bits of every answer, edge by edge. At the end of such
a stream the bench sets the model's bits to the rule's result.

Cases
-----

Every case lives in one of the existing twelve runs. The registers run pauses the counter watch for its status cases
and ends each snapshot on demand with a short frame whose MERGES, REHITS and OVERFLOWS differ from the frame before, so
every counter read shows which of the two frames it came from.

+--------------------------------------+------------+-------------------------------------------------------------+
| case                                 | run        | checked                                                     |
+======================================+============+=============================================================+
| read after each snapshot, then a     | registers  | two rounds: NEW 1 and LOST 0, then both 0, each read also   |
| second read                          |            | against the model                                           |
+--------------------------------------+------------+-------------------------------------------------------------+
| two snapshots unread                 | registers  | NEW 1 and LOST 1, then both 0                               |
+--------------------------------------+------------+-------------------------------------------------------------+
| write of FRAME with NEW set          | registers  | answer 0xA0tt with one snapshot unread (0xE0tt with two),   |
|                                      |            | and the next read still shows NEW                           |
+--------------------------------------+------------+-------------------------------------------------------------+
| words that clear nothing             | registers  | with both bits set: FRAME's address at hops 1, 2, 3, 4, 8   |
|                                      |            | and 15, two responses, reads at hop 0 of the eight          |
|                                      |            | addresses one bit away from 0x06, and a FRAME read with     |
|                                      |            | ``ring_in_valid`` low, then NEW 1 and LOST 1                |
+--------------------------------------+------------+-------------------------------------------------------------+
| clk_ring reset alone, both bits set  | registers  | both bits seen set by a write, reset of 3 cycles, then      |
|                                      |            | FRAME 0x0000 and every register at its reset value          |
+--------------------------------------+------------+-------------------------------------------------------------+
| read at the capture edge             | registers  | FRAME read at 24 edges back to back across a snapshot. The  |
|                                      |            | first answer with the new tag must show NEW 1 and LOST 0.   |
|                                      |            | Reads taken at a capture edge are counted, and the run      |
|                                      |            | fails when there are none.                                  |
+--------------------------------------+------------+-------------------------------------------------------------+
| read at the capture edge with an     | registers  | FRAME written at 20 edges across a snapshot, which shows    |
| older snapshot unread                |            | the bits without clearing them, and read once at the        |
|                                      |            | capture edge found above and one edge either side. The run  |
|                                      |            | fails unless one read fell on the edge, and there NEW must  |
|                                      |            | be 1 and LOST 0.                                            |
+--------------------------------------+------------+-------------------------------------------------------------+
| snapshot inside a group of reads,    | registers  | groups of FRAME, MERGES, REHITS and OVERFLOWS back to back, |
| and groups without one               |            | each closed by the next FRAME read, across four snapshots   |
|                                      |            | shifted by one edge each. A group that spans a snapshot     |
|                                      |            | must see NEW 1 after it, a clean group NEW 0.               |
+--------------------------------------+------------+-------------------------------------------------------------+
| slow poll                            | workload   | FRAME, the four counters and FRAME every 400 clk_ring       |
|                                      |            | cycles (a frame takes about 294), the first read and the    |
|                                      |            | counters against the model, NEW 0 in the last read. At      |
|                                      |            | least one poll must see LOST and one NEW alone.             |
+--------------------------------------+------------+-------------------------------------------------------------+
| counter watch                        | all others | the first read that shows a new snapshot has NEW 1 and the  |
|                                      |            | predicted LOST, and the group counts when FRAME after it    |
|                                      |            | shows NEW 0. This replaces the comparison of FRAME before   |
|                                      |            | and after the group.                                        |
+--------------------------------------+------------+-------------------------------------------------------------+
| snapshot across a clk_ring reset     | reset_ring | FRAME first reads 0 or the new frame with NEW, and a group  |
|                                      |            | is read again while FRAME after it shows NEW                |
+--------------------------------------+------------+-------------------------------------------------------------+

The registers run notes what it hit::

  NOTE status: capture at answer 3 of a read stream, 3 reads of FRAME at a capture edge (1 with a snapshot unread)
  NOTE status: groups of reads 20 clean, 3 across a snapshot, 1 with the last read at the capture edge

The last figure shows a limit of the rule for groups of reads. When the last counter read of a group is taken at the
capture edge, it returns the old frame like the rest, yet NEW reads 1 after the group. The rule never accepts a group
that spans a snapshot, but it rejects this one consistent group per snapshot. We accept NEW 1 on a consistent group
only when the capture fell on its last read. The rule as written for release 1.2 says that a group belongs to one
frame "exactly when" NEW reads 0 after it, which is one edge too strong.

Results
-------

``make eco-bench ECO=frame_status JOBS=4`` on commit 97412da (patches 01 to 03)::

  PASS  design       14 of 14 items passed, 1 s
  PASS  bench        17 of 17 items passed, 403 s
  PASS  coverage     3 of 3 items passed, 404 s
  PASS  mutants      2 of 2 items passed, 518 s
  SIGNOFF PARTIAL icr (not signed off): 4 passed; not applicable: lock; ...

+---------------------------------+----------------------+----------------------+
| figure                          | release 1.1 bench    | release 1.2 bench    |
+=================================+======================+======================+
| mutants, all modules            | 28 of 30             | 28 of 30 (1 proved   |
|                                 |                      | equivalent)          |
+---------------------------------+----------------------+----------------------+
| mutants, control logic          | 17 of 20             | 17 of 20             |
+---------------------------------+----------------------+----------------------+
| lines                           | 99.0%                | 99.01% (600 of 606)  |
+---------------------------------+----------------------+----------------------+
| branches                        | 98.1%                | 98.08% (255 of 260)  |
+---------------------------------+----------------------+----------------------+
| registers run, simulated        | 82 us, 0.12 s        | 196 us, 0.19 s       |
+---------------------------------+----------------------+----------------------+
| workload run, simulated         | 69 us, 0.05 s        | 69 us, 0.08 s        |
+---------------------------------+----------------------+----------------------+
| all twelve runs, wall time      | 0.95 s               | 0.84 s               |
+---------------------------------+----------------------+----------------------+

The mutant and coverage figures of release 1.1 are those of its freeze record and run F3, and its run times come from
``make bench`` on the released sources in the same build folder. The other ten runs simulate the same time as before
(32 to 98 us), each under 0.1 s, far inside the 40 s of the design's bench limit. Wall times vary by a factor of two
with the load of the machine.

The survivors are in the core: ``icr_input.sv`` lines 83 and 97, ``icr_retire.sv`` lines 56 and 154, and
``icr_sequencer.sv`` line 229. None of the 50 mutants of this draw lies in the new logic of the ring unit. Draws with
``--seed 2`` and ``--seed 3`` (``signoff run eco/frame_status/icr.toml --only mutants``) passed with 26 of 30 and 19 of
20, and 26 of 30 and 16 of 20, and none of their mutants lies in the new logic either. We therefore changed the new
logic by hand in a scratch copy of the patched ring unit, outside the repository, one change per simulation: each
operand and result of the FRAME decode, of the clear and of both next-state functions inverted or stuck at 0 and 1,
each address bit of the decode inverted or ignored, bits 13 and 14 of the answer stuck, inverted or swapped, a read
that clears NEW or leaves LOST at the capture edge, and each lost reset. All 61 changes fail at least one run. Ten
fail the registers run alone, among them the dropped address bits 0 and 3 to 7 (caught by the reads one bit away from
0x06), a write that clears, LOST kept by a read at the capture edge and both lost resets::

  stream answer 4, snapshot at answer 3: FRAME e023 shows LOST and NEW 11, the model expects 01
  read after the clk_ring reset: FRAME reads 2000, the model expects 0000

No test was changed for a survivor, since no survivor lies in the new logic.

Seen to fail on release 1.1
---------------------------

A copy of ``rtl/``, ``tb/``, ``model/`` and ``design.json`` with only ``02_model.patch`` and ``03_tb.patch`` applied
(``build/eco/release_1.1_tests/src``), pointed at by a scratch configuration that holds the two includes and its
``design``, gave with ``signoff run build/eco/release_1.1_tests/icr.toml --only lock,design,bench -j 4``::

  FAIL  bench        0 of 12 items passed, 134 s

Every run fails, and every failing line is the ID check or a NEW or LOST check. Each run starts with the ID::

  BENCH FAIL 811.7 ns: ID reads 1c42
  BENCH FAIL 1561.7 ns: ring word 00070000 came out as 04071c42, expected 04071c43

The counter watch (here random, seed 1) finds no NEW::

  BENCH FAIL 13261.7 ns: frame tag 33: FRAME first reads 8021, expected NEW 1 and LOST 0

The workload's slow poll finds neither bit::

  BENCH FAIL 22261.7 ns: slow poll after 1 frames: register 06 reads 803e, the model expects a03e
  BENCH FAIL 42611.7 ns: slow poll after 3 frames: register 06 reads 8000, the model expects e000

The registers run stops after 40 failures, during the stream with a single read and before the groups of reads::

  BENCH FAIL 110861.7 ns: write of FRAME after two unread snapshots: answered 801b, the model expects e01b with NEW 1 and LOST 1
  BENCH FAIL 112011.7 ns: read after two unread snapshots: FRAME reads 801b, expected NEW 1 and LOST 1
  BENCH FAIL 133311.7 ns: stream answer 4, snapshot at answer 3: FRAME 801f shows LOST and NEW 00, the model expects 01

In reset_ring the snapshot landed inside the group read after the clk_ring reset. Without NEW the group was taken as
one frame, and its values were torn::

  BENCH FAIL 29211.7 ns: counters after a clk_ring reset during a snapshot: 0000 0267 0099 0000 0000 803e

Not checked
-----------

- The gate-level runs were not made here. ``make eco ECO=frame_status`` runs them in the ECO's whole sign-off. The
  status cases read only ports, and their timing follows from the clock periods, which the netlists share.
- The single read at the capture edge is placed from the edge measured in the read stream before it (answer 3). It
  holds because the clocks are fixed, and the run fails rather than passes when no read falls on the edge.
- An answer lost in a later block is not simulated, since the bench holds one block. Only the clear by the read that
  the node took is checked.
- The slow poll leaves the counters of two workload frames unread, and checks that they show as LOST.
- The hand-made changes were simulated on the RTL only, and each one was judged by whether a run fails, not by the
  sign-off's own mutant tool.
