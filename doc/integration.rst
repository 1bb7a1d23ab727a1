Integration notes
=================

The chip carries four copies of ``icr``, one per 256x256 quadrant, each fed by its quadrant's zero-suppression block
and feeding one lane of the output serializer. The copies are identical. They share one register ring and need no
strap pins, because a ring request is addressed by hop count. The block is hardened flat and handed over as a hard
macro on Metal1 to Metal5, with supply pins on TopMetal1. TopMetal2 is left to the chip.

Pins
----

+---------------------------+---------------------------------------------------------------------+-------+
| edge                      | pins                                                                | count |
+===========================+=====================================================================+=======+
| north, over the strip     | ``evt_in_valid``, ``evt_in_ready``, ``evt_in_data[31:0]``           | 34    |
+---------------------------+---------------------------------------------------------------------+-------+
| east, south end           | ``link_out_valid``, ``link_out_ready``, ``link_out_data[63:0]``     | 66    |
+---------------------------+---------------------------------------------------------------------+-------+
| east, beside the link     | ``clk_link``, ``rst_link_n``                                        | 2     |
+---------------------------+---------------------------------------------------------------------+-------+
| west                      | ``ring_in_valid``, ``ring_in_data[31:0]``, ``ring_out_valid``,      | 68    |
|                           | ``ring_out_data[31:0]``, ``clk_ring``, ``rst_ring_n``               |       |
+---------------------------+---------------------------------------------------------------------+-------+
| southwest corner          | ``clk_core``, ``rst_core_n``                                        | 2     |
+---------------------------+---------------------------------------------------------------------+-------+
| south, west end           | ``scan_en``, ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``     | 18    |
+---------------------------+---------------------------------------------------------------------+-------+
| top, TopMetal1 straps     | VDD, VSS                                                            |       |
+---------------------------+---------------------------------------------------------------------+-------+

The event pins are centered over the logic strip at 9.6 um, above the input unit. The link group starts 10 um above
the core's south edge with clk_link and rst_link_n and climbs at 1.68 um, within the height of channel L and next to
the output register. The ring group is centered on the west edge at 6.72 um, with clk_ring and rst_ring_n at its south
end. clk_core and rst_core_n sit on the west edge 10 um above the core's south edge, where the trunk starts. The test
pins run east along the south edge from 40 um at 4.8 um. All pins are on Metal3 (east and west) or Metal2 (north and
south).

Clocks and resets
-----------------

clk_core is the chip's 140 MHz clock from the pad beside the sensor interface. The zero-suppression block sends events
on the same clock, so the chip must balance its clk_core tree such that the neighbor's registers see the clock when
the block's registers do on average. The Liberty view gives that mean arrival as the clock latency of the event pins.
clk_link comes from the
serializer at 100 MHz, and clk_ring is a 20 MHz clock shared by the four copies. The three are asynchronous to each
other, and every crossing inside the block goes through a synchronizer or the FIFO.

Each reset is active low and may be asserted and released asynchronously, because the block synchronizes the release.
Each may be asserted alone, and the block then does what the interface document states for that domain. The chip must
keep the other two clocks running while one domain leaves reset. A clk_core reset ends only after a flush acknowledged
by clk_link and a configuration transfer from clk_ring, and a clk_link reset ends only after a flush acknowledged by
clk_core. With ``test_mode`` at 1 the reset pins reach the flops directly, so the tester controls them.

The configuration handshake assumes that three clk_core periods are shorter than one clk_ring period, which covers a
clk_core reset that falls just as the ring ends a transfer. At 140 and 20 MHz that is 21.4 ns against 50 ns. The FIFO
flush and the snapshots make no assumption on the clock ratio.

In shift mode all three clocks run at 25 MHz from their pins and ``scan_en`` and ``test_mode`` are 1. Both must be 0 in
functional mode.

Budgets
-------

The event input and the link output keep their required budgets (input 3.2 ns, output 4.0 ns). The ready signals run
against the data, and we chose their budgets as follows.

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
both budgets hold whatever the rest of the block does. Every budget counts from the mean clock arrival at the block's
registers of that clock, which the Liberty view gives as the ports' clock latency. The minimum external delay is 0 ns
on every port.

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

