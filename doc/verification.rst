Verification
============

We verify the block at its ports against a sequential reference model. The model follows the function of the interface
document beat by beat and keeps the register file. The testbench was written from the interface document by an engineer
who did not write the RTL. It drives clk_core at the period of ``+period_ns`` (7.1428 ns unless given), clk_link at 10.0
ns and clk_ring at 50.0 ns with phase offsets that keep the three from lining up, and it uses only the ports of ``icr``.
Every output word, every per-frame counter and every register read is compared with the model, and the port rules of the
interface document are checked in every run where they apply. Every run reads the ID register after power-up and expects
block code 0x1C in bits 15:8, a ring depth of 3 or 4 in bits 7:4 and the expected metal revision in bits 3:0, 4 for
revision B. The model takes the depth from that read, so the same testbench runs at depth 4 and depth 3. The expected
revision stands in one small file, ``expect/icr_expected.sv``, which the testbench and the model read and the RTL does
not. The RTL keeps its own constant in the ring unit, so a release that changes the layout raises both, and a layout
left at another revision fails the ID check. ``make bench-faults`` shows this on a copy of the RTL whose revision
differs from the expectation: the registers run fails with "ID reads 1c4b" on the block and "ID reads 1c3e" on
``icr_d3``. On the RTL of release 1.0, which gives revision 1, every run failed on its reads of ID and on nothing else.

The sign-off command runs the twelve runs on the RTL in Verilator, from an all-ones start, together with line and
branch coverage and its mutants. The same runs pass in the four-state simulator and, by hand, in Verilator from
zeros, all ones and four random starts.

Runs
----

Each run powers up with the resets released, asserts them after four clk_ring cycles and releases them in turn, since
from a random start a reset that is low from the first edge gives no falling edge and leaves gated flops uncleared.
The figures are those of the sign-off command's runs on the RTL of commit ccaa130.

.. list-table::
   :header-rows: 1
   :widths: 14 50 24 12

   * - run
     - what it drives
     - what it shows
     - checks
   * - workload
     - Rows 240 to 255 stored, then two full-rate frames of eight events per row (tags 63 and 0, across the tag
       wrap), then two beam-blanked frames of one marker per eight-cycle row
     - ``FIGURE events_per_kcycle 1000``, blanked rows keep their pace, the windows for full-load and idle power
     - 2,131
   * - random, seeds 1 and 2
     - Five random frames with merges, re-hits and overflows, MERGE_EN off for a frame at times, CEILING changes, a
       skipped tag, random link phases
     - 709 and 445 merges, 471 and 895 re-hits, 16 and 12 overflows, all as the model gives
     - 2,587 and 2,713
   * - corners
     - Probes on every column 0 to 255 in both directions, corner candidates across all seven tile edges, ties across
       every edge, six kept events in one tile and row, a tag skip, re-hits one and several cycles behind a merge
     - 573 merges (54 across tiles), tie order, overflow order, a tag skip with no candidates
     - 439
   * - short_rows
     - Three-beat rows for three frames, then two-beat, one-beat and mixed rows
     - No stall in rows 2 to 255 of three-beat frames, about three cycles per row below that
     - 2,515
   * - blanked
     - Events, two blanked frames, then events beside the old ones, then a blanked frame
     - Each of 15 events leaves once, nothing merges with a row that blanked frames skipped
     - 102
   * - reset_core
     - Three clk_core resets in mid-traffic with a word waiting on the link, a clk_link reset after that word was
       taken, writes during a reset, one clk_core reset inside a clk_link reset of 150 cycles and one inside a
       clk_ring reset of 30 cycles, then 23 clk_core resets around frame ends: at the first beat of rows 252 to 255
       and 0 to 3, in the cycle after it and two cycles later, and one to eight cycles after the first beat of row 0
     - Only the port word survives and DISCARDS leaves it out, the written values are in use after each reset, ready
       waits for the link's acknowledge and for the ring's transfer, every frame after a reset matches the model
     - 3,189
   * - reset_link
     - Two clk_link resets, one with the FIFO filled by a stalled link, one under random backpressure
     - 40 and 13 words lost, matched by DISCARDS, none sent twice
     - 1,950
   * - reset_ring
     - clk_ring resets with words on the ring and a snapshot in flight, then frames at the reset values
     - Words in reset lost, snapshots completed whole, reset values in use at the next frame start
     - 1,419
   * - registers
     - Every register read and written, CEILING at several values around the sums, MERGE_EN off and on, a frame that
       repeats its tag with CEILING written in the frame before it
     - Reset values, masks, read-only addresses, the repeated-tag frame without merges, the next frame merging at the
       new ceiling
     - 4,078
   * - close_stall
     - A stalled link that fills the FIFO, then short link releases at changing phases, so that rows close with the
       FIFO full
     - Stalls of every length from 1 to 16 cycles and longer, with no event of the next row written into the
       closing one
     - 2,115
   * - dense_sparse
     - A dense frame of eight events per row, then three-beat rows
     - 3.97 cycles per row at rows 2 to 40 and 5.60 at rows 235 to 255, against 4 and 5.6 from the interface
       document (6.40 against 6.4 with clk_core at 160 MHz)
     - 1,602

The reset_core_config run checks which CONTROL and CEILING the core uses after a clk_core reset. Each of its 68 cases
asserts ``rst_core_n`` just after a falling clk_core edge and releases it at the first falling clk_core edge after a
chosen clk_ring edge, so the cases follow the clock periods of the run. The source then offers a frame with eight events
in row 255 alone, which opens the first frame after the reset there, and straight behind it a frame with one event on
each of them in row 254. The pairs sum to 150 to 500 in steps of 50, so the merges and re-hits of the second frame give
MERGE_EN and the ceiling in use. The model judges every word and counter of each case, as in the other runs, and the run
also reads MERGES and REHITS itself and names the values that were expected. Each value written differs in that count
from the values in use before the reset, from the reset values (1 and 600) and from the value before the last write, and
the run checks this of its own stimulus. The cases are:

- CEILING, and then CONTROL, written at each clk_ring edge of a reset across 3 and across 16 clk_ring edges, from the
  first edge after the fall to the last before the release,
- CEILING written up to five clk_ring edges before the fall, so that a transfer is in flight at the assertion,
- CEILING written at all 16 edges of one reset, and CEILING and CONTROL at edges 4 and 12 of another,
- a clk_ring reset released two to eight clk_ring edges before the fall, one inside the core reset with writes from
  the fourth clk_ring edge after its release, and one from inside the core reset to after its release, after which
  the reset values must be in use,
- resets of 3 cycles and of 30 ns with the ring idle, one across 16 clk_ring edges without a write, and one of 10
  cycles inside a clk_ring reset of 30 cycles.

The second frame must start within 12 clk_core cycles of ``evt_in_ready`` rising. After a write near the release it
then starts less than 10 clk_ring cycles after the write, where the write rule of the interface document would allow
either value and only the rule for a clk_core reset decides. The run checks this for the write at the last edge of
each sweep, and ``make bench-bounds-bad`` shows the check failing with clk_ring taken as 5 ns (case
``config_window``). The sign-off list holds at most twelve runs, so the design files run reset_core_config behind
reset_ring in one run (``+test=reset_ring +then=reset_core_config``), and each of the two still runs alone.
``make bench-faults`` takes a transfer that is already up when the core leaves its reset as fresh (fault
``config_fresh_unarmed``) and expects this run to fail with "were not in use after the clk_core reset". Alone, the
run gives 3,133 checks at 7.1428 ns and at 6.25 ns.

The port rules checked in every run are the following.

