Interface of the icr block
==========================

The block takes 32-bit events on a valid/ready input on clk_core and sends 64-bit words of two events on a valid/ready
output on clk_link. A register ring on clk_ring configures it and reads its counters. Everything a testbench needs to
check the block from its ports is given here. The derivative ``icr_d3`` is the same block at ring depth 3, and section
Ring depth gives what differs. Figures that depend on the ratio of the clocks are given for clk_core at 140 MHz and at
160 MHz (6.25 ns), the clock of the faster speed grade, with clk_link and clk_ring unchanged (see Throughput).

Ports
-----

The ports appear in the module header in the order of this table. A budget is the largest external delay, counted
from the mean clock arrival at the block's registers of the named clock. The smallest external delay is 0 ns on every
port. The scan ports get a quarter of their chain clock's period in both modes.

+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| port               | dir | width | clock              | edge of the die           | budget                  |
+====================+=====+=======+====================+===========================+=========================+
| ``clk_core``       | in  | 1     |                    | southwest corner          | 7.1428 ns (140 MHz)     |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``clk_link``       | in  | 1     |                    | east, beside the link     | 10.0 ns (100 MHz)       |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``clk_ring``       | in  | 1     |                    | west                      | 50.0 ns (20 MHz)        |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``rst_core_n``     | in  | 1     | asynchronous       | southwest, beside clock   |                         |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``rst_link_n``     | in  | 1     | asynchronous       | east, beside clk_link     |                         |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``rst_ring_n``     | in  | 1     | asynchronous       | west, beside clk_ring     |                         |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``evt_in_valid``   | in  | 1     | clk_core           | north                     | input 3.2 ns            |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``evt_in_ready``   | out | 1     | clk_core           | north                     | output 3.2 ns           |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``evt_in_data``    | in  | 32    | clk_core           | north                     | input 3.2 ns            |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``link_out_valid`` | out | 1     | clk_link           | east, south end           | output 4.0 ns           |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``link_out_ready`` | in  | 1     | clk_link           | east, south end           | input 4.0 ns            |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``link_out_data``  | out | 64    | clk_link           | east, south end           | output 4.0 ns           |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``ring_in_valid``  | in  | 1     | clk_ring           | west                      | input 25 ns             |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``ring_in_data``   | in  | 32    | clk_ring           | west                      | input 25 ns             |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``ring_out_valid`` | out | 1     | clk_ring           | west                      | output 25 ns            |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``ring_out_data``  | out | 32    | clk_ring           | west                      | output 25 ns            |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``scan_en``        | in  | 1     | static, 0 in func  | south, west end           | input 10 ns in shift    |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``test_mode``      | in  | 1     | static, 0 in func  | south, west end           | static                  |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``scan_in``        | in  | 8     | chain's clock      | south, west end           | input 10 ns in shift    |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+
| ``scan_out``       | out | 8     | chain's clock      | south, west end           | output 10 ns in shift   |
+--------------------+-----+-------+--------------------+---------------------------+-------------------------+

The resets are active low, asserted asynchronously and released synchronously inside, each on its own clock. They are
the only asynchronous inputs. Chains 0 to 5 run on clk_core, chain 6 on clk_link and chain 7 on clk_ring, all at 40 ns
in shift mode, where ``scan_en`` and ``test_mode`` are 1. ``scan_out`` is driven low in the RTL and connected when the
chains are stitched.

Formats
-------

An event, on the input and inside an output word, is 32 bits. A beat with charge 0 is a row marker and carries no
event.

+-------+------------+----------------------------------------------------------+
| bits  | field      | meaning                                                  |
+=======+============+==========================================================+
| 31:24 | row        | sensor row, 0 to 255                                     |
+-------+------------+----------------------------------------------------------+
| 23:16 | column     | sensor column, 0 to 255, in tile column / 32             |
+-------+------------+----------------------------------------------------------+
| 15:10 | tag        | frame tag, counting modulo 64                            |
+-------+------------+----------------------------------------------------------+
| 9:0   | charge     | charge, 0 for a row marker                               |
+-------+------------+----------------------------------------------------------+

A stored slot is 16 bits. Charge 0 marks it empty.

+-------+-------------------+--------------------------------------------------+
| bits  | field             | meaning                                          |
+=======+===================+==================================================+
| 15    | merged            | a later event has merged into this slot          |
+-------+-------------------+--------------------------------------------------+
| 14:10 | column in tile    | column modulo 32                                 |
+-------+-------------------+--------------------------------------------------+
| 9:0   | charge            | stored charge, the sum once merged               |
+-------+-------------------+--------------------------------------------------+

A bank word holds the ``RING_DEPTH`` slots of one tile and row, slot k in bits 16k+15 to 16k. Slot 0 is the oldest.
Bank t at address a holds columns 32t to 32t+31 of row a.

+--------+------------------------------------------------------------------------------------+
| bits   | output word on ``link_out_data``                                                   |
+========+====================================================================================+
| 31:0   | the older event                                                                    |
+--------+------------------------------------------------------------------------------------+
| 63:32  | the newer event, or 32'h0 in the last word of a row with an odd count              |
+--------+------------------------------------------------------------------------------------+

