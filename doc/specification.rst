Inter-frame coincidence rejector
================================

The ``icr`` block takes the zero-suppressed events of one 256x256 sensor quadrant and compares each with the events
that the previous frame left in its 3x3 neighborhood. A pair whose summed charge stays under the single-electron
ceiling is one electron that a frame boundary split, so we merge it into the stored event. Every other event is kept,
stored for one frame, and sent on when its row of the stored frame retires. Each electron therefore leaves the block
exactly once, one frame after it arrived. A kept event beside a stored one is a true re-hit and is counted as such.

The readout chip carries four copies, one per quadrant. We harden the block as one flat level with the top module
``icr`` in IHP SG13G2. It runs at 140 MHz with one event per core cycle (140 M events/s), and a sensor row at 68,000
frames per second lasts eight core cycles. The derivative ``icr_d3`` is the same block at ring depth 3 (see Derivative
icr_d3). What the ports and registers show, and the exact function, are specified in the interface document.

Units and pipeline
------------------

+-------------------+-------------------------------------------------------------------+-----------------------+
| unit              | job                                                               | flops at depth 4      |
+===================+===================================================================+=======================+
| ``icr_input``     | port register (ungated), one-entry skid buffer, row and frame     | 89                    |
|                   | tracking, tile decode of the column window                        |                       |
+-------------------+-------------------------------------------------------------------+-----------------------+
| ``icr_sequencer`` | admission of beats and closes, close tokens, window advance, bank | 308 (map 256, close   |
|                   | schedule, occupancy map, frame boundary, gate enables             | pipeline 51)          |
+-------------------+-------------------------------------------------------------------+-----------------------+
| ``icr_window``    | four row entries x eight tiles x ``RING_DEPTH`` slots, circular,  | 2,108                 |
|                   | with valid, tag and slot count per entry                          |                       |
+-------------------+-------------------------------------------------------------------+-----------------------+
| ``icr_merge``     | gather (S1), pick (S2), write back (S3), counters                 | 541                   |
+-------------------+-------------------------------------------------------------------+-----------------------+
| ``icr_rowbuf``    | kept events of the open row, one ring per tile                    | 504                   |
+-------------------+-------------------------------------------------------------------+-----------------------+
| ``icr_bank`` x8   | address, write data and read capture registers at the macro, gate | 8 x 142               |
|                   | enable and phase flops                                            |                       |
+-------------------+-------------------------------------------------------------------+-----------------------+
| ``icr_retire``    | retiring row buffer, compaction, packing into 64-bit words,       | 794                   |
|                   | four-word queue                                                   |                       |
+-------------------+-------------------------------------------------------------------+-----------------------+
| ``icr_fifo``      | dual-clock FIFO, Gray pointers, flush, read-ahead output stage    | 122 core, 186 link    |
+-------------------+-------------------------------------------------------------------+-----------------------+
| ``icr_ring``      | ring node, register file, handshakes to clk_core                  | 171 core, 138 ring    |
+-------------------+-------------------------------------------------------------------+-----------------------+

Primitives sit behind wrappers. ``icr_bank_ram`` holds one RM_IHPSG13_1P_256x64_c2_bm_bist at depth 4 or one
RM_IHPSG13_1P_256x48_c2_bm_bist at depth 3. ``icr_fifo_ram`` holds two RM_IHPSG13_2P_256x32_c2_bm_bist, each with
32 bits of the word, written on port A by clk_core and read on port B by clk_link. ``icr_clock_gate`` holds
sg13g2_slgcp_1, ``icr_sync`` is a two-flop synchronizer, and ``icr_reset_sync`` asserts asynchronously and releases
at the second clock edge. The BIST pins are tied off, the bit masks tied high and A_DLY/B_DLY tied to 1.

``RING_DEPTH`` in ``icr_pkg`` is the number of slots per tile and row, 3 or 4. Throughput does not depend on it. We
set it to the value whose synthesized cell count lies nearest 31,000. Synthesis gave 31,499 cells (6,089 flops, 57
clock gates, 0.530 mm2 of standard cells) at depth 4 and 25,582 cells (4,968 flops, 0.430 mm2) at depth 3, so
``RING_DEPTH`` is 4. The RTL of release 1.1 synthesizes at depth 4 to 30,179 cells (run F3), of which 6,103 are flops,
59 clock gates and 8 the revision ties, with 0.521 mm2 of standard cells. Every cell count in this document is a count
of standard cells in the synthesized netlist, without the ten SRAM macros, which is the count that the sign-off record
keeps. Run S1's report counted the macros too (31,509 and 25,592). The flop counts in the table are those of
this netlist. Of its flops, 5,775 are on clk_core, 188 on clk_link and 140 on clk_ring.

A beat taken from the port at edge t passes four stages:

- S0 is the port register, which always holds the oldest beat. A beat that arrives while the port register's beat is
  held goes into the skid entry behind it. The tiles that columns c-1 to c+1 touch (at most two, one even and one odd)
  are decoded on the way in. For a marker the port register loads only row, tag and charge. The column, the tile pair
  and the window row to gather from load only for an event, because nothing reads them for a marker, and the gather
  logic of S1 then stays still while markers pass.
- S1 (cycle t) issues the oldest beat, or holds it. It reads rows r-1, r and r+1 of the window for the two tiles, so
  3 x 2 x ``RING_DEPTH`` candidates, and computes for each its column match (qualified by entry valid, the entry's tag,
  rows 0 to 255 and a non-empty slot), its sum, and the ceiling test as charge < CEILING - q with MERGE_EN.
- S2 (cycle t+1) masks the slot picked by the event now in S3 and the slot written at edge t+1, then picks the winner
  in the order of the interface document (nearest first, then row, then column, then the older slot), so that the
  choice never depends on tile boundaries.
- S3 (cycle t+2) decodes the write-back and the counter increments. At edge t+3 the merged flag and the sum enter the
  window slot, or the event enters its tile's ring in the row buffer.

The merge is a loop of one cycle, because each pick must be visible to the next event's pick. A stored slot merges
at most once, so the loop carries only merged flags. The two masks by one-hot slot ID stand in for the writes that are
still on their way. Sums and ceiling tests stay outside the loop, and the ceiling compare moved into S1 for that reason.
The block then gives exactly the results of the sequential reference model, whatever the spacing of events.

Candidates count only when the stored frame's tag is one less than the event's tag, modulo 64. This test qualifies the
candidate itself, so it governs re-hits as well as merges (Design review, C4). A kept event is a re-hit when at least
one qualified stored slot in its neighborhood matched its column window, merged or not. The count therefore never
depends on timing (Design review, R4).

A kept event beyond ``RING_DEPTH`` in one tile and row drops the oldest slot of that ring. The others shift down so that
slot 0 stays the oldest, and the loss is counted in OVERFLOWS (Design review, R7).

The configuration in use switches at the edge that loads the first beat of a new frame into the port register. That
beat and every later one gather with the new values, and every older beat has already gathered. The same edge counts
as the frame start for the register ring.

Row sequencing and the window
-----------------------------

The window is four row entries used as a circular buffer. While row r is open it holds stored rows r-1, r and r+1 and
the staged row r+2. Row r+3 waits in the bank capture registers. An entry's valid flag means that it holds an
occupied row. An empty row loaded over an occupied one only clears the flag and leaves the slot flops unclocked. An
empty row loaded into an empty entry changes nothing, so the load strobe is not sent at all. Each entry also keeps its tag and
the count of its occupied slots, which the retire unit needs.

A row closes when a beat of another row is the oldest. The close travels as a token beside that beat, so it takes
effect exactly when the last event of the closing row has been written. With D the cycle in which the token issues:

+-----------------+-----------------------------------------------------------------------------------------------+
| when            | what happens                                                                                  |
+=================+===============================================================================================+
| cycle D         | admission, then the token issues with the first beat of row r + 1                             |
+-----------------+-----------------------------------------------------------------------------------------------+
| cycle D+1       | token in S2. Bank enables, window load strobe and retire entry are decoded and registered     |
|                 | beside their regions.                                                                         |
+-----------------+-----------------------------------------------------------------------------------------------+
| cycle D+2       | token in S3. Retire load, row buffer to bank write data, occupancy change and bank write are  |
|                 | decided. At row 255 the counters are snapshotted.                                             |
+-----------------+-----------------------------------------------------------------------------------------------+
| edge C = D+3    | entry (r-1) mod 4 takes row r+3 from the capture registers. The retire unit takes stored row  |
|                 | r-1. The bank registers take read address r+4 and the write data. The row buffer is cleared   |
|                 | and the occupancy bit of row r is set to whether row r kept events.                           |
+-----------------+-----------------------------------------------------------------------------------------------+
| edge C+1        | the macros read row r+4, and the bank registers take the write of row r                       |
+-----------------+-----------------------------------------------------------------------------------------------+
| edge C+2        | the macros write row r, and the capture registers take row r+4 from the macro pins            |
+-----------------+-----------------------------------------------------------------------------------------------+
| edge C+3        | earliest edge for the next close                                                              |
+-----------------+-----------------------------------------------------------------------------------------------+

Reading first lets the next close follow three cycles later, and the capture registers are free again before it
(Design review, R1). A row's last event, taken at edge t, is written at t+3, and the close follows at t+4 when the next
row's first beat comes straight after it.

The close must never wait once it is due, because the next row's first events would otherwise be inserted into the
closing row's buffer and written to its bank address (Design review, C1). The first beat of a new row therefore issues
only when the close can complete on time:

- no other close token is in S2 or S3, so the capture registers and the bank registers are free,
- the retire unit can take the retiring row three edges ahead, which it can when at most three words of the row before
  remain and those words and its queue together number at most four,
- unless the close retires nothing.

The retire unit's four-word queue makes the second condition independent of the FIFO, so a full FIFO holds up
retirement and then admission, and never a close in progress. Until admission, the beat waits in S0 and
``evt_in_ready`` falls once the skid entry is taken too. Each bank sees one read and one write per row, and a row lasts
eight cycles at full load, so the single-port banks never hold up a full-rate stream. The interface document derives
the rows that run without backpressure.

Rows outside 0 to 255 are empty. Near a frame boundary, the stored rows 0 to 3 that the next frame needs are the open
frame's own rows, written to the banks long before. They are read at the closes of rows 252 to 255 into the entries
that rows 256 and up would have used. At the close of row 255 the retire unit takes stored row 254, and it takes row
255 at the edge that moves row 254's last word (one edge later if row 254 is empty), at the latest with the close of
row 0, whose entry row 255 holds. A beat of a later row than the open one, or of a new frame before row 255 has closed,
sends one close token per row in between, as if each row had sent a marker, and rides the last one. Legal traffic
never needs this, but the block stays consistent when a row is lost upstream.

The sequencer keeps a 256-bit occupancy map, one bit per bank address, set when the row written there holds at least
one event. A row is read from the banks only when its bit is set and otherwise loads as empty. When row r closes with
kept events, all eight banks are written at address r, with zero words for empty tiles. When it closes with none, its
bit is cleared and the banks are not written. Beam-blanked frames then touch no bank, no slot and no occupancy bit, and
an old event is never replayed (Design review, R2). A reset of clk_core clears the map, so after that reset there is
no stored frame and the first frame is only kept, whatever the banks hold (Design review, R6). The same reset clears
the entry valid flags, the row buffer counts, the counters and the retire unit's state. Data flops are not reset,
because every use is qualified by a cleared flag or count.

Memories and output
-------------------

The eight banks hold the stored frame. Bank t holds tile t (columns 32t to 32t+31) at address row. Row a is read at
the close of row a-4 and written with the new frame's kept events at the close of row a, so a read of an address
always precedes its write within a frame. The macros give read data 5.2 to 5.4 ns after their clock at the slow corner.
We capture it in flops next to the pins, with no logic in between, and move it to the window at a later close. The
bank control registers are never reset. An access cut short by a core reset may repeat once, which is harmless
because the occupancy map is clear.

The retire unit takes the valid slots of a retiring row in tile order, then slot order, and packs them two to a 64-bit
word, one word per cycle into its queue. A row of the stored frame holds at most eight events, because no sensor row
sends more, so it makes at most four words. The queue passes one word per cycle to the FIFO while it has room. The
FIFO holds 256 words, counted up to the link port. The link side reads ahead into a port register and a spare
register, with the macro's output holding a third word, because the macro read is too slow to drive the port directly
(see Timing budgets). It sends one word per clk_link cycle while ``link_out_ready`` is 1. At full load the retire unit
writes four words per eight core cycles, 0.5 word per core cycle, against the 0.714 word per core cycle that the link
can take, so the link is 70% busy.

Register ring
-------------

The ring node and the register file run on clk_ring. A word addressed to a later block is forwarded with one cycle of
latency. A request is addressed by hop count, so four identical copies need no strap pins. The registers are CONTROL
(MERGE_EN only) and CEILING for writing, and MERGES, REHITS, OVERFLOWS, DISCARDS, FRAME and ID for reading. DISCARDS
counts the FIFO words that a reset of clk_link alone throws away. ID gives the ring depth and the metal revision, so
that software can tell the variant and the release. CEILING is 10 bits wide, so a merged sum, which is below the
ceiling, always fits the 10-bit charge field.

From release 1.2 on, FRAME also holds two status bits, NEW and LOST. A snapshot sets them and a read of FRAME clears
them, so that software that polls more slowly than frames end can tell new counters from old ones and see a snapshot
that was overwritten unread. The interface document gives their rules. The node decodes two signals from the word it
takes:

- the answer's select (valid, request, hop 0, FRAME's address), which puts FRAME's value with both bits into the
  answer of a read or a write,
- the clear (that select and not write), which clears both bits.

One decode cannot serve both, because a write to FRAME clears nothing but its answer must still show NEW (Design
review, G3). NEW and LOST are cleared by the clk_ring reset with the rest of the register file.

Both directions use a four-phase handshake of levels, each through a two-flop synchronizer, with data that is held
still while the request is up and is never cleared by one domain's reset.

- A write of CONTROL or CEILING marks the configuration as changed. When the ring side is idle it sends both values
  together, and the core stages them three clk_core edges after the request rises. The staged values go into use at
  the next frame start. A write that lands while a transfer runs is sent by the next one, about seven clk_ring cycles
  later, so the last value written always arrives.
- At each frame end the core sends MERGES, REHITS, OVERFLOWS, DISCARDS and the frame's tag as one 70-bit word, and the
  ring side writes all five registers at one edge, two to three clk_ring cycles later. One holding register waits
  behind a snapshot in flight. A third snapshot overwrites the held one, so the oldest and the latest survive. A
  snapshot takes about six clk_ring and six clk_core cycles, far less than a frame.
- A reset of clk_core sets a fetch request, and the ring side marks a transfer fresh while it sees that request. The
  core puts a fresh transfer's values into use at once and only then raises its ready. It counts a transfer as fresh
  only when the request rose after the core, out of reset, saw it low. A transfer whose request is already up when
  the core leaves reset may have started before a write that the ring side took during the reset, so the core stages
  and acknowledges it, and the ring side then sends the next one, still marked fresh. The values in use then always
  equal the registers, including every write acknowledged before ``rst_core_n`` rose (Design review, C2). A transfer
  not marked fresh is only staged.

A reset of one side may leave the other acting on a stale synchronizer value for up to three of its own cycles. The
configuration handshake therefore assumes that three clk_core periods are shorter than one clk_ring period (21.4 ns
against 50 ns here). The snapshots and the FIFO flush need no such assumption.

Reset of one domain
-------------------

Each clock has its own active-low reset, asserted asynchronously and released through ``icr_reset_sync``. No port
accepts a transfer while the logic behind it is in reset. A Gray pointer, a macro control register or the data of a
handshake is never cleared by one domain's asynchronous reset, because the other domain may sample it while it changes
(Design review, R5). A reset of either FIFO side starts a flush instead. The other side sees the reset through a
synchronizer, stops using its copy of the pointer and holds its port idle. Both pointers are then zeroed synchronously,
and the side that was reset keeps its port closed until the flush is acknowledged. Power-up, with both resets at once,
is one such flush.

- clk_core alone clears the window flags, row buffer, counters, retire state and occupancy map. ``evt_in_ready`` stays
  low until the flush is done and the fresh configuration is in use. The link side keeps the word already on its port
  until it is taken, outside the FIFO's count, and drops the rest.
- clk_link alone drops the port word and the read-ahead and holds ``link_out_valid`` low through the flush. The core
  side holds retirement meanwhile and adds the words written and not taken at the port to DISCARDS. ``evt_in_ready``
  stays up unless the held retirement stops admission.
- clk_ring alone makes the node neither accept nor forward and returns the register file to its reset values, and
  clk_core takes the register file, as it stands at clk_ring edge 6 after the release, at its next frame start. A
  transfer in flight completes or is abandoned whole.