- While ``link_out_valid`` is 1 and the word is not taken, valid and data stay unchanged, except at a clk_link reset.
- No output that the testbench samples is unknown, and no word carries unknown bits.
- ``evt_in_ready``, ``link_out_valid`` and ``ring_out_valid`` are 0 while their reset is low, and ``link_out_valid`` is
  0 in the first clk_link cycle after the release.
- ``evt_in_ready``, ``link_out_valid`` and ``ring_out_valid`` fall at the assertion of their reset, before the next
  edge of their clock.
- ``evt_in_ready`` is 0 at clk_core edges 1 to 10 after ``rst_core_n`` rises, until clk_link edge 8 after
  ``rst_link_n`` rises when the link was in reset with the core, and until clk_ring edge 6 after ``rst_ring_n`` rises
  when the ring was.
- Ring words taken in reset and at the first two clk_ring edges after the release are lost, and those from the fourth
  edge on are forwarded or served.
- After a clk_link reset, the words missing at the port equal the increase of DISCARDS, and after a clk_core reset the
  link sends only a prefix of the words expected before it.
- Rows of three or more beats at one beat per cycle never see ``evt_in_ready`` at 0 inside a frame, and at most two
  stall cycles at a frame start, while the FIFO has room.
- The counters of a frame that repeats the tag before it are read 20 clk_ring cycles after the next frame's first beat
  is accepted, twice the bound of the interface document.
- A frame whose ending beat was accepted at most 10 clk_ring cycles before a clk_core reset may lose its snapshot,
  as the interface document states under Reset of one domain. The run notes each such frame.

Figures from the clock periods
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every figure of the testbench that mixes clock domains is derived from the three periods: clk_core from
``+period_ns``, clk_link and clk_ring from the testbench's own constants (10 ns and 50 ns). The derivations stand in the
section CLOCK RATIO of the testbench and beside the runs that use them. L is the link's words per clk_core cycle, the
clk_core period over the clk_link period. At 140 MHz every bound equals the fixed value that it replaces or is tighter,
and the stimulus is unchanged.

+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| figure                              | run               | derivation                  | fixed  | 140 MHz | 160 MHz |
|                                     |                   |                             | before |         |         |
+=====================================+===================+=============================+========+=========+=========+
| cycles per row at rows 235 to 255,  | dense_sparse      | 1.1 x 4 / L (the link's     | 6.2    | 6.16    | 7.04    |
| upper bound                         |                   | pace, or 1.1 x 4 if faster) |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| row at which four-word rows fill    | dense_sparse      | 2 + 256 / (4 - 4 L), before | none   | 226     | 173     |
| the FIFO                            |                   | row 235                     |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| rows until three-beat rows over     | short_rows        | 256 / (2 - 3 L), over 512   | none   | never   | 2,048   |
| two-word rows fill the FIFO         |                   |                             |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| rows until full-load rows fill the  | workload          | 256 / (4 - 8 L), over 512   | none   | never   | never   |
| FIFO                                |                   |                             |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| slow poll of the counters, clk_ring | workload          | 2,800 clk_core cycles,      | 400    | 400     | 350     |
| cycles                              |                   | rounded                     |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| beats in which no frame may start   | workload,         | 11 clk_ring cycles in       | 80     | 81      | 91      |
| before a judged read of FRAME       | registers         | clk_core cycles, rounded    |        |         |         |
|                                     |                   | up, plus 3                  |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| wait after the frame of row 0       | registers         | 765 clk_core cycles in      | 150    | 150     | 136     |
| alone, clk_ring cycles              |                   | clk_ring cycles, rounded    |        |         |         |
|                                     |                   | up, plus 10 and 30          |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| clk_core reset around shift mode,   | blanked           | 57 clk_ring cycles, rounded | 400    | 400     | 456     |
| clk_core cycles                     |                   | up                          |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| clk_link reset around shift mode,   | blanked           | 60 clk_ring cycles          | 300    | 300     | 300     |
| clk_link cycles                     |                   |                             |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| clk_core reset of 30 ns, clk_core   | reset_core_config | 30 ns, rounded up           | none   | 5       | 5       |
| cycles                              |                   |                             |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+
| time from a write to the next frame | reset_core_config | measured ns over the        | none   | 10      | 10      |
| start, below which only the reset   |                   | clk_ring period             |        |         |         |
| rule decides, clk_ring cycles       |                   |                             |        |         |         |
+-------------------------------------+-------------------+-----------------------------+--------+---------+---------+

The three guards on the FIFO and a check that every reset still holds at the end of shift mode are new. They fail when
the period makes a run unable to show what it claims, instead of failing the design. The settle rule also keeps
its 16 clk_ring cycles since the last frame end.

In the registers run, the capture edge of a snapshot is found by a stream of reads, and three later streams each read
FRAME once near it, with a snapshot unread, to show a read taken at the capture edge. At 140 MHz the capture falls at
the same answer in every stream. At 160 MHz the clk_core part of the snapshot's way ends close to a clk_ring edge, the
capture moves between answers 2 and 3 from stream to stream, and none of the three reads met it. Each read is now placed
beside the capture of the stream before, and the three are repeated up to twice until one meets it. At 140 MHz this
gives the same reads as before.

``make bench-bounds-bad`` (``tests/cases/bench_bounds.py``) runs the testbench with wrong periods fed into these
figures through ``+ratio_core_ns``, ``+ratio_link_ns`` and ``+ratio_ring_ns``, while the clocks keep theirs, and passes
only when each run fails on the check that its figure guards. A control run at 160 MHz with the figures derived from
its clocks must pass.

+-------------------+----------------------------------------+--------------------------------------------------------+
| case              | run and wrong period                   | first failure                                          |
+===================+========================================+========================================================+
| link_pace         | dense_sparse at 160 MHz, figures of    | ``rows 235 to 255 took 6.40 cycles per row, the link   |
|                   | 140 MHz                                | gives 5.6``                                            |
+-------------------+----------------------------------------+--------------------------------------------------------+
| dense_fill        | dense_sparse, clk_core taken as 8 ns   | ``bench: four words a row fill the FIFO only at row    |
|                   |                                        | 322, after row 235``                                   |
+-------------------+----------------------------------------+--------------------------------------------------------+
| short_rows_fill   | short_rows, 4.5 ns                     | ``bench: three-beat rows fill the FIFO after 394 rows, |
|                   |                                        | inside the rows checked``                              |
+-------------------+----------------------------------------+--------------------------------------------------------+
| full_load_fill    | workload, 4 ns                         | ``bench: full-load rows fill the FIFO after 320 rows`` |
+-------------------+----------------------------------------+--------------------------------------------------------+
| slow_poll         | workload, 5 ns, a poll every 280       | ``bench: the slow poll did not see both NEW alone and  |
|                   | clk_ring cycles                        | LOST``                                                 |
+-------------------+----------------------------------------+--------------------------------------------------------+
| closes_wait       | registers, 1 ns                        | ``read after the frame of row 0 alone: FRAME reads     |
|                   |                                        | 801e, the model expects a01f``                         |
+-------------------+----------------------------------------+--------------------------------------------------------+
| settle            | registers, clk_ring taken as 5 ns      | ``first read after snapshot 0: FRAME reads 801f, the   |
|                   |                                        | model expects a018``                                   |
+-------------------+----------------------------------------+--------------------------------------------------------+
| shift_core_reset  | blanked, clk_core taken as 20 ns       | ``bench: a reset was released before the end of shift  |
|                   |                                        | mode``                                                 |
+-------------------+----------------------------------------+--------------------------------------------------------+
| shift_link_reset  | blanked, clk_link taken as 20 ns       | the same                                               |
+-------------------+----------------------------------------+--------------------------------------------------------+
| config_window     | reset_core_config, clk_ring taken as   | ``bench: frame T+1 began 10 clk_ring cycles or more    |
|                   | 5 ns                                   | after a write at the last edge of 3``                  |
+-------------------+----------------------------------------+--------------------------------------------------------+