An output event is the stored event with its absolute column (32 x tile + column in tile), the tag of the frame it was
stored from, and its charge, which is the sum for a merged slot. The merged flag is not sent.

A ring word is 32 bits.

+-------+------------+----------------------------------------------------------------------+
| bits  | field      | meaning                                                              |
+=======+============+======================================================================+
| 31:28 | hop        | blocks still to pass before the addressed one                        |
+-------+------------+----------------------------------------------------------------------+
| 27    | write      | 1 for a write, 0 for a read                                          |
+-------+------------+----------------------------------------------------------------------+
| 26    | response   | 0 on a request, 1 once a block has served it                         |
+-------+------------+----------------------------------------------------------------------+
| 25:24 | reserved   | 0                                                                    |
+-------+------------+----------------------------------------------------------------------+
| 23:16 | address    | register address                                                     |
+-------+------------+----------------------------------------------------------------------+
| 15:0  | data       | write data on a request, register value on a response                |
+-------+------------+----------------------------------------------------------------------+

Registers
---------

The register file is in the clk_ring domain. Unused bits read 0. A write to a read-only or unknown address is ignored,
and a read of an unknown address returns 0. The table gives release 5.0. Release 1.2 has the same registers with ID
0x1C43, and release 1.1 reads 0 in FRAME bits 14:13 and 0x1C42 in ID.

+------+-------------+--------+---------+-----------------------------------------------------------------------+
| addr | name        | access | reset   | bits                                                                  |
+======+=============+========+=========+=======================================================================+
| 0x00 | CONTROL     | RW     | 0x0001  | [0] MERGE_EN                                                          |
+------+-------------+--------+---------+-----------------------------------------------------------------------+
| 0x01 | CEILING     | RW     | 0x0258  | [9:0] single-electron charge ceiling (600 at reset)                   |
+------+-------------+--------+---------+-----------------------------------------------------------------------+
| 0x02 | MERGES      | RO     | 0x0000  | [15:0] merges in the last completed frame                             |
+------+-------------+--------+---------+-----------------------------------------------------------------------+
| 0x03 | REHITS      | RO     | 0x0000  | [15:0] re-hits in the last completed frame                            |
+------+-------------+--------+---------+-----------------------------------------------------------------------+
| 0x04 | OVERFLOWS   | RO     | 0x0000  | [15:0] kept events dropped by a full ring in the last completed frame |
+------+-------------+--------+---------+-----------------------------------------------------------------------+
| 0x05 | DISCARDS    | RO     | 0x0000  | [15:0] FIFO words discarded by clk_link resets in that frame          |
+------+-------------+--------+---------+-----------------------------------------------------------------------+
| 0x06 | FRAME       | RO     | 0x0000  | [15] a frame has completed since the clk_ring reset, [14] LOST,       |
|      |             |        |         | [13] NEW, [5:0] the tag of the last completed frame                   |
+------+-------------+--------+---------+-----------------------------------------------------------------------+
| 0x07 | ID          | RO     | 0x1C46  | [15:8] 0x1C, [7:4] ``RING_DEPTH``, [3:0] revision. 0x1C46 on ``icr``, |
|      |             |        |         | 0x1C33 on ``icr_d3`` and 0x1C48 on ``icr_160``                        |
+------+-------------+--------+---------+-----------------------------------------------------------------------+

ID bits 3:0 hold the revision of the layout. Release 1.0 reads 1, release 1.1 reads 2, release 1.2 reads 3,
revision B (release 3.0), an all-layer revision, reads 4, release 4.0 reads 5 and release 5.0 reads 6. Every later
revision raises it by one, whether it changes metal alone or every layer. Bits 15:4 do not change between releases. Each of the four bits comes from a tie-high and tie-low pair and
is set by metal and vias alone, so a change made in metal alone raises the revision too. Software can therefore tell
apart every layout of the block, including the metal revisions of one set of base layers. The derivative
``icr_d3`` has base layers of its own, so its revision starts again at 1, and bits 7:4 tell it apart from the block
(see Ring depth). The faster grade ``icr_160`` has the block's depth, so the block keeps revisions 1 to 7 and
``icr_160`` starts at 8.

Status bits of FRAME
--------------------

Software that polls the counters more slowly than frames end (one frame every 14.7 us at 140 MHz and 12.8 us at
160 MHz, about 294 and 256 clk_ring cycles) must know whether the counters are new and whether a snapshot was
overwritten before it was read. The tag wraps after 64 frames, in under a millisecond, so it cannot tell. Two read-only
bits of FRAME do.

+-----------+------+------------------------------------------------------------+------------------------+
| bit       | name | set                                                        | cleared                |
+===========+======+============================================================+========================+
| FRAME[13] | NEW  | at the clk_ring edge at which a snapshot is written        | by a read of FRAME     |
+-----------+------+------------------------------------------------------------+------------------------+
| FRAME[14] | LOST | when a snapshot is written while NEW is 1                  | by a read of FRAME     |
+-----------+------+------------------------------------------------------------+------------------------+

