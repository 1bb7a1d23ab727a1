Inter-frame coincidence rejector
================================

The ``icr`` block takes the zero-suppressed events of one 256x256 sensor quadrant and compares each with the events
that the previous frame left in its 3x3 neighborhood. A pair whose summed charge stays under the single-electron
ceiling is one electron that a frame boundary split, so we merge it into the stored event. Every other event is kept,
stored for one frame, and sent on when its row of the stored frame retires. Each electron therefore leaves the block
exactly once, one frame after it arrived. A kept event beside a stored one is a true re-hit and is counted as such.

The readout chip carries four copies, one per quadrant. We harden the block as one flat level with the top module
``icr`` in IHP SG13G2. It runs at 140 MHz with one event per core cycle (140 M events/s), and a sensor row at
68,000 frames per second lasts eight core cycles. What the ports and registers show, and the exact function, are
specified in the interface document.

Units and pipeline
------------------

+-------------------+-------------------------------------------------------------------+---------------------+
| unit              | job                                                               | flops at depth 4    |
+===================+===================================================================+=====================+
| ``icr_input``     | port register (ungated), skid buffer, row and frame tracking,     | 80                  |
|                   | marker handling                                                   |                     |
+-------------------+-------------------------------------------------------------------+---------------------+
| ``icr_sequencer`` | row close, window advance, bank schedule, occupancy map, frame    | 400                 |
|                   | boundary, gate enables                                            |                     |
+-------------------+-------------------------------------------------------------------+---------------------+
| ``icr_window``    | four row entries x eight tiles x ``RING_DEPTH`` slots, circular   | 2,048               |
+-------------------+-------------------------------------------------------------------+---------------------+
| ``icr_merge``     | gather (S1), decide (S2), write back (S3), counters               | 600                 |
+-------------------+-------------------------------------------------------------------+---------------------+
| ``icr_rowbuf``    | kept events of the open row, one ring per tile                    | 512                 |
+-------------------+-------------------------------------------------------------------+---------------------+
| ``icr_bank`` x8   | address, write data and read capture registers at the macro       | 8 x 140             |
+-------------------+-------------------------------------------------------------------+---------------------+
| ``icr_retire``    | compaction of a retiring row, packing into 64-bit words           | 600                 |
+-------------------+-------------------------------------------------------------------+---------------------+
| ``icr_fifo``      | dual-clock FIFO, Gray pointers, flush, two-entry output register  | 250                 |
+-------------------+-------------------------------------------------------------------+---------------------+
| ``icr_ring``      | ring node, register file, handshakes to clk_core                  | 300                 |
+-------------------+-------------------------------------------------------------------+---------------------+

Primitives sit behind wrappers. ``icr_bank_ram`` holds one RM_IHPSG13_1P_256x64_c2_bm_bist at depth 4 or one
RM_IHPSG13_1P_256x48_c2_bm_bist at depth 3. ``icr_fifo_ram`` holds two RM_IHPSG13_2P_256x32_c2_bm_bist, each with
32 bits of the word, written on port A by clk_core and read on port B by clk_link. ``icr_clock_gate`` holds
sg13g2_slgcp_1, ``icr_sync`` is a two-flop synchronizer, and ``icr_reset_sync`` asserts asynchronously and releases
through two flops. The BIST pins are tied off, the bit masks tied high and A_DLY/B_DLY tied to 1.

``RING_DEPTH`` in ``icr_pkg`` is the number of slots per tile and row, 3 or 4. Throughput does not depend on it. We set
it to the value whose synthesized cell count lies nearest 31,000. Synthesis gave 31,509 cells (6,089 flops, 57 clock
gates, 0.530 mm2 of standard cells) at depth 4 and 25,592 cells (4,968 flops, 0.430 mm2) at depth 3, so
``RING_DEPTH`` is 4.

An event spends four cycles from the port to its merged slot:

- S0 registers the beat at the north pins.
- S1 reads rows r-1, r and r+1 of the window for the tiles that columns c-1 to c+1 touch (at most two), so
  3 x 2 x ``RING_DEPTH`` candidates. It precomputes each candidate's column match, charge sum and ceiling test.