The settle case fails on the rule's 16 clk_ring cycles, which the wrong clk_ring period shortens together with its
beat count. No run of the twelve reaches a frame start within the beat count of a judged read, so the beat count alone
was not seen to fail.

Slot order assertion
~~~~~~~~~~~~~~~~~~~~

A ring fills from slot 0 and drops slot 0 when it overflows, and a kept event or a merged sum never has charge 0, so
slot k holds an event only when slot k - 1 does. Several survivors rest on this. The testbench checks it at every
clk_core edge on every window entry that holds a stored row, every row buffer ring, every bank word being written and
the retire unit's pending slots of every tile after the first. The check reads names inside ``icr``, which the
sign-off bench may not reach and its flat netlists do not keep, so it is compiled only with ``ICR_RTL_CHECKS``. The
power rules check sets that name, so ``make power-rules`` and ``make LEVEL=icr_d3 power-rules`` carry it, and all
twelve runs pass at depth 4 and 3. A row buffer that shows slot 0 of a full ring as empty fails it in every run at
both depths. With the same name, reset_core counts the clk_core resets asserted with a close in S2 and with row 255
waiting to retire (5 and 4 on commit d10dbe1).

Added after release 2.0
~~~~~~~~~~~~~~~~~~~~~~~

The staged-write case and the reset release check below came after the release 2.0 commit (5fa87f3). The release's
own sign-off runs and the figures of the table above do not contain them.

The registers run ends with six CEILING writes, each taken while no configuration transfer runs and followed by the
first beat of a new frame. The interface document states under When requests meet that such a write, taken at
clk_ring edge w, is staged at the third clk_core edge after edge w + 1, or one edge later, and goes into use at the edge
that loads the next frame's first beat. The testbench waits for the answer to the write, then for the next clk_ring
edge and five clk_core cycles more, before it offers that beat, so each of the six frames must use the new value.
CEILING alternates between 500 and 300, and the probes of each frame sum to 400 with the stored events of the frame
before, so the frames merge and keep in turn. The writes fall 20 to 25 clk_ring cycles after the source has emptied,
at six phases of the ring. A configuration transfer that starts without a write delays one of them past its frame
start, and the port then shows merges missing or extra. The registers run gives 4,208 checks in ``make bench`` on
commit 3ad766f.

Under ``ICR_RTL_CHECKS`` the testbench also checks every release of ``rst_core_n``, ``rst_link_n`` and ``rst_ring_n``
after the first assertion. The domain's internal reset inside ``icr`` (``core_reset_n``, ``link_reset_n``,
``ring_reset_n``) must still be asserted 1 ns after the first edge of its own clock after the pin rises and released
1 ns after the second, as the interface document states under Reset of one domain. A release whose pin falls again
before those edges is not judged. Each run ends with a note of the releases checked, from 3 to 34 (reset_core) at
both depths. Like the slot order assertion, the check reads names inside the design, so only ``make power-rules`` and
``make LEVEL=icr_d3 power-rules`` carry it.

Cases for clock gating
~~~~~~~~~~~~~~~~~~~~~~

Release 4.0 adds fine gates below the regional ones and may gate S0's data flops, the trunk branches or the bank
enable flops, under a testbench that is locked before the work. We applied gating faults of that kind to copies of the
RTL and ran the twelve runs on each. Three that change a port passed every run, so two cases were added at the end of
the reset_link run, and a shift-mode case at the end of the blanked run. The bench still has twelve runs.

- reset_link, pause with the FIFO empty. Frame 55 keeps one event in each of rows 96 to 135, and frame 56 stops after
  row 99. Once the link has taken every word and the write side's gate is shut, ``rst_link_n`` is pulled low for six
  cycles. After 200 clk_link cycles the source resumes with an event that merges into row 100 of frame 55, and rows
  98 to 135 retire after the reset. No word may be lost.
- reset_link, blanked frame into a stalled link. Frame 58 keeps one event a row, and the link stops taking words at
  the first beat of the blanked frame 59, which retires them. At row 150 of that frame ``rst_link_n`` is pulled low for
  four cycles. No event is in S0 to S3, so only the discard report can raise DISCARDS, which must equal the words
  missing at the port.
- blanked, shift mode. With the block idle and the link not taking words, all three resets are asserted as at
  power-up, and inside them ``scan_en`` and ``test_mode`` are 1 for 40 clk_ring cycles. No word may appear and
  ``link_out_valid`` must stay 0. After the resets every register must read its reset value, and three frames with
  merges and re-hits must match the model. The routed netlist's chains really shift in this case, so the resets are
  held around the shift, as on a tester. A first version shifted outside reset and failed gate-level simulation of
  the routed netlist in all four starts ("link_out_valid fell before its word was taken").

``make bench-faults`` and ``make LEVEL=icr_d3 bench-faults`` apply each fault below and pass only when the named run
fails with the given message. The last three were caught before the new cases, and they stay in the list so that the
locked bench is seen to keep catching them.

+---------------------+------------------------------------------------+--------------+---------------------------------+
| fault               | change                                         | run          | first failure                   |
+=====================+================================================+==============+=================================+
| discard_gate        | the merge stage's gate without the discard     | reset_link   | ``frame tag 59: DISCARDS 0,     |
|                     | report                                         |              | expected 146``                  |
+---------------------+------------------------------------------------+--------------+---------------------------------+
| link_request_gated  | the write side's flush synchronizers clocked   | reset_link   | the word of row 98 of frame 55  |
|                     | below its gate                                 |              | missing at the port             |
+---------------------+------------------------------------------------+--------------+---------------------------------+
| flush_state_gated   | the write side's flush state clocked below its | reset_link   | the same                        |
|                     | gate                                           |              |                                 |
+---------------------+------------------------------------------------+--------------+---------------------------------+
| skid_load           | S0 loaded on a transfer only, not from the     | close_stall  | a word out of order             |
|                     | skid entry                                     | and 10 more  |                                 |
+---------------------+------------------------------------------------+--------------+---------------------------------+
| counter_frame_end   | the merge stage's gate without the frame end   | registers    | MERGES of the next frame        |
|                     |                                                | and 9 more   |                                 |
+---------------------+------------------------------------------------+--------------+---------------------------------+
| flush_request_gated | the link side's flush synchronizer clocked     | reset_core   | ``evt_in_ready never rose after |
|                     | below its gate                                 |              | the clk_core reset inside a     |
|                     |                                                |              | clk_ring reset``                |
+---------------------+------------------------------------------------+--------------+---------------------------------+

Other faults of the same kind change no port and are left to equivalence and the power rules: ``scan_en`` in the
FIFO's write enable (with every domain in reset during the shift, its writes leave no word), the merge stage's gate
without the written slot's term, the close gate without the write phase, the FIFO's read gate without the spare word
or the landing read, and both FIFO gates open only at the zeroing edge of a flush. A clk_ring reset in a blanked
frame was not added, because the one fault that it could show, the ring gate without the configuration capture,
already fails nine runs.

Coverage
--------

+-------------+--------------------+-----------+
| measure     | covered            | bar       |
+=============+====================+===========+
| lines       | 592 of 598, 99.0%  | 90%       |
+-------------+--------------------+-----------+
| branches    | 251 of 256, 98.0%  | 90%       |
+-------------+--------------------+-----------+