The interface document gives each sequence cycle by cycle.

Clock structure and gating
--------------------------

clk_core enters at the southwest corner. A planned trunk of placed buffers runs north along the west side of the logic
strip and then east to a junction at the strip's east edge, at the height of channel S. Branches leave it for channel
N, channel S, channel L and the strip's regions. Each region's gate sits at its trunk tap, and the tree builder builds
only the leaf trees below the gates.

+------------------+----------------------------------------------+----------------------------------------------+
| region           | contents                                     | enable                                       |
+==================+==============================================+==============================================+
| IN               | skid entry, row and frame tracking           | S0 valid or skid occupied                    |
+------------------+----------------------------------------------+----------------------------------------------+
| MRG              | S1 to S3, counters                           | an event in S0, an event in S1 to S3, a slot |
|                  |                                              | written, frame end or a discard report       |
+------------------+----------------------------------------------+----------------------------------------------+
| WIN              | window entries, with 32 fine gates below,    | load of an occupied row or into a valid      |
|                  | one per entry and tile                       | entry, write-back                            |
+------------------+----------------------------------------------+----------------------------------------------+
| RB               | row buffer, with 8 fine gates per tile       | kept event, or the close of a buffer that    |
|                  |                                              | holds events                                 |
+------------------+----------------------------------------------+----------------------------------------------+
| BANK0 to BANK7   | bank interface and macro clock               | edges C to C+2 of a close that reads or      |
|                  |                                              | writes                                       |
+------------------+----------------------------------------------+----------------------------------------------+
| RET              | retire buffer, packer and queue, with the    | load of a stored row that holds events,      |
|                  | row data under a fine gate                   | words left or queue occupied                 |
+------------------+----------------------------------------------+----------------------------------------------+
| FW               | FIFO write side and the macros' port A       | word offered or pending, flush               |
+------------------+----------------------------------------------+----------------------------------------------+
| OCC              | occupancy map                                | the closing row changes its bit              |
+------------------+----------------------------------------------+----------------------------------------------+
| SEQ              | close pipeline of the sequencer              | a close issued or in S2 or S3, write phase,  |
|                  |                                              | row 255 pending                              |
+------------------+----------------------------------------------+----------------------------------------------+
| RING             | staged and applied configuration, snapshot   | transfer capture, frame start, snapshot      |
|                  | registers                                    |                                              |
+------------------+----------------------------------------------+----------------------------------------------+

The sequencer's close pipeline (SEQ) holds the close tokens, the frame end flag, the rows and tags of the closes on
their way, the capture state, the stored frame's tag, the retire entry select and its valid flag, the pending close of
row 255 and the write phase, 51 flops in all. They change only while a close is on its way. The retire unit loads a
stored row only when the retiring entry holds events, and its row, tag and event registers (494 flops) sit behind a
gate of their own inside RET that opens only for that load. The RET gate itself must be shut in every cycle in which
no stored row with events loads, no word of the last row is left and the queue is empty. The retire entry select moves
only to an entry that holds a row, so the 512-bit read of the window does not switch for empty rows.

The flops below stay ungated.

+------------------+----------------+--------------------------------------------------------------------------+
| unit             | ungated flops  | what                                                                     |
+==================+================+==========================================================================+
| icr_input        | 41             | S0 port register and its control                                         |
+------------------+----------------+--------------------------------------------------------------------------+
| icr_bank x8      | 8 x 3          | enable, load-read phase and load-write phase beside each gate            |
+------------------+----------------+--------------------------------------------------------------------------+
| icr_fifo         | 29             | write side's flush state and synchronizers                               |
+------------------+----------------+--------------------------------------------------------------------------+
| icr_ring         | 9              | clk_core side's synchronizers and handshake levels                       |
+------------------+----------------+--------------------------------------------------------------------------+
| icr_window       | 8              | load strobes                                                             |
+------------------+----------------+--------------------------------------------------------------------------+
| icr_reset_sync   | 2              | clk_core reset synchronizer                                              |
+------------------+----------------+--------------------------------------------------------------------------+
| icr_sequencer    | 1              | start-up flag                                                            |
+------------------+----------------+--------------------------------------------------------------------------+
| all              | 114 of 5,775   | 98.0% of clk_core flops behind the 58 clk_core gates                     |
+------------------+----------------+--------------------------------------------------------------------------+

The table is revision B's. Revision 5 moves S0's data flops and each bank's enable and phase flops behind gates of
their own, so on run R6 55 of 5,778 clk_core design flops stay ungated (see Fine gates of revision 5).

In revision B S0 stays ungated because an enable registered from ``evt_in_valid`` would miss the first beat after an idle cycle, and
on a blanked frame every marker is such a beat (Design review, R3). The bank enables follow the row phase. Each bank has
three ungated flops beside its gate (enable, load-read phase and load-write phase), decoded from the close token two
cycles ahead. The window load strobes are built the same way. Such a flop takes its clock from a leaf balanced with its
region, not from the trunk tap, so the path into it sees no more than the tree's skew (Design review, R9). Gating S0 or
these flops would put an enable decoded far away on a gate again.

The link side has one gate (FR) over its 160 data flops and the macros' port B, open during a flush and while a word
is available, held or on its way. Its state, flush levels and synchronizers stay ungated, 28 flops. Counting both
clocks there are 59 gates.

On beam-blanked frames only markers arrive. IN opens for each marker, and SEQ opens for the three cycles of each close.
MRG, WIN, RB, RET, OCC and the banks stay shut, because a marker brings nothing into S1 to S3, and an empty row loads no
window entry, retires nothing, writes no bank and changes no occupancy bit. Standard-cell power must then be at most
15% of full load. On the placed netlist, with placement parasitics at the typical corner and no clock tree, the estimate
is 2.363 mW against 33.574 mW at full load, or 7.0% (run record I1). That estimate leaves out the trunk and the leaves that
feed the 59 gates and the ungated flops every cycle, so the figure on the routed layout is higher, 12.8% on F3 and
13.2% on revision 5's layout of run Y3 and 12.8% on revision 6's of run R6 (see Figures and own checks).

Fine gates of revision 5
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 5 of the block and revision 2 of ``icr_d3`` keep the regional gates above and add fine gates below them.
Every fine gate is an ``icr_clock_gate`` with ``scan_en`` as its test enable, so every gate is open in shift. A
load-condition gate opens exactly at the edges where its registers load. A reader-valid gate opens at the edges where
its registers' reader can take them, so a register may keep a stale value that no reader takes. S0's data flops move
behind a gate of their own, while its ready, valid and beat flags stay on the ungated leaf (Design review, N1 and N6).
Each bank's enable and phase flops get a leaf gate beside the bank gate. There are no branch gates on the trunk
(Design review, N7).

The open shares are the gate fit's on run Y3's routed layouts, the layouts of release 4.0, as the share of clk_core
cycles in which the gate is open in the full-load and the blanked window. Run Y2's shares were the same to within
0.1 point, since the RTL did not change. Figures for ``icr_d3`` are in parentheses where they differ.

+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| gate                                      | kind  | flops     | enable                                | full open       | idle open  |
+===========================================+=======+===========+=======================================+=================+============+
| ``event_input.port_gate``                 | load  | 38        | ``port_load``, a beat from the port   | 100%            | 12.5%      |
|                                           |       |           | or the skid                           |                 |            |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``event_input.skid_gate``                 | load  | 32        | ``skid_load``                         | 0%              | 0%         |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``event_input.row_gate``                  | load  | 14        | a close, or a frame's first beat      | 12.5%           | 12.5%      |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``merge.gather_gate``                     | read  | 124 (106) | ``head_event``; read at               | 100%            | 0%         |
|                                           |       |           | ``gather_event``                      |                 |            |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``merge...payload_gate`` x24 (x18)        | read  | 12        | ``head_event``, the row qualified,    | 13.0% (17.2%)   | 0%         |
|                                           |       |           | the slot occupied and a target in its |                 |            |
|                                           |       |           | tile parity; read where a match bit   |                 |            |
|                                           |       |           | of the candidate is set               |                 |            |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``merge.pick_gate``                       | read  | 44 (43)   | ``gather_event``; read at             | 100%            | 0%         |
|                                           |       |           | ``pick_merge`` or a keep              |                 |            |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``merge.written_gate``                    | read  | 16 (15)   | ``pick_merge``; read at               | 9.2% (9.1%)     | 0%         |
|                                           |       |           | ``written_valid``                     |                 |            |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``merge.{merges,rehits,overflows,         | load  | 16 each   | ``frame_end`` or the counter's event  | 0.05% to 12.8%  | 0%         |
| discards}_gate``                          |       |           |                                       | (to 12.6%)      |            |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``rowbuf...slot_gate`` x32 (x24)          | load  | 15        | a shift, or the slot's write position | 2.9% (4.0%)     | 0%         |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``banks[N].bank.phase_gate`` x8           | load  | 3         | ``enable_next || enable``             | 50.0%           | 0%         |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``banks[N].bank.control_gate`` x8         | load  | 10        | ``load_read || load_write``           | 25.0%           | 0%         |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``banks[N].bank.data_gate`` x8            | load  | 64 (48)   | ``load_read``                         | 12.5%           | 0%         |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``banks[N].bank.capture_gate`` x8         | read  | 64 (48)   | the bank enabled with no load; read   | 12.5%           | 0%         |
|                                           |       |           | at the window's load strobe           |                 |            |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``retire.pending_gate``                   | load  | 37 (28)   | ``load || emit``                      | 62.3% (62.2%)   | 0%         |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``retire.queue_entries[N].queue_gate`` x4 | load  | 64        | ``emit`` into that entry              | 12.5%           | 0%         |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``output_fifo.write_data_gate``           | read  | 64        | ``write_accept``; read at port A's    | 49.9% (49.8%)   | 0%         |
|                                           |       |           | write                                 |                 |            |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``output_fifo.discard_gate``              | load  | 9         | the discard count's state             | 0%              | 0%         |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+
| ``output_fifo.spare_gate`` (clk_link)     | load  | 64        | a spare word taken or freed           | 0%              | 0%         |
+-------------------------------------------+-------+-----------+---------------------------------------+-----------------+------------+

The window's 32 tile gates, the row buffer's eight tile gates and RET's row gate are revision B's. A fine gate
drives its group as a leaf and is a sink of the tree above it. Below a fine gate with more than eight registers the
tree stage places one ``sg13g2_buf_16`` beside the gate and a halved leaf tree below it: each level above the leaves
drives six loads, and a leaf part spread over more than 100 um takes the larger buffer (Design review, N9). A gate
with eight registers or fewer drives them directly, unless they spread over more than 100 um (half-perimeter). Such a
group takes one ``sg13g2_buf_8`` at its centre, because a bank's three phase flops over 160 um saw a slew at the limit
from the gate's drive of 1. On run R6 no gate takes that buffer, and a group spread over more than 300 um is split into
parts (see Clock trunk as built). The same tree now serves the ungated trunk groups of more than eight registers. The
gated share on run R6 is 99.0% of 5,778 clk_core design flops in the block (5,723 gated) and 98.8% of 4,657 in
``icr_d3`` (4,602), counted behind the regional gates with the fine gates' flops inside them. The spare flops are
counted apart, 90 of 90 gated in the block and 81 of 82 in ``icr_d3``.

Clock trunk as built
~~~~~~~~~~~~~~~~~~~~

This is the clock structure of revision 6 as built in run R6, whose layouts are those of release 5.0. The trunk plan
is revision B's, and run record C3 compares it with the earlier trunk of sg13g2_buf_8 at the same nodes.

The clock tree stage builds the trunk from queries of the placed design. The channels are the gaps of more than 50 um
between macro rows and below the lowest row, and the strip ends at the macros' west edge. The middles of channels L, S
and N lie at y = 102.1, 541.2 and 962.3 um and the strip edge at x = 734.4 um. The trunk keeps 20 um from the core's
west edge, from the strip edge and from the core's east edge, and has four paths:

- the main path from the clk_core pin on the west edge at y = 21.4 um, north 519.8 um to channel S and east 671.4 um
  to the junction at (714.4, 541.2), 1.19 mm in all,
- the north path from the junction up 421.0 um to channel N and east along it, 2.03 mm,
- the south path east along channel S, 1.61 mm,
- the low path from the junction down 439.2 um to channel L and east along it, 2.05 mm.

A sg13g2_buf_16 stands at the pin and then at equal steps of at most 600 um along each path, which gives steps of
595.6 um on the main path, 507.5 um on the north path, 536.3 um on the south path and 512.0 um on the low path. A node
with no tap at or beyond it is left out. On R6 north_4, south_3 and low_4 are left out, so the trunk has eleven buffers,
named ``clock_trunk_`` and the node, each legalized to a site beside its node. The sg13g2_buf_8 of the earlier trunk
took 0.18 to 0.29 ns a step on the placement estimate, and the larger buffer brings the farthest bank gates 0.21 ns
earlier. Steps of 400 um were slower, because the buffer's own delay dominates there.

.. figure:: ../runs/r6_trunk.png
   :width: 100%

   The clk_core trunk of R6: the routed nets of the clk_core pin, of the eleven trunk buffers and of the extra buffers
   at main_1 and main_2, labelled by node, over the macros. Standard cells, branches and the other nets are not drawn.
   ``make trunk-picture`` draws it with ``flow/trunk_picture.tcl`` from the routed DEF.

Each regional gate is placed at the trunk node nearest the centroid of its loads. Each bank's phase gate, the leaf
gate of its enable and phase flops, and S0's port gate take a node in the same way. The ungated registers of one unit
share a tap buffer at the node nearest their centroid. A flop that drives a regional gate's enable is clocked from a
leaf balanced with its region (Design review, R9).

An ungated register that placement puts more than a trunk step (600 um) from the centroid of its unit's ungated
registers joins the group of the nearest ungated register of another unit. Left in its own unit, it would take that
unit's balancing delay and then repeaters out to it. A register that drives a gate's enable stays beside its gate. On
R6 the rule moves one register, the FIFO's flush flag (``output_fifo.wr_flushing``), into the ring unit's group at
main_1, 38 um from the nearest ring register. It was the latest clk_core register on Y3 (2.759 ns at slow) and now
sees 2.501 ns.

A gate that drives gates of its own (WIN, RB and RET) stands where the trunk paths to its sub-gates and to its own
registers part. A sg13g2_buf_16 beside it and sg13g2_buf_16 copies of the trunk carry its output out to the nodes of
its sub-gates, because a sg13g2_slgcp_1 that drove 500 um of wire alone took 1 ns. Its own registers get a buffer at
the node nearest their centroid on that branch, and its fine gates take the branch at that node. Each branch buffer
drives the next one directly, and only the pins at a node share the extra sg13g2_buf_4 that the fanout limit of eight
asks for. The branches on R6 are:

- WIN at main_1, with a copy at main_2, its tile gates at both and its own registers at north_1,
- RB at main_2, with copies at north_1 to north_3 and south_1 to south_3, its tile gates at north_2, north_3, south_1,
  south_2 and south_3, and its own registers at south_2,
- RET at main_2 with its row gate, and its own registers and fine gates at low_2.

A trunk node drives the next nodes and its heads, eight pins at most. Where the heads exceed that, those with the
fewest registers below them share an extra sg13g2_buf_4 and the rest stay on the node. The heads with the most
registers have the deepest trees, which end latest and set the target that balancing delays every other leaf to. On
R6 two nodes take an extra buffer:

- main_1 keeps the IN, MRG, WIN and SEQ gates, S0's port gate and the ring unit's group, and its extra buffer drives
  the ungated groups of the input, sequencer and window units,
- main_2 keeps the RB, RET and BANK6 gates and BANK6's phase gate, and its extra buffer drives the phase gates of
  BANK0, BANK2 and BANK4.

