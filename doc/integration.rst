Integration notes
=================

The chip carries four copies of ``icr``, one per 256x256 quadrant, each fed by its quadrant's zero-suppression block and
feeding one lane of the output serializer. The copies are identical. They share one register ring and need no strap
pins, because a ring request is addressed by hop count. The block is hardened flat and handed over as a hard macro on
Metal1 to Metal5, with supply pins on TopMetal1. TopMetal2 is left to the chip. A chip that trades re-hit capacity for
area can take the derivative ``icr_d3`` instead (see Derivative icr_d3).

These notes describe revision B, the block of release 3.0 (ID 0x1C44). Every figure below comes from its routed layout
as ``make signoff`` builds it from a clean checkout, with its sign-off run, own checks and hand-off views, unless the
text names another source. Run F7 built it from commit e1b702c, and run F8 rebuilt it from the same build inputs on
another machine, with the same base digest (55c7773a) and the same sign-off figures. The figures below that F7's record
does not give were read on F8. Sign-off gave SIGNOFF PASS on both, with 29 checks passed and 5 not applicable, and every
own check passed. Figures of release 1.2 (run F3 for its base layers) stand beside some of them.

Outline
-------

The outline is fixed at 2366.16 x 1183.14 um (2.80 mm2), a 2:1 rectangle with its long side east-west. The core is
2320.32 x 1160.46 um and starts at (23.04, 11.34) um. On revision B the standard cells and macros fill 65.6% of the core
(65.0% on release 1.2). The block is closed to the chip on Metal1 to Metal5 over its whole area, so the chip routes
across it only on TopMetal2.

Pins
----

Coordinates are in um from the die's southwest corner, at the pin's center. They are release 1.2's, which revision B
keeps (see below). Every signal pin is 0.26 um wide and 1.0 um deep, at the die edge.

+-----------------+-------+----------------------------------------------------+--------------------+-------+--------+
| edge            | count | pins, in order from the first                      | first to last      | pitch | layer  |
+=================+=======+====================================================+====================+=======+========+
| north           | 34    | ``evt_in_valid``, ``evt_in_ready``,                | x 220.44 to 537.24 | 9.60  | Metal2 |
|                 |       | ``evt_in_data[0]`` to ``[31]``                     |                    |       |        |
+-----------------+-------+----------------------------------------------------+--------------------+-------+--------+
| east            | 68    | ``clk_link``, ``rst_link_n``, ``link_out_valid``,  | y 21.42 to 133.98  | 1.68  | Metal3 |
|                 |       | ``link_out_ready``, ``link_out_data[0]`` to        |                    |       |        |
|                 |       | ``[63]``                                           |                    |       |        |
+-----------------+-------+----------------------------------------------------+--------------------+-------+--------+
| west            | 68    | ``clk_ring``, ``rst_ring_n``, ``ring_in_valid``,   | y 366.24 to 816.90 | 6.72  | Metal3 |
|                 |       | ``ring_in_data``, ``ring_out_valid``,              |                    |       |        |
|                 |       | ``ring_out_data``                                  |                    |       |        |
+-----------------+-------+----------------------------------------------------+--------------------+-------+--------+
| west, south end | 2     | ``clk_core``, ``rst_core_n``                       | y 21.42 and 24.78  | 3.36  | Metal3 |
+-----------------+-------+----------------------------------------------------+--------------------+-------+--------+
| south, west end | 18    | ``scan_en``, ``test_mode``, ``scan_in[0]`` to      | x 33.24 to 114.84  | 4.80  | Metal2 |
|                 |       | ``[7]``, ``scan_out[0]`` to ``[7]``                |                    |       |        |
+-----------------+-------+----------------------------------------------------+--------------------+-------+--------+

The event pins are centered over the logic strip, above the input unit. The link group sits within the height of channel
L, next to the output register. The ring group is centered on the west edge. clk_core and rst_core_n are 10 um above the
core's south edge, where the clock trunk starts. The supply pins are 3.2 um TopMetal1 straps over the whole height of
the block, VSS from x = 40.64 um and VDD from x = 79.04 um, each net every 76.8 um, so the nets alternate every 38.4 um.

Revision B, the next all-layer revision of the block, keeps release 1.2's outline, pin positions, pin layers and macro
places, so the chip's floorplan and its routing to the four copies stay as they are. ``make abstract-check`` holds the
block's hand-off LEF to a committed record of release 1.2's: the outline, each pin's direction, use, layer and
rectangles to 1 nm, and the obstructions. Run A1 passed it on a build of the base layers of release 1.1, whose LEF is
the same file as release 1.2's byte for byte, and saw it reject a copy with ``clk_core`` moved up by 1 um. The abstract
closes the whole block on Metal1 to Metal5, so it does not show the macro places. The record therefore also holds the
place and orientation of each of the ten SRAM macros in release 1.2's routed DEF, and the check compares them with the
build's DEF. A copy with bank 0 moved is rejected with the bank named.

Clocks
------

+--------------+---------------------------+----------------------+---------------------------------------------------+
| clock        | enters at                 | frequency            | source on the chip                                |
+==============+===========================+======================+===================================================+
| ``clk_core`` | west edge, y = 21.42 um,  | 140 MHz (7.1428 ns)  | the chip clock pad beside the sensor interface    |
|              | at the southwest corner   |                      |                                                   |
+--------------+---------------------------+----------------------+---------------------------------------------------+
| ``clk_link`` | east edge, y = 21.42 um   | 100 MHz (10.0 ns)    | the output serializer                             |
+--------------+---------------------------+----------------------+---------------------------------------------------+
| ``clk_ring`` | west edge, y = 366.24 um  | 20 MHz (50.0 ns)     | the ring controller, shared by the four copies    |
+--------------+---------------------------+----------------------+---------------------------------------------------+