The branches that no run reaches are these:

- the FIFO write side's case of a link request that arrives as the core ends its own flush (``icr_fifo.sv`` line 110),
- the default arms of the write and read flush state machines (lines 116 and 234), which no legal state reaches,
- the test-mode bypass of the reset synchronizer, which functional runs never select,
- a snapshot that is due while an earlier one is still in flight (``icr_ring.sv`` line 343, line 315 before the fold of
  revision B). Frame ends are at least 110 clk_ring cycles apart at 140 MHz and 96 at 160 MHz, so in legal traffic a
  snapshot never waits.

Mutants
-------

The sign-off command draws its own mutants of the RTL, a general set and a set in control logic, and runs the twelve
runs on each.

+-------------------------------------+---------------------+---------------------+--------------------+
| RTL and testbench                   | all                 | control             | proved equivalent  |
+=====================================+=====================+=====================+====================+
| first testbench                     | 25 of 30, 83.3%,    | 16 of 20, 80%       | 1 and 1            |
|                                     | under the bar       |                     |                    |
+-------------------------------------+---------------------+---------------------+--------------------+
| port rules added (commit 9af750f),  | 28 of 30, 93.3%     | 17 of 20, 85%       | 1 and 0            |
| RTL before commit ccaa130           |                     |                     |                    |
+-------------------------------------+---------------------+---------------------+--------------------+
| commit ccaa130                      | 28 of 30, 93.3%     | 17 of 20, 85%       | 1 and 0            |
+-------------------------------------+---------------------+---------------------+--------------------+

The bars are 85% for all mutants and 70% for control, and the last column counts the mutants proved equivalent in
each set. The nine survivors of the first draw were each applied by hand
to a copy of the RTL and run through all twelve runs from an all-ones start. Five of them led to the port rules above,
and the testbench now fails each of them.

+-----------------------------------------------+-------------------+---------------------------------------------------+
| survivor of the first draw                    | runs that fail    | first failure                                     |
+===============================================+===================+===================================================+
| configuration ready stuck at 1 in the core's  | reset_core        | ``evt_in_ready rose before the ring side could    |
| start-up                                      |                   | send the configuration``                          |
+-----------------------------------------------+-------------------+---------------------------------------------------+
| core reset synchronizer released and never    | all twelve        | ``evt_in_ready did not fall at the assertion of   |
| reset                                         |                   | rst_core_n``                                      |
+-----------------------------------------------+-------------------+---------------------------------------------------+
| column bit 5 of the port register stuck at 1  | corners           | the probe at column 223 did not merge into        |
|                                               |                   | column 224                                        |
+-----------------------------------------------+-------------------+---------------------------------------------------+
| FIFO flush term stuck in the core's start-up  | reset_core        | ``evt_in_ready is high at clk_core edge 7 after   |
|                                               |                   | rst_core_n rose``                                 |
+-----------------------------------------------+-------------------+---------------------------------------------------+
| core start-up flag never reset                | all twelve        | ``evt_in_ready is high at clk_core edge 6 after   |
|                                               |                   | rst_core_n rose``                                 |
+-----------------------------------------------+-------------------+---------------------------------------------------+

The same change in the link and ring reset synchronizers fails all twelve runs for the link and reset_ring for the
ring.

Open survivors
~~~~~~~~~~~~~~

Five mutants survive on commit ccaa130, and one more survived the draw before it. None of them changes anything at a
port, for the reasons below. Three of them only spend power, and each breaks a rule of the specification that the
power rules below check inside the design. Applied by hand, each of the three fails all twelve runs with the power
rules bound in. They still count as survivors in the sign-off figures, because the sign-off bench may not reach inside
the design and the sign-off command simulates its mutants on a flat netlist that has lost the RTL's internal names.
With the power rules in the bench's file list, the design check failed on ``25 places where the bench reaches inside
the design`` and the mutant bench did not build. The other three survivors change nothing that a rule of the
specification governs, and each was applied by hand and passes all twelve runs and at least 20 random seeds.

- ``icr_input.sv`` line 97, charge bit 4 stuck at 1 in the event test of the port register. Every marker then also
  loads the column, the tile pair and the gather row, which only events use. A marker brings nothing into S1 to S3, so
  only power changes. Applied by hand, it passes the port checks of all twelve runs and fails the marker rule in each.
- ``icr_retire.sv`` line 154, column bit 3 of tile 0 slot 3 inverted on the path that builds a word's older event.
  The row buffer fills a tile's slots from slot 0 without gaps, because a kept event and a merged sum never have charge
  0, and the banks and the window copy whole words. Slot 3 of tile 0 therefore holds an event only when slots 0 to 2
  do, and those three leave first, so slot 3 is always the newer event of the row's second word. At depth 3 the same
  index is tile 1 slot 0 and would be seen, but sign-off runs at depth 4.
- ``icr_input.sv`` line 83, the row term of the frame start stuck at 0. A frame that repeats its tag still closes the
  old frame, because the sequencer tracks rows on its own, but its configuration does not switch at its first beat.
  That frame has no candidates, so MERGE_EN and CEILING change nothing it does, and the next frame with a new tag
  switches to the same values with or without the mutant. The registers run has such a frame, with a write before it.
- ``icr_retire.sv`` line 56, the words-left term of the retire gate stuck at 1. The gate is then always open. The
  extra edges come only while no words are left, the queue is empty and no stored row loads, so nothing moves, and a
  load of an empty row writes values that nothing reads before the next load rewrites them. The row data sit behind
  their own gate, which the mutant does not touch. The RET gate rule fails in every run.
- ``icr_sequencer.sv`` line 229, the write term of the bank write phase stuck at 1. A row that closes with no kept
  events then writes the empty row buffer's zeros to its bank address. That address's occupancy bit is cleared as
  before, and it is read only once a later close has written all eight banks again, so the zero word is never read.
  The write uses the bank cycle that a normal write would, so it delays nothing. The bank write rule fails in every
  run, for example with ``bank 0 wrote address 252, a row that closed with no kept events`` in the corners run.
- ``icr_input.sv`` line 73, in the draw before, a column bit stuck at 0 in the first-column test of the tile decode.
  The test then also holds at column 1 of a tile, where it only chooses the odd tile. For such a column c in an even
  tile, columns c - 1 to c + 1 lie in that tile, so every candidate of the odd tile is masked and none can match. The
  corners run probes every neighbor of every such column, and the mutant passes it.

The derivative's extra draws (seeds 2 and 3) left ten more survivors. One, the word left on the port by a clk_core
reset counted in the FIFO (``icr_fifo.sv`` line 271), fails the DISCARDS case of reset_core. The others change nothing
that a port shows:

- ``icr_sequencer.sv`` lines 123 and 207, ``close_a_valid`` and ``pending_last`` never reset. At least two clk_core
  edges fall inside every core reset, both flops keep the close gate open while set, and the first edge clears them
  (``issue_close`` is 0, and the free retire unit takes the early retire). The reset sweep asserts resets in both
  states.
- ``icr_retire.sv`` line 159, the newer event at tile 0 slot 2, and line 141 at depth 3, tile 1 slot 1. By the slot
  order above neither slot is ever the newer event of a word.
- ``icr_retire.sv`` line 72, bit 4 of a row's word count. It needs 15 events in a stored row, and a row brings at most
  eight beats.
- ``icr_clock_gate.sv`` line 9, the FIFO's read gate always open. While its enable is low every flop behind it loads
  its own value, except ``link_out_data`` while ``link_out_valid`` is 0.