+------------+---------------+-----------------------------------------------------------------------------------------+
| trunk node | x, y um       | what hangs on it                                                                        |
+============+===============+=========================================================================================+
| main_0     | 43.0, 21.4    | OCC and RING gates and the clk_core reset synchronizer, at the pin                      |
+------------+---------------+-----------------------------------------------------------------------------------------+
| main_1     | 118.8, 541.2  | IN, MRG, WIN and SEQ gates, S0's port gate, the ungated flops of the input, ring,       |
|            |               | sequencer and window units                                                              |
+------------+---------------+-----------------------------------------------------------------------------------------+
| main_2     | 714.4, 541.2  | the junction: RB, RET and BANK6 gates, phase gates of BANK0, BANK2, BANK4 and BANK6     |
+------------+---------------+-----------------------------------------------------------------------------------------+
| north_1    | 800.9, 962.3  | BANK0 and BANK2                                                                         |
+------------+---------------+-----------------------------------------------------------------------------------------+
| north_2    | 1308.4, 962.3 | no tap                                                                                  |
+------------+---------------+-----------------------------------------------------------------------------------------+
| north_3    | 1815.9, 962.3 | BANK1 with its phase gate                                                               |
+------------+---------------+-----------------------------------------------------------------------------------------+
| south_1    | 1250.7, 541.2 | BANK4                                                                                   |
+------------+---------------+-----------------------------------------------------------------------------------------+
| south_2    | 1787.0, 541.2 | BANK3, BANK5 and BANK7 with their phase gates                                           |
+------------+---------------+-----------------------------------------------------------------------------------------+
| low_1      | 787.2, 102.1  | no tap                                                                                  |
+------------+---------------+-----------------------------------------------------------------------------------------+
| low_2      | 1299.3, 102.1 | no tap                                                                                  |
+------------+---------------+-----------------------------------------------------------------------------------------+
| low_3      | 1811.3, 102.1 | FW gate and the FIFO write side's ungated flops                                         |
+------------+---------------+-----------------------------------------------------------------------------------------+

The tree builder builds only below the taps: below every gate, below the buffers of the ungated groups, and the whole
trees of clk_link and clk_ring. It uses sg13g2_buf_4, buf_8 and buf_16 at a fanout of at most 8, with no insertion delay
target and no balancing of its own. The leaf trees are deep because the registers of a gate are spread (a window tile's
64 flops span 420 by 930 um), not because of the cells it picks. An ungated group of more than eight registers on the
trunk takes the halved leaf tree of the fine gates instead (see Fine gates of revision 5).

A leaf part of a fine gate's tree or of an ungated group's tree is halved further until it spans at most 300 um
(half-perimeter), and a fine gate with eight registers or fewer that spread over more than 300 um is split the same
way. Without that limit a bank 1 address flop 770 um from the other four flops of its part gave their sg13g2_buf_8 a
clock slew of 340 ps at sign-off's typical corner. A part of an ungated group that lies more than a trunk step from
the root beside its tap is reached through ``sg13g2_buf_16`` repeaters at equal steps. On R6 the ring unit's and the
FIFO write side's groups take the halved tree, and neither needs a repeater now that the flush flag has left the write
side. BANK3's phase gate splits its three flops, which spread over more than 300 um, into two parts, and BANK1's far
address flop (``address[6]``) takes a part of its own, about 1 mm from the root of its control gate's tree.

Balancing works region by region on the latencies at the slow corner. The balance target is the latest leaf without
delay cells (a leaf is a gate without sub-gates, or a buffer of an ungated group). A leaf whose mean latency lies more
than 0.10 ns ahead of the target gets delay cells. Where a gate drives a single buffer, the cells go behind it, on its
output, as far as the gate's enable keeps 0.45 ns of setup slack read with the gate's clock pin still early, and in
front of its clock pin beyond that. A gate that drives its flops directly takes all its cells in front, because a
cell of drive 1 behind it would give the flops the slew of the gate's whole load. A cell behind a gate toggles only at
the edges the gate lets through. A leaf that its cells took more than half the tolerance past the target loses the
cell nearest the excess, because a cell that drives a gate's whole load runs slower than its listed delay. The margin
of 0.45 ns is wide because the ring core gate's enable read 0.27 ns worse on the global routes than on the placement
estimate.

The tree stage balances on the placement estimate, and the global route stage twice more. The first pass reads the
stage's first whole route, and the cells that it adds and removes are routed incrementally. The second pass reads the
whole route made after the antenna repair, which replaces those incremental routes (without it, bank 3's macro clock
leaf of revision 6 came out 0.24 ns early). Timing repair then places its few cells, and a last whole route gives the
routes that detailed routing follows. On R6 the bank phase gates, which drive their three flops directly, keep all
their delay in front, except BANK3's, which drives the buffer of its two parts and has three of its five cells behind
it. The ring core gate keeps all five of its cells in front.

+--------------------------------+------------------+------------------+-------------+--------------+---------+
| step on R6                     | clk_core target  | clk_link target  | cells added | behind gates | removed |
|                                | ns               | ns               |             |              |         |
+================================+==================+==================+=============+==============+=========+
| placement, rounds 1-5          | 2.586 to 2.573   | 1.170 to 1.168   | 451         | 302          | 0       |
+--------------------------------+------------------+------------------+-------------+--------------+---------+
| global routes 1, rounds 1-2    | 2.583            | 1.156            | 1           | 0            | 28      |
+--------------------------------+------------------+------------------+-------------+--------------+---------+
| global routes 2, round 1       | 2.577            | 1.155            | 2           | 1            | 7       |
+--------------------------------+------------------+------------------+-------------+--------------+---------+

The sixth round on the placement estimate, the third of the first pass on the global routes and the second of the
second pass changed nothing. Before balancing the latest leaf was RB's at 2.599 ns on the placement estimate, and
after the tree stage the clk_core sinks spanned 0.274 ns up to 2.663 ns there. The routed layout holds 419 delay
cells: 154 sg13g2_buf_2, 162 sg13g2_dlygate4sd1_1 and 103 sg13g2_dlygate4sd3_1. Of these, 274 stand behind a gate and
145 in front.

The spare flops hang on leaves of the regions around them (see Spare flops): 90 on clk_core, 4 on clk_link and 6 on
clk_ring. The table gives the measured latency per region of clk_core on R6, from the clock report of the own checks
on the routed layout, with the hand-off SPEF of each corner and the constraints' derates. The gate column is the latest
rising arrival at the regional gate's clock pin, and the sinks column the earliest and latest arrival at the region's
flop clock pins, in ns. The node is that of the regional gate.

+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| region  | node    | flops | slow   | slow sinks    | typ    | typ sinks     | fast   | fast sinks    |
|         |         |       | gate   |               | gate   |               | gate   |               |
+=========+=========+=======+========+===============+========+===============+========+===============+
| IN      | main_1  | 86    | 0.337  | 2.417 / 2.628 | 0.216  | 1.509 / 1.669 | 0.149  | 1.007 / 1.142 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| MRG     | main_1  | 559   | 0.342  | 2.460 / 2.614 | 0.219  | 1.548 / 1.648 | 0.153  | 1.042 / 1.114 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| WIN     | main_1  | 2108  | 0.328  | 2.484 / 2.612 | 0.207  | 1.559 / 1.655 | 0.142  | 1.027 / 1.123 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| RB      | main_2  | 526   | 0.599  | 2.526 / 2.672 | 0.379  | 1.602 / 1.685 | 0.257  | 1.057 / 1.127 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK0   | north_1 | 145   | 0.823  | 2.503 / 2.633 | 0.527  | 1.583 / 1.664 | 0.361  | 1.065 / 1.126 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK1   | north_3 | 144   | 1.126  | 2.527 / 2.828 | 0.725  | 1.611 / 1.843 | 0.501  | 1.096 / 1.277 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK2   | north_1 | 142   | 0.823  | 2.500 / 2.630 | 0.527  | 1.577 / 1.658 | 0.361  | 1.057 / 1.134 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK3   | south_2 | 143   | 0.977  | 2.467 / 2.657 | 0.629  | 1.588 / 1.719 | 0.433  | 1.085 / 1.183 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK4   | south_1 | 142   | 0.823  | 2.492 / 2.647 | 0.526  | 1.579 / 1.669 | 0.360  | 1.061 / 1.132 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK5   | south_2 | 142   | 0.977  | 2.578 / 2.675 | 0.629  | 1.635 / 1.698 | 0.433  | 1.100 / 1.144 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK6   | main_2  | 144   | 0.594  | 2.485 / 2.813 | 0.375  | 1.556 / 1.836 | 0.253  | 1.038 / 1.271 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK7   | south_2 | 142   | 0.976  | 2.461 / 2.670 | 0.628  | 1.556 / 1.714 | 0.432  | 1.046 / 1.165 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| RET     | main_2  | 820   | 0.599  | 2.502 / 2.603 | 0.379  | 1.593 / 1.649 | 0.257  | 1.060 / 1.109 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| FW      | low_3   | 93    | 1.109  | 2.518 / 2.597 | 0.716  | 1.612 / 1.655 | 0.497  | 1.101 / 1.127 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| OCC     | main_0  | 262   | 1.777  | 2.542 / 2.557 | 1.113  | 1.600 / 1.612 | 0.757  | 1.088 / 1.098 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| SEQ     | main_1  | 53    | 1.602  | 2.517 / 2.540 | 1.013  | 1.585 / 1.602 | 0.693  | 1.077 / 1.091 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| RING    | main_0  | 162   | 1.803  | 2.590 / 2.597 | 1.128  | 1.622 / 1.628 | 0.766  | 1.096 / 1.103 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| ungated | several | 55    |        | 2.491 / 2.596 |        | 1.557 / 1.640 |        | 1.042 / 1.127 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+

clk_link and clk_ring have no trunk. The tree builder builds the clk_link tree from the pin on the east edge, with its
gate (FR, over the link side's 160 data flops and the FIFO macros' port B) and its ungated flops balanced against each
other as above. On R6 the FR gate sees the clock 0.185 ns after the pin at the slow corner, and clk_link reaches its
flops at 1.201 ns, inside its limit of 2.7 ns. clk_ring has no gate, and the tree builder's tree from the west pin
drives its flops directly.

+----------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| clock    | region  | flops | slow   | slow sinks    | typ    | typ sinks     | fast   | fast sinks    |
|          |         |       | gate   |               | gate   |               | gate   |               |
+==========+=========+=======+========+===============+========+===============+========+===============+
| clk_link | FR      | 164   | 0.185  | 1.144 / 1.201 | 0.115  | 0.718 / 0.762 | 0.077  | 0.483 / 0.512 |
+----------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| clk_link | ungated | 28    |        | 1.140 / 1.147 |        | 0.711 / 0.714 |        | 0.477 / 0.480 |
+----------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| clk_ring | all     | 148   |        | 0.373 / 0.380 |        | 0.235 / 0.240 |        | 0.154 / 0.161 |
+----------+---------+-------+--------+---------------+--------+---------------+--------+---------------+

Insertion delay is the latest arrival at a register clock pin, flops and SRAM clock pins alike, and skew is the spread
of those arrivals, which is pessimistic against the skew of any one path.

+----------+--------+-------+-------------+--------------+---------+------------+
| clock    | corner | sinks | earliest ns | insertion ns | skew ns | limits ns  |
+==========+========+=======+=============+==============+=========+============+
| clk_core | slow   | 5878  | 2.417       | 2.828        | 0.411   | 3.0 / 0.6  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_core | typ    | 5878  | 1.509       | 1.843        | 0.333   | 3.0 / 0.6  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_core | fast   | 5878  | 1.007       | 1.277        | 0.270   | 3.0 / 0.6  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_link | slow   | 194   | 1.032       | 1.201        | 0.169   | 2.7 / 0.5  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_link | typ    | 194   | 0.643       | 0.762        | 0.118   | 2.7 / 0.5  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_link | fast   | 194   | 0.428       | 0.512        | 0.085   | 2.7 / 0.5  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_ring | slow   | 148   | 0.373       | 0.380        | 0.007   |            |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_ring | typ    | 148   | 0.235       | 0.240        | 0.005   |            |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_ring | fast   | 148   | 0.154       | 0.161        | 0.006   |            |
+----------+--------+-------+-------------+--------------+---------+------------+

The latest clk_core register sees 2.828 ns at the slow corner on R6, 0.022 ns inside the 2.85 ns target, which the
clock report checks. It is BANK1's far address flop (``banks[1].bank.address[6]``) on its own leaf part. Two capture
flops of BANK6 (2.813 and 2.812 ns) follow, and every other register sees 2.689 ns or less. The skew is 0.411 ns of the
0.6 ns allowed, and the latest spare flop sees 2.655 ns.

The gate enables are decoded in the units and registered as section Clock structure and gating states. The table gives
the clock report's setup slack at the slow corner for the enable pin of each group of gates on R6's layout, the worst
path into it and its start. A region's regional row includes the gates on its trunk node (the bank phase gates, S0's
port gate), and its fine row the gates below it. At the fast corner the lowest enable slack is the ring core gate's,
at 2.399 ns.

+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| region | gates    | count | worst gate                                    | enable from                     | slack ns |
+========+==========+=======+===============================================+=================================+==========+
| IN     | regional | 2     | ``event_input.port_gate``                     | port ``evt_in_valid``           | 1.776    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| IN     | fine     | 2     | ``event_input.skid_gate``                     | ``sequencer.pending_last``      | 1.153    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| MRG    | regional | 1     | ``merge.merge_gate``                          | ``output_fifo.discard_valid``   | 1.131    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| MRG    | fine     | 31    | a payload gate of candidate row 2, tile 0,    | ``event_input.head_even[1]``    | 0.670    |
|        |          |       | slot 3                                        |                                 |          |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| WIN    | regional | 1     | ``window.window_gate``                        | ``merge.pick_merge``            | 2.731    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| WIN    | fine     | 32    | ``window.entries[0].tiles[0].tile_gate``      | ``window.fill_strobe[0]``       | 1.294    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| RB     | regional | 1     | ``rowbuf.rowbuf_gate``                        | ``rowbuf.count[5][0]``          | 1.040    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| RB     | fine     | 40    | ``rowbuf.tiles[1].slot_groups[1].slot_gate``  | ``sequencer.close_b_valid``     | 2.401    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| BANK0  | regional | 2 x 8 | ``banks[N].bank.phase_gate``, worst BANK3     | ``sequencer.close_a_row[3]``    | 0.806 to |
| to 7   |          |       | (0.806), best BANK6 (1.494)                   |                                 | 1.494    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| BANK0  | fine     | 3 x 8 | ``banks[N].bank.capture_gate`` or             | ``banks[N].bank.load_read``     | 3.144 to |
| to 7   |          |       | ``data_gate``, worst BANK0 (3.144), best      |                                 | 4.514    |
|        |          |       | BANK4 (4.514)                                 |                                 |          |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| RET    | regional | 1     | ``retire.retire_gate``                        | ``sequencer.close_b_row[3]``    | 0.836    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| RET    | fine     | 6     | ``retire.pending_gate``                       | ``sequencer.close_b_row[3]``    | 0.992    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| FW     | regional | 1     | ``output_fifo.write_gate``                    | ``retire.queue_count[1]``       | 3.326    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| FW     | fine     | 2     | ``output_fifo.write_data_gate``               | ``retire.queue_count[1]``       | 3.654    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| OCC    | regional | 1     | ``sequencer.occupancy_gate``                  | ``sequencer.close_b_row[3]``    | 0.940    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| SEQ    | regional | 1     | ``sequencer.close_gate``                      | ``sequencer.pending_last``      | 1.515    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| RING   | regional | 1     | ``ring.core_gate``                            | port ``evt_in_data[25]``        | 0.403    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| FR     | regional | 1     | ``output_fifo.read_gate`` (clk_link)          | ``output_fifo.read_pointer[0]`` | 3.971    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+
| FR     | fine     | 1     | ``output_fifo.spare_gate`` (clk_link)         | port ``link_out_ready``         | 3.473    |
+--------+----------+-------+-----------------------------------------------+---------------------------------+----------+

The clock report times the routed layout as sign-off does. It reads the flow platform's cell Liberty, extracts the
layout in each corner's session with the flow's rules and via resistances, with capacitance scaled by 1.12 at slow and
0.88 at fast as in the hand-off SPEF, and reads the constraints with the tree built, so that the port budgets count
from the mean register arrival. On revision 5's layout its enable slacks equalled those of sign-off's timing group on
all 165 gates at the slow and fast corners, with the same start, to the fourth decimal (run C5). The report fails when
an enable misses its gating check at either corner.

The check takes the early clock at the gate, so the late latencies of the region table can't be used to reckon an
enable's margin. The flow's own gating check on R6's global routes (``build/pnr/7_gating_checks.txt``) reads the ring
core gate's enable lowest among the 59 regional gates, at 0.445 ns of setup slack at slow (also 0.445 ns in
``icr_d3``), and a merge payload gate's lowest among the 106 fine gates, at 0.541 ns (also a merge payload gate's among
``icr_d3``'s 92, at 0.324 ns). Its lowest hold slack at fast is 0.273 ns in the block and 0.238 ns in ``icr_d3``, both
at a bank phase gate. ``make trunk-plan`` writes the tables, per corner and with the enable slacks, to
``build/checks/clock/trunk_plan.rst``.

Floorplan
---------