- Both are 0 after a clk_ring reset, with the rest of the register file.
- A read of FRAME is a read request that the node takes at hop 0 with FRAME's address. A write to FRAME is ignored
  and clears nothing, and its answer carries FRAME's value with both bits, as the answer of every write does. A word
  that the node passes on, or does not take, clears nothing.
- A read taken at the edge at which a snapshot is written returns the values before the snapshot, as every register
  does. After that edge NEW is 1 and LOST is 0.
- With ``capture`` for a snapshot written at an edge and ``read`` for a read of FRAME taken at it, the bits after the
  edge are ``NEW' = capture | (NEW & !read)`` and ``LOST' = !read & (LOST | (capture & NEW))``.

Software reads a consistent set of counters as follows:

1. read FRAME, whose NEW and LOST tell whether a snapshot came since the last read of FRAME and whether one of them was
   overwritten unread,
2. read the counters it needs,
3. read FRAME again.

Software keeps the group, from the first read of FRAME to the last, only when the last read shows NEW at 0, and such a
group always belongs to one frame. NEW at 1 means that a snapshot was written at the first read's edge or between the
two reads, and software reads the group again. One such group is whole all the same: when the snapshot was written
at the edge that took the group's last counter read, every answer still holds the older frame, and the group is read
again needlessly. Release 1.1 has no status bits, and there the two reads of FRAME are compared instead. That comparison does
not work on release 1.2. When NEW is 1 at the first read, that read clears it, so the two reads differ and good
counters are thrown away.

The ring has no retry. A read of FRAME whose answer is lost after the node took it, for example in a later copy's
clk_ring reset, has still cleared NEW and LOST, and what they showed is gone. The next read of FRAME shows NEW at 0
unless another snapshot came, even if the snapshot that had set NEW was never read, and a LOST that was set is not
shown again. The counters themselves are kept, and a group whose answers all arrive is still judged correctly by its
last read of FRAME.

Ring protocol
-------------

The ring has no backpressure. Every clk_ring cycle in which the node is out of reset it takes ``ring_in_valid`` and
``ring_in_data`` and presents one word on ``ring_out_valid`` and ``ring_out_data`` one cycle later. ``ring_out_valid``
is a registered copy of ``ring_in_valid``.

+------------------------------------+-------------------------------------------------------------------------+
| word taken                         | word sent one cycle later                                               |
+====================================+=========================================================================+
| response 1                         | the same word                                                           |
+------------------------------------+-------------------------------------------------------------------------+
| request, hop not 0                 | the same word with hop less one                                         |
+------------------------------------+-------------------------------------------------------------------------+
| request, hop 0, write              | the register is written, and the word goes on with response 1 and data  |
|                                    | set to the register's value after the write                             |
+------------------------------------+-------------------------------------------------------------------------+
| request, hop 0, read               | the word goes on with response 1 and data set to the register's value   |
+------------------------------------+-------------------------------------------------------------------------+

A reserved field is passed on as received, and an answer keeps hop 0 and the write bit as received. A cycle with
``ring_in_valid`` at 0 carries no word: no register is written or read, and NEW and LOST are not cleared. While
``rst_ring_n`` is low the node takes nothing and ``ring_out_valid`` is 0. Of the words after the pin rises, those at
the first two clk_ring edges are lost and those from the fourth edge on are taken. The third edge depends on the
synchronizer (taken in RTL simulation).

Valid/ready rules
-----------------

A transfer happens on a rising clock edge at which valid and ready are both 1. This holds for the event input on
clk_core and the link output on clk_link.

- While valid is 1 and ready is 0, the sender must keep valid at 1 and the data unchanged.
- Ready may rise and fall at any time, whatever valid does. The block never waits for ``evt_in_valid`` before raising
  ``evt_in_ready``, and ``link_out_valid`` never waits for ``link_out_ready``.
- ``evt_in_ready`` and ``link_out_valid`` come straight from flops. ``evt_in_valid`` and ``link_out_ready`` reach only
  flop inputs, through a few gates.
- The block keeps ``link_out_valid`` and ``link_out_data`` stable until the word is taken. A reset of clk_link is the
  only exception.
- ``evt_in_ready`` is 0 while clk_core is in reset and until the reset sequence below has ended.

Every row of every frame presents at least one beat, so a row without events sends one marker. Beats arrive in row
order, at most eight to a row. All beats of one frame carry the same tag, and the next frame's tag is one more,
modulo 64, unless frames were lost upstream.

Function
--------

The block behaves exactly like the following sequential model, which takes the accepted beats in order. It holds a
stored frame (its tag Ts and a valid flag, and for each row eight tiles of ``RING_DEPTH`` slots) and an open frame
(tag T, open row r, and the kept events of its rows). Out of reset there is neither.

Frame and row tracking. For each accepted beat b:

- With no open frame, the frame of tag b.tag opens with r = b.row.
- When b.tag differs from T, or b.row is less than r, the rows r to 255 close in turn, the open frame becomes the stored
  frame, and a new frame of tag b.tag opens at row 0. The rows from 0 to b.row - 1 then close in turn.
- When b.row is greater than r in the same frame, the rows from r to b.row - 1 close in turn.

Legal traffic never skips a row. A skipped row closes as if it had sent one marker. Such closing can stall the input
for a few cycles per row.

Events. A marker does nothing more. For an event e at (row, column) with charge q:

- Its candidates are the non-empty stored slots in rows row - 1 to row + 1 (rows outside 0 to 255 are empty) whose
  absolute column lies in column - 1 to column + 1. There are none unless the stored frame is valid and Ts equals
  T - 1 modulo 64.
- A candidate is eligible when it is not merged, MERGE_EN is 1, and its charge plus q is less than CEILING.
- With at least one eligible candidate, the winner is chosen by distance class (same pixel first, then the four edge
  neighbors, then the four corners), then the lower row, then the lower column, then the lower slot (the older). The
  winner's merged flag is set and its charge becomes the sum. MERGES counts one.
- Otherwise e is kept. It is appended as the newest slot of tile column / 32 in row ``row`` of the open frame. If that
  ring already holds ``RING_DEPTH`` slots, slot 0 is dropped, the rest move down one place, and OVERFLOWS counts one.
  If e had at least one candidate, REHITS counts one.

Row close. When row r of the open frame closes, the stored frame's row r - 1 retires, if r is at least 1. When row 255
closes, stored rows 254 and 255 retire, in that order. When the open frame's row 255 has closed, the open frame becomes
the stored frame (Ts is set to T) and the counters are snapshotted.

Retirement. The non-empty slots of a retiring row leave in tile order, then slot order, two events per output word.
A row with an odd count pads its last word, and each row starts a new word. An empty row sends nothing. Without a
valid stored frame nothing retires. Events still stored when traffic stops leave only when later frames pass, for
example blanked frames of markers.

Counters. MERGES, REHITS and OVERFLOWS count the events of one frame. When its row 255 closes, they are copied to the
registers together with the frame's tag in FRAME, and cleared. DISCARDS counts the FIFO words dropped by resets of
clk_link during the frame and is copied and cleared at the same time. A count added after the beat that ends a frame
is accepted and before that frame's snapshot lands may fall in either frame. All four count modulo 65,536. In legal traffic
a frame holds at most 2,048 events, so the first three never wrap.

Configuration. MERGE_EN and CEILING in use change only at the start of a frame, to the values last written over the
ring (see the meeting of a register write and a frame boundary below). Every event of a frame is therefore judged with
one pair of values, and a write never changes the handling of a frame already open.

Ring depth
----------

``RING_DEPTH`` is the number of slots that one tile row of the stored frame holds. The block ``icr`` has depth 4. The
derivative ``icr_d3`` has depth 3, with the block's ports, formats, registers, timing and function. Only the
following values differ. The faster grade ``icr_160`` has the block's depth and differs from it in its clk_core
period, its top module and its ID, and in two points of timing inside the block, the bank read and the edge at which
a frame's first beat takes new register values (see When requests meet).

+--------------------------------------------+------------------------+------------------------+------------------------+
| item                                       | ``icr``                | ``icr_d3``             | ``icr_160``            |
|                                            | release 5.0            | release 5.0            | release 5.1            |
+============================================+========================+========================+========================+
| top module                                 | ``icr``                | ``icr_d3``             | ``icr_160``            |
+--------------------------------------------+------------------------+------------------------+------------------------+
| ``RING_DEPTH``                             | 4                      | 3                      | 4                      |
+--------------------------------------------+------------------------+------------------------+------------------------+
| bank word                                  | 64 bits, slots 0 to 3  | 48 bits, slots 0 to 2  | 64 bits, slots 0 to 3  |
+--------------------------------------------+------------------------+------------------------+------------------------+
| kept events that one tile row of a frame   | 4                      | 3                      | 4                      |
| holds                                      |                        |                        |                        |
+--------------------------------------------+------------------------+------------------------+------------------------+
| first kept event of a tile row that drops  | the fifth              | the fourth             | the fifth              |
| slot 0 and counts in OVERFLOWS             |                        |                        |                        |
+--------------------------------------------+------------------------+------------------------+------------------------+
| ID                                         | 0x1C46                 | 0x1C33                 | 0x1C48                 |
+--------------------------------------------+------------------------+------------------------+------------------------+

A testbench takes the depth from ID bits 7:4. Throughput and its bounds below do not depend on the depth, because a
sensor row sends at most eight events and a stored row therefore still fills at most four output words.

Throughput
----------

The block accepts one beat per clk_core cycle. ``evt_in_ready`` is a flop, so when the pipeline stops issuing beats the
port register and one skid entry take the beats already on their way, and ``evt_in_ready`` falls at the edge that
fills the skid. Rows of eight beats offered back to back at full rate, with ``link_out_ready`` held at 1, never see
``evt_in_ready`` at 0, and the workload run measures 1000 events per 1000 cycles.

