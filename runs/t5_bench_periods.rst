T5: the testbench at any clk_core period
========================================

The testbench was written for clk_core at 7.1428 ns against clk_link at 10 ns and clk_ring at 50 ns, and some of its
bounds were cycle counts that hold only at that ratio. Before the bench is locked for the 160 MHz grade, every figure
that mixes clock domains is derived from the periods that the bench runs with: clk_core from ``+period_ns``, clk_link
and clk_ring from the bench's own constants, now named. The RTL is unchanged. The bench commits are e9d9424 and
cea523a, and every run below used the testbench, model and RTL of cea523a.

The bench before, at 6.25 ns
----------------------------

The twelve runs of the unchanged bench (commit e787ef5) were run on the RTL in Verilator with ``+period_ns=6.25``.
Nine passed and three failed, each on a figure of 140 MHz::

  workload       BENCH FAIL 61402.9 ns: bench: the slow poll did not see both NEW alone and LOST
  registers      BENCH FAIL 215661.7 ns: no read of FRAME was taken at a snapshot's edge with an older snapshot unread
  dense_sparse   BENCH FAIL 33202.9 ns: rows 235 to 255 took 6.40 cycles per row, the link gives 5.6

- dense_sparse: behind a dense frame each row retires four words and the link takes one per 10 ns, 6.4 cycles at
  160 MHz against the fixed bound of 6.2. The design ran at the link's pace.
- workload: a poll every 400 clk_ring cycles is 1.56 frames at 160 MHz instead of 1.37, and both of its polls saw two
  snapshots, so no read showed NEW alone.
- registers: the snapshot's way from the beat to the ring side ends close to a clk_ring edge at 160 MHz, so the
  capture moves between answers 2 and 3 from stream to stream. The three reads placed beside the first stream's
  capture (answers 1, 2 and 3) met captures at 3, 3 and 2, and none was taken at the capture edge. Repeating the same
  three reads gave the same captures, since at 6.25 ns a clk_ring cycle is exactly eight clk_core cycles.

Derived figures
---------------

Commit e9d9424 adds a section CLOCK RATIO to the bench with the link's words per clk_core cycle (L), conversions
between clk_core and clk_ring cycles, the rows until a FIFO that starts empty is full, and the pace of a row once it is
full. The figures below use them. At 140 MHz each bound equals the old one or is tighter, and the stimulus is the
same: the twelve runs gave the same notes and figures as on e787ef5, with one check more in blanked, dense_sparse,
short_rows and workload.

+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| figure                      | run          | before   | derivation                           | 7.1428 ns | 6.25 ns |
+=============================+==============+==========+======================================+===========+=========+
| cycles per row at rows 235  | dense_sparse | 6.2      | 1.1 x max(4, 4 / L)                  | 6.16      | 7.04    |
| to 255, upper bound         |              |          |                                      |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| row at which four-word rows | dense_sparse | none     | 2 + 256 / (4 - 4 L), below 235       | 226       | 173     |
| fill the FIFO               |              |          |                                      |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| rows until three-beat rows  | short_rows   | none     | 256 / (2 - 3 L), above 512           | never     | 2,048   |
| over two-word rows fill it  |              |          |                                      |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| rows until full-load rows   | workload     | none     | 256 / (4 - 8 L), above 512           | never     | never   |
| fill it                     |              |          |                                      |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| slow poll, clk_ring cycles  | workload     | 400      | 2,800 clk_core cycles, rounded       | 400       | 350     |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| settle rule, beats with no  | workload,    | 80       | 11 clk_ring cycles in clk_core       | 81        | 91      |
| frame start                 | registers    |          | cycles, rounded up, + 3              |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| settle rule, time since the | workload,    | 800 ns   | 16 clk_ring cycles                   | 800 ns    | 800 ns  |
| last frame end              | registers    |          |                                      |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| wait after the frame of row | registers    | 150      | 765 clk_core cycles in clk_ring      | 150       | 136     |
| 0 alone, clk_ring cycles    |              |          | cycles, rounded up, + 10 + 30        |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| clk_core reset around shift | blanked      | 400      | 57 clk_ring cycles in clk_core       | 400       | 456     |
| mode, clk_core cycles       |              |          | cycles, rounded up                   |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| clk_link reset around shift | blanked      | 300      | 60 clk_ring cycles in clk_link       | 300       | 300     |
| mode, clk_link cycles       |              |          | cycles                               |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| resets still low at the end | blanked      | none     | a check at the last shift edge       | held      | held    |
| of shift mode               |              |          |                                      |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+
| sample after rst_core_n     | all          | T / 4    | unchanged, clk_link and clk_ring     | 1.79 ns   | 1.56 ns |
| falls                       |              |          | samples now a fifth of their period  |           |         |
+-----------------------------+--------------+----------+--------------------------------------+-----------+---------+