The block is a 2:1 rectangle, long side east-west, at 54% starting utilization, which is the synthesized standard-cell
area plus the macro area over the core area. The outline was derived once from the synthesis of the frozen RTL and is
now fixed: the die is 2366.16 x 1183.14 um (2.7995 mm2, against the specification's goal of at most 2.8 mm2). The
floorplan script takes die and core as numbers, finds macros by master name, places them from the core's edges, and
derives the strip's east edge and the channel heights from what the outline leaves (Design review, R10).

::

   north +--------------+------------------------------------------+
         | input        | A  bank0 R0         | bank1 R0           |  pins face down
         | window       |    channel N: bank interfaces 0 to 3     |
         | merge        | B  bank2 MX         | bank3 MX           |  pins face up
         | row buffer   | C  bank4 R0         | bank5 R0           |  pins face down
         | sequencer    |    channel S: bank interfaces 4 to 7     |
   ring  | retire       | D  bank6 MX         | bank7 MX           |  pins face up
   west  | ring node    | E  fifo0 R0         | fifo1 R0           |  pins face down
         | clk_core SW  |    channel L: FIFO sides, link out       |  link east
   south +--------------+------------------------------------------+
         x = 0          strip edge                                 east edge

The IHP macros have all pins on their south edge and block Metal1 to Metal4, so no macro is rotated, every pin edge
faces a channel, and signals cross a macro only on Metal5. Rows A and B face channel N, and rows C and D face channel S.
Row E, the FIFO macros, is back to back with row D and faces channel L at the south edge, whose east end holds the
link side and the output register. Each row is two macros with a 40 um gap, flush with the core's east edge. Rows that
face away from each other are 2 um apart. The wider row sets the strip's east edge.

The three channels share the height that the macro rows leave, in whole rows of 3.78 um. Channels L and S get a
third each, rounded down, and channel N takes the rest. Channels N and S carry the interface wires of four banks each
to the strip (address 8, write data and read data 16 x ``RING_DEPTH`` each, and a few controls), about 140 wires per
bank at depth 4 and 108 at depth 3. All of them pass the channel's mouth at the strip edge, where Metal3 and Metal5 give
4.76 horizontal tracks per micron of height at a pitch of 0.42 um. The wires must take no more than about two thirds
of those tracks, to leave room for the clock branches, the gate enables and the local wiring of the interface flops.
Channel L must hold the 68 link and clk_link pins on the east edge at 1.68 um (four Metal3 tracks), 10 um clear of the
corner below and of the FIFO macros' pin edge above, which needs 68 x 1.68 + 20 = 134.2 um.

The table derives the outline at both depths from the synthesized area (0.521 mm2 of cells from the frozen RTL at
depth 4, and 0.430 mm2 from an earlier synthesis at depth 3, against 0.50 and 0.42 mm2 estimated before synthesis). The die adds 22.68 um east and west and 11.34 um
north and south, so that die and core are both 2:1.

+---------------------------------+---------------------------------------+---------------------------------------+
| quantity                        | depth 4                               | depth 3                               |
+=================================+=======================================+=======================================+
| bank macro                      | 784.48 x 118.78 um                    | 596.48 x 118.78 um                    |
+---------------------------------+---------------------------------------+---------------------------------------+
| FIFO macro                      | 702.83 x 136.97 um                    | 702.83 x 136.97 um                    |
+---------------------------------+---------------------------------------+---------------------------------------+
| macro area                      | 8 x 93,181 + 2 x 96,267 um2           | 8 x 70,850 + 2 x 96,267 um2           |
|                                 | = 0.938 mm2                           | = 0.759 mm2                           |
+---------------------------------+---------------------------------------+---------------------------------------+
| standard cells                  | 0.521 mm2                             | 0.430 mm2                             |
+---------------------------------+---------------------------------------+---------------------------------------+
| core at 54%                     | 1.459 / 0.54 = 2.702 mm2              | 1.190 / 0.54 = 2.203 mm2              |
+---------------------------------+---------------------------------------+---------------------------------------+
| core, 2:1 on rows and sites     | 2320.80 x 1160.46 um                  | 2101.44 x 1050.84 um                  |
+---------------------------------+---------------------------------------+---------------------------------------+
| die                             | 2366.16 x 1183.14 um                  | 2146.80 x 1073.52 um                  |
+---------------------------------+---------------------------------------+---------------------------------------+
| bank block width                | 2 x 784.48 + 40 = 1608.96 um          | 2 x 596.48 + 40 = 1232.96 um          |
+---------------------------------+---------------------------------------+---------------------------------------+
| FIFO row width                  | 2 x 702.83 + 40 = 1445.66 um          | 1445.66 um                            |
+---------------------------------+---------------------------------------+---------------------------------------+
| strip width                     | 2320.80 - 1608.96 = 711.8 um          | 2101.44 - 1445.66 = 655.8 um          |
+---------------------------------+---------------------------------------+---------------------------------------+
| macro stack height              | 4 x 118.78 + 136.97 + 2 x 2           | 616.09 um                             |
|                                 | = 616.09 um                           |                                       |
+---------------------------------+---------------------------------------+---------------------------------------+
| height left for channels        | 1160.46 - 616.09 = 544.37 um          | 1050.84 - 616.09 = 434.75 um          |
+---------------------------------+---------------------------------------+---------------------------------------+
| channels L and S                | 544.37 / 3 = 181.5, 48 rows           | 434.75 / 3 = 144.9, 38 rows           |
|                                 | = 181.44 um                           | = 143.64 um                           |
+---------------------------------+---------------------------------------+---------------------------------------+
| channel N                       | 544.37 - 2 x 181.44 = 181.49 um       | 434.75 - 2 x 143.64 = 147.47 um       |
+---------------------------------+---------------------------------------+---------------------------------------+
| wires at channel S's mouth      | 560 in 181.44 um, 65% of the tracks   | 432 in 143.64 um, 63% of the tracks   |
+---------------------------------+---------------------------------------+---------------------------------------+
| link pins in channel L          | 134.2 of 181.44 um                    | 134.2 of 143.64 um                    |
+---------------------------------+---------------------------------------+---------------------------------------+

The depth-3 column is an estimate from before the derivative existed. The derivative ``icr_d3`` takes its outline from
its own first synthesis (see Floorplan of icr_d3).

At depth 4 the die coordinates are channel L 11.3 to 192.8 um, row E 192.8 to 329.8, row D 331.8 to 450.5, channel S
450.5 to 632.0, rows C and B 632.0 to 871.5, channel N 871.5 to 1053.0 and row A 1053.0 to 1171.8. The rows start on
the 0.48 um site grid, so the core's rows run from x = 23.04 to 2343.36 um, and the bank block starts at x = 734.4 um.
Rows are cut 5 um from every macro edge, no cells are placed within 10 um of a macro's pin edge, and the 40 um gap
between the two macros of a row is kept free for wires between the channels. During global placement the channels
are held to 55% density, because their mouths would otherwise fill as densely as the strip and run short of tracks.

The channels get the bank interface flops and the FIFO sides, about a quarter of the flops. The strip (711.8 x 1160.5
um, 0.83 mm2) holds the rest, about 0.40 mm2 of cells, so it starts near 48% density. The floorplan script recomputes
the channel rows of the table from the fixed outline, and the floorplan check in CI holds the placed design to the
die and core boxes, the die-area goal, the utilization, the pin sides, the macro orientations, the keep-outs and the
routing layers.

The outline, the pins and the abstract's obstructions are those of release 1.2, and revision B keeps them together
with the macro places (see Integration notes, Outline). ``records/abstract_release_1_2.txt`` holds the abstract as
release 1.2's hand-off LEF gives it: the die's size and origin, each pin's direction, use, layer and rectangles, and
the obstructions with their count, bounding box and digest. It also holds each SRAM macro's master, origin and
orientation from release 1.2's routed DEF. It is generated from that LEF and DEF by
``scripts/abstract_record.py`` and committed with it, because a clean checkout holds no build of release 1.2.
``make abstract-check`` compares the hand-off LEF of the build with the record and fails on a pin that is missing,
moved, on another layer or of another direction or use, on a pin that the record lacks, and on any change of the
outline, the obstructions or a macro's place. The comparison is exact to the LEF's database unit of 1 nm, and the antenna figures
are not compared. The check is part of ``make checks`` for ``icr``, and ``make abstract-check-bad`` passes only when
a copy of the LEF with one pin moved by 1 um is rejected with that pin named, and a copy of the DEF with bank 0
moved is rejected with that bank named. ``icr_d3`` has an outline of its own,
so the check does not apply there, and its ``make checks`` prints that it is not run.

Power grid
----------

Metal1 rails of 0.44 um run along the rows. TopMetal1 straps of 3.2 um run north-south across the whole block to the
die edge, VDD and VSS 38.4 um apart at a pitch of 76.8 um, and they are the block's supply pins. Via stacks join
Metal1 to TopMetal1 at every crossing. Over the macros, Metal5 straps of 2.0 um at a pitch of 20 um cross the macros'
Metal4 supply pins (VDD!, VDDARRAY! and VSS!) and rise to TopMetal1. They take 20% of Metal5 over a macro, well under
the layer's 60% density limit, and leave the rest for signals that cross the macro. TopMetal2 belongs to the chip.

Static drop must be at most 3% on each rail at the workload's power, fed from the TopMetal1 pins. The chip's own drop
down to these pins is outside this figure and adds to it (see the integration notes).

Scan
----

There are eight chains. On revision B (runs F7 and F8) chains 0 to 5 are on clk_core with 977 or 978 flops each, of
which 10 to 26 are spare flops, chain 6 on clk_link with 192 (4 spare) and chain 7 on clk_ring with 146 (4 spare),
6,205 flops in all. On release 1.1's layout (F3) chain 7 had 142 flops with 2 spare. No chain mixes clocks, so no
lockup latch is needed, and no chain ends on a synchronizer's first stage. Flops are swapped after the floorplan and
stitched by location after the first global placement, the clk_core flops split into six areas by halving the longer
side. The longest chain (978 flops) takes 39.1 us to load at 25 MHz. In shift mode ``scan_en`` and ``test_mode`` are
1, every clock runs at 25 MHz from its own pin, and every clock gate is open through its test enable. ``test_mode``
routes each reset pin around its synchronizer. The SRAMs are not tested in this block.

Timing budgets
--------------

+----------------------------+--------------+--------------+--------------+--------------+
| item                       | clk_core     | clk_link     | clk_ring     | shift        |
+============================+==============+==============+==============+==============+
| period                     | 7.1428 ns    | 10.0 ns      | 50.0 ns      | 40.0 ns      |
+----------------------------+--------------+--------------+--------------+--------------+
| setup uncertainty (3%)     | 0.214 ns     | 0.300 ns     | 1.500 ns     | 1.200 ns     |
+----------------------------+--------------+--------------+--------------+--------------+
| hold uncertainty           | 0.050 ns     | 0.050 ns     | 0.050 ns     | 0.050 ns     |
+----------------------------+--------------+--------------+--------------+--------------+
| insertion delay limit      | 3.0 ns       | 2.7 ns       |              |              |
+----------------------------+--------------+--------------+--------------+--------------+
| skew limit                 | 0.6 ns       | 0.5 ns       |              |              |
+----------------------------+--------------+--------------+--------------+--------------+

The three clocks are asynchronous to each other in functional mode. Setup is signed off at the slow corner (1.08 V,
125 C) and hold at the slow and fast corners, with extracted parasitics and 5% OCV.

Trunk insertion budget. The farthest sinks are the clock pins of banks 1 and 3, in the middle of their pin edges (386.5
um from the macro origin). At depth 4 the trunk runs 530 um north to the middle of channel S, 720 um east to the
junction at the strip edge, 423 um north to the middle of channel N and 1211 um east along it, 2.88 mm in all. We give
the buffered trunk 2.0 ns (0.69 ns/mm at the slow corner) and the gate and leaf tree 0.8 ns, so the farthest region sees
2.8 ns against the 3.0 ns limit. The near regions are delayed to arrive no earlier than 2.2 ns, which keeps skew within
0.6 ns. At depth 3 the same path is 2.66 mm, but the latest sinks lie in the strip (see Clocks of icr_d3). As built on
F3, the latest clk_core register sees 2.948 ns and the earliest 2.664 ns at the slow corner, and with revision B's
trunk (run C3) 2.597 and 2.232 ns (see Clock trunk as built).

Register paths on clk_core. Clock-to-output of a flop (0.35 ns) and setup (0.10 ns) take 0.45 ns, and uncertainty
takes 0.214 ns. OCV costs 5% on each side of the clock path that launch and capture do not share. Inside one region
the unshared part is the leaf below the gate (at most 0.8 ns), so 0.08 ns, and the merge loop keeps about 6.3 ns for
logic and wire. Between regions the unshared part reaches about 2.3 ns, so OCV costs 0.23 ns, skew up to 0.6 ns, and
about 5.6 ns is left. The bank read path has 7.1428 - 0.214 - 0.50 - 0.08 = 6.35 ns for the macro's 5.45 ns, because the scan flop that
captures the read data needs 0.50 ns of setup at the slow corner. That leaves 0.9 ns for the wire and its buffers to
the capture flop, and the margin that the layout keeps is given under Closure margins. The gate enable flop of R9 is launched from the leaf at
2.8 ns and captured at the gate on the tap at 2.0 ns, which leaves 7.1428 - 0.8 - 0.214 - 0.35 - 0.2 = 5.6 ns for a
local wire.

Port budgets. Every budget counts from the mean clock arrival at the registers of its clock, so the insertion delay
does not eat into it. The registers on port paths must then arrive within 0.3 ns of that mean.

- ``evt_in_valid`` and ``evt_in_data`` arrive 3.2 ns after the mean. The port register may capture 0.3 ns early, so
  setup keeps 7.1428 - 0.3 - 3.2 - 0.214 - 0.10 = 3.33 ns behind the north pins. Most of it is wire, but the frame
  start is decoded from the arriving beat and reaches the configuration registers and the ring unit's gate through
  about 1.5 ns of logic, which leaves about 1.8 ns for the wire. With a minimum input delay of 0 ns and a capture up to
  0.3 ns late, hold needs at most a few delay cells.
- ``evt_in_ready`` must leave within 7.1428 - 3.2 - 0.214 = 3.73 ns. A flop up to 0.3 ns late, 0.35 ns clock-to-output
  and about 0.2 ns to the pin take 0.85 ns, a margin of 2.9 ns. We chose 3.2 ns, the budget of the data, so that the
  neighbor has as much time for our ready as we have for its data.
- ``link_out_valid`` and ``link_out_data`` must leave within 10.0 - 4.0 - 0.3 = 5.7 ns. From the output register
  0.3 + 0.35 + 0.3 ns to the pin take 0.95 ns, a margin of 4.75 ns. The FIFO macro's read of 5.4 ns alone would use
  all of the 5.7 ns, hence the output register.
- ``link_out_ready`` arrives 4.0 ns after the mean, the budget of the link's data in the other direction. It leaves
  10.0 - 0.3 - 4.0 - 0.3 - 0.10 = 5.3 ns for the wire and the few gates to the output register's load enables and the
  read step.
- The ring ports have 25 ns each way on a 50 ns period, so 23.5 ns is left inside after uncertainty. The node registers
  ``ring_in_*`` at the west pins and drives ``ring_out_*`` from flops, and uses a few nanoseconds of it.
- The scan ports get a quarter of their chain clock's period outside the block, 10 ns in shift mode.

Crossings. Every path between two clocks ends in a two-flop synchronizer, or is data held still while its synchronized
request is up. Each is bounded by 7.1428 ns, the faster period of the two clocks, so that a Gray pointer never shows
two steps at once and held data settles before its request is seen. A raw reset pin reaches only the clear pins of its
synchronizer and is bounded by one period of its own clock.

Closure margins
---------------

Sign-off times the slow corner with 1.12 times the nominal capacitance and the fast corner with 0.88 times it, while
the flow extracts the nominal rules with the kit's via resistance. On the final layout F2 the flow read setup 0.064 ns
better than sign-off at the slow corner and hold 0.010 ns better at the fast corner. With the spare groups of
release 1.1 the worst path became a 670 um bank read, which the flow read 0.089 ns better than sign-off, and a
0.10 ns margin left 0.034 ns at sign-off. The ECO stage after detailed routing therefore repairs every endpoint under
0.22 ns of setup, and every pin over a slew or capacitance limit, so that a layout that the flow calls met is met at
sign-off with room for a metal-only change to reroute a few nets. Hold into the SRAMs is repaired with 0.10 ns from the
clock tree on.

Hold on the routed layout is repaired to 0.10 ns, and further for each class of path that the flow's timer reads
better than sign-off. Run Y2 timed the 140 paths of sign-off's hold reports of both levels again in the flow's timer
(``make hold-classes``). At the fast corner the flow read memory inputs up to 0.046 ns, scan inputs up to 0.066 ns
and port inputs up to 0.052 ns better than sign-off. Each class keeps 0.05 ns at sign-off on top of its largest
difference, rounded up, which gives the margins of ``flow/route_settings.tcl``:

+-------------------------+-----------+
| path class              | margin ns |
+=========================+===========+
| memory input            | 0.10      |
+-------------------------+-----------+
| scan input              | 0.12      |
+-------------------------+-----------+
| port input              | 0.11      |
+-------------------------+-----------+
| between registers       | 0.10      |
+-------------------------+-----------+

No path between two registers stood in those reports, so that class keeps the base margin unmeasured. The classes
replace one margin of 0.16 ns for the block and 0.03 ns for ``icr_d3``. On run Y3 the hold repair at 0.10 ns added 1,431
cells to the block and 1,163 to ``icr_d3``, and the class step added one more on each level, for an endpoint of the
scan input class.

Each class of path keeps the following margin at sign-off on revision B (run F8, equal to F7; slow corner and
functional mode for setup), with release 1.2's (F3) beside it. The FIFO read margin was read with sign-off's slow
parasitics and the block's constraints in OpenROAD's timer, since sign-off's report lists only the worst clk_link
paths, which start at ``link_out_ready``.

+------------------------------------------+-------------+----------+--------------------------------------------+
| class                                    | revision B  | F3       | what sets it on revision B                 |
+==========================================+=============+==========+============================================+
| bank read data to the capture flops      | 0.235 ns    | 0.179 ns | 5.45 ns macro access and 0.44 ns scan flop |
|                                          |             |          | setup, the worst path of the block (bank   |
|                                          |             |          | 4). Wires and buffers take 0.92 ns on it   |
+------------------------------------------+-------------+----------+--------------------------------------------+
| event input to the ring unit's gate      | 0.256 ns    | 0.278 ns | 3.2 ns input budget and the frame decode   |
| enable                                   |             |          | from ``evt_in_data[24]``                   |
+------------------------------------------+-------------+----------+--------------------------------------------+
| FIFO read data to the output register    | 3.037 ns    | 3.066 ns | 10 ns clk_link period, 5.58 ns macro       |
| (clk_link)                               |             |          | access                                     |
+------------------------------------------+-------------+----------+--------------------------------------------+
| hold, all corners and modes              | 0.146 ns    | 0.100 ns | fast corner, write pointer into an address |
|                                          |             |          | pin of a FIFO macro, after repair with a   |
|                                          |             |          | 0.16 ns hold margin on the routed layout   |
+------------------------------------------+-------------+----------+--------------------------------------------+

The gate enables' slack is given with the trunk plan (Clock trunk as built).

Spare cells and metal revision
------------------------------

Release 1.1 is the block of release 1.0, with the same outline and targets, plus spare cells and a revision in the ID
register that metal alone can change. Once the base layers of a release are ordered, a fix must be made in metal and vias
alone. A spare input is then moved from its tie to a net of the design, and a spare output gets a new net. Cells are
never added, removed, moved or resized.

Spare groups
~~~~~~~~~~~~

Every spare cell belongs to a group, and every instance name starts with ``spare_``. A group holds the cells below, 16
or 17 in all.

+------------------------------------------+--------+-------------------------------------------------------+
| cell                                     | count  | connection in the base layers                         |
+==========================================+========+=======================================================+
| scan flop with reset, the design's kind  | 2      | clock, reset and scan as described below, D tied low  |
+------------------------------------------+--------+-------------------------------------------------------+
| NAND2, NOR2, AND2, OR2, XOR2, MUX2       | 1 each | inputs tied, output open                              |
+------------------------------------------+--------+-------------------------------------------------------+
| AOI21, OAI21                             | 1 each | inputs tied, output open                              |
+------------------------------------------+--------+-------------------------------------------------------+
| inverter, medium drive                   | 2      | input tied, output open                               |
+------------------------------------------+--------+-------------------------------------------------------+
| buffer, medium drive                     | 1      | input tied, output open                               |
+------------------------------------------+--------+-------------------------------------------------------+
| antenna diode (sg13g2_antennanp)         | 1 or 2 | unconnected                                           |
+------------------------------------------+--------+-------------------------------------------------------+
| tie-high, tie-low                        | 1 each | drive the group's tied inputs                         |
+------------------------------------------+--------+-------------------------------------------------------+

The groups stand on a grid over the standard-cell area, which is the logic strip and channels N, S and L, so that
every standard cell has a group within 150 um. A square grid of pitch p reaches every point within p / sqrt(2), so
its pitch may be at most 212 um. A channel of height h needs only one line of groups along its middle, which at
pitch p reaches every point within sqrt((p/2)^2 + (h/2)^2). With h = 181.44 um that allows a pitch of up to 238.9 um.
The channels run 1608.96 um from the strip edge to the core's east edge. West of the FIFO row, between channel L and
row D, lies a notch of 163.3 x 139.0 um that neither the strip's grid nor channel L's line reaches, so it gets a
group of its own.

The reach sets the least number of groups in each area. The share of the cell count then sets how many more an area
takes: a first untimed global placement counts the design cells in each area, and each area gets its share of 2% of
them, at 16 cells a group, but never fewer groups than the reach needs. The channels need about twice their share for
the reach alone, and the strip, with 70% of the logic, takes its share, so its grid is the denser one. At depth 4 this
gives the following grid, with each group in the middle of its tile.

+-------------------+------------------------+------------------+------------------+---------------------------+
| area              | size                   | groups           | pitch            | farthest point            |
+===================+========================+==================+==================+===========================+
| logic strip       | 711.8 x 1160.5 um      | 4 x 7 = 28       | 177.8 x 165.2 um | 121.4 um                  |
+-------------------+------------------------+------------------+------------------+---------------------------+
| channels N, S, L  | 1608.96 x 181.44 um    | 3 x 7 = 21       | 229.9 um         | 146.4 um                  |
| each              |                        |                  |                  |                           |
+-------------------+------------------------+------------------+------------------+---------------------------+
| notch west of the | 163.3 x 139.0 um       | 1                |                  | 106.6 um                  |
| FIFO row          |                        |                  |                  |                           |
+-------------------+------------------------+------------------+------------------+---------------------------+
| all               |                        | 50               |                  |                           |
+-------------------+------------------------+------------------+------------------+---------------------------+

The 50 groups hold 800 cells, 2.65% of the 30,169 design cells that the first placement counts (ties left out) and
about 2% of the routed layout's cells without fill and ties. On the routed layout of run F3 the farthest cell lies
145.1 um from a group centre. Measured along the routing grid (Manhattan), the grid leaves at most 171 um from a cell
to its group in the strip and 206 um in a channel, which bounds the wire from a cell to the nearest spares. The measured
reach and the layout's counts are given in the run record of the release 1.1 layout in ``runs/``.

Spare flops
~~~~~~~~~~~

A leaf of the clock tree drives at most eight sinks and no buffer can be added in metal alone, so a spare flop that is
not clocked when the trees are built can never be clocked (Design review, E3). The spare flops are therefore sinks of
the tree from the start:

- each hangs on a leaf of the clock of the logic around it, below that region's gate where the logic is gated and on
  an ungated leaf where it is not,
- groups beside the link side in channel L and beside the ring node in the strip take clk_link and clk_ring, and the
  rest take clk_core,
- each is reset by the synchronized reset of its clock's domain, and its D input is tied low,
- each is in the scan chain of its clock and is stitched by location with the other flops, so a spare flop taken into
  use stays testable. The chain lengths given under Scan include them.

The spare flops load the leaves they hang on. On F2, the layout of release 1.0, clk_core had 126 ps of insertion delay
left at the slow corner (2.874 ns against 3.0 ns), and the spare flops must fit in that headroom. On F3, with 94 spare
flops on the clk_core leaves, the latest clk_core register sees 2.948 ns, 52 ps inside the limit, and the latest spare
flop 2.946 ns. With revision B's trunk (run C3) they see 2.597 and 2.470 ns (see Clock trunk as built).

Scan does not reach the combinational spares. Their tied inputs and open outputs are not observed, and the tie cells
and the antenna diodes have no logic to test, so their faults stay untested until a spare is wired into the design.

Antennas
~~~~~~~~

An ECO net to a spare input can break the kit's antenna ratio, as a net of some 250 um can. The layout flow's repair
adds a diode cell, which a metal-only change may not do (Design review, E5). Each group therefore holds one or two
unconnected antenna diodes. On an antenna marker the ECO stage first lets the router bridge the net's long run on a
higher layer, then routes the net again with its lowest layer raised to Metal3 and to Metal4. Where the marker still
stands the stage fails, and the change is described again with a diode of the nearest group wired to the net.

Metal revision
~~~~~~~~~~~~~~

ID bits 3:0 (see the interface document) give the revision, 2 in release 1.1, 3 in release 1.2, 4 in revision B, 5
in revision 5 and 6 in revision 6. The field counts every revision of the block, metal-only or all-layer, and ``icr_160`` shares it (see
Revision field of both grades). Each bit is a
tie-high and tie-low pair behind a wrapper, as the clock gates and synchronizers are. Both ties drive a net of their own
from synthesis on, the one that the bit does not use as a stub without a load. Both are kept through synthesis and the
tie stage, placed beside the bit's load in the ring unit's read path and fixed there. A bit changes by moving the load
pin from one net to the other, in metal and vias alone, and no cell appears or disappears. A tie with an open output
would have no connected pin. The frozen comparison would not see it, and the tie stage would delete it or placement
would put it anywhere, so that a changed bit would show as one cell added and one removed (Design review, E2).

The metal-only change
~~~~~~~~~~~~~~~~~~~~~

A change after release keeps the released RTL and scripts as they are, so that make rebuilds the base database of
the release (Design review, E1). The change itself consists of:

- a committed description of the connection changes, which a script applies to the routed base database. It changes
  connections only and reroutes the changed nets, and it fails on any cell added, removed, moved or resized and on any
  router or antenna marker,
- any RTL or test change as a patch in ``eco/``, which make applies to a copy of the sources. The copy is synthesized,
  and the equivalence checks read that synthesis,
- a sign-off configuration of its own with the same limits, a frozen table against the base layers and its own
  targets.

The release record holds a digest of the base layers, taken over every instance with its cell, place and orientation,
fill included, together with the versions of the tools and the kit. The ECO stage refuses to start on a base whose
digest differs. Without it a base rebuilt with another router or kit would be compared with itself and pass, while
the metal no longer fits the released base (Design review, E4).

Release 1.2
-----------

Release 1.2 adds the status bits NEW and LOST to FRAME and raises the metal revision to 3, so ID reads 0x1C43. It is a
metal-only change on the base layers of release 1.1, with the same outline, pins and targets.

Build and sign-off
~~~~~~~~~~~~~~~~~~

- The released ``rtl/``, ``tb/``, ``model/`` and flow stay as they are, so make rebuilds the base of release 1.1 to
  its recorded digest (eb4fd771, the base of run F3).
- The change is the ECO ``eco/frame_status``. Its patches change a copy of ``rtl/``, ``tb/`` and ``model/``. The RTL
  patch adds the two status flops, the select and the clear and revision 3 to the ring unit. The patches of the
  testbench and the model follow the interface document and add the cases of Design review G3 and G4 to the
  ``registers`` run and a slow poll to the ``workload`` run (run T1).
- Its description lists the connection changes that the ECO stage applies to the routed base.
- Its own sign-off configuration includes the locked limits. Its ``[frozen]`` table keeps ``base_layers``, ``ports``,
  ``pins``, ``pin_order``, ``outline`` and ``clock_tree`` against the base, and its goals are 0 cells added, removed,
  moved and resized.
- Equivalence, the testbench on the RTL and the netlists, and the mutants judge the patched copy. ``make signoff``
  builds the base, checks its digest, applies the ECO and signs off both, with the own checks on the ECO's routed
  netlist.
- CI also makes the patched copy and runs the ECO configuration's lock, design, bench, mutants and coverage checks
  (``make eco-bench ECO=frame_status``), which need no layout, so that a landing cannot break the patch or its tests
  unseen (Design review, G2).
- The hand-off views of release 1.2 come from the ECO's database, and ``make eco-checks`` compares them with the
  base's: outline, pins, obstructions, Liberty pins, ports and cells must be equal.

Mapping onto the spares
~~~~~~~~~~~~~~~~~~~~~~~

The new logic reuses three nets of the released ring unit and builds the rest from the spares of groups 04 and 08.
Group 04 lies about 70 um from the ring unit's FRAME decode, and group 08 between 90 and 130 um from the answer
flops of bits 13 and 14.
The reused nets were found by simulating the released netlist's ring cone with random words and matching each net
against the wanted functions:

- ``_03163_``, hop 0, not a response and FRAME's address (the existing decode, 6 loads before the change),
- ``net19238`` and ``net19225``, ``ring_in_valid`` and the write flag after their input buffers (4 loads each),
- ``_03635_``, the snapshot capture (3 loads).

+----------------------+---------------------------------------+-------------------------------------------------+
| spare                | function                              | inputs                                          |
+======================+=======================================+=================================================+
| ``spare_04_nand2``   | select, inverted                      | ``_03163_``, valid                              |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_04_inv_0``   | answer's select                       | inverted select                                 |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_04_nor2``    | clear (select and not write)          | inverted select, write flag                     |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_04_or2``     | NEW or capture                        | NEW, capture                                    |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_04_mux2``    | next NEW                              | clear selects capture over NEW or capture       |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_04_flop_0``  | NEW                                   | next NEW                                        |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_04_a21oi``   | LOST held, inverted                   | capture and NEW, LOST                           |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_04_o21ai``   | next LOST (a NOR2, B1 on the high tie)| clear, LOST held inverted                       |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_04_flop_1``  | LOST                                  | next LOST                                       |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_08_a21oi``   | answer bit 13, inverted               | select and NEW, old D of bit 13                 |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_08_inv_0``   | answer bit 13                         | the above                                       |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_08_and2``    | select and LOST                       | select, LOST                                    |
+----------------------+---------------------------------------+-------------------------------------------------+
| ``spare_08_or2``     | answer bit 14                         | old D of bit 14, select and LOST                |
+----------------------+---------------------------------------+-------------------------------------------------+

Notes on the mapping:

- The answer flops of bits 13 and 14 load on ``ring_in_valid`` through a multiplexer, and for FRAME's address their
  old data input is 0. The status bit is therefore ORed in after the multiplexer, ahead of the D pin, and a word that
  is not taken leaves the flop as it was, because the select holds ``ring_in_valid``.
- The select answers a read and a write alike, while the clear leaves writes out. They are separate nets from one
  NAND2 (Design review, G3).
- Every tapped net stays below the fanout limit of 8 after the change: the decode goes from 6 loads to 7, valid and
  the write flag from 4 to 5, the capture from 3 to 6, the two flop outputs carry 4 and 3 loads. No net needed a
  spare buffer to split it. A valid net at the limit (``net3``, ``net5``, ``net7``) was passed over for
  ``net19238``.
- Hold on the paths from ``ring_in_*`` (minimum input delay 0 ns) is met without series buffers. At the fast corner
  the shortest new path (``ring_in_valid`` through the input buffer, the NAND2, the NOR2 and the MUX2 to NEW) has a
  hold slack of +0.300 ns, and the answer flops have +0.344 ns (bit 13) and +0.365 ns (bit 14), from a timing run
  on the layout of run E1 with the sign-off's extraction. A spare buffer in series would only add delay.
- No clock net, reset net or chain order changes. Both flops already hang on a clk_ring leaf and the domain's
  synchronized reset, and they stay in scan chain 7, so they stay testable.
- The metal revision moves the load of ID bit 0 from its low tie to its high tie.
- Group 04 keeps its AND2, XOR2, buffer, one inverter and the antenna diode, and group 08 everything but the four
  cells above. After release 1.2 no spare flop is left on clk_ring. The spare check reads the spares that the ECO uses
  from its description, checks the rest as before, and reports the spare flops left on each clock (Design review,
  G1).

Derivative icr_d3
-----------------

The derivative ``icr_d3`` is the block at ring depth 3, for a chip that gives up re-hit capacity in crowded tile rows
to save area. It carries the function of release 1.2, with NEW and LOST in FRAME, and keeps the block's throughput,
clocks, modes, corners, ports, port budgets, pin edges and pin order, clock tree limits, gating, idle power, IR drop
and routing layers. We harden it flat as a level of its own. Its top module and every hand-off view (LEF macro,
Liberty cell, GDS top cell, netlist module and SDC) are named ``icr_d3``, so that one chip library can hold both
blocks (Design review, H1). The hierarchy below the top is the block's. Release 1.2 of ``icr`` stays as released.

Function at depth 3
~~~~~~~~~~~~~~~~~~~

``RING_DEPTH`` is 3, and only what follows from it changes:

- A bank word holds three 16-bit slots, so the banks are RM_IHPSG13_1P_256x48_c2_bm_bist macros (596.48 x 118.78
  um). The write data and read data of each bank interface are 48 bits wide, beside the 8-bit address.
- A tile row of a frame keeps at most three events. The fourth kept event of a tile row drops the oldest slot, the
  other two move down so that slot 0 stays the oldest, and OVERFLOWS counts one.
- The window holds four row entries of eight tiles with three slots each, and the row buffer holds a ring of three
  slots per tile. S1 gathers 3 x 2 x 3 = 18 candidates for each event, against 24 at depth 4, and S2 picks among
  them in the same order.
- ID reads 0x1C31. Bits 15:8 hold the block code 0x1C, bits 7:4 the depth 3 and bits 3:0 the metal revision 1,
  because this is the derivative's first layout. The testbench reads the depth from ID.

Throughput, row sequencing, the occupancy map and the output format do not depend on the depth. The retire unit
compacts three slots per tile instead of four, and a stored row still holds at most eight events and fills at most four
output words.

Sources and build
~~~~~~~~~~~~~~~~~

``rtl/`` and ``model/`` stay as released, because the base of release 1.2 is built from them and the ECO's
connection changes name nets of that synthesis. ``tb/`` gains cases that test code common to both depths (see
Release 2.0), which changes no layer. Make writes the derivative's sources into ``build/icr_d3/src``. It
copies ``rtl/``, ``tb/``, ``model/``, ``expect/`` and the benches of the own checks, applies the patches of ``eco/frame_status``,
and then applies the derivative's patches in ``levels/icr_d3/`` in name order:

- ``01_depth.patch`` sets ``RING_DEPTH`` to 3 in ``icr_pkg``,
- ``02_top.patch`` renames the top module to ``icr_d3``, together with its instance in the benches of the scan shift
  and reset simulations,
- ``03_revision.patch`` sets the metal revision to 1 in the ring unit's constant and in the expected revision
  (``expect/icr_expected.sv``),
- ``04_bench.patch`` holds every change to the testbench, and touches ``tb/`` alone: the top's new name, the ID's
  depth of 3 and the cases that only depth 3 needs (rings that overflow at three events).

No unit is copied, and a patch that no longer applies stops the build. The model and the testbench run at depth 3
from the same copy.

Every make target takes the derivative with ``LEVEL=icr_d3`` and builds it in ``build/icr_d3``. The level's make
settings name the ECO whose function it carries and the depth. Its design file, ``designs/icr_d3.json``, names the top
and the 256x48 bank macro, and synthesis, equivalence, the hand-off views and the GDS merge take the top from it. Its
sign-off configuration, ``signoff/icr_d3.toml``, includes its locked limits and a common file of its own, because an
included file cannot drop the block's entry for the 256x64 macro.

The flow reads ``levels/icr_d3/settings.tcl`` after ``flow/settings.tcl``, and the derivative's top, outline and
spare clock rule stand there. ``flow/settings.tcl``, the base's constraints and the base's floorplan check keep their
numbers. A shared script takes a new setting only with the base's value as its default. Any change to a file that the
base's build reads is followed by a rebuild of the base through routing, which must show its digest unchanged
(eb4fd771) before the change lands, and ``make signoff`` checks that digest again (Design review, H2).

``make signoff`` builds and signs off the base, the ECO of release 1.2 and the derivative. The derivative is held to
the same own checks as the block: floorplan and outline, scan shift, reset simulation, gated share, clock report with
latency per region, idle power, the spare check, and the hand-off views read back with the macro ``icr_d3``. CI runs the
derivative's lock, design, bench, mutants and coverage checks on its patched copy, its flow through global placement
with the early and floorplan checks, and the proof of that netlist against its RTL. These steps run beside the
block's, in separate build folders (Design review, H3).

Synthesis
~~~~~~~~~

The first synthesis of the derivative (run S4) was made at the slow corner with every register kept.

+-------------------------------------------+-------------------------------------------------------+
| figure                                    | S4                                                    |
+===========================================+=======================================================+
| cells, the ten macros not counted         | 24,488                                                |
+-------------------------------------------+-------------------------------------------------------+
| logic cells, buffers and ties left out    | 22,970, of them 4,984 flops and 59 clock gates        |
+-------------------------------------------+-------------------------------------------------------+
| SRAM macros                               | 10                                                    |
+-------------------------------------------+-------------------------------------------------------+
| buffers                                   | 1,508                                                 |
+-------------------------------------------+-------------------------------------------------------+
| ties                                      | 10                                                    |
+-------------------------------------------+-------------------------------------------------------+
| standard-cell area                        | 423,176 um2                                           |
+-------------------------------------------+-------------------------------------------------------+
| macro area                                | 759,332 um2                                           |
+-------------------------------------------+-------------------------------------------------------+
| setup on clk_core, synthesis estimate     | met at 7.1428 ns with 0.010 ns to spare               |
+-------------------------------------------+-------------------------------------------------------+

Floorplan of icr_d3
~~~~~~~~~~~~~~~~~~~

The outline follows the block's rule, applied to S4: a 2:1 core on rows and sites at 54% starting utilization, with
the block's margins of 22.68 um east and west and 11.34 um north and south. The die-area goal of at most 2.31e6 um2
comes from the estimate in the depth-3 column of the outline table under Floorplan. It stands in the derivative's
locked limits already, because the derivative begins with frozen RTL, and a first layout with a larger outline must
not become the goal (Design review, H6).

+---------------------------------------+-----------------------------------------------------------------------+
| quantity                              | icr_d3                                                                |
+=======================================+=======================================================================+
| standard cells                        | 423,176 um2 (S4)                                                      |
+---------------------------------------+-----------------------------------------------------------------------+
| macros                                | 8 banks of 596.48 x 118.78 um and 2 FIFO macros of 702.83 x 136.97    |
|                                       | um, 759,332 um2                                                       |
+---------------------------------------+-----------------------------------------------------------------------+
| core at 54%                           | 1,182,508 / 0.54 = 2,189,830 um2                                      |
+---------------------------------------+-----------------------------------------------------------------------+
| core, 2:1 on rows and sites           | 4,363 sites x 277 rows = 2094.24 x 1047.06 um                         |
+---------------------------------------+-----------------------------------------------------------------------+
| die                                   | 2139.60 x 1069.74 um, 2,288,816 um2, against the goal of at most      |
|                                       | 2.31e6 um2                                                            |
+---------------------------------------+-----------------------------------------------------------------------+
| starting utilization                  | 0.5395                                                                |
+---------------------------------------+-----------------------------------------------------------------------+
| FIFO row width                        | 2 x 702.83 + 40 = 1445.66 um                                          |
+---------------------------------------+-----------------------------------------------------------------------+
| bank block width                      | 2 x 596.48 + 40 = 1232.96 um                                          |
+---------------------------------------+-----------------------------------------------------------------------+
| strip width                           | 2094.24 - 1445.66 = 648.58 um                                         |
+---------------------------------------+-----------------------------------------------------------------------+
| height left for channels              | 1047.06 - 616.09 = 430.97 um                                          |
+---------------------------------------+-----------------------------------------------------------------------+
| channels L and S                      | 38 rows, 143.64 um each                                               |
+---------------------------------------+-----------------------------------------------------------------------+
| channel N                             | 430.97 - 2 x 143.64 = 143.69 um                                       |
+---------------------------------------+-----------------------------------------------------------------------+

The estimate under Floorplan was a die of 2146.80 x 1073.52 um from 0.430 mm2 of cells. The synthesized 0.423 mm2
gives a die 7.20 um narrower and one row (3.78 um) lower. The macro stack is 616.09 um high, as at depth 4.

The macro rows, their order and their orientations are the block's, and the floorplan script derives the strip edge
and the channels from the outline as it does for the block (Design review, R10). The FIFO row is wider than the bank
block, so it sets the strip's east edge, which lies at x = 671.14 um on the placed design of run P2. The bank block
stands flush with the core's east edge above the FIFO row, so between the strip edge and the bank block a piece
212.70 um wide (1445.66 - 1232.96) lies beside the bank rows. It takes standard cells of the strip's logic. On P2 the
channels lie at these heights:

+-----------+-----------------------+------------+
| channel   | y um                  | height um  |
+===========+=======================+============+
| L         | 11.34 to 154.98       | 143.64     |
+-----------+-----------------------+------------+
| S         | 412.73 to 556.37      | 143.64     |
+-----------+-----------------------+------------+
| N         | 795.93 to 939.62      | 143.69     |
+-----------+-----------------------+------------+

Channel L must hold the 68 link and clk_link pins at their pitch of 1.68 um with their clearances, 134.2 um, and it
has 143.64 um, so the link pins keep the block's pitch. Channel S's mouth carries the interface wires of four banks,
432 at depth 3, on 63% of its tracks, within the two thirds that the Floorplan section allows.

The pins stay in the block's groups, on the same edges, in the same order, at the same pitch and on the same layers.
Their positions follow the outline, because the floorplan script places each group from the outline: the event pins
are centered over the strip, the ring group is centered on the west edge, and the link, clk_core and scan groups
start 10 um from the core's corner at their end of the edge.

On P2 the placed utilization is 0.6022, and the floorplan check (die box, utilization, macros, keep-outs, pins,
chains and routing layers) passes. The power grid follows the block's rule over the derivative's outline.

Bank read at depth 3
~~~~~~~~~~~~~~~~~~~~

The 256x48 macro's access at the slow corner is 5.259 to 5.568 ns, 0.108 ns slower than the 256x64 macro's across
its table. The bank read budget of 7.1428 - 0.214 - 0.50 - 0.08 = 6.35 ns (see Timing budgets) therefore leaves
about 0.79 ns for the wire and buffers to the capture flop. On F3 the worst bank read spent 0.90 ns on them, so with
the same wiring the class would keep about 0.07 ns at sign-off, under the 0.22 ns to which the ECO stage repairs, and
the macro's access cannot be repaired (Design review, H4). The macro's pin edge is 596.48 um long at depth 3, 188
um shorter than at depth 4, and the class is read at placement and again at every later step.

On P2, at the slow corner with ideal clocks, OCV and uncertainty, placement reads the following setup slack.

+----------+---------+--------------------------------------------------------------------------------------+
| clock    | WNS ns  | worst path                                                                           |
+==========+=========+======================================================================================+
| clk_core | +0.490  | read of bank 5 into its capture flop, with 5.530 ns of macro access, 0.477 ns in 5   |
|          |         | cells and 0.090 ns of wire                                                           |
+----------+---------+--------------------------------------------------------------------------------------+
| clk_link | +2.688  |                                                                                      |
+----------+---------+--------------------------------------------------------------------------------------+
| clk_ring | +18.913 |                                                                                      |
+----------+---------+--------------------------------------------------------------------------------------+

The bank 5 read spends 0.567 ns on cells and wire, within the 0.79 ns of the budget, so the RTL keeps the block's read
timing. Should the class fall under the ECO margin at sign-off, the fix goes into the derivative's RTL patch, which
then takes the read data one cycle later where the row phase allows, with the timing report as its reason. No timing
exception is added for it.

On the routed layout of run R5 the class kept +0.378 ns in the flow and +0.334 ns at sign-off (bank 3), against
+0.179 ns for the block's bank 6 read in F3. The read therefore stays in the block's cycle.

Clocks of icr_d3
~~~~~~~~~~~~~~~~

clk_core enters at the southwest corner, and the regions, gates and enables are the block's. The path to the far
banks is shorter than the block's, but the row buffer's leaves in the strip, the latest before balancing on both
levels, gain little, because their trunk path shortens only a little. The insertion headroom is set on the tree as
built with the spare flops among its sinks (Design review, H5).

Revision 3 takes revision B's trunk plan (see Clock trunk as built), and the trunk script finds its nodes from the
derivative's floorplan by query. The main path turns east at the height of channel S, 57 um nearer the pin than in the
block, and runs 63 um less to the junction at (651.1, 484.6) um, so the branches of the window's and the row buffer's
gates are shorter. On run R6 the trunk has ten sg13g2_buf_16 (main_0 to main_2, north_1 to north_3, south_1, south_2,
low_1 and low_2). RING hangs at main_0 with the clk_core reset synchronizer, IN and MRG at main_1 with S0's port gate
and the ungated flops of the input, ring and sequencer units, and WIN, RB and RET at the junction with the window's
load strobes. BANK0 hangs at north_1, BANK2 at north_2, BANK1 and BANK3 at north_3, BANK4 and BANK6 at south_1, BANK5
and BANK7 at south_2, OCC and SEQ at low_1, and FW with the FIFO write side's ungated flops at low_2. The phase gates
of BANK0 and BANK2 take north_1, those of the odd banks south_1, and those of BANK4 and BANK6 the junction, where they
share its extra sg13g2_buf_4. WIN's tile gates stand at the junction and north_1 and its own registers at low_1. RB's
tile gates stand at the junction, north_1, north_3, south_1 and south_2 and its own registers at south_1, and RET's
own registers at low_1. The far-register rule moves no register. The ungated groups of the FIFO write side and the
ring unit take the halved leaf tree, and neither needs a repeater.

Balancing works as in the block. On the placement estimate five rounds settled the clk_core target at 2.604 ns and
clk_link's at 1.313 ns with 478 delay cells, 321 of them behind gates. The first pass on the global routes moved the
targets to 2.650 and 1.285 ns, with 17 cells added (13 behind gates) and 2 removed, and the second moved them to 2.632
and 1.339 ns, with 11 removed and none added. The routed layout holds 482 delay cells (191 sg13g2_buf_2, 192
sg13g2_dlygate4sd1_1 and 99 sg13g2_dlygate4sd3_1, 321 of them behind gates). The bank phase gates and the ring core
gate keep all their cells in front.

.. figure:: ../runs/r6_d3_trunk.png
   :width: 600

   The clk_core trunk of ``icr_d3`` on run R6, each buffer named by its node.

The clock report of R6, with the hand-off SPEF of each corner, gives these latencies on clk_core in the block's form.
The latest register sees 2.761 ns at the slow corner, a write data flop of the FIFO (``output_fifo.ram_write_data``) in
FW, 0.089 ns under the 2.85 ns target, with the 82 spare flops of clk_core among the sinks (the latest of them at
2.691 ns). MRG (2.751 ns) and RB (2.731 ns) follow.

+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| region  | node    | flops | slow   | slow sinks    | typ    | typ sinks     | fast   | fast sinks    |
|         |         |       | gate   |               | gate   |               | gate   |               |
+=========+=========+=======+========+===============+========+===============+========+===============+
| IN      | main_1  | 88    | 0.308  | 2.512 / 2.654 | 0.196  | 1.573 / 1.678 | 0.136  | 1.056 / 1.141 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| MRG     | main_1  | 460   | 0.311  | 2.527 / 2.751 | 0.199  | 1.587 / 1.745 | 0.138  | 1.062 / 1.181 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| WIN     | main_2  | 1608  | 0.535  | 2.550 / 2.671 | 0.340  | 1.600 / 1.679 | 0.233  | 1.049 / 1.119 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| RB      | main_2  | 396   | 0.535  | 2.507 / 2.731 | 0.340  | 1.576 / 1.734 | 0.233  | 1.047 / 1.171 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK0   | north_1 | 112   | 0.744  | 2.559 / 2.678 | 0.478  | 1.615 / 1.694 | 0.327  | 1.081 / 1.137 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK1   | north_3 | 110   | 1.048  | 2.539 / 2.661 | 0.678  | 1.622 / 1.706 | 0.470  | 1.104 / 1.167 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK2   | north_2 | 110   | 0.913  | 2.515 / 2.708 | 0.588  | 1.593 / 1.710 | 0.404  | 1.072 / 1.159 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK3   | north_3 | 110   | 1.048  | 2.590 / 2.708 | 0.678  | 1.643 / 1.721 | 0.469  | 1.123 / 1.163 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK4   | south_1 | 110   | 0.746  | 2.589 / 2.693 | 0.481  | 1.628 / 1.716 | 0.332  | 1.100 / 1.167 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK5   | south_2 | 110   | 0.885  | 2.576 / 2.701 | 0.573  | 1.640 / 1.708 | 0.398  | 1.109 / 1.154 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK6   | south_1 | 112   | 0.748  | 2.487 / 2.609 | 0.483  | 1.585 / 1.665 | 0.334  | 1.077 / 1.134 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| BANK7   | south_2 | 111   | 0.885  | 2.495 / 2.635 | 0.573  | 1.586 / 1.703 | 0.398  | 1.074 / 1.168 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| RET     | main_2  | 677   | 0.535  | 2.549 / 2.685 | 0.340  | 1.618 / 1.715 | 0.233  | 1.070 / 1.163 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| FW      | low_2   | 94    | 0.855  | 2.642 / 2.761 | 0.552  | 1.674 / 1.748 | 0.381  | 1.131 / 1.176 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| OCC     | low_1   | 262   | 1.771  | 2.620 / 2.633 | 1.120  | 1.655 / 1.670 | 0.761  | 1.122 / 1.139 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| SEQ     | low_1   | 51    | 0.965  | 2.617 / 2.622 | 0.615  | 1.654 / 1.659 | 0.418  | 1.122 / 1.127 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| RING    | main_0  | 162   | 1.781  | 2.547 / 2.556 | 1.116  | 1.600 / 1.607 | 0.758  | 1.084 / 1.091 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+
| ungated | several | 56    |        | 2.570 / 2.663 |        | 1.616 / 1.691 |        | 1.102 / 1.160 |
+---------+---------+-------+--------+---------------+--------+---------------+--------+---------------+

+----------+--------+-------+-------------+--------------+---------+------------+
| clock    | corner | sinks | earliest ns | insertion ns | skew ns | limits ns  |
+==========+========+=======+=============+==============+=========+============+
| clk_core | slow   | 4749  | 2.486       | 2.761        | 0.275   | 3.0 / 0.6  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_core | typ    | 4749  | 1.572       | 1.748        | 0.176   | 3.0 / 0.6  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_core | fast   | 4749  | 1.047       | 1.181        | 0.134   | 3.0 / 0.6  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_link | slow   | 194   | 1.233       | 1.362        | 0.129   | 2.7 / 0.5  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_link | typ    | 194   | 0.769       | 0.853        | 0.084   | 2.7 / 0.5  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_link | fast   | 194   | 0.509       | 0.575        | 0.066   | 2.7 / 0.5  |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_ring | slow   | 146   | 0.361       | 0.372        | 0.011   |            |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_ring | typ    | 146   | 0.228       | 0.236        | 0.008   |            |
+----------+--------+-------+-------------+--------------+---------+------------+
| clk_ring | fast   | 146   | 0.152       | 0.160        | 0.008   |            |
+----------+--------+-------+-------------+--------------+---------+------------+

clk_link's gated flops (164, behind the FIFO read side's gate) arrive at 1.233 to 1.362 ns at slow and its 28
ungated flops at 1.308 to 1.316 ns. The hand-off SDC counts port budgets from the register nearest the mean of
clk_link's arrivals, as the project's constraints do. The clock report's lowest enable slacks at slow on R6 are the
ring core gate's (0.272 ns, from port ``evt_in_data[27]``), a merge payload gate's (0.513 ns, from
``event_input.gather_row[0]``), S0's port gate's (0.583 ns, from port ``evt_in_valid``) and BANK3's phase gate's
(1.089 ns, from ``sequencer.close_a_row[1]``). At the fast corner the lowest is the ring core gate's, at 2.341 ns.