A row change is admitted only when the close of the previous row can complete on time (see the specification). Closes
are therefore at least three cycles apart, and the retire unit must have moved all but three words of the row before.
For rows of b beats offered back to back, one beat per cycle, ``evt_in_ready`` stays at 1 exactly when all of the
following hold:

- b is at least 3,
- every retiring stored row other than row 255 holds at most 2b events, so that its w words satisfy w <= b,
- at the frame boundary, where the close of row 255 retires rows 254 and 255, max(w254, 1) + w255 <= 2b,
- the FIFO never refuses a word.

The first three follow cycle by cycle from the close. Let the first beat of row r + 1 issue with the close of row r in
cycle D. The close takes effect at edge C = D + 3, the banks read row r + 4 at C + 1 and write row r at C + 2, and the
capture registers are free again after C + 2. The next close may issue no earlier than cycle D + 3, when no token is in
S2 or S3, and with b = 3 that is exactly the cycle of row r + 2's first beat. At C the retire unit takes stored row
r - 1, w words, and moves one per cycle into its queue at C + 1 to C + w, while the queue hands one per cycle to the
FIFO and so never holds more than one. The next close issues in cycle D + b = C + b - 3 and needs at most three words
left, w - (b - 3) <= 3, which is w <= b. At the frame boundary the close of row 255 loads row 254, and row 255 follows
when row 254's last word moves (one cycle later if row 254 is empty), so rows 254 and 255 share the time of the two
closes after it.

The last condition depends on the link. With ``link_out_ready`` at 1 the link takes one word per clk_link cycle, so
L = Tcore / Tlink words per core cycle, where Tcore and Tlink are the periods of clk_core and clk_link. Rows that retire
w words every b cycles fill the 256-word FIFO from empty after about 256 / (w/b - L) cycles when w/b exceeds L. Sensor
rows last eight cycles and retire at most four words, 0.5 word per cycle, so the FIFO never fills while the link runs
at full rate, as long as L is at least 0.5 (clk_core at 200 MHz or slower).

+----------------------------------------------+--------------------+-----------------------+-----------------------+
| figure                                       | formula            | clk_core at 140 MHz   | clk_core at 160 MHz   |
+==============================================+====================+=======================+=======================+
| words the link takes per core cycle          | L = Tcore / Tlink  | 0.714                 | 0.625                 |
+----------------------------------------------+--------------------+-----------------------+-----------------------+
| events per second at full load               | 1 / Tcore          | 140 M                 | 160 M                 |
+----------------------------------------------+--------------------+-----------------------+-----------------------+
| link busy at full load (0.5 word per cycle)  | 0.5 / L            | 70%                   | 80%                   |
+----------------------------------------------+--------------------+-----------------------+-----------------------+
| cycles per row once the FIFO is full         | w / L              | 1.4 w, 5.6 for w = 4  | 1.6 w, 6.4 for w = 4  |
+----------------------------------------------+--------------------+-----------------------+-----------------------+
| cycles until the FIFO is full at one word    | 256 / (1 - L)      | about 900             | about 680             |
| per cycle                                    |                    |                       |                       |
+----------------------------------------------+--------------------+-----------------------+-----------------------+
| words gained per cycle by three-beat rows    | 2/3 - L            | none (the link is     | 0.042, full after     |
| over stored rows of two words                |                    | faster)               | about 2,048 rows      |
+----------------------------------------------+--------------------+-----------------------+-----------------------+
| a frame of 256 rows of eight cycles          | 2048 Tcore         | 14.6 us, 293 clk_ring | 12.8 us, 256 clk_ring |
|                                              |                    | cycles                | cycles                |
+----------------------------------------------+--------------------+-----------------------+-----------------------+
| 256 closes of three cycles, the least time   | 768 Tcore          | 5.5 us, 110 clk_ring  | 4.8 us, 96 clk_ring   |
| between two snapshots                        |                    | cycles                | cycles                |
+----------------------------------------------+--------------------+-----------------------+-----------------------+

When a condition fails, rows take longer:

+--------------------------------------+--------------------------------------------------------------------------+
| case                                 | cycles per row                                                           |
+======================================+==========================================================================+
| b = 2 or b = 1                       | 3 (two beats or one beat per three cycles)                               |
+--------------------------------------+--------------------------------------------------------------------------+
| w > b, FIFO with room                | w (the retire unit moves one word per cycle)                             |
+--------------------------------------+--------------------------------------------------------------------------+
| FIFO full                            | w / L, the link's pace                                                   |
+--------------------------------------+--------------------------------------------------------------------------+

For example, three-beat rows behind a dense frame (eight events, so four words, per stored row) take four cycles per
row at first. At one word per cycle against L the FIFO fills after about 256 / (1 - L) cycles, 900 at 140 MHz and 680
at 160 MHz, and from then on rows take 4 / L cycles, 5.6 and 6.4. A stored frame with at most six events per row lets
three-beat rows run at full rate while the FIFO has room. At 140 MHz the link keeps up with three-beat rows over stored
rows of up to four events, two words every three cycles. At 160 MHz it does not, and such rows fill the FIFO after
about 2,048 rows, eight frames.