- ``icr_reset_sync.sv`` line 12, the core released one edge early. Ready then rises at edge 13 or later, inside the
  bound of edge 11.
- ``icr_bank.sv`` line 33, a bank enable never reset. The cut-short access is repeated at the first edge in reset
  instead of the next first edge, with the same address and data.
- ``icr_sequencer.sv`` line 222, the write phase stuck at 1. The close and bank gates stay open, and only power
  changes.
- ``icr_ring.sv`` line 234, the dirty flag's hold term inverted. Transfers then run back to back, so a write taken
  with no transfer of its own waits behind one. The staged-write case of the registers run, added after release 2.0,
  fails it at depth 4 and 3 (see Added after release 2.0).

The sign-off command's run after the power rules were written, on the RTL of commit ccaa130 with the testbench
unchanged, gave the figures of the last row of the table above again: 28 of 30 and 17 of 20, with the same five
survivors.

Power rules
-----------

Five rules of the specification concern only power, so no port shows them:

- a marker loads only row, tag and charge into the port register and leaves the column, the tile pair and the gather
  row as they were (Units and pipeline),
- the RET gate is shut in every cycle in which no stored row with events loads, no word of the last row is left and
  the queue is empty (Clock structure and gating),
- a row that closes with no kept events writes no bank (Row sequencing and the window),
- a bank's gate passes only edges C to C + 2 of a close, C being the edge at which the close takes effect (Clock
  structure and gating),
- the gate of the FIFO's link side passes a clk_link edge only during a flush, or while a word is available, held in
  the output registers or on its way from the macro (Clock structure and gating).

Each is a concurrent assertion on signals inside ``icr``, bound into the testbench. The first four are checked at
every clk_core edge from the first core reset on, the last at every edge of the gated clk_link from the first link
reset on, outside scan shift. The bank gate and link gate rules came after the release 2.0 commit (5fa87f3). A bank write is an edge at which the bank's gate enable, memory enable and write are all
set, and its address must have its occupancy bit set. The first access of each bank after a core reset is exempt,
because it may repeat an access that the reset cut short after the map was cleared. Without that exemption the
reset_core run fails at such a repeat, in banks 0 and 1 at address 106.

The own check runs the twelve runs of the testbench on the RTL in the simulator with the rules bound in, and passes
when every run passes. It passes on the RTL of commit ccaa130. The same files build in Verilator, where the twelve runs
also pass, run by hand. Its bad inputs are three copies of the RTL, each with one of the three power survivors
applied, and each copy fails all twelve runs in both simulators. The simulator goes on after a failed assertion, and
there every run of a bad copy still ends with ``BENCH PASS`` from the port checks.

After release 2.0 four more bad inputs were added. Each breaks the copy of the RTL that the rules run on, the
derivative's own copy under ``make LEVEL=icr_d3 power-rules-bad``.

+----------------+------------------------------------------------+--------------------+-------------------------------+
| bad input      | change                                         | runs failing,      | first failure                 |
|                |                                                | depth 4 and 3      |                               |
+================+================================================+====================+===============================+
| bank_gate      | ``write_phase`` stuck at 1, the survivor       | 12 and 12          | bank gate rule                |
|                | ``icr_sequencer.sv`` line 222                  |                    |                               |
+----------------+------------------------------------------------+--------------------+-------------------------------+
| link_gate      | test enable of the FIFO's read gate at 1, the  | 12 and 12          | link gate rule                |
|                | survivor ``icr_clock_gate.sv`` line 9          |                    |                               |
+----------------+------------------------------------------------+--------------------+-------------------------------+
| release_early  | first flop of every reset synchronizer not     | 12 and 12          | ``clk_ring reset released at  |
|                | reset, the survivor ``icr_reset_sync.sv`` line |                    | the first edge``, with the    |
|                | 12 in all three domains                        |                    | clk_core and clk_link checks  |
+----------------+------------------------------------------------+--------------------+-------------------------------+
| slot_gap       | a row buffer shows slot 0 of a full ring as    | 7 and 10           | slot order assertion          |
|                | empty                                          |                    |                               |
+----------------+------------------------------------------------+--------------------+-------------------------------+

Neither of the first two nor an early release of clk_core alone changes a port, and the survivors that they copy
still count in the sign-off figures, for the reason given under Open survivors.

Fine gates of revision 5
------------------------

Each fine gate is checked by its kind. A load-condition gate has two rules in ``icr_gate_check``: the gate is never
shut at an edge where a flop below it loads or changes, and it never passes an edge at which its registers have
nothing to load. Counters count the clear and the count as loads, and the bank phase gate counts any current or next
phase bit. S0's rule rebuilds the head's load from the handshake and the skid instead of reading ``port_load``, so a
``port_load`` without its skid term fails it (Design review, N6). A reader-valid gate is compared with an ungated
shadow at every edge where its reader takes it:

+-----------------------------+---------------------------------------+-------------------------------------------+
| gate                        | reader's guard                        | shadow compared                           |
+=============================+=======================================+===========================================+
| merge gather                | ``gather_event``                      | match bits, entry, tile, column, charge   |
+-----------------------------+---------------------------------------+-------------------------------------------+
| merge payload, per candidate| ``gather_event`` and a match bit of   | merged, under, sum                        |
|                             | that candidate                        |                                           |
+-----------------------------+---------------------------------------+-------------------------------------------+
| merge pick                  | ``pick_merge`` and ``keep_valid``     | slot identity and sum; column and charge  |
+-----------------------------+---------------------------------------+-------------------------------------------+
| merge written               | ``written_valid``                     | slot identity                             |
+-----------------------------+---------------------------------------+-------------------------------------------+
| bank capture                | the window's load strobe              | the capture word                          |
+-----------------------------+---------------------------------------+-------------------------------------------+
| FIFO write data             | port A's write                        | the write word                            |
+-----------------------------+---------------------------------------+-------------------------------------------+

None of the rules is judged during scan shift. ``make power-rules`` passes all twelve runs on both levels. ``make
power-rules-bad`` applies 44 bad inputs, and each must make at least one run show the message of the rule it aims at.
Every load-condition gate is held open and narrowed once, S0's enable and ``port_load`` each lose the skid term, and
every reader-valid gate misses one load its reader takes. The discard counters' narrowed enables fail only 2 of 12
runs, so that path is thinly exercised. A reader-valid gate held open fails no rule, because its only cost is power.

``make formal`` proves the reader-valid gates per unit by k-induction (``tests/formal/``): merge at depth 12, the bank
with its sequencer at depth 16, the FIFO at depth 24, each in under 10 s. The clock gate is a latch and an AND gate in
the proofs, the memories' read words are free but change only at their clock edges, reset is asserted before the
first edge, and every other input is free. A time-out or an induction that does not close is reported as undecided
and fails the target. ``make formal-bad`` narrows one enable per unit, and each proof then fails from reset. The bank
proof covers bank 0 only, since the other seven are identical. In the proof the capture's reader is the window's fill
strobe, narrower than the power rule's guard of any load strobe.

The gate fit (specification, section Gate fit) checks each nested gate's open edges against its enable and its
parent. The activity files hold no joint high time of two pins, so the count is bounded both ways: at most the lesser
of the enable's high cycles and the parent's open edges, at least the enable's high cycles plus the parent's open
edges less the window's cycles, each within two cycles. Before run Y3 only the lower side was checked. On Y3's layouts
138 nested gates of the block and 124 of ``icr_d3`` lie within their bounds in both windows. ``make gate-fit-bad``
writes a full window in which a nested gate opens more often than its enable is high and an idle window in which a
nested gate stays shut under an open parent with its enable high, and requires the nested-gate message for each.