The three FIFO rows and the shift check are guards: they fail a run whose period leaves it unable to show what it
claims. Commit cea523a places each read of the registers run's lost-at-the-edge streams beside the capture of the
stream before and repeats the three reads up to twice until one meets the capture edge. At 140 MHz every capture falls
at answer 3 and the reads are those of before. At 160 MHz the second read met it in the first round.

Left as they were, with the reason:

- Time-outs, which end a hung run and are no bounds: 5000 clk_core cycles for ready after power-up and after each
  held start (the longest start took 263 at 6.25 ns), 20000 clk_core cycles without a beat, 40000 clk_link cycles for
  the last words, 3000 clk_ring cycles for the last counters, 300 polls of FRAME and the run's 3 ms.
- Counts in one clock's own cycles: the ready, acknowledge and transfer edges after each reset, the reset holds, the 20
  clk_ring cycles before a repeated tag's counters are read, the 12 clk_ring cycles after a guarded write, the 10
  clk_ring cycles of the snapshot-loss window, and the five clk_core cycles after a staged write's next clk_ring edge
  (the staging needs four clk_core edges after edge w + 1, and a clk_ring cycle holds seven or eight).
- close_stall counts the stall lengths of 1 to 16 clk_core cycles that link patterns of 2 to 11 clk_link cycles give
  and needs 10 of them. It saw 16 of 16 at both periods.
- The model has no clock.
- ``tests/reset_known_tb.sv`` took clk_core at a fixed 7.1428 ns. Commit 69cbce9 reads ``+period_ns`` with that default.
  Its other figures count clk_ring time. It passed in the four-state simulator on the RTL at 7.1428 and 6.25 ns (1211
  and 1384 samples), and was not run on a netlist.

Runs
----

``make bench JOBS=3`` and ``make LEVEL=icr_d3 bench JOBS=3`` run the twelve runs at 7.1428 ns through the sign-off
command. For 6.25 ns a design file and configuration under ``build/`` (not committed) gave each plusargs entry
`` +period_ns=6.25``. With the design file's clk_core period left at 7.1428 ns the sign-off command failed only its
clock item (``period_ns is 7.1428; the runs applied 6.25 ns``), so a second copy also set the clock's period and target
to 6.25 ns, as the new level's design file will. That run passed 17 of 17 bench items (SIGNOFF PARTIAL with
``--only design,bench``), with the same counts as the first.