A word written into an empty FIFO reaches the link port at the fifth clk_link edge after the write, 51 to 57 ns after
the clk_core edge at which the FIFO took it, as seen with clk_core at 140 MHz.

Reset of one domain
-------------------

Each reset is asserted asynchronously and released at the second rising edge of its own clock after the pin rises.
In simulation the reset acts on the falling edge of the pin, so a testbench must start with each reset pin high for a
few cycles of its clock and then pull it low.

Assertion acts at once, between clock edges. When ``rst_core_n`` falls, ``evt_in_ready`` is 0 before the next
clk_core edge, and no beat is taken at that edge. In the same way ``link_out_valid`` is 0 as soon as ``rst_link_n``
falls, and ``ring_out_valid`` as soon as ``rst_ring_n`` falls. The testbench samples each output a short time after
the pin falls (a quarter of the period for clk_core, 1.8 ns at 140 MHz and 1.6 ns at 160 MHz, 2 ns for clk_link and
10 ns for clk_ring), with the pin falling just after a falling edge of its own clock.

In the tables, "edge n" is the n-th rising edge of the named clock after the event in the row above, unless a row
says otherwise. A two-flop synchronizer shows a level at its second edge, or at its third if the first flop misses
setup in silicon, which RTL simulation never shows. Gray pointers, macro control registers and handshake data keep
their values through another domain's reset.

The edge numbers given below for one reset length count the edges of one clock across steps of another, and hold with
clk_core at 140 MHz. At 160 MHz a step of clk_link or clk_ring spans more clk_core edges. In a directed RTL simulation
of run T5, after a clk_core reset of three cycles or of 30 ns, the write side ran again three to four clk_core edges
later than at 140 MHz. In the reset_core_config run the fresh configuration after such a reset with the ring idle was
in use five edges later (edges 32 and 30 after ``rst_core_n`` rose, against 27 and 25). After a clk_link reset of
three cycles the link side ran at the same clk_link edge and the core side two clk_core edges later.

The FIFO's capacity of 256 words counts every word written and not yet taken at the port, including up to three
words in the link side's read-ahead (the port register, a spare register and the macro's output). A flush zeroes the
write pointer on the core side and the read and taken pointers on the link side, with each side's part done by its
own clock.

A reset of clk_core alone, with the link running:

+-------------------------------+---------------------------------------------------------------------------------+
| when                          | what is seen                                                                    |
+===============================+=================================================================================+
| assertion                     | ``evt_in_ready`` 0. Window, row buffer, occupancy map, counters and sequencer   |
|                               | cleared, so the open and stored frames are lost. The configuration in use       |
|                               | returns to 1 and 600 and the core asks for a fresh transfer.                    |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_link edges 1 and 2        | the link side still sends words normally                                        |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_link edge 3               | the link side stops reading. The spare word and the macro's output word are     |
|                               | dropped. The word on the port stays, with ``link_out_valid`` at 1, until it is  |
|                               | taken, whenever that is.                                                        |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_link edges 4 to 6         | link pointers zeroed and the flush acknowledged, even while the core is still   |
|                               | in reset                                                                        |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_core edge 2 after the pin | release. The core sees the acknowledge two edges later, then zeroes its         |
| rises                         | pointer and ends its request in three more edges.                               |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_link 3 edges later        | the link side runs again. ``link_out_valid`` rises again only with a word       |
|                               | written after the flush.                                                        |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_core 3 edges later        | the write side runs again (clk_core edge 16 after the release for a reset of    |
|                               | three cycles)                                                                   |
+-------------------------------+---------------------------------------------------------------------------------+
| fresh transfer loaded         | CONTROL and CEILING from the register file are in use. The core loads only a    |
|                               | transfer whose request rises after it has seen the request low, so a transfer   |
|                               | that the ring side started during the reset is staged and acknowledged, and the |
|                               | next one is loaded. In RTL simulation at 140 MHz the values were in use at      |
|                               | clk_core edge 25 after ``rst_core_n`` rose for a 30 ns pulse with the ring      |
|                               | idle, and at edges 44 to 52 after a reset across 16 clk_ring edges.             |
+-------------------------------+---------------------------------------------------------------------------------+

``evt_in_ready`` rises at the second clk_core edge after both the write side runs and the fresh values are in use, and
the first beat can be taken at the next edge. That beat opens a frame at its own row with no stored frame, so its
events are only kept. The word left on the port is sent once but is outside the FIFO's count. The words dropped by
this reset are not counted anywhere, because the counters restart too. A snapshot whose request the ring side has
begun to synchronize when ``rst_core_n`` falls still lands whole, by the second clk_ring edge after the fall. Any other
snapshot that has not reached the registers is lost with the core's state, and the registers keep what they held,
with NEW and LOST unchanged. The snapshot of a frame can therefore be lost when the beat that ended it was accepted at most 10
clk_ring cycles before the assertion (see When requests meet).

