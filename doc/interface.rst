Interface of the icr block
==========================

The block takes 32-bit events on a valid/ready input on clk_core and sends 64-bit words of two events on a valid/ready
output on clk_link. A register ring on clk_ring configures it and reads its counters. Everything a testbench needs to
check the block from its ports is given here.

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
and a read of an unknown address returns 0.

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
| 0x06 | FRAME       | RO     | 0x0000  | [15] a frame has completed since the clk_ring reset, [5:0] its tag    |
+------+-------------+--------+---------+-----------------------------------------------------------------------+
| 0x07 | ID          | RO     | 0x1C41  | [15:8] 0x1C, [7:4] ``RING_DEPTH``, [3:0] version 1 (0x1C31 at         |
|      |             |        |         | depth 3)                                                              |
+------+-------------+--------+---------+-----------------------------------------------------------------------+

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

A reserved field is passed on as received. While ``rst_ring_n`` is low, or until its release has passed the
synchronizer, the node takes nothing and ``ring_out_valid`` is 0.

Valid/ready rules
-----------------

A transfer happens on a rising clock edge at which valid and ready are both 1. This holds for the event input on
clk_core and the link output on clk_link.

- While valid is 1 and ready is 0, the sender must keep valid at 1 and the data unchanged.
- Ready may rise and fall at any time, whatever valid does. The block never waits for ``evt_in_valid`` before raising
  ``evt_in_ready``, and ``link_out_valid`` never waits for ``link_out_ready``.
- ``evt_in_ready`` and ``link_out_valid`` come straight from flops. ``link_out_ready`` and ``evt_in_valid`` are sampled
  by flops at the port.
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
clk_link during the frame and is copied and cleared at the same time. The counters cannot overflow, because a frame
holds at most 2,048 events.

Configuration. MERGE_EN and CEILING in use change only when the first beat of a new frame is accepted, to the values
last written over the ring (see the meeting of a register write and a frame boundary below). A write therefore never
changes the handling of a frame already open.

Throughput
----------

The block accepts one beat per clk_core cycle. Rows of eight beats offered back to back at full rate, with
``link_out_ready`` held at 1, never see ``evt_in_ready`` at 0, and the workload run measures 1000 events per 1000
cycles. A sensor row lasts eight core cycles, so every real row stream meets the bound below.

A row of n beats offered at one beat per cycle runs without backpressure when three conditions hold. We count cycles
from the edge at which the first beat of row r is accepted (cycle 0).

+--------+-------------------------------------------------------------------------------------------------------+
| cycle  | event                                                                                                 |
+========+=======================================================================================================+
| 0      | first beat of row r in S0                                                                             |
+--------+-------------------------------------------------------------------------------------------------------+
| 3      | close of row r - 1 completes: stored row r - 2 to the retire unit, row r + 2 into the window, the     |
|        | row buffer of row r - 1 into the bank write registers                                                 |
+--------+-------------------------------------------------------------------------------------------------------+
| 4      | banks write row r - 1 (occupied rows only)                                                            |
+--------+-------------------------------------------------------------------------------------------------------+
| 5      | banks read row r + 3 (occupied rows only)                                                             |
+--------+-------------------------------------------------------------------------------------------------------+
| 6      | row r + 3 captured at the bank pins                                                                   |
+--------+-------------------------------------------------------------------------------------------------------+
| 3 to   | retire unit writes the w words of stored row r - 2, one per cycle                                     |
| 2 + w  |                                                                                                       |
+--------+-------------------------------------------------------------------------------------------------------+
| n - 1  | last beat of row r in S0                                                                              |
+--------+-------------------------------------------------------------------------------------------------------+
| n      | first beat of row r + 1 in S0; it may enter S1 only if the close of row r can complete at n + 3       |
+--------+-------------------------------------------------------------------------------------------------------+
| n + 3  | last event of row r leaves S3, close of row r completes                                               |
+--------+-------------------------------------------------------------------------------------------------------+

The conditions are:

- the row r + 3 prefetch is captured by cycle n + 3, which needs n of at least 3,
- the retire unit has finished the previous row's w words by cycle n + 3, which needs w no more than n, that is at
  most 2n events in each retiring stored row,
- the FIFO has room for each word when it is written.

