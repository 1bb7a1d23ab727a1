Trial P1: the bank read's second cycle
======================================

At 6.25 ns the bank read cannot reach the capture registers in one cycle. On the plain ``icr_160`` layout after
global routing the worst read is timed as follows:

::

  2.421  banks[6].bank.storage.depth4.ram/A_CLK
  7.863  banks[6].bank.storage.depth4.ram/A_DOUT[42]   (5.441 ns of access)
  8.674  banks[6].bank.capture_data[42]/D              data arrival
  8.141  data required (capture clock 2.280 ns, uncertainty 0.188, setup 0.321, pessimism removed 0.119)
 -0.533  slack, 17 of 512 capture registers failing

No placement recovers half a nanosecond of wire from a 5.44 ns access, so the read gets a second cycle. Closes stay
three cycles apart, so a second cycle needs either the read launched one edge earlier or a second set of capture
registers. Both were built as patches on the level, simulated, proved, placed and globally routed at 6.25 ns.

Schedule
--------

The per-edge schedule of release 4.0 and of both candidates is written out in the record "Bank schedule of
icr_160". In short, with C the edge at which a close takes effect:

- release 4.0: read registers at C, read at C+1, write and capture at C+2, one cycle for the read data;
- (a): read registers at C-1, read at C, no bank edge at C+1, write and capture at C+2;
- (b): read of row r+5 at C+1, no bank edge at C+2, write and capture at C+3, where the next close already takes its
  row, so a prefetch register set takes each capture at C+1 and feeds the window.

In both candidates the gate holds back the edge between the read and its capture, so the macro sees no access there
and keeps its read data, and the capture registers load at that one edge only.

Candidate (a): read launched at C
---------------------------------

The patch (``p1a_read_at_close/01_read_at_close.patch``) changes the sequencer, the bank and the wiring of the top:

- The occupancy bit of row r+4 is looked up once, at the issue, from the open row. With the issuing close it gives
  the enable and read phase for edge C-1, which the bank registers beside its gate at C-2. The bit is registered
  beside the token and gives the read's memory enable, so the 256-way lookup no longer feeds the banks.
- The read address is taken from the token in S2 (row r+4 from ``close_a_row``).
- The write's address, memory enable and data load at C, where release 4.0 loaded them at C+1. The memory enable
  comes from the row buffer's nonempty flag, which already reached the bank phase flops in release 4.0.
- A new phase flop per bank, ``load_capture``, opens the capture gate at C+2 only, after a read. The write data
  gate opens with the write phase.

The first build of (a) kept the lookup from ``close_a_row`` in S2 as well. Its read memory enable was then the
tightest bank path, +0.414 ns at global route, and the patch was changed to the single lookup at the issue. The
figures below are from the changed patch.

Candidate (b): second set of capture registers
----------------------------------------------

The patch (``p1b_capture_ahead/01_capture_ahead.patch``) keeps release 4.0's enable decode from the token in S2
and S3, and adds:

- reads of row r+5 instead of r+4, so rows 0 to 4 of the closing frame are read at the closes of rows 251 to 255;
- a prefetch of 64 flops per bank (``prefetch_data``, 512 in all) behind its own gate, loaded from the capture at
  C+1, which the window reads instead of the capture;
- the occupied flag and tag of each prefetched row moved through a second stage in the sequencer at C;
- two sequencer flops that carry the write and read phases to C+3, and phase flops ``load_prefetch`` and
  ``load_capture`` beside each bank.

Both patches keep the testbench's probes inside the design (close valid, bank enable, memory enable, write, data and
address, window slots, retire pending), put every new gate through the clock gate wrapper, and update the power
rules to the new bank phases: the bank gate's window of edges, the write data gate and the phase gate's loads, and
in (b) the prefetch's copy of the ungated capture.

Multicycle and its checks
-------------------------

Each candidate's folder holds ``multicycle.sdc``, which the level's func and flow constraints source in the trial
build. It names the 256x64 macros' output pins, which drive only the capture registers, and sets a multicycle of 2
for setup and 1 for hold through them, with its reason written above the lines. Hold therefore stays at the launching
edge, as before.

The property is checked three ways:

- The testbench gains a bank read check among its RTL checks (``ICR_RTL_CHECKS``): for each bank, no access at the
  edge after a read, a capture at the second edge after it, and no capture at any other edge, with scan_en low and
  the first access after a clk_core reset exempt. It counted 12,280 reads in short_rows on both candidates and no
  fault in the twelve runs. A bad variant of each patch (``bad/early_capture.patch``) captures one edge early.
  The check stopped its run after 408 faults on (a) and 432 on (b), while the same bad variant passes short_rows
  without the RTL checks (2,513 checks passed), because the simulation model of the macro has no access time.