- S2 picks the winner among the eligible candidates in the order of the interface document (nearest first, then row,
  then column, then the older slot), so that the choice never depends on tile boundaries.
- S3 writes the merged flag and the sum into the window, or inserts the event into the row buffer of its tile.

The merge is a loop of one cycle, because each decision must be visible to the next event's S2. A stored slot merges at
most once, so the loop carries only merged flags. The slot that S2 picks in one cycle is masked for the event behind it
by an ID compare, and the slot that S3 writes is forwarded the same way. Sums and ceiling tests stay outside the loop.
The block then gives exactly the results of the sequential reference model, whatever the spacing of events.

Candidates count only when the stored frame's tag is one less than the event's tag, modulo 64. This test qualifies the
candidate itself, so it governs re-hits as well as merges (Design review, C4). A kept event is a re-hit when at least
one qualified stored slot in its neighborhood matched its column window, merged or not. The count therefore never
depends on timing (Design review, R4).

A kept event beyond ``RING_DEPTH`` in one tile and row drops the oldest slot of that ring. The others shift down so that
slot 0 stays the oldest, and the loss is counted in OVERFLOWS (Design review, R7).

Row sequencing and the window
-----------------------------

The window is four row entries used as a circular buffer. While row r is open it holds stored rows r-1, r and r+1 and
the staged row r+2. Row r+3 is prefetched into the bank read-capture registers as soon as they are free, which is once
row r+2 has moved into the window (Design review, R1).

A row closes when a beat of another row arrives. The sequencer then waits until the last event of row r leaves S3. In
one cycle it hands stored row r-1 to the retire unit, moves row r+3 from the capture registers into the freed entry,
and copies the row buffer into the bank write registers. Events of row r+1 go on meanwhile, because rows r to r+2 are
present.

The close must never wait once it is due, because row r+1's first events would otherwise reach S3 while row r's buffer
is still open and be written to bank address r (Design review, C1). A beat that starts a new row therefore enters S1
only when the close of the previous row can complete at once, which needs three things:

- the retire unit can take the retiring row,
- the bank write registers are free,
- the prefetch of row r+3 has been captured.

Until then the beat waits in S0 and ``evt_in_ready`` falls. Each bank sees one read and one write per row, and a row
lasts eight cycles at full load, so the single-port banks never hold up a full-rate stream. The shortest rows that
run without backpressure are derived cycle by cycle in the interface document, where the testbench takes them from.

Rows outside 0 to 255 are empty. Near a frame boundary, the stored rows 0 and 1 that the next frame needs are the open
frame's own rows 0 and 1, written to the banks long before. They are staged into the entries that rows 256 and 257
would have used. Stored rows 254 and 255 retire together after row 255 closes, and row 2 is staged next. A beat of a later row than the open
one, or of a new frame before row 255 has closed, closes the rows in between one at a time as if each had sent a
marker. Legal traffic never needs this, but the block stays consistent when a row is lost upstream.

The sequencer keeps a 256-bit occupancy map, one bit per bank address, set when the row written there holds at least
one event. A row is read from the banks only when its bit is set and otherwise loads as empty. When row r closes with
kept events, all eight banks are written at address r, with zero words for empty tiles. When it closes with none, its
bit is cleared and the banks are not written. Beam-blanked frames then cause no bank traffic, and an old event is never
replayed (Design review, R2). A reset of clk_core clears the map, so after that reset there is no stored frame and the
first frame is only kept, whatever the banks hold (Design review, R6).

Memories and output
-------------------

The eight banks hold the stored frame. Bank t holds tile t (columns 32t to 32t+31) at address row. Row r of the stored
frame is read three to four rows before it is needed, and the same address is then overwritten with the new frame's
kept events when row r closes. A read of an address therefore always precedes its write within a frame. The macros
give read data 5.2 to 5.4 ns after their clock at the slow corner. We capture it in flops next to the pins, with no
logic in between, and move it to the window in the next cycle.