The three clocks are asynchronous to each other, and every crossing inside the block goes through a synchronizer or the
FIFO. Inside the block clk_core runs on a planned trunk to regional clock gates, and clk_link and clk_ring on trees of
their own (see the specification, section Clock trunk as built). Release 4.0 builds revision 5 of the block and
revision 2 of ``icr_d3`` on the layouts of run Y3. Their clock report gives these arrivals at the register clock pins
(earliest / latest, and the skew between them), with the hand-off SPEF of each corner and spare flops among the sinks.

+----------------+----------+-----------------------+-----------------------+-----------------------+
| level          | clock    | slow ns               | typical ns            | fast ns               |
+================+==========+=======================+=======================+=======================+
| ``icr`` rev. 5 | clk_core | 2.354 / 2.759, 0.404  | 1.495 / 1.759, 0.264  | 1.016 / 1.209, 0.193  |
+----------------+----------+-----------------------+-----------------------+-----------------------+
|                | clk_link | 1.161 / 1.301, 0.140  | 0.725 / 0.818, 0.093  | 0.475 / 0.552, 0.077  |
+----------------+----------+-----------------------+-----------------------+-----------------------+
|                | clk_ring | 0.440 / 0.449, 0.008  | 0.282 / 0.287, 0.005  | 0.193 / 0.198, 0.005  |
+----------------+----------+-----------------------+-----------------------+-----------------------+
| ``icr_d3``     | clk_core | 2.415 / 2.737, 0.322  | 1.513 / 1.757, 0.244  | 1.015 / 1.197, 0.182  |
| rev. 2         |          |                       |                       |                       |
+----------------+----------+-----------------------+-----------------------+-----------------------+
|                | clk_link | 1.130 / 1.334, 0.203  | 0.710 / 0.842, 0.132  | 0.473 / 0.559, 0.087  |
+----------------+----------+-----------------------+-----------------------+-----------------------+
|                | clk_ring | 0.368 / 0.376, 0.008  | 0.232 / 0.239, 0.006  | 0.155 / 0.161, 0.005  |
+----------------+----------+-----------------------+-----------------------+-----------------------+

The limits are 3.0 / 0.6 ns on clk_core and 2.7 / 0.5 ns on clk_link, and clk_core is held to 2.85 ns at slow.
Against revision B (F7, 2.653 / 0.283 ns at slow) revision 5's latest clk_core register is 0.106 ns later, and
clk_link's 0.043 ns earlier (1.344 ns on F7). The latest clk_core register is the FIFO's flush flag, an ungated flop
that placement puts far from its unit (see the specification, section Clock trunk as built).

Port budgets count from the mean arrival of the clock at the block's registers, which the hand-off SDC files state
early and late with the 5% derates. The table gives revision 5's (run R4), with release 1.2's (F3 and F4) beside it.

+----------+-------------------+-------------------+-------------------+-------------------+
| clock    | slow ns           | typical ns        | fast ns           | slow ns, release  |
|          |                   |                   |                   | 1.2               |
+==========+===================+===================+===================+===================+
| clk_core | 2.244 / 2.480     | 1.418 / 1.567     | 0.951 / 1.051     | 2.558 / 2.828     |
+----------+-------------------+-------------------+-------------------+-------------------+
| clk_link | 1.139 / 1.259     | 0.704 / 0.778     | 0.475 / 0.525     | 0.743 / 0.821     |
+----------+-------------------+-------------------+-------------------+-------------------+
| clk_ring | 0.396 / 0.438     | 0.253 / 0.280     | 0.175 / 0.193     | 0.362 / 0.400     |
+----------+-------------------+-------------------+-------------------+-------------------+

The zero-suppression block sends events on clk_core, so the chip must balance its clk_core tree such that the neighbor's
registers see the clock when the block's registers do on average, 2.362 ns after the pin at the slow corner on revision
5 (2.406 ns on revision B, 2.693 ns on release 1.2). ``icr_d3`` revision 2's views give 2.308 / 2.551 ns for clk_core
at slow (mean 2.430 ns). The Liberty views carry the block's own tree as clock tree paths of the clock pins.

What moved in revision B's timing views against release 1.2's:

- clk_core reaches the registers about 0.29 ns earlier at the slow corner and 0.08 ns earlier at the fast corner,
  because of the new trunk, so every clk_core port budget counts from an earlier mean arrival.
- clk_link reaches the registers about 0.45 ns later at the slow corner and 0.18 ns later at the fast corner. Placement
  put the link side's taken count, which the core side reads through its synchronizer, about 1.4 mm west of the link
  gate, beside the discard logic, so the gate's leaf tree spans the south edge and the pin drives a root buffer. The
  clk_link figures stay inside their limits (1.344 ns insertion and 0.144 ns skew against 2.7 and 0.5 ns), and the
  chip's link serializer sees the later arrival in the views.
- The pins, their layers, the outline, the obstructions and the macro places are release 1.2's (``make
  abstract-check``).

Resets
------

Each reset is active low and may be asserted and released asynchronously, because the block synchronizes the release on
its own clock. Each may be asserted alone, and the block then does what the interface document states for that domain,
in short:

+----------------+----------------------------------------------------------------------------------------------------+
| reset alone    | what the block does                                                                                |
+================+====================================================================================================+
| ``rst_core_n`` | ``evt_in_ready`` is 0 from assertion until the FIFO flush and the configuration transfer from      |
|                | clk_ring are done. Window, row buffer, counters, retire state and occupancy map are cleared, so    |
|                | the first frame after the reset is only kept. The link side keeps the word already on its port     |
|                | until it is taken and drops the rest of the FIFO.                                                  |
+----------------+----------------------------------------------------------------------------------------------------+
| ``rst_link_n`` | ``link_out_valid`` is 0 through the flush, and the port word and the read-ahead are dropped. The   |
|                | core side holds retirement meanwhile and counts the words lost in DISCARDS. ``evt_in_ready`` stays |
|                | 1 unless the held retirement stops admission.                                                      |
+----------------+----------------------------------------------------------------------------------------------------+
| ``rst_ring_n`` | The node neither accepts nor forwards, so the ring loop is broken until the release. The register  |
|                | file returns to its reset values, and clk_core takes the register file, as it stands at clk_ring   |
|                | edge 6 after the release, at its next frame start. A transfer in flight completes or is abandoned  |
|                | whole.                                                                                             |
+----------------+----------------------------------------------------------------------------------------------------+

The chip must keep the other two clocks running while one domain leaves reset. A clock may stop while its own domain
is held in reset. A clk_core reset ends only after a flush
acknowledged by clk_link and a configuration transfer from clk_ring, and a clk_link reset ends only after a flush
acknowledged by clk_core. In the workload run on the routed netlist, ``evt_in_ready`` rose 30 clk_core cycles after
``rst_core_n`` at power-up. With ``test_mode`` at 1 the reset pins reach the flops directly, so the tester controls
them.

The configuration handshake assumes that three clk_core periods are shorter than one clk_ring period, which covers a
clk_core reset that falls just as the ring ends a transfer. At 140 and 20 MHz that is 21.4 ns against 50 ns. The FIFO
flush and the snapshots make no assumption on the clock ratio.

Each raw reset reaches only its own synchronizer, and the constraints bound that net by one period of its clock. On
revision B the hand-off views read a slack of 6.747 ns for ``rst_core_n``, 8.876 ns for ``rst_link_n`` and 49.604 ns for
``rst_ring_n`` at the slow corner, timed as the ports below (F8). On release 1.2 sign-off read 6.741, 9.453 and 49.491
ns (F3).

Port timing
-----------

The block is signed off in two modes. In the functional mode ``scan_en`` and ``test_mode`` are 0. In the shift mode both
are 1, every clock runs at 25 MHz (40 ns) from its own pin, every clock gate is open and the three resets are held
released. The budgets below are the largest delay outside the block, counted from the mean clock arrival at the block's
registers. The smallest is 0 ns on every port. The slacks are those of revision B (run F7), timed with the project's
constraints on the hand-off netlist and SPEF of each corner: the worst port of each group, setup at the slow corner and
hold at the corner where it is smallest.

+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ports                       | clock    | direction | func budget     | func setup /    | shift setup /     |
|                             |          |           |                 | hold slack ns   | hold slack ns     |
+=============================+==========+===========+=================+=================+===================+
| ``evt_in_valid``,           | clk_core | in        | 3.2 ns          | 0.225 / 0.161   | 32.097 / 0.161    |
| ``evt_in_data``             |          |           |                 |                 |                   |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``evt_in_ready``            | clk_core | out       | 3.2 ns          | 2.251 / 0.395   | 34.123 / 0.395    |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``link_out_valid``,         | clk_link | out       | 4.0 ns          | 4.753 / 0.182   | 33.853 / 0.182    |
| ``link_out_data``           |          |           |                 |                 |                   |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``link_out_ready``          | clk_link | in        | 4.0 ns          | 2.625 / 0.192   | 31.725 / 0.192    |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``ring_in_valid``,          | clk_ring | in        | 25 ns           | 18.886 / 0.169  | 9.186 / 0.169     |
| ``ring_in_data``            |          |           |                 |                 |                   |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``ring_out_valid``,         | clk_ring | out       | 25 ns           | 22.341 / 0.191  | 12.641 / 0.191    |
| ``ring_out_data``           |          |           |                 |                 |                   |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``scan_in[5:0]``            | clk_core | in        | 1.786 ns        | 3.477 / 0.160   | 27.134 / 0.160    |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``scan_out[5:0]``           | clk_core | out       | 1.786 ns        | 2.014 / 0.357   | 25.672 / 0.357    |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``scan_in[6]``              | clk_link | in        | 2.5 ns          | 5.998 / 0.191   | 27.598 / 0.191    |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``scan_out[6]``             | clk_link | out       | 2.5 ns          | 5.180 / 0.587   | 26.780 / 0.587    |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``scan_in[7]``              | clk_ring | in        | 12.5 ns         | 35.231 / 0.166  | 28.031 / 0.166    |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+
| ``scan_out[7]``             | clk_ring | out       | 12.5 ns         | 35.204 / 0.216  | 28.004 / 0.216    |
+-----------------------------+----------+-----------+-----------------+-----------------+-------------------+

In the shift mode the event, link and ring ports keep their functional budgets and the scan ports get 10 ns, a quarter
of the 40 ns period. ``scan_en`` and ``test_mode`` are constant in each mode and are not timed as data. The worst setup
path through a port on revision B starts at ``evt_in_data``, with 0.225 ns at the slow corner, against 0.278 ns on
release 1.2. Sign-off's worst setup path inside the block is a bank read with 0.235 ns (see the specification, section
Revision B).

The event input and the link output keep their required budgets (input 3.2 ns, output 4.0 ns). The ready signals run
against the data, and their budgets are our choice.