Spare cells and scan of icr_d3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative has spare groups and metal revision bits as in release 1.1, and its groups are placed by the block's
rules (see Spare groups). On P2 there are 45 groups of 16 cells, 720 cells or 2.94% of the 24,478 design cells.

+--------------------------------------------------+---------+
| area                                             | groups  |
+==================================================+=========+
| logic strip                                      | 4 x 6   |
+--------------------------------------------------+---------+
| channels N, S and L                              | 6 each  |
+--------------------------------------------------+---------+
| pieces between the strip edge and the bank block | 3       |
+--------------------------------------------------+---------+
| all                                              | 45      |
+--------------------------------------------------+---------+

Unlike the block, the derivative has no notch west of the FIFO row, because the FIFO row sets the strip edge. Release
1.2 used both spare clk_ring flops of the block, and the block's stitch rule gives each small clock one group. The
derivative's settings give clk_ring two groups beside the ring unit instead, and a third group takes clk_ring because
the design flop nearest to it is in the ring logic. The base keeps its rule of one group. On P2 the spare flops are:

+----------+-------------+---------------------------------------------------------------+
| clock    | spare flops | groups                                                        |
+==========+=============+===============================================================+
| clk_core | 78          | 39                                                            |
+----------+-------------+---------------------------------------------------------------+
| clk_link | 6           | 3                                                             |
+----------+-------------+---------------------------------------------------------------+
| clk_ring | 6           | 3, two by the derivative's rule and one by its nearest flop   |
+----------+-------------+---------------------------------------------------------------+