+---------------+----------------------+----------------------+----------------------+----------------------+
| run           | block, 7.1428 ns     | icr_d3, 7.1428 ns    | block, 6.25 ns       | block, 6.25 ns,      |
|               |                      |                      | (before, e787ef5)    | cea523a              |
+===============+======================+======================+======================+======================+
| workload      | pass, 2,121          | pass, 2,097          | FAIL                 | pass, 2,124          |
+---------------+----------------------+----------------------+----------------------+----------------------+
| random 1      | pass, 2,599          | pass, 2,583          | pass                 | pass, 2,692          |
+---------------+----------------------+----------------------+----------------------+----------------------+
| random 2      | pass, 2,725          | pass, 2,701          | pass                 | pass, 2,664          |
+---------------+----------------------+----------------------+----------------------+----------------------+
| corners       | pass, 510            | pass, 709            | pass                 | pass, 510            |
+---------------+----------------------+----------------------+----------------------+----------------------+
| short_rows    | pass, 2,530          | pass, 2,530          | pass                 | pass, 2,509          |
+---------------+----------------------+----------------------+----------------------+----------------------+
| blanked       | pass, 952            | pass, 952            | pass                 | pass, 952            |
+---------------+----------------------+----------------------+----------------------+----------------------+
| reset_core    | pass, 17,582         | pass, 17,440         | pass                 | pass, 16,660         |
+---------------+----------------------+----------------------+----------------------+----------------------+
| reset_link    | pass, 2,267          | pass, 2,257          | pass                 | pass, 2,282          |
+---------------+----------------------+----------------------+----------------------+----------------------+
| reset_ring    | pass, 1,426          | pass, 1,426          | pass                 | pass, 1,426          |
+---------------+----------------------+----------------------+----------------------+----------------------+
| registers     | pass, 4,745          | pass, 4,747          | FAIL                 | pass, 4,734          |
+---------------+----------------------+----------------------+----------------------+----------------------+
| close_stall   | pass, 2,121          | pass, 2,121          | pass                 | pass, 2,120          |
+---------------+----------------------+----------------------+----------------------+----------------------+
| dense_sparse  | pass, 1,609          | pass, 1,609          | FAIL                 | pass, 1,608          |
+---------------+----------------------+----------------------+----------------------+----------------------+

The numbers are the checks passed. The before column was run in Verilator directly, the others through the sign-off
command (bench 17 of 17 items on both levels at 7.1428 ns and on the block at 6.25 ns). Both ``make bench`` calls end in SIGNOFF FAIL on the lock
alone: the lock now holds ``signoff/icr_160.limits.toml``, which this repository does not have yet. Some lines of the
runs at 6.25 ns::

  NOTE three-beat rows behind a dense frame: evt_in_ready dropped, 461 stall cycles, 3.97 cycles per row at rows 2 to 40, 6.40 at rows 235 to 255
  NOTE slow poll: 2 reads of FRAME with NEW alone, 1 with LOST
  NOTE status: capture at answer 2 of a read stream, 3 reads of FRAME at a capture edge (1 with a snapshot unread)
  NOTE stalls of 1 to 16 cycles: 4 4 5 2 17 3 3 18 3 3 17 4 5 11 4 1, longer 4
  FIGURE events_per_kcycle 1000

``evt_in_ready`` rose at clk_core edges 15 to 34 after the clk_core resets in mid-traffic and at edge 38 at power-up,
against 15 to 31 and 31 at 140 MHz. The start inside a clk_link reset rose at clk_link age 15 and the start inside a
clk_ring reset at clk_ring age 6 at both periods.

``make bench-faults JOBS=3`` caught 7 of 7 faults on the block and on ``icr_d3``.

Bad values
----------

``make bench-bounds-bad`` runs ``tests/cases/bench_bounds.py``: the testbench with wrong periods fed into the figures
by ``+ratio_core_ns``, ``+ratio_link_ns`` or ``+ratio_ring_ns`` while the clocks keep theirs. It passed on both levels
in the four-state simulator, 9 of 9 caught, and its control run (dense_sparse at 6.25 ns with the figures from the
clocks) passed and was reported as not failing, as it must be.