+--------------------+-----------+--------------------+-------------------------------------------------------------+
| port               | direction | budget             | what the neighbor must meet                                 |
+====================+===========+====================+=============================================================+
| ``evt_in_ready``   | out       | output 3.2 ns      | its path from our pin into its flop, with setup, within     |
|                    |           |                    | 3.2 ns                                                      |
+--------------------+-----------+--------------------+-------------------------------------------------------------+
| ``link_out_ready`` | in        | input 4.0 ns       | its ready at our pin within 4.0 ns of its clk_link edge     |
+--------------------+-----------+--------------------+-------------------------------------------------------------+
| ``ring_*``         | both      | 25 ns each way     | the hop between two copies                                  |
+--------------------+-----------+--------------------+-------------------------------------------------------------+

``evt_in_ready`` comes straight from a flop, and ``link_out_ready`` reaches only flop inputs through a few gates, so
both budgets hold whatever the rest of the block does.

Register ring
-------------

The four copies and the ring controller form one loop on clk_ring. The controller drives ``ring_in`` of copy 0, each
copy's ``ring_out`` drives the next copy's ``ring_in``, and copy 3 returns to the controller. A request to copy k
carries hop k, because each copy passes a request with hop less one and serves one with hop 0.

+-------+----------------------+----------------------------------------+
| copy  | hop in the request   | clk_ring cycles in the loop            |
+=======+======================+========================================+
| 0     | 0                    | 4                                      |
+-------+----------------------+----------------------------------------+
| 1     | 1                    | 4                                      |
+-------+----------------------+----------------------------------------+
| 2     | 2                    | 4                                      |
+-------+----------------------+----------------------------------------+
| 3     | 3                    | 4                                      |
+-------+----------------------+----------------------------------------+

Each copy adds one clk_ring cycle, so every word spends four cycles in the loop, whatever its hop, and responses come
back in the order of their requests. A request with hop 4 or more returns as a request with its hop reduced by four,
which tells the controller that no copy served it. A copy in reset forwards nothing, so the loop is broken until it is
out of reset.

Each hop is a synchronous path on clk_ring between two copies. The block uses at most 23.5 ns on each side of it (50 ns
less the 25 ns budget and 1.5 ns of uncertainty). On revision B the ring outputs keep 22.3 ns and the ring inputs 18.9
ns of setup slack at the slow corner, timed as the ports above (F8). The worst input path runs from ``ring_in_data``
through the hop decode into the ring unit's output register, about 4.2 ns of logic at the slow corner. Timed in the same
way, release 1.1's base layers, rebuilt from the release 2.0 commit with their hand-off netlist and slow SPEF, give the
ring inputs 18.0 ns, on the same kind of path. The 22.6 and 21.3 ns that these notes gave for F3 came from another
reading, which was not repeated. The chip must close the hop with its wire and its clk_ring skew between neighboring
copies, hold included.

Drivers and loads
-----------------

The block's constraints assume the following drivers at its inputs and loads on its outputs. The chip must not exceed
them, or it must time the ports again with its own figures.

+-------------------------------+-------------------------------+--------------------------------------------------+
| ports                         | assumed                       | reason                                           |
+===============================+===============================+==================================================+
| ``clk_core``, ``clk_link``,   | driven by sg13g2_buf_8        | a chip clock arrives from a strong buffer, and   |
| ``clk_ring``                  |                               | drive 8 is the kit's largest                     |
+-------------------------------+-------------------------------+--------------------------------------------------+
| every other input             | driven by sg13g2_buf_4        | ordinary logic of the neighbor                   |
+-------------------------------+-------------------------------+--------------------------------------------------+
| every output                  | 20 fF                         | about 100 um of chip wire and one cell input     |
+-------------------------------+-------------------------------+--------------------------------------------------+
| every net                     | fanout 8, transition 1.0 ns   | the kit's fanout limit, and the slow corner's    |
|                               |                               | useful slew                                      |
+-------------------------------+-------------------------------+--------------------------------------------------+

Power and IR drop
-----------------

The block's supply pins are its TopMetal1 straps. The specification gives the block 3% of the supply as static drop,
from these pins to any cell or macro, at the workload's power. The chip's drop from its pads to these pins adds to it,
so the chip's grid must fit within its total budget less the block's 3%. On revision B sign-off measured 0.061% on VDD
(0.73 mV, at (23.3, 22.7) um, beside the clk_core pin and the trunk's first buffer) and 0.046% on VSS (0.55 mV, at
(779.6, 101.8) um in channel L), static, with ideal supplies at the TopMetal1 pins and each instance drawing its power
from sign-off's power check (21.81 mW in all, below; F8). Release 1.2 read 0.054% and 0.039% (F3). The full-rate stretch
draws about twice that power, so its drop should be about twice as large, still far inside the 3%. That figure was not
measured.

All power figures are at the typical corner (1.20 V, 25 C) with activity from the testbench's workload run without cell
delays, so glitch power is left out and the figures are estimates. The own idle-power check splits the run into its
full-rate stretch and its beam-blanked frames.

+----------------------------------------+-----------+-------------------------------------------------------------+
| figure on revision B (F8)              | mW        | source                                                      |
+========================================+===========+=============================================================+
| full load, standard cells              | 32.42     | own idle-power check, full-rate stretch (22.6 to 37.2 us)   |
+----------------------------------------+-----------+-------------------------------------------------------------+
| full load, SRAMs                       | 10.64     | the same                                                    |
+----------------------------------------+-----------+-------------------------------------------------------------+
| idle, standard cells                   | 4.03      | the same, blanked frames (52.3 to 66.5 us), 12.4% of full   |
|                                        |           | load against the 15% allowed                                |
+----------------------------------------+-----------+-------------------------------------------------------------+
| idle, SRAMs                            | 0.002     | the same                                                    |
+----------------------------------------+-----------+-------------------------------------------------------------+
| sign-off, whole workload               | 21.81     | sign-off's power check, averaged from 22.6 to 66.5 us over  |
|                                        |           | the full-rate stretch, the blanked frames and the traffic   |
|                                        |           | between them (clock 7.04, SRAMs 3.56, leakage 0.01)         |
+----------------------------------------+-----------+-------------------------------------------------------------+