- The same property is proved per bank by k-induction on the sequencer and one bank, with the sequencer's inputs free
  and scan_en held low (``formal/read_a.sby``, ``formal/read_b.sby``, depth 24). Both prove in 2 to 3 s. The
  induction needs a lemma that a read stays in the control registers only while the gate is open for it or after a
  reset, and in (b) that the read phase flops are set only beside the write phase flops. Both bad variants fail from
  reset, at step 17 for (a) and 19 for (b). All eight banks take the same inputs, so one bank stands for each.
- The power rules ran with all twelve runs on both candidates' RTL and gave no rule message.

Bench
-----

The sign-off bench (``make LEVEL=icr_160 TRIAL=... bench``, the simulator on RTL, all twelve runs) gave the same
result on the plain level and both candidates. The three runs that fail do so on the bench's clock-ratio bounds that
the plan names under P2 (workload's slow poll, registers' snapshot timing, dense_sparse's 5.6 cycles per row), with
the same messages and times on all three.

+------------------------------------------------+--------------+--------------+--------------+
| run at +period_ns=6.25                         | icr_160      | (a)          | (b)          |
+================================================+==============+==============+==============+
| short_rows                                     | pass         | pass         | pass         |
+------------------------------------------------+--------------+--------------+--------------+
| short_rows: stall cycles in rows 2 to 255 of   | 0, 0, 0      | 0, 0, 0      | 0, 0, 0      |
| frames 0 to 2                                  |              |              |              |
+------------------------------------------------+--------------+--------------+--------------+
| short_rows: stall cycles at those frame starts | 0, 0, 0      | 0, 0, 0      | 0, 0, 0      |
+------------------------------------------------+--------------+--------------+--------------+
| close_stall                                    | pass         | pass         | pass         |
+------------------------------------------------+--------------+--------------+--------------+
| random +seed=1                                 | pass         | pass         | pass         |
+------------------------------------------------+--------------+--------------+--------------+
| workload                                       | fail (P2)    | fail (P2)    | fail (P2)    |
+------------------------------------------------+--------------+--------------+--------------+
| workload: events per 1000 core cycles          | 1000         | 1000         | 1000         |
+------------------------------------------------+--------------+--------------+--------------+
| all twelve runs                                | 9 pass       | 9 pass       | 9 pass       |
+------------------------------------------------+--------------+--------------+--------------+
| bank reads checked in short_rows, RTL checks   |              | 12,280       | 12,280       |
| on                                             |              |              |              |
+------------------------------------------------+--------------+--------------+--------------+

close_stall gave the same histogram of stall lengths on all three (4 4 5 2 17 3 3 18 3 3 17 4 5 11 4 1, 4 longer).

Timing
------

Each level was synthesized, placed and globally routed in its own build folder, with the level's constraints and the
trial's fragment. The path groups come from ``p1_bank_paths.tcl``, which reads a stage as the class table does, and
the clk_core figures from the flow's own timing lines.

At placement (ideal clocks, placement wires):

+------------------------------------------+-----------------+-----------------+-----------------+
| path group, slow corner                  | icr_160         | (a)             | (b)             |
+==========================================+=================+=================+=================+
| bank read into capture (failing of 512)  | -0.193 (17)     | +4.356 (0)      | +4.962 (0)      |
+------------------------------------------+-----------------+-----------------+-----------------+
| phase gate enables, worst                | +0.835          | +0.839          | +0.841          |
+------------------------------------------+-----------------+-----------------+-----------------+
| phase gate enables from the input unit   | no path         | +0.839          | no path         |
+------------------------------------------+-----------------+-----------------+-----------------+
| phase gate enables from the sequencer    | +0.835          | +1.355          | +0.841          |
+------------------------------------------+-----------------+-----------------+-----------------+
| phase gate enables from the row buffer   | +1.162          | +1.059          | +1.368          |
+------------------------------------------+-----------------+-----------------+-----------------+
| phase flops (endpoints)                  | +0.842 (24)     | +0.708 (32)     | +0.832 (40)     |
+------------------------------------------+-----------------+-----------------+-----------------+
| control and write data registers         | +1.260          | +1.612          | +1.666          |
+------------------------------------------+-----------------+-----------------+-----------------+
| bank, control, data, capture and         | +4.468          | +4.810          | +4.436          |
| prefetch gate enables, worst             |                 |                 |                 |
+------------------------------------------+-----------------+-----------------+-----------------+
| capture into prefetch                    |                 |                 | +4.045          |
+------------------------------------------+-----------------+-----------------+-----------------+
| bank into window                         | +0.218          | +0.378          | +0.763          |
+------------------------------------------+-----------------+-----------------+-----------------+
| clk_core, all classes (failing)          | -0.242 (28)     | -0.612 (11)     | +0.080 (0)      |
+------------------------------------------+-----------------+-----------------+-----------------+

After global routing (clocks propagated on the built tree, global route wires):

+------------------------------------------+-----------------+-----------------+-----------------+
| path group, slow corner                  | icr_160         | (a)             | (b)             |
+==========================================+=================+=================+=================+
| bank read into capture (failing of 512)  | -0.533 (17)     | +4.525 (0)      | +4.057 (0)      |
+------------------------------------------+-----------------+-----------------+-----------------+
| phase gate enables, worst                | +0.539          | +0.759          | +0.612          |
+------------------------------------------+-----------------+-----------------+-----------------+
| phase gate enables from the input unit   | no path         | +0.759          | no path         |
+------------------------------------------+-----------------+-----------------+-----------------+
| phase gate enables from the sequencer    | +0.539          | +1.802          | +0.612          |
+------------------------------------------+-----------------+-----------------+-----------------+
| phase gate enables from the row buffer   | +1.055          | +1.206          | +1.119          |
+------------------------------------------+-----------------+-----------------+-----------------+
| phase flops (endpoints)                  | +0.588 (24)     | +0.937 (32)     | +1.249 (40)     |
+------------------------------------------+-----------------+-----------------+-----------------+
| control and write data registers         | +1.418          | +1.783          | +1.836          |
+------------------------------------------+-----------------+-----------------+-----------------+
| bank, control, data, capture and         | +3.064          | +2.888          | +2.524          |
| prefetch gate enables, worst             |                 |                 |                 |
+------------------------------------------+-----------------+-----------------+-----------------+
| capture into prefetch                    |                 |                 | +2.664          |
+------------------------------------------+-----------------+-----------------+-----------------+
| bank into window                         | +0.227          | +0.145          | +0.114          |
+------------------------------------------+-----------------+-----------------+-----------------+
| clk_core, all classes (failing)          | -0.564 (34)     | -1.216 (12)     | -0.332 (13)     |
+------------------------------------------+-----------------+-----------------+-----------------+
| event input class                        | -0.501          | -0.917          | -0.162          |
+------------------------------------------+-----------------+-----------------+-----------------+
| ring core gate enable from a port        | -0.624          | -1.054          | -0.301          |
+------------------------------------------+-----------------+-----------------+-----------------+
| hold at slow and fast                    | +0.092, +0.061  | +0.199, +0.095  | +0.121, +0.057  |
+------------------------------------------+-----------------+-----------------+-----------------+

Both candidates close the bank read class with about 4 ns to spare. The new path of (a), from the input unit's open
row through the occupancy lookup and the issue to the phase gates and phase flops of all eight banks, reads +0.759
and +0.937 ns after global route. It is the worst bank enable of (a), but it is better than the worst bank enable of
the plain level (+0.539 ns, from ``close_a_row`` through the S2 lookup that (a) no longer has) and than that of (b)
(+0.612 ns).

The clk_core totals differ through the event input and the ring core gate from the ports, which neither patch
touches. Across five builds of the same logic in this trial, the event input class read from -0.03 to -0.92 ns after
global route, so those totals say nothing about the candidates.

The window load from the bank (the capture in release 4.0 and (a), the prefetch in (b)) stays near the aim of
+0.10 ns in all three, through the popcount of 512 bits into each entry's count. In (a), as in release 4.0, the
capture loads one cycle before the window takes it. The first build of (a) read -0.524 ns on it, with a weak
inverter on one capture net, and the second +0.145 ns. In (b) the prefetch loads at C+1 and the window takes it at
C+3 at the earliest, so that path could take a multicycle of its own. Neither candidate declares one, so the timer
reads it as one cycle.

Size and power
--------------

+------------------------------------------------+--------------+--------------------+--------------------+
|                                                | icr_160      | (a)                | (b)                |
+================================================+==============+====================+====================+
| cells                                          | 27,526       | 27,767             | 28,783             |
+------------------------------------------------+--------------+--------------------+--------------------+
| flops                                          | 6,105        | 6,114              | 6,643              |
+------------------------------------------------+--------------+--------------------+--------------------+
| standard-cell area, um2                        | 498,412      | 499,147 (+0.15%)   | 528,081 (+5.95%)   |
+------------------------------------------------+--------------+--------------------+--------------------+
| starting utilization                           | 0.5334       | 0.5337             | 0.5444             |
+------------------------------------------------+--------------+--------------------+--------------------+
| bank clock edges per close that reads and      | 3            | 3                  | 3                  |
| writes                                         |              |                    |                    |
+------------------------------------------------+--------------+--------------------+--------------------+
| full-load power added at typical (estimate)    |              | under 0.01 mW      | 1.2 to 1.5 mW      |
+------------------------------------------------+--------------+--------------------+--------------------+

(a) adds one phase flop per bank and two sequencer flops (the read phase and the registered lookup), and removes the
registered write enable. The bank clock still passes three edges for a close that reads and writes. (b) adds the 512 prefetch flops, their eight
gates and the sequencer's second stage. Its area is 5.95% of the standard cells, two thirds of the about 9% that the
plan leaves to all of the speed work before the starting utilization passes 0.55. Its power is an estimate at the
typical corner from run I2's breakdown of ``icr_d3``, where the window's gated flops took 0.677 mW for 384 flops
loaded once per row at 140 MHz, about 100 fJ per flop and load. The prefetch loads 512 flops once per occupied row,
20 million rows per second at 160 MHz, which gives about 1.0 mW, plus some tenths for their clock leaves. That is
about half of the 2.8 mW that the plan leaves for the speed work. On a blanked frame the prefetch gate stays shut. The
idle check could not measure either candidate, because its workload run fails on the bench's P2 bound.

Choice
------

We take (a) for the job:

- It closes the bank read with the least change: 9 flops, 0.15% of standard-cell area and no measurable power, where
  (b) costs 538 flops, 5.95% of the area and about half of the power allowance.
- Its new enable path from the issuing close has +0.76 ns at the phase gates and +0.94 ns at the phase flops after
  global route, more than the 0.45 ns that the tree's balancing keeps on a gate's enable and more than the worst bank
  enable of the plain level.
- The frame boundary keeps its staged rows, and the window keeps its one load per close from the capture registers,
  so the specification changes only in the bank schedule table and the memory section's read and write edges.

(b) has one advantage that (a) lacks: its window load could take two cycles. That path is near the aim in every build,
so it should become its own class in the job's table, and be mended there (placing the capture registers toward the
window, or counting the row's slots before the capture) rather than by 512 flops.

Not run
-------

- Nothing was routed in detail, and no sign-off timing was run, so the figures carry no extracted parasitics. Hold
  was read only after global routing.
- The bank read check runs only in RTL runs with ``ICR_RTL_CHECKS`` (the power rules check and the direct runs
  of this trial), not in the sign-off bench, whose netlist runs cannot see inside the design. No gate-level
  simulation was run.
- The proof uses the proofs' own model of the gating cell and a macro whose read word is free at every edge.
- The power of (b) was first an estimate from another level's figures at typical; the next section measures both.
- The multicycle fragment names the 256x64 macro, so it serves ring depth 4 only.
- The trial builds were first synthesized without clocks, because synthesis could not read the trial's constraint
  wrapper. The synthesis script now reads the constraints and trial folders and stops on a constraint file that it
  cannot read. All figures above are from the rebuilt trials, and the plain level's netlist did not change.

After the bench's figures were derived
--------------------------------------

With the bench deriving its clock-ratio figures from the periods (run T5), both candidates pass the sign-off bench at
6.25 ns, 17 of 17 items with all twelve runs. The idle check then ran on each candidate's globally routed layout
(``make LEVEL=icr_160 TRIAL=... global-route idle-power CHECKS_STAGE=7_global_route``), the workload
simulated at 6.25 ns on that netlist, with the router's wire estimate at the typical corner:

+------------------------------+--------------+--------------+--------------+
|                              | icr_160      | (a)          | (b)          |
+==============================+==============+==============+==============+
| full load, estimate          | 28.106 mW    | 29.493 mW    | 30.342 mW    |
+------------------------------+--------------+--------------+--------------+
| blanked frame, idle share    | 3.465 mW,    | 3.830 mW,    | 3.763 mW,    |
|                              | 12.3%        | 13.0%        | 12.4%        |
+------------------------------+--------------+--------------+--------------+
| cells without a unit's name  | 17.209 mW    | 18.496 mW    | 18.598 mW    |
| (tree and repair), full load |              |              |              |
+------------------------------+--------------+--------------+--------------+

The named units change by less than 0.03 mW between the three builds. Nearly all of (a)'s 1.39 mW over the plain
level is in the cells without a unit's name, the clock tree and the repair's buffers, which move from build to build
(run S1 saw the same on the stacked trials). (b) reads 0.85 mW over (a), the prefetch and its leaves, below the
earlier estimate of 1.2 to 1.5 mW. These builds' clk_core slack at global route, -1.216 ns on (a) and -0.332 ns on
(b), comes from the event input and ring gate paths that neither candidate touches.