+------------------+---------------------------------------+---------------------------------------------------------+
| case             | run, wrong period                     | first failure                                           |
+==================+=======================================+=========================================================+
| link_pace        | dense_sparse at 6.25 ns, figures from | ``rows 235 to 255 took 6.40 cycles per row, the link    |
|                  | 7.1428 ns                             | gives 5.6``                                             |
+------------------+---------------------------------------+---------------------------------------------------------+
| dense_fill       | dense_sparse, clk_core taken as 8 ns  | ``bench: four words a row fill the FIFO only at row     |
|                  |                                       | 322, after row 235``                                    |
+------------------+---------------------------------------+---------------------------------------------------------+
| short_rows_fill  | short_rows, 4.5 ns                    | ``bench: three-beat rows fill the FIFO after 394 rows,  |
|                  |                                       | inside the rows checked``                               |
+------------------+---------------------------------------+---------------------------------------------------------+
| full_load_fill   | workload, 4 ns                        | ``bench: full-load rows fill the FIFO after 320 rows``  |
+------------------+---------------------------------------+---------------------------------------------------------+
| slow_poll        | workload, 5 ns (a poll every 280      | ``bench: the slow poll did not see both NEW alone and   |
|                  | clk_ring cycles)                      | LOST``                                                  |
+------------------+---------------------------------------+---------------------------------------------------------+
| closes_wait      | registers, 1 ns                       | ``read after the frame of row 0 alone: FRAME reads      |
|                  |                                       | 801e, the model expects a01f``                          |
+------------------+---------------------------------------+---------------------------------------------------------+
| settle           | registers, clk_ring taken as 5 ns     | ``first read after snapshot 0: FRAME reads 801f, the    |
|                  |                                       | model expects a018``                                    |
+------------------+---------------------------------------+---------------------------------------------------------+
| shift_core_reset | blanked, clk_core taken as 20 ns      | ``bench: a reset was released before the end of shift   |
|                  |                                       | mode``                                                  |
+------------------+---------------------------------------+---------------------------------------------------------+
| shift_link_reset | blanked, clk_link taken as 20 ns      | the same                                                |
+------------------+---------------------------------------+---------------------------------------------------------+

A first slow_poll case, clk_core taken as 14.3 ns (a poll every 800 clk_ring cycles), was not caught: one poll saw
NEW alone and one LOST. The poll is thin, three polls at 140 MHz, and only a poll faster than a frame fails it for sure.

Interface figures
-----------------

The interface document now gives L, the link's share at full load (70% and 80%), the cycles per row once the FIFO is
full (5.6 and 6.4), the FIFO fill times, the frame and snapshot spacing in clk_ring cycles and the testbench's sample
time at both clocks. A directed RTL simulation in the four-state simulator, kept in ``build/`` and not committed,
applied a clk_core reset of three cycles, one of 30 ns and a clk_link reset of three cycles to the idle block at both
periods and read the internal states:

+--------------------------------------------------+---------------------+---------------------+
| step, counted from the pin's rise                | 7.1428 ns           | 6.25 ns             |
+==================================================+=====================+=====================+
| clk_core reset of 3 cycles: write side runs,     | core edges 14, 24   | core edges 18, 28   |
| fresh configuration in use                       |                     |                     |
+--------------------------------------------------+---------------------+---------------------+
| clk_core reset of 30 ns: the same                | core edges 13, 23   | core edges 16, 26   |
+--------------------------------------------------+---------------------+---------------------+
| clk_link reset of 3 cycles: link side runs,      | link edge 14, core  | link edge 14, core  |
| core side runs                                   | edge 22             | edge 24             |
+--------------------------------------------------+---------------------+---------------------+

Its edges at 140 MHz do not match the example figures of the interface tables (16, 20, 13 and 20), which were counted
at other phases, so the document keeps those as 140 MHz figures and gives the differences, three to four clk_core
edges later after a core reset and two after a link reset.

What was not run or stays open
------------------------------

- The bench at 6.25 ns ran on the RTL only, in Verilator. The four-state simulator's power rules, the mutants,
  coverage and gate-level runs at 6.25 ns were not run.
- The beat count of the settle rule deferred no read in any run at either period, so no wrong value can make it fail
  alone. The settle case fails on the rule's time, which the wrong clk_ring period shortens with it.
- The reset simulation at 6.25 ns ran on the RTL, not on a netlist, and ``make reset-sim`` does not pass
  ``+period_ns`` yet. The new level must pass its period there.
- ``levels/icr_d3/04_bench.patch`` applies unchanged, with offsets of 55 to 73 lines.
- The lock holds the new level's limits file, so ``make bench`` ends in SIGNOFF FAIL on the lock until the level's
  scaffolding lands.