The retire unit takes the valid slots of a retiring row in tile order, then slot order, and packs them two to a 64-bit
word. A row of the stored frame holds at most eight events, because no sensor row sends more, so it makes at most four
words. The unit writes one word per cycle into the FIFO, which holds 256 words. The link side reads one word per
clk_link cycle while ``link_out_ready`` allows, through a two-entry output register, because the macro read is too slow
to drive the port directly (see Timing budgets). At full load the retire unit writes four words per eight core cycles,
0.5 word per core cycle, against 0.714 word per core cycle that the link can take, so the link is 70% busy. A full
FIFO stops retirement, which stops the next row close, which stops S1 and drops ``evt_in_ready``.

Register ring
-------------

The ring node and the register file run on clk_ring. A word addressed to a later block is forwarded with one cycle of
latency. A request is addressed by hop count, so four identical copies need no strap pins. The registers are CONTROL
(MERGE_EN only) and CEILING for writing, and MERGES, REHITS, OVERFLOWS, DISCARDS, FRAME and ID for reading. DISCARDS
counts the FIFO words that a reset of clk_link alone throws away. ID gives the ring depth, so that software can tell
the variant. CEILING is 10 bits wide, so a merged sum, which is below the ceiling, always fits the 10-bit charge field.

Writes reach clk_core through a request and acknowledge handshake and are held there until the next frame start, when
they take effect. Counter snapshots come back through a handshake of the same kind at each frame end, with one holding
register behind it. The data of a handshake is held stable while its request is up and is never cleared by one
domain's reset. After a reset of clk_core, the core side asks for a fresh transfer of CONTROL and CEILING and loads
both before ``evt_in_ready`` rises. The values in use then always equal the registers, including a write acknowledged
while the core was in reset (Design review, C2).

Reset of one domain
-------------------

Each clock has its own active-low reset, asserted asynchronously and released through ``icr_reset_sync``. No port
accepts a transfer while the logic behind it is in reset. A Gray pointer, a macro control register or the data of a
handshake is never cleared by one domain's asynchronous reset, because the other domain may sample it while it changes
(Design review, R5). A reset of either FIFO side starts a flush instead. The other side sees the reset through a
synchronizer, stops using its copy of the pointer and holds its port idle. Both pointers are then zeroed synchronously,
and the side that was reset keeps its port closed until the flush is acknowledged. Power-up, with both resets at once,
is one such flush.

- clk_core alone clears the window, row buffer, counters and occupancy map. ``evt_in_ready`` stays low until the flush,
  the configuration transfer and the sequencer are done. The link side keeps the word already on its port until it is
  taken and drops the rest of the FIFO.
- clk_link alone holds ``link_out_valid`` low through the flush. The core side holds retirement meanwhile and adds the
  words that were in the FIFO to DISCARDS.
- clk_ring alone makes the node neither accept nor forward and returns the register file to its reset values, which
  clk_core takes at the next frame start. A transfer in flight completes or is abandoned whole.

The interface document gives each sequence cycle by cycle.

Clock structure and gating
--------------------------

clk_core enters at the southwest corner. A planned trunk of placed buffers runs north along the west side of the logic
strip and then east to a junction at the strip's east edge, at the height of channel S. Branches leave it for channel
N, channel S, channel L and the strip's regions. Each region's gate sits at its trunk tap, and the tree builder builds
only the leaf trees below the gates.

+-----------------+----------------------------------------------+-------------------------------------+
| region          | contents                                     | enable                              |
+=================+==============================================+=====================================+
| IN              | skid buffer, row and frame tracking          | S0 valid or skid occupied           |
+-----------------+----------------------------------------------+-------------------------------------+
| MRG             | S1 to S3, counters                           | S0 to S3 valid                      |
+-----------------+----------------------------------------------+-------------------------------------+
| WIN             | window entries, with fine gates per entry    | load, write-back                    |
|                 | and tile below                               |                                     |
+-----------------+----------------------------------------------+-------------------------------------+
| RB              | row buffer                                   | kept event, row close               |
+-----------------+----------------------------------------------+-------------------------------------+
| BANK0 to BANK7  | bank interface and macro clock               | bank access phase                   |
+-----------------+----------------------------------------------+-------------------------------------+
| RET             | retire and packer                            | retiring row pending                |
+-----------------+----------------------------------------------+-------------------------------------+
| FW              | FIFO write side                              | word to write                       |
+-----------------+----------------------------------------------+-------------------------------------+