The clock share is the sum over the instances that sign-off's power check groups as clock (1,658), read from its table
of instances. At full load one copy therefore draws about 43.1 mW, or 36 mA at 1.2 V, and four copies about 172 mW.
Release 1.2 drew 21.67 mW at sign-off and 32.34 and 10.62 mW at full load (F3). The chip's grid must carry that current
into the straps of every copy.

Scan and test
-------------

Eight scan chains run from ``scan_in[k]`` to ``scan_out[k]``. No chain mixes clocks, and none holds a lockup latch, so a
chip that joins chains of different clocks must add its own.

+---------+----------+--------+---------------+
| chain   | clock    | flops  | of them spare |
+=========+==========+========+===============+
| 0       | clk_core | 977    | 10            |
+---------+----------+--------+---------------+
| 1       | clk_core | 978    | 16            |
+---------+----------+--------+---------------+
| 2       | clk_core | 978    | 12            |
+---------+----------+--------+---------------+
| 3       | clk_core | 978    | 14            |
+---------+----------+--------+---------------+
| 4       | clk_core | 978    | 26            |
+---------+----------+--------+---------------+
| 5       | clk_core | 978    | 14            |
+---------+----------+--------+---------------+
| 6       | clk_link | 192    | 4             |
+---------+----------+--------+---------------+
| 7       | clk_ring | 146    | 4             |
+---------+----------+--------+---------------+

Each chain holds spare flops of its clock among the design flops (see Spare cells and metal revision), 100 in all, so
that a spare flop taken into use stays testable. The chains hold 6,205 flops on revision B (6,203 on release 1.2, whose
chain 7 had 142 flops with 2 spare). The own scan shift check on F8 shifted a pattern through every chain of the routed
netlist and got it back intact after exactly the chain length. To shift, the tester sets ``scan_en`` and ``test_mode``
to 1, holds the three resets high and runs every clock at 25 MHz from its pin. ``scan_en`` makes every scan flop take
its scan input and opens every clock gate through its test enable. ``test_mode`` routes each reset pin around its
synchronizer, so the resets act directly on the flops. Both must be 0 in functional mode. A capture cycle with
``test_mode`` at 1 and ``scan_en`` at 0 is not one of the signed-off modes, so its timing is not checked. The SRAMs are
not tested in this block, and their BIST pins are tied off inside.

Spare cells and metal revision
------------------------------

Release 1.1 added 50 groups of spare cells, 800 cells in all, so that a fix after the base layers are ordered can be
made in metal and vias alone, and revision B places them again by the same rule. Each group holds two scan flops, eight
logic gates, two inverters, a buffer, one or two antenna diodes and its own tie cells. The groups stand on a grid over
the standard-cell area, so that every standard cell has a group within 150 um (145.3 um at most on revision B, F8). The
100 spare flops are clocked and reset with the logic around them and sit in the scan chains above. On revision B two
groups beside the ring unit and two beside the link side take the small clocks, so that 92 flops are on clk_core, 4 on
clk_link and 4 on clk_ring, and none is in use. Release 1.1 had 94, 4 and 2, and release 1.2 used both clk_ring flops.
The other spares have their inputs tied and their outputs open.

The spares change nothing that the chip connects to. The pins, the outline, the abstract's obstructions and the
TopMetal1 supply straps are those of release 1.0. The spare flops are clocked like the design flops, so the power and IR
drop figures above include them.