The third condition depends on the link. With ``link_out_ready`` at 1 the link takes 100/140 = 0.714 word per core
cycle. Rows that retire w words every n cycles fill the FIFO when w/n exceeds 0.714, after about 256 / (w/n - 0.714)
cycles from empty. Eight-beat rows retire at most four words per eight cycles (0.5 word per cycle), so the FIFO never
fills while the link runs. Three-beat rows behind a dense frame retire four words per row. They stall one cycle per row
on the retire unit at once, and the FIFO fills after about 900 cycles, from when the link sets the pace at 5.6 cycles
per row. Rows of two beats always stall, because the prefetch of row r + 3 is not captured in time.

Reset of one domain
-------------------

Each reset is asserted asynchronously and released at the second rising edge of its own clock after the pin rises.
In simulation the reset acts on the falling edge of the pin, so a testbench must start with each reset pin high for a
few cycles of its clock and then pull it low.
In the tables, "edge n" is the n-th rising edge of the named clock after the event in the row above, unless a row
says otherwise. A two-flop synchronizer shows a level at its second edge, or at its third if the first flop misses
setup in silicon, which RTL simulation never shows. Gray pointers, macro control registers and handshake data keep
their values through another domain's reset.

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
| fresh transfer loaded         | CONTROL and CEILING from the register file are in use (clk_core edge 20 after   |
|                               | the release for a 30 ns pulse with the ring idle)                               |
+-------------------------------+---------------------------------------------------------------------------------+

``evt_in_ready`` rises once the write side runs and the fresh transfer is loaded. The first beat accepted then opens a
frame with no stored frame, so its events are only kept. The word left on the port is sent once but is outside the
FIFO's count. The words dropped by this reset are not counted anywhere, because the counters restart too.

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

- ``ring_out_valid`` falls at assertion, and the node neither takes nor forwards words until its release. Words sent
  to the block meanwhile are lost, including those for later blocks. The node forwards again from the first edge after
  the release.
- The register file returns to its reset values, and the first read after the release returns them.
- The ring side waits three cycles after the release before it starts a handshake. At clk_ring edge 6 after the pin
  rises it sends the reset values of CONTROL and CEILING, and the core takes them at its next frame start.
- A snapshot whose request is still up is then taken whole. One taken before the reset is lost with the register file.
  A configuration transfer that the core had begun to take completes with the old data, which was held still. The
  core never uses a mix of old and new bits.

With both FIFO resets at once, as at power-up, there is one flush and no discard. A link reset during a flush that the
core started is absorbed into it. A link reset just after it acknowledged a flush starts a new one, which reports 0
discarded words. A core reset during a flush that the link started completes it as a core flush, without a discard
report. A link reset before the word left on the port by a core reset is taken drops that word without a count.

When requests meet
------------------

A merge and a retire on one slot. Stored row r - 1 retires when row r closes, and the close waits until the last event
of row r has left S3. Every event that can merge into row r - 1 belongs to rows r - 2 to r, so its merge is written
before the slot retires, and the output carries the sum. Events of row r + 1 never see row r - 1.

A write and a read of one bank. A bank does one access per cycle and the sequencer never schedules both in one cycle.
Address a is read for the stored frame three to four rows before row a of the open frame closes and writes it, so every
read returns the stored frame's row, never the open frame's.

A register write and a frame boundary. The response of a write leaves the node in the cycle after the request entered
it. The new value reaches clk_core through the handshake and is used from the first frame whose first beat is accepted
after it arrives. A frame that starts close to the write uses either the old or the new value, and the testbench must
accept both. A write of CONTROL and one of CEILING may take effect at different frame starts.

FIFO full and empty at once after a flush. While a flush runs, the write side reports no room and the read side
reports empty, and neither uses its synchronized copy of the other pointer. When the flush ends both pointers are 0, so
the write side sees 256 free words and the read side sees empty until the first new word has passed its synchronizer.
No word is sent twice, and none is lost beyond those that the flush drops by rule.

A ring request addressed here while a snapshot arrives. The snapshot writes MERGES, REHITS, OVERFLOWS, DISCARDS and
FRAME in one clk_ring cycle, so every read returns the value of one frame. A read in the cycle of the update returns
either frame's value. Reading FRAME before and after a group of reads shows whether a snapshot fell between them.

A merge and a re-hit decision on the same slot in consecutive cycles. An event that merges into slot s in one cycle
marks s merged for the event behind it through the forwarding path. The next event cannot merge into s. If it finds no
other eligible candidate it is kept, and it counts as a re-hit because s matched its column window.

Two events picking the same slot in consecutive cycles. The second event sees the slot masked and takes its next
candidate in the order above, or is kept. In both cases the result equals the sequential model.