Checks seen to fail
-------------------

Every check of the testbench and every own script was seen to fail once on a bad input.

+--------------------------------------+------------------------------------------------------------------------------+
| check                                | bad input and result                                                         |
+======================================+==============================================================================+
| reference model                      | A directed test of 50 checks, kept outside the repository, fails 3 checks    |
|                                      | with the ceiling compare mutated. Nine model mutations (ceiling compare,     |
|                                      | column order, re-hit rule, tag test, overflow order, configuration switch,   |
|                                      | slot order, row padding, corner before edge) each fail at least one run.     |
+--------------------------------------+------------------------------------------------------------------------------+
| testbench protocol and timing checks | 14 bench mutations, one per check, each fail at least one run                |
+--------------------------------------+------------------------------------------------------------------------------+
| repeated-tag frame                   | the model without the boundary of a lower row in the same tag fails the      |
|                                      | registers run with 58 failures                                               |
+--------------------------------------+------------------------------------------------------------------------------+
| power rules                          | the three power survivors, each applied to a copy of the RTL, fail all       |
|                                      | twelve runs, and the four bad inputs added after release 2.0 fail 7 to 12    |
|                                      | runs (Power rules)                                                           |
+--------------------------------------+------------------------------------------------------------------------------+
| gating for idle power                | five RTL mutants of the new enables (close entry, load strobe, retire valid, |
|                                      | retire select, column load) each fail the testbench                          |
+--------------------------------------+------------------------------------------------------------------------------+
| share of gated clk_core flops        | window flops moved to clk_core give FAIL at 60.8%                            |
+--------------------------------------+------------------------------------------------------------------------------+
| four-state reset simulation          | a FIFO state register with its reset tied off gives FAIL with evt_in_ready   |
|                                      | and link_out_valid unknown                                                   |
+--------------------------------------+------------------------------------------------------------------------------+
| reset simulation of an ECO           | the ties that the description moves the revision bits to, left open in the   |
|                                      | ECO's netlist, give FAIL on the answer to the read of ID (0x04071C4X on      |
|                                      | drill D4). A spare flop without reset gave FAIL only where it reached FRAME  |
|                                      | (release 1.2's NEW flop) and passed on D4's cloned occupancy bit             |
+--------------------------------------+------------------------------------------------------------------------------+
| hand-off views of an ECO against the | the ECO's LEF with the clk_core pin moved up by 1 um gives FAIL on lef_pins  |
| base                                 |                                                                              |
+--------------------------------------+------------------------------------------------------------------------------+
| scan shift simulation                | one scan input of chain 3 moved one flop ahead gives FAIL at cycle 959       |
+--------------------------------------+------------------------------------------------------------------------------+
| clock report                         | bank 5 leaf buffers swapped for delay cells give FAIL at 5.176 ns insertion  |
|                                      | and 2.749 ns skew (placement estimate), and the routed layout with 1.5 ns    |
|                                      | more input delay on evt_in_data[24] gives FAIL on the ring core gate's       |
|                                      | enable at -1.325 ns at slow (run C5)                                         |
+--------------------------------------+------------------------------------------------------------------------------+
| idle power                           | a log whose idle window lies on the full-load stretch gives FAIL at 100%     |
+--------------------------------------+------------------------------------------------------------------------------+
| gate fit                             | a full window with one flop changing more often than it is clocked and an    |
|                                      | idle window with one gate passing more edges than it gets give FAIL, and so  |
|                                      | do a nested gate opening more often than its enable is high (full window)    |
|                                      | and one shut under an open parent with its enable high (idle window). A      |
|                                      | window without one gate's enable, and a missing window, stop it as unable to |
|                                      | run                                                                          |
+--------------------------------------+------------------------------------------------------------------------------+
| hold by path class                   | ``scripts/hold_classes.py`` refuses a flow slack file without its end line   |
|                                      | and a sign-off folder without hold reports                                   |
+--------------------------------------+------------------------------------------------------------------------------+
| floorplan check                      | bank 2 turned to R0, an event pin on the south edge and the scan inputs of   |
|                                      | two chains swapped give FAIL on macros, pins and chains                      |
+--------------------------------------+------------------------------------------------------------------------------+
| equivalence                          | two output bits swapped in the netlist give not equivalent                   |
+--------------------------------------+------------------------------------------------------------------------------+
| spare check                          | one group removed, a gate moved away and left unplaced, an input cut from    |
|                                      | its tie and a diode taken out give FAIL on groups, placement, reach and      |
|                                      | connections                                                                  |
+--------------------------------------+------------------------------------------------------------------------------+
| spare check on an ECO's layout       | the buffer and first flop of group 07 wired in as an ECO would give FAIL on  |
|                                      | connections and use, naming ``spare_07_buf``, without a description and with |
|                                      | one that lists ``spare_07_inv_0`` instead, and PASS with their own           |
|                                      | description                                                                  |
+--------------------------------------+------------------------------------------------------------------------------+
| metal-only ECO stage, base digest    | the released base with one inverter moved by one site is refused as not the  |
|                                      | released base (run F3)                                                       |
+--------------------------------------+------------------------------------------------------------------------------+
| ID read                              | the release 1.0 RTL (revision 1) fails every run on its reads of ID          |
+--------------------------------------+------------------------------------------------------------------------------+
| bank read and early enables of       | a capture one edge early and phase gates without the issuing close's read    |
| ``icr_160``                          | each fail all twelve runs on their own rule, and the capture one edge early  |
|                                      | fails the bank read proof from reset (Speed grade icr_160)                   |
+--------------------------------------+------------------------------------------------------------------------------+

Release 1.2
-----------

The testbench and model of release 1.2 are the patches in ``eco/frame_status``, applied to a copy with the RTL
patch, and the released ``tb/`` and ``model/`` stay as they are. The model steps NEW and LOST by their next-state
rule and predicts both for every frame. The ``registers`` run gains the cases of the status bits: a read after each
snapshot, two snapshots unread, a second read, a stream of back-to-back reads across a snapshot (a cover point counts
the reads taken at the capture edge and fails the run at 0), a write to FRAME with NEW at 1, words at another hop and
responses with FRAME's address, a clk_ring reset alone with both bits set, and groups of reads with and without a
snapshot inside, judged by NEW in the FRAME read after the group. The ``workload`` run polls every 400 clk_ring cycles,
slower than the frame rate, against the model. The counter watch of the other runs expects NEW on the first read that
shows a snapshot. On the patched copy the twelve runs pass, the mutants score 28 of 30 and 17 of 20, and coverage is
99.01% of lines and 98.08% of branches. With only the testbench and model patches on the RTL of release 1.1, every
run fails on the ID read and the status bits. No drawn mutant fell in the new logic, so 61 hand-made changes of it
were run, and every one failed a run. Run T1 records all of this. In runs E2 and F4 the twelve runs also passed on the
synthesized and the routed netlist of the ECO.

Revision B
----------

Revision B's ``tb/`` and ``model/`` are release 1.2's patches folded in, with the revision raised to 4, and they hold
the cases added after release 2.0 (the staged CEILING writes, the reset release check, the bank and link gate power
rules). In runs F7 (commit e1b702c) and F8 (the same build inputs) the twelve runs passed on the RTL, on the synthesized netlist and on the routed
netlist. The mutants scored 28 of 30 (one more proved equivalent) and 17 of 20, the same as on commit ccaa130, and the
five survivors are those listed under Open survivors (``icr_input.sv`` lines 83 and 97, ``icr_retire.sv`` lines 56
and 154, ``icr_sequencer.sv`` line 229), with the reasons given there. Coverage is 600 of 606 lines (99.01%) and 255
of 260 branches (98.08%), the branches not reached being those listed under Coverage. The power rules, with the slot
order assertion, passed on the folded RTL. CI on commit e1b702c passed its 16 steps, both levels' bench, mutants and
coverage among them, and so did CI on the release commit 8bc679f (see the run record of release 3.0).

Derivative icr_d3
-----------------

The derivative's testbench is the block's, patched by ``levels/icr_d3/04_bench.patch`` on the copy that make builds
for the level. That patch holds every change to the testbench and touches ``tb/`` alone. The model is the block's,
unchanged, and the level's revision patch sets the expected revision to 1 beside the ring unit's constant. The bench
expects ID 0x1C31 and gives the model the depth of that read. The cases that depend on the depth live in the existing runs, and the bench derives their counts
from the depth.

+----------------------------------------+-------------------+----------------------------------------------------+
| case                                   | run               | checked                                            |
+========================================+===================+====================================================+
| ID at power-up                         | all twelve        | 0x1C31: block code, depth 3 and revision 1         |
+----------------------------------------+-------------------+----------------------------------------------------+
| ID with NEW and LOST set               | registers         | 0x1C31, and the next FRAME read shows both bits    |
+----------------------------------------+-------------------+----------------------------------------------------+
| three, four and eight kept events in   | corners (frame G) | oldest slots dropped, OVERFLOWS 13 read over the   |
| one tile, four in each of two tiles    |                   | ring, the last three events of each tile retired   |
|                                        |                   | in order                                           |
+----------------------------------------+-------------------+----------------------------------------------------+
| probes on dropped and kept slots       | corners (frame H) | no candidate beside a dropped slot, merges on the  |
|                                        |                   | kept ones, 2 overflows                             |
+----------------------------------------+-------------------+----------------------------------------------------+
| merges into full rings                 | corners (frame H) | slots 0 to 2 of one pixel back to back and then a  |
|                                        |                   | re-hit, the newest slot alone under the ceiling    |
+----------------------------------------+-------------------+----------------------------------------------------+
| window rows at the tile edges and at   | corners (frame H) | full rings in both tiles of three rows at each of  |
| rows 0 and 255                         |                   | the seven edges (91 merges, 21 re-hits), and 8     |
|                                        |                   | merges at row 0 and at row 255                     |
+----------------------------------------+-------------------+----------------------------------------------------+
| words across tile edges                | corners (frame G) | the last slot of one tile paired with the first of |
|                                        |                   | the next, or not                                   |
+----------------------------------------+-------------------+----------------------------------------------------+
| row 0 after a repeated tag             | corners           | no candidate in the old row 255, whose tag is the  |
|                                        |                   | one before the open frame's                        |
+----------------------------------------+-------------------+----------------------------------------------------+
| ring words after a clk_ring reset      | reset_ring        | words at the first two edges after the pin rises   |
|                                        |                   | are lost                                           |
+----------------------------------------+-------------------+----------------------------------------------------+

On commit d6898c6 the twelve runs pass on the derivative's copy (corners with 695 checks and registers with 4,601),
the mutants score 28 of 30 and 17 of 20, and coverage is 99.01% of lines and 98.08% of branches, the same figures as
without the patch. Four survivors are those of release 1.2. The fifth, ``icr_retire.sv`` line 141 at tile 1 slot 1,
is new at depth 3, and no input reaches it because a ring fills from slot 0. Faults of the merge masks and of the slot
order of a full ring, which only the random runs caught before, now also fail the corners run. Run T2 records all of
this.

The last two cases of the table answer two survivors of a second draw. They test code that is the same at depth 4, so
they now stand in ``tb/`` (corners frames I and J, and reset_ring), and the derivative's patch keeps only what depth 3
needs. On the depth-4 RTL, row 0 taken as having a row above fails corners and a ring reset released an edge early
fails reset_ring. Run T3 records this and the answers to the survivors of the extra draws.

Speed grade icr_160
-------------------

The level's bench is the block's, patched by ``levels/icr_160/03_bench.patch``, which changes the module name of the
device under test and nothing else, and its design file gives every run ``+period_ns=6.25``. The revision patch
sets the expected revision to 8, so the bench expects ID 0x1C48. The probes inside the design keep their names.

The level's RTL moves the frame decode behind S0, registers the gate enables a cycle early where the close pipeline
knows them, launches the bank read at the close with its capture two edges later, and looks up the occupancy of
row r + 4 one close ahead (patches 04 to 07). The registers run switches CEILING and MERGE_EN at frame starts, so it
covers the frame decode at the port. The bank gate rule of the power rules allows edges C - 1 to C + 2 of a close,
and the write data gate follows the write.

Bank read and early enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two rules of the level's RTL concern only timing and power, so no port shows them. The level's power rules
(``levels/icr_160/08_bank_read_check.patch``) check both at every clk_core edge from the first core reset on:

- Bank read. The macros' read data pins carry a multicycle of 2 for setup and 1 for hold into the capture registers.
  In every bank the capture registers take a read at the second edge after it and at no other edge, and the bank sees
  no access at the edge between. Scan shift is not judged, and neither is the first access after a core reset, which
  may repeat the one that the reset cut short.
- Early enables. Each enable that is registered a cycle ahead equals the same-cycle enable that it replaces before
  every edge: OCC, RET, the close gate, the window's fill gates, the head's event flag and each bank's phase gate.
  The phase gate adds the issuing close's read to its registered part, which must equal ``load_a``, ``write_phase``
  or the enable.

A run that captures no read or never sets an early enable fails as well. ``make LEVEL=icr_160 power-rules`` passes
all twelve runs on commit 08a5dd6:

+-------------------------------+---------------------------+-----------------------------+
| run                           | reads captured at the     | edges compared, with an     |
|                               | second edge               | early enable set            |
+===============================+===========================+=============================+
| workload                      | 4,224                     | 9,753, 6,955                |
+-------------------------------+---------------------------+-----------------------------+
| random, seed 1                | 8,912                     | 9,417, 7,666                |
+-------------------------------+---------------------------+-----------------------------+
| random, seed 2                | 8,992                     | 9,113, 7,523                |
+-------------------------------+---------------------------+-----------------------------+
| corners                       | 856                       | 9,864, 6,639                |
+-------------------------------+---------------------------+-----------------------------+
| short_rows                    | 12,280                    | 6,108, 5,382                |
+-------------------------------+---------------------------+-----------------------------+
| blanked                       | 4,192                     | 8,826, 5,872                |
+-------------------------------+---------------------------+-----------------------------+
| reset_core                    | 59,744                    | 73,140, 69,220              |
+-------------------------------+---------------------------+-----------------------------+
| reset_link                    | 8,440                     | 12,084, 9,111               |
+-------------------------------+---------------------------+-----------------------------+
| reset_ring, reset_core_config | 5,864                     | 77,578, 41,276              |
+-------------------------------+---------------------------+-----------------------------+
| registers                     | 15,864                    | 35,448, 25,037              |
+-------------------------------+---------------------------+-----------------------------+
| close_stall                   | 4,096                     | 10,460, 9,338               |
+-------------------------------+---------------------------+-----------------------------+
| dense_sparse                  | 4,096                     | 5,241, 4,119                |
+-------------------------------+---------------------------+-----------------------------+

``make LEVEL=icr_160 bank-read-bad`` runs the power rules on two broken copies of the level's RTL
(``tests/cases/icr_160``) and passes only when the runs fail and show the message of the check aimed at:

+---------------------+-----------------------------------------------+-----------+----------------------------------+
| broken copy         | change                                        | runs      | first failure                    |
|                     |                                               | failing   |                                  |
+=====================+===============================================+===========+==================================+
| early_capture       | the capture and the bank enable one edge      | 12 of 12  | ``bank read: bank 0 has an       |
|                     | early, at the edge after the read             |           | access at the edge after a       |
|                     |                                               |           | read`` (corners and blanked:     |
|                     |                                               |           | a capture with no read two edges |
|                     |                                               |           | before)                          |
+---------------------+-----------------------------------------------+-----------+----------------------------------+
| phase_without_read  | each bank's phase gate without the issuing    | 12 of 12  | ``early enable: bank 0 phase     |
|                     | close's read                                  |           | gate enable differs``            |
+---------------------+-----------------------------------------------+-----------+----------------------------------+

Every run on the early capture still ends with ``BENCH PASS`` from the port checks. Without the issuing close's read
every run also fails at the port and on other gate rules.

Proofs on the level's RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

``make LEVEL=icr_160 formal-read`` proves the bank read property by k-induction at depth 24 on the level's sequencer
with bank 0 (``tests/formal/bank_read.sby``), with scan_en held low and every other input free. Three lemmas are
proved beside it: a read stays in the macro's control registers only while the bank's gate is open or after a reset
until its first edge, and the registered enables of the close gate and of the phase gate cover every flop under them
that is set. ``make LEVEL=icr_160 formal-read-bad`` runs it on the early capture copy, which fails from reset at step
23 (``capture_only_second``).

The block's unit proofs do not fit the level's ports as they stand: an input left unconnected is free in the proof,
and the merge and bank proofs then fail at steps 3 and 15. ``levels/icr_160/09_unit_proofs.patch`` fits the harnesses
in the level's copy, and ``make LEVEL=icr_160 formal-level`` runs them there. The merge harness takes the head's
event flag as the input unit makes it, from the charge loaded with the beat, which the early-enable rule checks in
all twelve runs. The bank proof needs more. In the level the window's load flag rises at the read, two edges before
the capture, and an ungated capture would load again at the first edge of the next close, before the window takes
the row. It equals the gated one only if the macro keeps its read word through edges without a read, which the
kit's model does, so the level's bank model for the proofs changes its word only at a read. With that, the cycle
after a read left out of the idle capture check and five lemmas (the gates' registered enables as above, a phase set
only with the enable, the captured word equal to the macro's until the next read, and no held read with a capture
waiting), the proof closes at depth 24. ``make LEVEL=icr_160 formal-level-bad`` narrows one enable per unit.

+-------------+-------+----------------------------------------------+-------------------------------------------+
| proof       | depth | broken enable                                | broken copy                               |
+=============+=======+==============================================+===========================================+
| merge       | 12    | gather gate without the second of two events | fails from reset at step 5                |
+-------------+-------+----------------------------------------------+-------------------------------------------+
| bank        | 24    | capture only at edges with a write           | fails from reset at step 19               |
+-------------+-------+----------------------------------------------+-------------------------------------------+
| FIFO        | 24    | write data without the second of two words   | fails from reset at step 17               |
+-------------+-------+----------------------------------------------+-------------------------------------------+
| bank read   | 24    | capture one edge early                       | fails from reset at step 23               |
+-------------+-------+----------------------------------------------+-------------------------------------------+

Each proof closes in under 10 s. CI's ``icr_160`` stream runs the power rules, ``bank-read-bad`` and the four proof
targets, about one minute more at three threads.

Sign-off's bench and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

On commit af1a1c6 ``make LEVEL=icr_160 bench JOBS=3`` passes the lock (2 of 2 items), the design (14 of 14) and the
bench (17 of 17), the twelve runs at 6.25 ns with 1000 events per 1000 cycles in the workload. ``make LEVEL=icr_160
mutants JOBS=3`` on the same commit gives:

+------------------+---------------------------------------------------+------+
| measure          | result                                            | bar  |
+==================+===================================================+======+
| lines            | 649 of 655, 99.08%                                | 90%  |
+------------------+---------------------------------------------------+------+
| branches         | 268 of 272, 98.53%                                | 90%  |
+------------------+---------------------------------------------------+------+
| mutants, all     | 29 of 30 caught, 96.7%, 2 more proved equivalent  | 85%  |
+------------------+---------------------------------------------------+------+
| mutants, control | 18 of 20 caught, 90%, 3 more proved equivalent    | 70%  |
+------------------+---------------------------------------------------+------+

The branches not reached are the FIFO write side's link request at the end of the core's flush, the default arms of
both flush state machines and a snapshot due while an earlier one is in flight, as under Coverage. Each survivor was
applied by hand to a copy of the level's RTL and run through the twelve runs with the power rules, as ``make
LEVEL=icr_160 power-rules`` runs them:

+----------------------------------------+----------------------------------------------------------------------+
| survivor                               | twelve runs with the power rules                                     |
+========================================+======================================================================+
| ``icr_input.sv`` line 87, charge bit 4 | every run fails on the marker rule and on the head's event flag,     |
| stuck at 1 in the event test of the    | and every run passes at the port                                     |
| port register                          |                                                                      |
+----------------------------------------+----------------------------------------------------------------------+
| ``icr_input.sv`` line 112,             | every run fails on the head's event flag, and every run passes at    |
| ``head_valid`` stuck at 1 in the       | the port                                                             |
| head's event flag                      |                                                                      |
+----------------------------------------+----------------------------------------------------------------------+
| ``icr_ring.sv`` line 294, the hold     | every run passes                                                     |
| term of ``config_armed`` inverted      |                                                                      |
+----------------------------------------+----------------------------------------------------------------------+

The first two change nothing at the port in any run, and they count as survivors for the reason given under Open
survivors. With the third, ``config_armed`` toggles at every clk_core edge until the core sees the configuration
request low after its two settling edges. By the RTL this changes no output. The request reaches the core through a
two-flop synchronizer that the same reset clears, so its first capture comes after the second edge, when the
toggling flag is 0 as the unchanged one is, and only that one capture falls before the request is seen low. From
then on both flags are set. The sign-off command's proof of equivalence cuts instances out, the synchronizer among
them, which is likely why it stays a survivor.

What was not run
----------------

The snapshot bound of 10 clk_ring cycles is derived from the RTL and not measured, and the testbench waits twice as
long. At 160 MHz the bank read proof and the unit proofs cover bank 0 only, since the other seven banks are the same
module. The testbench runs at depth 3 only on the derivative's copy. The slot order assertion runs only on the RTL.
The power rules run with the own checks and in CI, on the RTL only.
The ECO stage's bad start and the own checks of an ECO need a routed base and run outside CI, and no ECO is under
``eco/`` now. The gate-level runs of the testbench on the routed netlist belong to sign-off and are recorded with it
in the runs.

Run R7 signed off ``icr_160`` revision 8 with SIGNOFF PASS, the twelve gate-level runs on its synthesized and routed
netlists at 6.25 ns included (24 of 24), and ran its own checks on the routed layout, all passing.

Run R6 signed off the layouts of release 5.0 (revision 6 and ``icr_d3`` revision 3) with SIGNOFF PASS on both levels,
the gate-level runs of reset_core_config on the synthesized and routed netlists included. R6 also ran the own checks
on both routed layouts, the scan shift, the four-state reset simulation and the abstract check among them, and all of
them passed. The release bars (``signoff run --release``) were not run on R6's build. The gate fit bounds a nested gate's open
edges and does not count them, since the activity holds no joint high time. The hold margin of paths between
registers is the base margin, because no such path stood in the sign-off reports that set the class margins.