ID bits 3:0, read over the register ring, hold the revision. Release 1.0 reads 1, release 1.1 reads 2, release 1.2 reads
3 and revision B reads 4, so ID reads 0x1C44 on revision B (0x1C in bits 15:8 and the ring depth 4 in bits 7:4). The
field counts every revision, metal-only or all-layer. Each bit is a pair of tie cells whose load is moved from one to
the other in metal and vias alone, so a later metal-only change raises the revision without a new base layer, and
software can tell the metal revisions of one set of base layers apart. The testbench's runs on the routed netlist of
revision B read 0x1C44 (sign-off's gate-level check in F7 and F8).

Release 1.2
-----------

Release 1.2 is a metal-only change on the base layers of release 1.1. FRAME gains two status bits, NEW and LOST, and ID
reads 0x1C43 (metal revision 3). Software that reads the counters must use the sequence of the interface document
(section Status bits of FRAME), which keeps a group of reads only when the last read of FRAME shows NEW at 0. The
comparison of FRAME before and after a group, which served release 1.1, throws good counters away on release 1.2.
Release 1.1 reads 0 in FRAME bits 14:13, and software tells the releases apart by ID.

The pins, the outline, the abstract's obstructions and the TopMetal1 supply straps do not change. NEW and LOST are held
in the two spare flops on clk_ring (group 04, beside the ring unit), so no spare flop is left on that clock. A later
change that needs more state in the ring unit therefore needs a new base.

Revision B (release 3.0) is that new base. Its function and register map are release 1.2's, NEW and LOST included, so
software reads it as it reads release 1.2 and tells the two apart by ID (0x1C44 against 0x1C43). NEW and LOST are part
of its RTL, and all of its spare flops are free. The chip's floorplan, pins and routing to the copies do not change; the
timing views moved as given under Clocks.

Derivative icr_d3
-----------------

``icr_d3`` is the block at ring depth 3, for a chip that gives up re-hit capacity in crowded tile rows to save area. It
has the function of release 1.2, NEW and LOST included, but a tile row of a frame keeps at most three events, and the
fourth kept event drops the oldest one and counts in OVERFLOWS (interface document, section Ring depth). It is hardened
as a separate level with its own layout, so the block's figures in these notes do not apply to it. Release 4.0 ships
its revision 2 (ID 0x1C32), an all-layer revision with the block's fine clock gates, on the layout of run Y3. Release
2.0's layers (metal revision 1, ID 0x1C31) stay buildable from their commit.

What a chip sees differently:

- The cell is named ``icr_d3`` in every hand-off view: the LEF macro, the Liberty cells, the GDS top cell, the netlist
  module and the SDC files. No view of the derivative uses the name ``icr``, and every GDS structure below its top
  is either equal to the block's structure of that name or named apart, so both blocks can sit in one chip library
  (see One chip library).
- The outline is 2139.60 x 1069.74 um (2.29 mm2), against 2366.16 x 1183.14 um for ``icr``. It is still a 2:1
  rectangle with its long side east-west, closed to the chip on Metal1 to Metal5, with its supply pins on TopMetal1.
- The pins keep the block's groups, edges, order, pitch and layers. Their positions are scaled to the outline: the
  event pins are centered over the derivative's logic strip, the ring group is centered on its west edge, and the
  groups at the end of an edge start 10 um from the core's corner. The coordinates are those of the derivative's
  abstract.
- The abstract, with its obstructions and TopMetal1 straps, is written from the derivative's routed database.
- Power, IR drop, the clock arrivals at the registers, the port slacks and the Liberty timing are measured on the
  derivative's routed layout. The figures of the sections above are the block's and do not carry over.
- ID reads 0x1C32 on revision 2, with the depth 3 in bits 7:4 and the revision in bits 3:0 (0x1C31 on release 2.0's
  layers). Software tells the two blocks apart by ID.
- The derivative has spare flops on clk_ring (six at placement, run P2), where release 1.2 of the block has none
  left.

On revision 2's layout (run Y3) clk_core reaches its registers at 2.415 to 2.737 ns at the slow corner (skew 0.322
ns) and clk_link at 1.130 to 1.334 ns (0.203 ns), with the other corners in section Clocks. The own idle check gives
21.743 mW of standard-cell power at full load and 2.831 mW on a blanked frame (13.0%), estimates at the typical
corner. Sign-off's power, IR drop and mean clock arrivals of revision 2 are the release run's. The table gives the
figures of the derivative's first routed layout (run R5, release 2.0's layers). Power is at the typical corner with
the workload's activity and no cell delays, so it is an estimate, as for the block.

+------------------------------------------------+----------------------------------------------------------+
| figure                                         | R5                                                       |
+================================================+==========================================================+
| full load, standard cells                      | 27.79 mW (own idle-power check, full-rate stretch)       |
+------------------------------------------------+----------------------------------------------------------+
| full load, SRAMs                               | 9.11 mW (the same)                                       |
+------------------------------------------------+----------------------------------------------------------+
| idle, standard cells                           | 3.92 mW, 14.1% of full load against the 15% allowed      |
+------------------------------------------------+----------------------------------------------------------+
| sign-off, whole workload                       | 18.85 mW (clock 6.32, SRAMs 3.01, leakage 0.01)          |
+------------------------------------------------+----------------------------------------------------------+
| static IR drop at that power                   | 0.047% (0.56 mV), fed at the TopMetal1 pins              |
+------------------------------------------------+----------------------------------------------------------+
| mean clock arrival at the registers, slow and  | clk_core 2.386 and 0.983 ns, clk_link 1.015 and 0.414    |
| fast, sign-off                                 | ns, clk_ring 0.337 and 0.145 ns                          |
+------------------------------------------------+----------------------------------------------------------+
| outputs after their clock edge at the pin,     | 0.910 to 5.973 ns slow, 0.563 to 3.651 ns typical,       |
| Liberty views                                  | 0.370 to 2.337 ns fast                                   |
+------------------------------------------------+----------------------------------------------------------+

At full load one copy of the derivative therefore draws about 36.9 mW, 31 mA at 1.2 V. ``make LEVEL=icr_d3 handoff``
builds its views into ``build/icr_d3/handoff/`` with the file names of the block's views and ``icr_d3`` in place of
``icr``. On R5 the read back passed all 66 checks, the abstract as ``MACRO icr_d3`` of 2139.6 by 1069.74 um.

What stays as in ``icr``:

- the port list, its order in the module header, and the directions and widths of the ports,
- the port budgets and the drivers and loads that the constraints assume,
- the edge of every pin and the order of the pins along it,
- the clocks, their frequencies and their entry points, the functional and shift modes, and the conditions for shift,
- the resets and what each one does alone, and the register ring with its protocol and registers, so that a ring
  controller addresses a copy of either block in the same way,
- the list under What the chip must provide, with the derivative's power figure in place of the block's.

What the chip must provide
--------------------------

- clk_core at 140 MHz to the pin at the southwest corner, balanced with the zero-suppression block as given under
  Clocks, and clk_link at 100 MHz and clk_ring at 20 MHz to their pins, each from a driver no weaker than sg13g2_buf_8.
- The three resets, each asserted alone or together, with the other clocks running while one domain leaves reset. A
  clock may stop while its own domain is held in reset.
- ``scan_en`` and ``test_mode`` held at 0 in functional mode, and the shift conditions of the section above in test.
- The neighbors' timing within the port budgets, against the mean clock arrivals above, and within the drivers and
  loads assumed.
- The register ring loop through the four copies, with each hop closed on clk_ring, hold included.
- VDD and VSS on TopMetal2 down onto the TopMetal1 straps, with the chip's drop within its budget less the block's 3%,
  for about 43.1 mW a copy at full load.
- No wire of the chip on Metal1 to Metal5 over the block.

Hand-off views
--------------