The S0 port register, the sequencer's state, the synchronizers and the reset logic stay ungated. The occupancy map and
the ring unit's clk_core registers have enables and sit behind gates. The ungated part is under 10% of clk_core flops.
S0 stays ungated because an enable registered from ``evt_in_valid`` would miss the first beat after an idle cycle, and
on a blanked frame every marker is such a beat (Design review, R3).

The bank enables follow the row phase, so they are decoded one cycle early and registered in an ungated flop beside
each gate. That flop takes its clock from a leaf balanced with its region, not from the trunk tap, so the path into it
sees no more than the tree's skew (Design review, R9).

The link side is gated by FIFO occupancy or a valid word in its output register, and its synchronizers stay ungated.
On beam-blanked frames only markers arrive. IN toggles once per row, the banks skip empty rows, and the rest stays off.
Standard-cell power must then be at most 15% of full load.

Floorplan
---------

The block is a 2:1 rectangle, long side east-west, at 54% starting utilization, which is the synthesized standard-cell
area plus the macro area over the core area. The floorplan script derives the outline from the synthesized area, finds
macros by master name, places them from the core's edges, and derives the strip's east edge and the channel heights
from what the outline leaves (Design review, R10).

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

The table derives the outline at both depths from the synthesized area (0.530 mm2 of cells at depth 4 and 0.430 mm2
at depth 3, against 0.50 and 0.42 mm2 estimated before synthesis). The die adds 22.68 um east and west and 11.34 um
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
| standard cells                  | 0.530 mm2                             | 0.430 mm2                             |
+---------------------------------+---------------------------------------+---------------------------------------+
| core at 54%                     | 1.468 / 0.54 = 2.718 mm2              | 1.190 / 0.54 = 2.203 mm2              |
+---------------------------------+---------------------------------------+---------------------------------------+
| core, 2:1 on rows and sites     | 2328.48 x 1164.24 um                  | 2101.44 x 1050.84 um                  |
+---------------------------------+---------------------------------------+---------------------------------------+
| die                             | 2373.84 x 1186.92 um                  | 2146.80 x 1073.52 um                  |
+---------------------------------+---------------------------------------+---------------------------------------+
| bank block width                | 2 x 784.48 + 40 = 1608.96 um          | 2 x 596.48 + 40 = 1232.96 um          |
+---------------------------------+---------------------------------------+---------------------------------------+
| FIFO row width                  | 2 x 702.83 + 40 = 1445.66 um          | 1445.66 um                            |
+---------------------------------+---------------------------------------+---------------------------------------+
| strip width                     | 2328.48 - 1608.96 = 719.5 um          | 2101.44 - 1445.66 = 655.8 um          |
+---------------------------------+---------------------------------------+---------------------------------------+
| macro stack height              | 4 x 118.78 + 136.97 + 2 x 2           | 616.09 um                             |
|                                 | = 616.09 um                           |                                       |
+---------------------------------+---------------------------------------+---------------------------------------+
| height left for channels        | 1164.24 - 616.09 = 548.15 um          | 1050.84 - 616.09 = 434.75 um          |
+---------------------------------+---------------------------------------+---------------------------------------+
| channels L and S                | 548.15 / 3 = 182.7, 48 rows           | 434.75 / 3 = 144.9, 38 rows           |
|                                 | = 181.44 um                           | = 143.64 um                           |
+---------------------------------+---------------------------------------+---------------------------------------+
| channel N                       | 548.15 - 2 x 181.44 = 185.27 um       | 434.75 - 2 x 143.64 = 147.47 um       |
+---------------------------------+---------------------------------------+---------------------------------------+
| wires at channel S's mouth      | 560 in 181.44 um, 65% of the tracks   | 432 in 143.64 um, 63% of the tracks   |
+---------------------------------+---------------------------------------+---------------------------------------+
| link pins in channel L          | 134.2 of 181.44 um                    | 134.2 of 143.64 um                    |
+---------------------------------+---------------------------------------+---------------------------------------+