Each hop is a synchronous path on clk_ring between two copies. The block uses at most 23.5 ns on each side of it
(50 ns less the 25 ns budget and 1.5 ns of uncertainty), and the routed block's Liberty view gives the real figures,
which are far smaller. The chip must close the hop with its wire and its clk_ring skew between neighboring copies,
hold included.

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

The block's supply pins are its TopMetal1 straps, which cross the whole block north-south. Static drop inside the block,
from these pins to any cell or macro, is at most 3% of the supply at the workload's power. The chip's drop from its pads
to these pins adds to it, so the chip's grid must fit within its total budget less the block's 3%.

Hand-off views
--------------

The Makefile builds the views from the routed database with ``make handoff``, into ``build/handoff/``. Each view has a
stamp of its inputs' contents and is rebuilt only when they change. The present views come from the routed layout of
run R3 (run record R3), which carries the RTL before the changes for idle power.

+----------+----------------------------+------------------------------------------------------------------------+
| view     | files                      | content and how it is built                                            |
+==========+============================+========================================================================+
| GDS      | icr.gds                    | the routed block with the macros merged, as the finish stage writes it |
+----------+----------------------------+------------------------------------------------------------------------+
| LEF      | icr.lef                    | the abstract written from the routed database: outline 2373.84 x       |
|          |                            | 1186.92 um, 190 signal pins at the edge on Metal2 and Metal3, VDD and  |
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
alone and then timed in a design that holds only the block. The read back checks that every view has the 190 signal
pins of the RTL with their directions, that no loaded net lacks parasitics, and that the corners come out in order,
slow later than typical later than fast. It passed with 30 checks. ``make handoff-bad`` passes only when the read back
rejects a broken view of each kind (an abstract without a pin, a SPEF without a net, a fast view with slow delays), and
it did.

The Liberty views give the clock tree inside the block, from the pin to the registers at zero input slew, and the
shortest period that the block's own paths allow.

+--------+-----------------+-------------+-----------------+-------------+-----------------+
| corner | clk_core tree   | clk_core    | clk_link tree   | clk_link    | clk_ring tree   |
|        |                 | minimum     |                 | minimum     |                 |
|        |                 | period      |                 | period      |                 |
+========+=================+=============+=================+=============+=================+
| slow   | 2.15 to 2.45 ns | 6.99 ns     | 0.97 to 1.09 ns | 7.02 ns     | 0.24 to 0.25 ns |
+--------+-----------------+-------------+-----------------+-------------+-----------------+
| typ    | 1.34 to 1.54 ns | 4.34 ns     | 0.64 to 0.72 ns | 4.20 ns     | 0.16 to 0.17 ns |
+--------+-----------------+-------------+-----------------+-------------+-----------------+
| fast   | 0.87 to 1.03 ns | 2.86 ns     | 0.44 to 0.50 ns | 2.75 ns     | 0.11 to 0.13 ns |
+--------+-----------------+-------------+-----------------+-------------+-----------------+

At the slow corner the outputs change 0.988 to 4.441 ns after their clock edge at the pin. The SPEF files differ from
sign-off's own extraction of the same layout by 2.4% in total capacitance and 0.5% in total resistance.

The views cover the functional mode only, and there is no Liberty view of the shift mode. The hand-off SDC files count
their port budgets from the mean clock arrival at the block's registers, as the block's constraints do. Each file
carries that arrival, early and late, as measured on the netlist with its corner's SPEF, and adds it to every port
delay. A timer adds no clock latency to a port delay, so the budgets read the same on the flat netlist and against
the Liberty view, whose arcs hold the tree. The arrival differs by about 1.6 ns between the slow and fast corners, so
each corner has a file of its own. The files source nothing and name no helper or path of the build machine, and the
read back fails when one does. It also times every data port of the netlist with each file alone and with the
block's own constraints, and fails when a setup or hold slack differs by more than 5 ps.