Counted from the pin, ``evt_in_ready`` is 0 at clk_core edges 1 to 10 after ``rst_core_n`` rises, whatever the other
domains do, and it can first be 1 at edge 11. The release is at edge 2. The core sees the acknowledge at edge 4 at the
earliest, which needs a link side that acknowledged during the reset. It zeroes its pointer and ends its request at
edge 7, and the write side runs at edge 10. ``evt_in_ready`` is a flop that rises only after that. In the RTL
simulations of the testbench it rose at edges 14 to 54 after resets in mid-traffic and at edge 31 at power-up with
clk_core at 140 MHz, and at edges 16 to 61 and at edge 38 at 160 MHz, where the steps that wait for clk_link and
clk_ring span more clk_core edges. A reset longer than about three clk_ring cycles takes the second transfer and
gives the later figures (46 to 54 at 140 MHz).

A reset of clk_link alone, with the core running:

+-------------------------------+---------------------------------------------------------------------------------+
| when                          | what is seen                                                                    |
+===============================+=================================================================================+
| assertion                     | ``link_out_valid`` 0. The port word and the read-ahead words are dropped.       |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_core edge 3 after the     | retirement holds. A word accepted by the FIFO at this edge is still written and |
| assertion                     | counted.                                                                        |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_core edge 5 after the     | the words written and not taken at the port are added to DISCARDS, whether or   |
| assertion                     | not the link is still in reset                                                  |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_link edge 2 after the pin | release. The link sees the flush request two edges later, zeroes its pointers   |
| rises                         | and acknowledges in four more edges.                                            |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_core, 2 to 5 edges later  | the core sees the acknowledge, zeroes its pointer and ends its request          |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_link, 3 edges later       | the link side runs. ``link_out_valid`` rises with the first new word.           |
+-------------------------------+---------------------------------------------------------------------------------+
| clk_core, 3 edges later       | retirement resumes, in order, with the row it held                              |
+-------------------------------+---------------------------------------------------------------------------------+

For a link reset of three cycles, the link side runs at clk_link edge 13 after the release and the core side at
clk_core edge 20, and the first new word reaches the port at clk_link edge 20. While retirement holds, a row close
that needs the retire unit waits, so ``evt_in_ready`` can fall.

A reset of clk_ring alone:

- ``ring_out_valid`` falls at assertion, and the node neither takes nor forwards words until its release, as stated
  under the ring protocol. Words sent to the block meanwhile are lost, including those for later blocks.
- The register file returns to its reset values, and the first read after the release returns them.
- The ring side waits three cycles after the release before it starts a handshake. At clk_ring edge 6 after the pin
  rises it sends CONTROL and CEILING as the register file then holds them, and the core takes them at its next frame
  start.
- A snapshot whose request is still up is then taken whole. One taken before the reset is lost with the register file.
  A configuration transfer that the core had begun to take completes with the old data, which was held still. The
  core never uses a mix of old and new bits.

With both FIFO resets at once, as at power-up, there is one flush and no discard. A link reset during a flush that the
core started is absorbed into it. A link reset just after it acknowledged a flush starts a new one, which reports 0
discarded words. A core reset during a flush that the link started completes it as a core flush, without a discard
report. A link reset before the word left on the port by a core reset is taken drops that word without a count.

A clk_core reset while clk_link is in reset. When ``rst_link_n`` is low at any time while ``rst_core_n`` is low, the
flush of the core reset needs the link side's acknowledge. The link side is released at clk_link edge 2 after
``rst_link_n`` rises, sees the flush request two edges later and acknowledges at edge 8, as in the table of a clk_link
reset. The core then still needs its own synchronizer and flush steps. ``evt_in_ready`` therefore stays 0 until
clk_link edge 8 after ``rst_link_n`` rises, and the bound of edge 11 after ``rst_core_n`` rises holds as well. This is
the case of a link reset absorbed into a flush that the core started, with the link held longer than the core, and no
discard is reported. In RTL simulation, for a clk_core reset of 10 cycles inside a clk_link reset of 150 cycles,
``evt_in_ready`` rose 15 clk_link cycles after ``rst_link_n`` rose.

A clk_core reset while clk_ring is in reset. When ``rst_ring_n`` is low at any time while ``rst_core_n`` is low, the
fresh configuration can only be a transfer that the ring side starts after its own release. When the core has left its
reset by then, it is the first, which the ring side sends at clk_ring edge 6 after ``rst_ring_n`` rises.
``evt_in_ready`` stays 0 until then, and the bound of edge 11 after ``rst_core_n`` rises holds as well. The
configuration in use is then the reset values (CONTROL 0x0001, CEILING 600) with every write taken after
``rst_ring_n`` rose and before that transfer starts, which is after both pins have risen. A write taken before the
clk_ring reset is lost. In RTL simulation, for a clk_core reset of 10 cycles inside a clk_ring reset of 30 cycles,
``evt_in_ready`` rose between clk_ring edges 6 and 7, four clk_core edges after edge 6.

When requests meet
------------------