At depth 4 the die coordinates are channel L 11.3 to 192.8 um, row E 192.8 to 329.8, row D 331.8 to 450.5, channel S
450.5 to 632.0, rows C and B 632.0 to 871.5, channel N 871.5 to 1056.8 and row A 1056.8 to 1175.6. The bank block
starts at x = 742.1 um. Rows are cut 5 um from every macro edge, no cells are placed within 10 um of a macro's pin
edge, and the 40 um gap between the two macros of a row is kept free for wires between the channels. During global
placement the channels are held to 55% density, because their mouths would otherwise fill as densely as the strip and
run short of tracks.

The channels get the bank interface flops and the FIFO sides, about a quarter of the flops. The strip (719.5 x 1164.2
um, 0.84 mm2) holds the rest, about 0.40 mm2 of cells, so it starts near 48% density. The floorplan script recomputes
every row of the table from the synthesized area, and the floorplan check in CI holds the placed design to the
utilization, the pin sides, the macro orientations, the keep-outs and the routing layers.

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

There are eight chains. Chains 0 to 5 are on clk_core, chain 6 on clk_link and chain 7 on clk_ring. No chain mixes
clocks, so no lockup latch is needed, and no chain ends on a synchronizer's first stage. Flops are swapped after the
floorplan and stitched by location after the first global placement. In shift mode ``scan_en`` and ``test_mode`` are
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

Trunk insertion budget. The farthest sinks are the clock pins of banks 1 and 3, in the middle of their pin edges
(386.5 um from the macro origin). At depth 4 the trunk runs 530 um north to the middle of channel S, 720 um east to
the junction at the strip edge, 423 um north to the middle of channel N and 1211 um east along it, 2.88 mm in all. We
give the buffered trunk 2.0 ns (0.69 ns/mm at the slow corner) and the gate and leaf tree 0.8 ns, so the farthest
region sees 2.8 ns against the 3.0 ns limit. The near regions are delayed to arrive no earlier than 2.2 ns, which keeps
skew within 0.6 ns. At depth 3 the same path is 2.66 mm, which leaves more margin.

Register paths on clk_core. Clock-to-output of a flop (0.35 ns) and setup (0.10 ns) take 0.45 ns, and uncertainty
takes 0.214 ns. OCV costs 5% on each side of the clock path that launch and capture do not share. Inside one region
the unshared part is the leaf below the gate (at most 0.8 ns), so 0.08 ns, and the merge loop keeps about 6.3 ns for
logic and wire. Between regions the unshared part reaches about 2.3 ns, so OCV costs 0.23 ns, skew up to 0.6 ns, and
about 5.6 ns is left. The bank read path has 7.1428 - 0.214 - 0.10 - 0.08 = 6.75 ns for the macro's 5.4 ns, a margin
of 1.3 ns, which is why the capture flops sit at the pins. The gate enable flop of R9 is launched from the leaf at
2.8 ns and captured at the gate on the tap at 2.0 ns, which leaves 7.1428 - 0.8 - 0.214 - 0.35 - 0.2 = 5.6 ns for a
local wire.

Port budgets. Every budget counts from the mean clock arrival at the registers of its clock, so the insertion delay
does not eat into it. The registers on port paths must then arrive within 0.3 ns of that mean.

- ``evt_in_valid`` and ``evt_in_data`` arrive 3.2 ns after the mean. The port register may capture 0.3 ns early, so
  setup keeps 7.1428 - 0.3 - 3.2 - 0.214 - 0.10 = 3.33 ns for the wire from the north pins. With a minimum input delay
  of 0 ns and a capture up to 0.3 ns late, hold needs at most a few delay cells.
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

Figures and own checks
----------------------

The workload run prints ``FIGURE events_per_kcycle N``, the events accepted per 1000 core cycles over a stretch in
which the source offers an event every cycle, which must be 1000. It then runs beam-blanked frames, whose window the
idle-power script uses. Our own scripts measure what the sign-off command does not:

- utilization and outline against this document,
- insertion delay and skew per clock, and latency per region of the trunk,
- the share of gated clk_core flops (at least 90%),
- standard-cell power on blanked frames against full load (at most 15%),
- a scan shift simulation through every chain,
- a four-state reset simulation in which no control output is unknown after reset,
- the floorplan check in CI (utilization, keep-outs, pin sides, macro orientation, chains, routing layers).