The Makefile builds the views from the routed database with ``make handoff``, into ``build/handoff/``. Each view has a
stamp of its inputs' contents and is rebuilt only when they change. The views described here are revision B's, as F8
built them.

+----------+----------------------------+------------------------------------------------------------------------+
| view     | files                      | content and how it is built                                            |
+==========+============================+========================================================================+
| GDS      | icr.gds                    | the routed block with the macros merged, as the finish stage writes it |
+----------+----------------------------+------------------------------------------------------------------------+
| LEF      | icr.lef                    | the abstract written from the routed database: outline 2366.16 x       |
|          |                            | 1183.14 um, 190 signal pins at the edge on Metal2 and Metal3, VDD and  |
|          |                            | VSS on TopMetal1, the whole block closed on Metal1 to Metal5 and no    |
|          |                            | other obstruction layer, antenna figures of the pins                   |
+----------+----------------------------+------------------------------------------------------------------------+
| Liberty  | icr_slow_1p08V_125C.lib,   | a timing model per corner, written from the routed database with that  |
|          | icr_typ_1p20V_25C.lib,     | corner's libraries and SPEF, the functional constraints without their  |
|          | icr_fast_1p32V_m40C.lib    | input drivers, and propagated clocks                                   |
+----------+----------------------------+------------------------------------------------------------------------+
| netlist  | icr.v                      | the routed netlist with scan stitched, without fill cells and supply   |
|          |                            | pins                                                                   |
+----------+----------------------------+------------------------------------------------------------------------+
| SPEF     | icr_slow_1p08V_125C.spef   | parasitics extracted per corner with the kit's rules and via           |
|          | and the same for typ and   | resistances, capacitance scaled by 1.12, 1.00 and 0.88 as sign-off     |
|          | fast                       | does                                                                   |
+----------+----------------------------+------------------------------------------------------------------------+
| SDC      | icr_func_slow_1p08V_125C.\ | each mode's constraints for one corner, with the common file written   |
|          | sdc and the same for typ,  | in and the port budgets counted from that corner's mean clock arrival  |
|          | fast and the shift mode    | at the registers, written as numbers                                   |
+----------+----------------------------+------------------------------------------------------------------------+

Each view is then read back in a fresh session and held to the RTL's ports, which are taken from an elaboration of the
RTL itself. The abstract is read with the technology alone, the netlist with every SPEF on it, and each Liberty view
alone and then timed in a design that holds only the block. The read back checks that every view has the 190 signal pins
of the RTL with their directions, that no loaded net lacks parasitics, and that the corners come out in order, slow
later than typical later than fast. On F8 it passed with 66 checks. ``make handoff-bad`` passes only when the read back
rejects a broken view of each kind (an abstract without a pin, a SPEF without a net, a fast view with slow delays). It
is not part of ``make signoff``. Run after F8 on its views of revision B, every read back rejected its broken view (the
abstract, the netlist with the broken SPEF, the corner order, the SDC that reads the helper and the SDC with zeroed
arrivals); run K1 ran it on the derivative's views.

The Liberty views give the clock tree inside the block, from the pin to the registers at zero input slew, and the
shortest period that the block's own paths allow, for a rising clock at the pin with zero input slew. On revision B
(F8), in ns:

+--------+-----------------+-------------+-----------------+-------------+-----------------+-------------+
| corner | clk_core tree   | clk_core    | clk_link tree   | clk_link    | clk_ring tree   | clk_ring    |
|        |                 | minimum     |                 | minimum     |                 | minimum     |
|        |                 | period      |                 | period      |                 | period      |
+========+=================+=============+=================+=============+=================+=============+
| slow   | 2.208 to 2.472  | 6.911       | 1.041 to 1.176  | 6.967       | 0.237 to 0.244  | 4.423       |
+--------+-----------------+-------------+-----------------+-------------+-----------------+-------------+
| typ    | 1.386 to 1.574  | 4.152       | 0.670 to 0.759  | 4.172       | 0.155 to 0.161  | 3.290       |
+--------+-----------------+-------------+-----------------+-------------+-----------------+-------------+
| fast   | 0.930 to 1.080  | 2.725       | 0.457 to 0.521  | 2.735       | 0.110 to 0.117  | 2.638       |
+--------+-----------------+-------------+-----------------+-------------+-----------------+-------------+

The trees are the first entries of the views' minimum and maximum clock tree arcs, and the periods their minimum period
arcs. On release 1.2 (F3) the slow clk_core tree read 2.494 to 2.759 ns and the slow clk_link tree 0.622 to 0.741 ns,
which is the move described under Clocks.

With the hand-off SDC and propagated clocks, the outputs change 0.953 to 5.662 ns after their clock edge at the pin at
the slow corner, 0.589 to 3.472 ns at typical and 0.386 to 2.255 ns at fast (0.891 to 5.496 ns at slow on F3). The read
back records these ranges over all outputs only.

The SPEF files come from the flow's extraction. At the slow corner the hand-off SPEF holds 669.3 pF of total net
capacitance against 654.1 pF in sign-off's own extraction of F8, 2.3% more, and its total resistance is 0.5% lower.

The views cover the functional mode only, and there is no Liberty view of the shift mode. The hand-off SDC files count
their port budgets from the mean clock arrival at the block's registers, as the block's constraints do. Each file
carries that arrival, early and late, as measured on the netlist with its corner's SPEF, and adds it to every port
delay. A timer adds no clock latency to a port delay, so the budgets read the same on the flat netlist and against the
Liberty view, whose arcs hold the tree. The arrival differs by about 1.6 ns between the slow and fast corners, so each
corner has a file of its own. The files source nothing and name no sign-off procedure or path of the build machine, and
the read back fails when one does. It also times every data port of the netlist with each file alone and with the
block's own constraints, and fails when a setup or hold slack differs by more than 5 ps. On F8 the largest difference
was 0.05 ps (2.8 ps on F3).