A merge and a retire on one slot. Stored row r - 1 retires at the edge at which row r's close takes effect, and that
close travels behind the last event of row r, which has been written by then. Every event that can merge into row
r - 1 belongs to rows r - 2 to r, so its merge is written before the slot retires, and the output carries the sum.
Events of row r + 1 never see row r - 1.

A write and a read of one bank. A bank does one access per edge. Each close reads address r + 4 at edge C + 1 and
writes address r at edge C + 2, and the next close comes no earlier than C + 3, so a read and a write never meet at one
edge. Address a is read four closes before it is written, so every read returns the stored frame's row (or, for rows 0
to 3 read at the end of a frame, the open frame's own rows, which become the stored frame), never a row of the frame
being written. The capture registers take the read data at C + 2, the edge of the write, from the macro's output,
which holds the read word until the next read. In ``icr_160`` the read of address r + 4 comes at edge C, the bank has
no access at C + 1, and the capture registers take the word at C + 2, two cycles after the read.

A register write and a frame boundary. A write taken by the node at clk_ring edge w is in the core, staged, at the
third clk_core edge after clk_ring edge w + 1, or one edge later when the synchronizer's first flop misses. If a
transfer was already running, it is staged up to about seven clk_ring cycles later. The staged values go into use at
the edge that loads the first beat of a new frame into the port register. That is the edge that accepts the beat,
unless an older beat is still held there. A frame that starts at the edge that stages new values keeps the old ones.
For a testbench:

- a frame whose first beat is accepted at least 10 clk_ring cycles after the write was taken uses the new value,
- a frame whose first beat reached the port register before the write was taken uses the old value,
- the one frame in between may use either, and every later frame uses the new value.

Both registers travel in one transfer, but a write of CONTROL and a later write of CEILING may take effect at
different frame starts.

In ``icr_160`` the staged values go into use at the edge that issues a new frame's first beat from the port register,
and that beat gathers with them. A first beat that waits in the port register while new values are staged therefore
uses them. For a testbench the second rule above reads: a frame whose first beat issued from the port register before
the write was taken uses the old value.

A register write and a clk_core reset. A write of CONTROL or CEILING that the node takes before ``rst_core_n`` rises,
during the reset or before it, is in the values in use when ``evt_in_ready`` rises unless a clk_ring reset follows it,
so the first frame after the reset uses it. A write taken after ``rst_core_n`` rises follows the rule above.

FIFO full and empty at once after a flush. While a flush runs, the write side refuses words as if full and the link
side reads nothing as if empty, and neither uses its synchronized copy of the other pointer. After a clk_core reset the
port may still show the one word left there, so the link shows a word while the FIFO behind it is empty and the core
sees no room. When the flush ends both pointers are 0. The write side then sees 256 free words, because the word left
on the port is outside the count, and the link side sees no word until the first new one has passed its synchronizer.
No word is sent twice, and none is lost beyond those that the flush drops by rule.

A ring request addressed here while a snapshot arrives. The snapshot writes MERGES, REHITS, OVERFLOWS, DISCARDS and
FRAME at one clk_ring edge. A read that the node takes at that edge returns the values before the snapshot, and a read
at any later edge returns the new ones. Every read therefore returns the value of one frame, and NEW in the last read
of FRAME shows whether a snapshot fell inside a group of reads (see Status bits of FRAME).

A snapshot reaches the registers within 10 clk_ring cycles of the close of the frame's row 255, which issues with the
next frame's first beat. The request crosses a two-flop synchronizer and the ring side writes at the next edge, about
four clk_ring cycles in all. Behind a snapshot still in flight it takes about seven. Two snapshots are at least 256
closes apart, three core cycles each, which is 110 clk_ring cycles at 140 MHz and 96 at 160 MHz, so in legal traffic a
snapshot never waits for another. The beat issues a few core cycles after it is accepted unless admission holds it (see
Throughput), so with the link taking words a testbench can read the counters 10 clk_ring cycles after that beat is
accepted.

A frame that repeats its tag. A beat with the open frame's tag and a row below the open row starts a new frame, as
stated under Function. The stored frame then has the new frame's own tag, not one less, so the new frame finds no
candidates and counts no merges and no re-hits. Its configuration switches at its first beat like that of any frame,
but without candidates no port shows which values it used. A value written during the earlier frame can be seen only
from the next frame with a new tag. The repeated frame's snapshot writes the same tag into FRAME, so only NEW shows
that it landed. Release 1.1 has no NEW, and there a testbench must wait the 10 clk_ring cycles above before it reads
the counters.

A merge and a re-hit judged on the same slot in consecutive cycles. An event that merges into slot s in S2 has s
masked for the event behind it, which is in S2 one cycle later, and s is masked once more for the event after that,
until the write lands. The next event cannot merge into s. If it finds no other eligible candidate it is kept, and it
counts as a re-hit because s matched its column window.

Two events picking the same slot in consecutive cycles. The second event sees the slot masked and takes its next
candidate in the order above, or is kept. In both cases the result equals the sequential model.