There are eight chains on the block's clocks, stitched by location after the first global placement, with the spare
flops among the design flops. On P2 they hold:

+---------+----------+--------+
| chain   | clock    | flops  |
+=========+==========+========+
| 0       | clk_core | 788    |
+---------+----------+--------+
| 1       | clk_core | 789    |
+---------+----------+--------+
| 2       | clk_core | 789    |
+---------+----------+--------+
| 3       | clk_core | 788    |
+---------+----------+--------+
| 4       | clk_core | 789    |
+---------+----------+--------+
| 5       | clk_core | 789    |
+---------+----------+--------+
| 6       | clk_link | 194    |
+---------+----------+--------+
| 7       | clk_ring | 148    |
+---------+----------+--------+

On the routed layout of R5 the spare check finds the farthest standard cell, fill included, 139.3 um from a group
centre, and the scan shift simulation passes every chain with these design and spare flops: 780 + 8, 779 + 10,
777 + 12, 776 + 12, 771 + 18, 771 + 18, 188 + 6 and 142 + 6, 5,074 flops in all, the 4,984 of S4 and 90 spares.

Release 2.0
-----------

Release 2.0 is one commit that carries two levels. ``icr`` ships as release 1.2, the base layers of digest eb4fd771
with the ECO ``eco/frame_status``, and its layout does not change. ``icr_d3`` ships at metal revision 1 (ID 0x1C31) as
routed in its first full pass, run F5. The release changes no layer of either level. What it adds:

- The block's testbench holds the two cases that the derivative's mutant draw called for, row 0 of a frame after a
  repeated tag and ring words at the first two clk_ring edges after a reset, because they test code that is the same
  at both depths. The derivative's bench patch keeps only what depth 3 alone needs (Design review, J1).
- A testbench assertion checks every ring in every clk_core cycle at both depths: slot k holds an event only when
  slot k - 1 does. It reads names inside the design, so the RTL runs of the power-rule check carry it, and the
  sign-off bench, which also runs on netlists, does not (J2).
- The reset_core run applies clk_core resets at every row phase around frame ends. Each survivor of the derivative's
  extra mutant draws is killed by a case or has a stated reason, and one is left open (J3, run T3).
- The derivative's GDS names the structures below its 256x48 bank macros apart from the block's, so that one chip
  library can hold the GDS of both levels. The shapes are unchanged, and ``make library`` shows both levels in one
  library without a clash (J4, run L1).
- The own checks gain the idle power's breakdown by unit and kind at the typical and slow corners (J6, run I2), and
  the power-rule check's bad cases now break the copy of the RTL that the level runs on (J5, run K1).
- Cell counts are standard cells of the synthesized netlist without the ten SRAM macros, for both levels (J7).

Revision B
----------

Revision B is the block's next all-layer revision, released as release 3.0 beside ``icr_d3``, which keeps its release
2.0 layers. Its function is release 1.2's. It mends three weaknesses that metal alone could not: the latest clk_core
register of release 1.2 saw 2.948 ns against the insertion limit of 3.0 ns, no spare flop was left on clk_ring, and the
status bits of FRAME stood in 13 spare cells. Outline, pins and macro places are release 1.2's.

- The RTL, model and testbench changes of release 1.2 are part of ``rtl/``, ``model/`` and ``tb/``, and the revision
  field reads 4 (ID 0x1C44). The derivative's patched RTL and design file are those of release 2.0 byte for byte (run
  B2), and its revision patch takes 4 to 1 (Design review, M1).
- The derivative's base layers are recorded with the digest of release 2.0's build, and ``make signoff`` fails on a
  rebuilt derivative whose digest differs (run K2). Every flow change of revision B sits behind a setting that the
  derivative's own settings hold at its release 2.0 value (M2).
- The spare groups are placed by the rule of release 1.1, and the ring unit and the link side take two groups each,
  so that 92 spare flops stand on clk_core and 4 on each of clk_link and clk_ring.
- The clk_core trunk is planned again from the whole region table (see Clock trunk as built and run C3): a
  sg13g2_buf_16 trunk, RET's gate branched at the junction beside its row gate, and the branch buffers on the branch
  net. The latest clk_core register is to see at most 2.85 ns at the slow corner, and the clock report holds the
  block to that target (M3).
- The timing repair on the routed layout takes hold up to 0.16 ns, because the flow read the scan inputs' hold into
  their chains up to 0.04 ns better than sign-off did.
- The gate fit (see Gate fit) is measured for revision B and the derivative, as the basis of a later cut in clock
  power.

The ECO stage, its frozen rules and its bad case start from revision B's base record. A drill on revision B's base
raised the revision to 5 in metal and vias alone and is not released (run D3).

Release 5.0
-----------

Release 5.0 is the block's revision 6 (ID 0x1C46) and ``icr_d3``'s revision 3 (ID 0x1C33), both with new layers and
with the outline, pins and macro places of release 4.0. Its function differs in one point. A CONTROL or CEILING write
that the ring side takes while clk_core is in reset is now in the values that the core loads before ``evt_in_ready``
rises (see Register ring and Design review, C2). In release 4.0 the core loaded a transfer that the ring side had
started during the reset, and such a write went into use only at a later frame start. The change costs three clk_core
flops in the ring unit.

The layout flow changed in five places, each found on one of revision 6's layouts in run R6:

- At a trunk node whose heads exceed the fanout limit, only the heads with the fewest registers below them share the
  extra sg13g2_buf_4, and the rest stay on the node. Before, every head of such a node took the extra stage.
- An ungated register that placement puts more than a trunk step from the rest of its unit joins the group of the
  nearest ungated register of another unit.
- A fine gate's leaf parts are split until each spans at most 300 um, as the ungated groups' parts are.
- The global route stage balances the clock leaves a second time, on the whole route that follows the antenna
  repair, since the first balance reads incremental routes that the whole route replaces.
- The ECO stage on the routed layout extracts its result and gives an endpoint that is still short of its class's
  hold margin a delay cell, at either corner, with only those nets routed again.

Speed grade icr_160
-------------------

``icr_160`` is the block at 160 MHz, for the chip's grade that reads the sensor at 78,125 frames per second with
eight core cycles per sensor row. It is a level of its own beside ``icr`` and ``icr_d3``, with the top module
``icr_160``: the block's function at ring depth 4, its ports, outline, pins and macro places, so that the chip can
place either grade in the same slot. Throughput stays 1000 events per 1000 core cycles, now 160 M events/s. Its RTL
is the block's revision 6 with four changes of its own, the bank schedule and the gate enables below. Run S1 found
that the block's RTL misses 6.25 ns in three classes (bank read, event input and the merge's gather) and chose these
changes.

Clocks and constraints
~~~~~~~~~~~~~~~~~~~~~~

clk_core runs at 6.25 ns with a setup uncertainty of 0.1875 ns (3%). clk_link (100 MHz), clk_ring (20 MHz), the
shift mode (25 MHz) and every port budget keep the block's values in nanoseconds, since the neighbors do not change.
Each crossing is bounded by the faster period of its two clocks, so the bound falls to 6.25 ns, in both modes.

The mode files of a level set the core period and its uncertainty and then read the shared constraints:

+----------------------------+--------------------------+-----------------------------+
| level                      | func, shift, flow        | clk_core period, setup unc. |
+============================+==========================+=============================+
| ``icr``, ``icr_d3``        | ``icr_func.sdc`` ...     | 7.1428 ns, 0.2143 ns        |
+----------------------------+--------------------------+-----------------------------+
| ``icr_160``                | ``icr_160_func.sdc`` ... | 6.25 ns, 0.1875 ns          |
+----------------------------+--------------------------+-----------------------------+

The shared files (``icr_func_mode.sdc``, ``icr_shift_mode.sdc``, ``icr_flow_mode.sdc`` and ``icr_common.sdc``) read
the period from the mode file. Synthesis, placement, the hand-off views and the own checks (clock report, idle
check, gate fit, floorplan check) read the mode files of the level that they build.

Sources and build
~~~~~~~~~~~~~~~~~

The level builds in its own folder from a copy of the sources with the patches of ``levels/icr_160``:

+--------------------------------+----------------------------------------------------------------------------------+
| patch                          | change                                                                           |
+================================+==================================================================================+
| ``01_top.patch``               | the top ``icr_160`` in the RTL and in the own checks' benches                    |
+--------------------------------+----------------------------------------------------------------------------------+
| ``02_revision.patch``          | metal revision 8 in the ring unit's constant and in the expected revision        |
+--------------------------------+----------------------------------------------------------------------------------+
| ``03_bench.patch``             | the module name of the device under test, and nothing else                       |
+--------------------------------+----------------------------------------------------------------------------------+
| ``04_frame_decode.patch``      | frame decode behind S0 (Design review, P4)                                       |
+--------------------------------+----------------------------------------------------------------------------------+
| ``05_early_enables.patch``     | registered early enables (Design review, P3)                                     |
+--------------------------------+----------------------------------------------------------------------------------+
| ``06_read_at_close.patch``     | the read launched at the close edge, capture two edges later, and the power      |
|                                | rules of the new bank phases (Design review, P1)                                 |
+--------------------------------+----------------------------------------------------------------------------------+
| ``07_read_lookup_ahead.patch`` | the occupancy of row r+4 registered one close ahead                              |
+--------------------------------+----------------------------------------------------------------------------------+
| ``08_bank_read_check.patch``   | the bank read and early-enable assertions in the power rules                     |
+--------------------------------+----------------------------------------------------------------------------------+
| ``09_unit_proofs.patch``       | the unit proofs' harnesses fitted to the level's ports                           |
+--------------------------------+----------------------------------------------------------------------------------+

The design file lists the block's twelve runs, each with ``+period_ns=6.25``, so the gate-level runs clock the netlist
at the level's period. The bench's probes inside the design keep their names. A trial of the level is a folder of
patches and SDC lines that apply after the level's own (``make LEVEL=icr_160 TRIAL=FOLDER``) and builds in a folder
of its own.

The level uses the block's cells and macros, so every structure that it shares with the block in one chip library is
the kit's. Only its top is its own.

Bank schedule at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~~

At 6.25 ns the bank read does not fit one cycle: 5.45 ns of macro access at slow, 0.50 ns of scan flop setup and
about 0.9 ns of wire and buffers against 6.06 ns. Closes must stay three cycles apart, since three-beat rows run
without a stall. ``icr_160`` therefore launches the read at the close edge C instead of C+1, with the bank enables
decoded a cycle earlier from the issuing close, and gives the read two cycles to its capture (Design review, P1). The
occupancy bit of row r+4 is looked up one close ahead and registered beside the close token.

+-------+--------------------------------+-------------------------------------+-----------------------+-----------------------+
| edge  | bank gate                      | macro and control registers         | capture registers     | window                |
+=======+================================+=====================================+=======================+=======================+
| C-1   | passes if row r+4 is occupied, | read of row r+4 loaded from the     | take row r+3          | strobe of entry       |
|       | enable from the issuing close  | token in S2                         |                       | (r-1) mod 4           |
+-------+--------------------------------+-------------------------------------+-----------------------+-----------------------+
| C     | passes                         | read of row r+4 launched, write of  | hold row r+3          | entry (r-1) mod 4     |
|       |                                | row r loaded                        |                       | takes row r+3         |
+-------+--------------------------------+-------------------------------------+-----------------------+-----------------------+
| C+1   | held back                      | no edge, read data held             | hold row r+3          |                       |
+-------+--------------------------------+-------------------------------------+-----------------------+-----------------------+
| C+2   | passes                         | write of row r, or the next close's | take row r+4, two     |                       |
|       |                                | read                                | cycles after the read |                       |
+-------+--------------------------------+-------------------------------------+-----------------------+-----------------------+
| C+3   | next close                     |                                     |                       | entry r mod 4 takes   |
|       |                                |                                     |                       | row r+4               |
+-------+--------------------------------+-------------------------------------+-----------------------+-----------------------+

The bank sees no access between a read and its capture. A multicycle of 2 for setup and 1 for hold covers the
macros' read data pins into the capture registers only, in the func mode. Its property (no access on that bank
between the read and its capture, capture only at the second edge, scan_en low, with the stale access repeated after
a clk_core reset allowed) is asserted in the power rules of all twelve runs for every bank and proved by k-induction
at depth 24 on the sequencer with bank 0. Both fail on a capture one edge early. S1 weighed this schedule against a
second set of 512 capture registers reading a row further ahead, which costs 5.95% of cell area.