The views of release 1.2 are built from the release 2.0 commit (5fa87f3), where ``make eco-checks ECO=frame_status``
writes them from the ECO's routed database into ``build/eco/frame_status/handoff/``, reads them back in the same way and
compares them with the views of release 1.1's base. On the ECO's layout of run E2 the outline, the pins, the
obstructions, the Liberty pins of every corner, the netlist's ports and its cells equal the base's. What differs:

- 39 cell pins of the netlist are on another net (the spares in use, the two answer flops and the revision bit),
- each SPEF holds 11 more nets, and 248 nets are new or changed their total capacitance by more than 1% (the rerouted
  nets and their neighbours),
- each SDC file differs only in the mean clock arrivals, by at most 0.6 ps,
- the Liberty views time the outputs 0.892 to 5.505 ns after their clock at the slow corner, against 0.891 to
  5.496 ns on the base, and the LEF's antenna figures are unchanged.

One chip library
----------------

Each level ships the views of one folder, with file names that start with its top:

+------------------------------+------------------------------------+------------------------------------------------+
| views                        | folder                             | built by                                       |
+==============================+====================================+================================================+
| ``icr``, revision B (ships)  | ``build/handoff``                  | ``make handoff``, from the routed database     |
+------------------------------+------------------------------------+------------------------------------------------+
| ``icr_d3``, metal revision 1 | ``build/icr_d3/handoff``           | ``make LEVEL=icr_d3 handoff``                  |
| (ships)                      |                                    |                                                |
+------------------------------+------------------------------------+------------------------------------------------+

``make signoff`` builds both. Revision B's views are those of its base layers, since no metal-only change stands on
them; a later ECO on revision B writes its own views into ``build/eco/NAME/handoff`` and compares them with these.
Release 1.2's views came from ``build/eco/frame_status/handoff`` of the release 2.0 commit.

A chip library can hold the views of both shipped levels side by side:

- LEF: the macros ``icr`` and ``icr_d3``. Each abstract holds only its own macro, and the kit's cells and memories
  are not in it.
- Liberty: the libraries ``icr_CORNER`` and ``icr_d3_CORNER`` (``icr_slow_1p08V_125C``, for example), each with one
  cell named after its top.
- Netlist: one flat module in each file, ``icr`` or ``icr_d3``, built from the kit's cells and memories by name.
- SPEF and SDC: one file a corner, or a mode and corner, named after its top. They define no cell.
- GDS: the top cells ``icr`` and ``icr_d3``. The structures below them that carry one name in both files are drawn
  the same in both, down to every placement. These are the standard cells, the two-port FIFO macro with all its
  sub-cells, the memories' shared library cells and vias, and the routing vias. The bank macros keep the kit's
  names, ``RM_IHPSG13_1P_256x64_c2_bm_bist`` in ``icr`` and ``RM_IHPSG13_1P_256x48_c2_bm_bist`` in ``icr_d3``. Below the
  256x48 macro, every structure that no other macro uses carries the suffix ``_icr_d3`` (101 structures). The kit's
  two bank macros share 25 sub-cell names whose structures place differently named vias, although each pair draws
  the same when flattened, and a library holds only one structure of a name.

``make library`` merges the two shipped GDS files into one library in ``build/library``, in which each name holds one
structure, and compares every structure that both files name, layer by layer and placement by placement. It then reads
both abstracts, both slow timing views and both netlists in one OpenROAD session and links both tops side by side. It
fails when a shared name holds different structures, when the merged library draws either top otherwise than its own
GDS, or when a LEF macro, a Liberty library or cell, or a netlist module is named twice. On run L1 all 246 shared
structure names were equal, and no name clashed. On F8, with revision B's GDS in place of release 1.2's, the same 246
names were equal (101 only in ``icr``, 104 only in ``icr_d3``), and no name clashed. A shared structure that is allowed
to differ must be listed with its reason in a file given as ``LIBRARY_LISTED``, and none is listed.

The RTL of the two levels cannot be elaborated together. Both keep the block's module and package names below the top
(``icr_pkg`` and fifteen modules), with different contents: ``icr_pkg`` sets ``RING_DEPTH`` to 4 or 3, which the units
follow (the bank wrapper picks its macro by it), and ``icr_ring`` holds each level's own metal revision. A chip
therefore takes one kind of block for all four quadrants, and its RTL and simulation read that kind's sources alone. A
library that serves chips of both kinds holds both sets of views, as above.

Well spacing between the bank macros
------------------------------------

The macros of rows B and C, and of rows D and E, stand back to back at the floorplan's 2.0 um gap. The kit's KLayout
deck, run with ``scripts/macro_gap_drc.py`` on each macro alone and on back-to-back pairs (B over C and D over E, at 2.0
um and at gaps from 0.5 to 2.52 um), finds no NW.b1 marker. The macros' NWell stripes reach their facing edges, so
across the gap the wells are 2.0 um apart, more than the 1.8 um that NW.b1 requires between wells of different nets. The
deck treats the two wells as one net, so a pair breaks only the same-net spacing NW.b, and that only below a 0.62 um
gap. The kit's deck found no NW.b1 marker on the routed layout of the frozen RTL either.

Sign-off's own well check reports 1,479 NW.b1 markers on revision B (F8), as on F3, all inside the bank macros of rows
B, C and D. They lie on the 1.66 um P-well strips between each macro's own NWell stripes, within about 73 um of its back
edge. Sign-off does not count them, because the macros are black boxes to it, and its DRC group passes.