Since the read has two cycles, timing no longer holds a bank's capture registers at its macro. During global
placement they are kept in a strip 15 um deep along the macro's pin edge, beyond its keep-out, so that their gate's
tree stays short. A fine gate that placement leaves more than 100 um from its few registers is moved to them before
its leaf is built.

Gate enables at 6.25 ns
~~~~~~~~~~~~~~~~~~~~~~~

A pin of the event input reaches only S0's registers, the skid and the ready logic. The frame decode sits behind S0
without a stage: S1 takes the staged configuration when the head beat opens a new frame, found by the close's
own test against the open tag and row, and the in-use registers and the ring unit's gate load at the edge that
issues that beat (Design review, P4). Gate enables follow one of three methods (Design review, P3):

+------------------------------------------------+-------------------------------------------------------------+
| gates                                          | enable                                                      |
+================================================+=============================================================+
| bank phase, OCC, RET, SEQ, the window's tile   | registered beside the gate a cycle ahead, from the close    |
| gates                                          | pipeline; SEQ keeps the head beat's close request           |
|                                                | same-cycle                                                  |
+------------------------------------------------+-------------------------------------------------------------+
| merge, gather and the 24 payload gates         | same-cycle, since they depend on the beat in S0 and on the  |
|                                                | window as the coming edge leaves it; placed by the placer   |
|                                                | like every other gate                                       |
+------------------------------------------------+-------------------------------------------------------------+
| every other gate                               | as in revision 6, same-cycle from registers; S0's port and  |
|                                                | skid gates from ``evt_in_valid``                            |
+------------------------------------------------+-------------------------------------------------------------+

Revision field of both grades
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both grades read depth 4 in ID bits 7:4, so the revision in bits 3:0 tells them apart. The field is allocated as
follows:

+----------+---------------------------------------------------------------------------------------------+
| value    | use                                                                                         |
+==========+=============================================================================================+
| 0        | not allocated                                                                               |
+----------+---------------------------------------------------------------------------------------------+
| 1 to 6   | ``icr`` revisions as released: 1 release 1.0, 2 release 1.1, 3 release 1.2, 4 revision B    |
|          | (release 3.0), 5 revision 5 (release 4.0), 6 revision 6 (release 5.0)                       |
+----------+---------------------------------------------------------------------------------------------+
| 7        | an ``icr`` metal revision on revision 6                                                     |
+----------+---------------------------------------------------------------------------------------------+
| 8        | ``icr_160``, its first revision (ID 0x1C48)                                                 |
+----------+---------------------------------------------------------------------------------------------+
| 9 to 15  | ``icr_160`` metal revisions and later revisions                                             |
+----------+---------------------------------------------------------------------------------------------+

``icr_d3`` reads depth 3 and keeps its own count (3 in its revision 3, ID 0x1C33). Drill D4 read 6 on revision 5's
base in metal alone and was not shipped, so no shipped layout other than revision 6 reads 0x1C46.

Figures and own checks
----------------------

The workload run prints ``FIGURE events_per_kcycle N``, the events accepted per 1000 core cycles over a stretch in
which the source offers an event every cycle, which must be 1000. It then runs beam-blanked frames, whose window the
idle-power script uses. Our own scripts measure what the sign-off command does not:

- utilization and outline against this document,
- insertion delay and skew per clock, and latency per region of the trunk,
- the share of gated clk_core flops (at least 90%),
- standard-cell power on blanked frames against full load (at most 15%), and its breakdown by unit and by kind at
  the typical and the slow corner, whose cells must add up to the idle check's totals,
- how well the clock gates fit the work in the same two windows (see Gate fit), which has no target,
- a scan shift simulation through every chain,
- a four-state reset simulation in which no control output, and no bit of the answers to reads of FRAME and ID, is
  unknown after reset,
- the testbench's runs on the RTL with assertions on the marker load, the RET gate and the bank writes,
- the spare check (groups, placement, reach, connections and clocks of the spare cells, and on an ECO's layout the
  spares that its description uses, with the spare flops left on each clock),
- on an ECO's layout, the comparison of its hand-off views with the base's (outline, pins, obstructions, Liberty
  pins, ports and cells equal),
- the floorplan check in CI (utilization, keep-outs, pin sides, macro orientation, chains, routing layers),
- the abstract of the block against release 1.2's outline, pins, obstructions and macro places.

The verification document gives the testbench's runs, coverage and mutants. The table gives the result of each own
check on revision 6's routed layout in run R6, the layout of release 5.0, from a clean clone. Revision B's figures
(F7) stand beside them. The floorplan check runs in CI and on the layout with the own checks. Power
figures here and below are estimates at the typical corner.

+------------------------+------------------------+-----------------------------------------------+---------------------+
| check                  | target                 | result on R6                                  | F7                  |
+========================+========================+===============================================+=====================+
| outline                | die 2366.16 x 1183.14  | the fixed boxes, 2,799,499 um2, starting      | the same, 54.1%     |
|                        | um, at most 2.8 mm2    | utilization 0.5332 (PASS against 0.54 within  |                     |
|                        |                        | 0.01)                                         |                     |
+------------------------+------------------------+-----------------------------------------------+---------------------+
| insertion delay and    | 3.0 / 0.6 ns clk_core  | 2.828 / 0.411 ns and 1.201 / 0.169 ns         | 2.653 / 0.283 and   |
| skew, slow             | (2.85 ns planned), 2.7 | at slow, PASS at every corner, spare flops    | 1.344 / 0.144 ns    |
|                        | / 0.5 ns clk_link      | among the sinks                               |                     |
+------------------------+------------------------+-----------------------------------------------+---------------------+
| gated clk_core flops   | at least 90%           | 99.0%, 55 of 5,778 design flops ungated. The  | 98.0%               |
|                        |                        | 90 spare flops are counted apart, 90 gated    |                     |
+------------------------+------------------------+-----------------------------------------------+---------------------+
| idle against full-load | at most 15% (13.5%     | 12.8%, 3.187 of 24.971 mW of standard-cell    | 12.4%, 4.030 of     |
| power                  | planned)               | power, extracted parasitics; 12.7% at slow    | 32.422 mW           |
+------------------------+------------------------+-----------------------------------------------+---------------------+
| gate fit               | no target              | 80.3% of gated edges change nothing at full   | 84.7%               |
|                        |                        | load (see Gate fit)                           |                     |
+------------------------+------------------------+-----------------------------------------------+---------------------+
| scan shift             | every chain            | PASS, 8 chains, 6,208 flops of which 100      | 6,205, 100 spare    |
|                        |                        | spare flops                                   |                     |
+------------------------+------------------------+-----------------------------------------------+---------------------+
| four-state reset       | no control output      | PASS, none unknown after the last release,    | PASS                |
|                        | unknown                | FRAME's and ID's answers known                |                     |
+------------------------+------------------------+-----------------------------------------------+---------------------+
| power rules            | every run passes       | PASS, 12 runs on the RTL                      | PASS                |
+------------------------+------------------------+-----------------------------------------------+---------------------+
| spare cells            | a group within 150 um  | PASS, 50 groups of 16 cells, the farthest     | 145.3 um; 92, 4 and |
|                        | of every standard cell | standard cell 145.1 um from a group center    | 4 flops             |
|                        |                        | (90 clk_core, 4 clk_link, 6 clk_ring flops)   |                     |
+------------------------+------------------------+-----------------------------------------------+---------------------+
| abstract               | release 1.2's outline, | PASS, equal, 10 macro places                  | PASS                |
|                        | pins and macro places  |                                               |                     |
+------------------------+------------------------+-----------------------------------------------+---------------------+

On ``icr_d3`` revision 3 (R6) the floorplan check passes at a starting utilization of 0.5315, 98.8% of 4,657 design
flops are gated, the idle share is 13.4% (2.952 of 22.056 mW; 13.3% at slow), and clk_core reaches 2.761 / 0.275 ns
at slow.

Idle power by unit and kind
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The blanked frame's standard-cell power is mostly clock. On run Y3 the block's blanked frame takes 3.244 mW, of which
1.726 mW is the clock network (1.661 mW in the trees and 0.066 mW in the gates) and 0.587 mW the ungated flops. The
clk_core trunk up to the gates takes 0.653 mW and the leaves of the ungated groups 0.591 mW, both on every edge. The
delay cells take 0.331 mW of the blanked frame, summed over the cells in the per-cell power file of the breakdown. Every regional gate stays shut on a blanked
frame except those of the input stage (one edge in eight, for the row marker) and the sequencer (three edges in eight,
for the row close), so the gated flops take only 0.382 mW. In ``icr_d3`` the blanked frame takes 2.831 mW, 1.426 mW of
it clock network, with 0.579 mW in the trunk up to the gates, 0.456 mW in the ungated leaves and 0.566 mW in the
ungated flops. Its delay cells take 0.391 mW.

+----------------------------+----------------+----------------+----------------+----------------+
| figure, mW                 | block full     | block blanked  | icr_d3 full    | icr_d3 blanked |
+============================+================+================+================+================+
| clock network              | 8.077          | 1.726          | 7.339          | 1.426          |
+----------------------------+----------------+----------------+----------------+----------------+
| gated flops                | 8.859          | 0.382          | 7.700          | 0.374          |
+----------------------------+----------------+----------------+----------------+----------------+
| ungated flops              | 0.567          | 0.587          | 0.542          | 0.566          |
+----------------------------+----------------+----------------+----------------+----------------+
| logic                      | 7.128          | 0.538          | 6.154          | 0.456          |
+----------------------------+----------------+----------------+----------------+----------------+
| leakage                    | 0.010          | 0.010          | 0.009          | 0.009          |
+----------------------------+----------------+----------------+----------------+----------------+
| total                      | 24.640         | 3.244          | 21.744         | 2.831          |
+----------------------------+----------------+----------------+----------------+----------------+

The idle share is 13.2% in the block and 13.0% in ``icr_d3``, inside the 13.5% planned for release 4.0. The idle
check reads ``icr_d3``'s full load as 21.743 mW, and the breakdown's columns sum to 21.744 mW. At the slow corner
(1.08 V, 125 C) the shares are 13.1% and 12.9%. The limit is judged at the typical corner, and the slow
figures are given for the chip's thermal budget. The figures come from the idle check's windows on Y3's layouts, with
activity from a simulation without timing, and are estimates. The memories are outside them. The breakdown by unit
and by clock region of each level is written to ``build/checks/power/breakdown/tables.txt`` and
``build/icr_d3/checks/power/breakdown/tables.txt``.

Gate fit
~~~~~~~~

The gate fit measures how well the clock gates fit the work, as the basis for cutting the clock power. The figures
carry no target. ``make gate-fit`` takes the idle check's two windows (one full-load frame, 2,047 clk_core cycles,
and one blanked frame, 1,976 cycles) and the routed netlist. Every sg13g2_slgcp_1 is a gate. A gate whose clock
comes from the port through buffers alone is regional, and one below another gate is nested (fine). The flops of a
gate are those that its output reaches through buffers and inverters before the next gate. For each gate and window
we measure:

- the open share, the gate's output rising edges over the cycles of its clock,
- the wasted share, the clock edges of its flops at which the flop's output does not toggle,
- the clock power below the gate, which is the switching power of its output net, the power of the buffers below it
  and the internal power of its flops' clock pins,
- the part of that power spent on wasted edges. Each flop takes its clock pin's power and an equal share of every
  net above it, scaled by its wasted share. An edge that reaches a shut fine gate counts as wasted too.

The clock-pin power is the flop's internal power with every other pin's activity set to zero at its own duty. The
check fails when a count does not add up: a gate that passes more edges than it gets, a gate whose input edges differ
from its source's, a flop whose edges differ from its gate's or that changes more often than it is clocked, a gated
clock's high time more than half a cycle from its open edges, or totals that miss the idle check's or the timer's
clock group by more than 0.001 mW. A regional gate's open edges must lie within two cycles of its enable's high time.

A nested gate opens in the cycles in which its enable is high and its parent is open. The activity file holds each
pin's own high time but not the time that two pins are high together, so the check bounds that count both ways rather
than counting it. A nested gate must open at most as often as the lesser of its enable's high cycles and its parent's
open edges, and at least as often as its enable's high cycles plus its parent's open edges less the window's cycles,
each within two cycles. No tighter bound follows from these counts. A missing window, gate enable, cell figure or
unparsed line stops the check as unable to run. ``make gate-fit-bad`` shows each of these faults, a nested gate
opening too often and too seldom included.

On run Y3's layouts the check passes on both levels, with 138 nested gates of 165 in the block and 124 of 151 in
``icr_d3`` inside their bounds. The figures rest on a simulation without timing, the typical corner and the kit's
extraction, and the SRAM clock pins are left out because their models are abstract, so every figure is an estimate.
Revision B's figures (F7 and run G1) are beside them.

+---------------------------+--------------------+--------------------+--------------------+--------------------+
| level                     | gated edges wasted | clock power below  | wasted edges on a  | clock power below  |
|                           | at full load       | the gates, full    | blanked frame      | the gates, blanked |
+===========================+====================+====================+====================+====================+
| ``icr`` revision 5, Y3    | 80.4%              | 8.640 of 10.754 mW | 94.5%              | 0.393 of 0.415 mW  |
+---------------------------+--------------------+--------------------+--------------------+--------------------+
| ``icr_d3`` revision 2, Y3 | 77.4%              | 7.388 of 9.576 mW  | 94.2%              | 0.302 of 0.322 mW  |
+---------------------------+--------------------+--------------------+--------------------+--------------------+
| ``icr`` revision B        | 84.7%              | 15.21 of 17.72 mW  | 95.0%              | 0.30 of 0.31 mW    |
+---------------------------+--------------------+--------------------+--------------------+--------------------+
| ``icr_d3`` release 2.0    | 84.1%              | 12.63 of 14.89 mW  | 95.0%              | 0.32 of 0.33 mW    |
+---------------------------+--------------------+--------------------+--------------------+--------------------+

The fine gates roughly halve the clock power on edges that change nothing. The share of wasted edges falls less,
because a fine gate removes edges from flops that would mostly not have changed and leaves those at which its group
loads. The table gives the gated flops by unit at full load on Y3, their wasted share and the clock power of those
edges.

+-------------+-------------------------------+-------------------------------+
| unit        | ``icr`` revision 5            | ``icr_d3`` revision 2         |
|             +-------+---------+-------------+-------+---------+-------------+
|             | flops | wasted  | wasted mW   | flops | wasted  | wasted mW   |
+=============+=======+=========+=============+=======+=========+=============+
| merge       | 541   | 79.3%   | 1.76        | 449   | 77.3%   | 1.68        |
+-------------+-------+---------+-------------+-------+---------+-------------+
| banks       | 1,136 | 77.2%   | 1.28        | 880   | 72.0%   | 1.06        |
+-------------+-------+---------+-------------+-------+---------+-------------+
| retire      | 794   | 78.6%   | 1.02        | 665   | 74.3%   | 0.74        |
+-------------+-------+---------+-------------+-------+---------+-------------+
| output_fifo | 253   | 79.0%   | 1.04        | 253   | 78.8%   | 1.02        |
+-------------+-------+---------+-------------+-------+---------+-------------+
| window      | 2,100 | 86.0%   | 0.92        | 1,584 | 82.1%   | 0.71        |
+-------------+-------+---------+-------------+-------+---------+-------------+
| rowbuf      | 504   | 77.7%   | 0.50        | 376   | 72.0%   | 0.47        |
+-------------+-------+---------+-------------+-------+---------+-------------+
| event_input | 86    | 72.6%   | 0.39        | 86    | 72.6%   | 0.39        |
+-------------+-------+---------+-------------+-------+---------+-------------+
| spares      | 90    | 100%    | 0.90        | 86    | 100%    | 0.56        |
+-------------+-------+---------+-------------+-------+---------+-------------+
| sequencer   | 307   | 94.3%   | 0.37        | 307   | 94.3%   | 0.30        |
+-------------+-------+---------+-------------+-------+---------+-------------+
| ring        | 162   | 97.5%   | 0.00        | 162   | 97.2%   | 0.00        |
+-------------+-------+---------+-------------+-------+---------+-------------+
| all         | 5,973 | 80.4%   | 8.18        | 4,848 | 77.4%   | 6.92        |
+-------------+-------+---------+-------------+-------+---------+-------------+

The merge stage's gather and pick registers still see every edge at full load, and remain its largest share. The
spare flops on busy regional leaves take edges that never change them. On a blanked frame the gated flops waste 0.39 mW in
the block and 0.30 mW in ``icr_d3``, mostly in the sequencer, and the ungated flops of the FIFO's write side and the ring take most of the rest of
the floor. The gate and unit tables of each level are written to ``build/checks/gate_fit/table.txt`` and
``build/icr_d3/checks/gate_fit/table.txt``.
