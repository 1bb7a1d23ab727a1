T6: the configuration after overlapping clk_core and clk_ring resets
=====================================================================

Four sentences of the interface document, the specification and the integration notes stated the configuration in
use after a clk_core reset that overlaps a clk_ring reset, and after a clk_ring reset alone, in a way that the RTL of
release 5.0 does not follow. The RTL is right and unchanged. Only the documents change.

Cause
-----

The ring side starts its first transfer at clk_ring edge 6 after ``rst_ring_n`` rises, with the register file as it
then stands, so a write taken at edge 4 or 5 after the release is in it. When clk_core is still in reset at that
point, the transfer is staged and acknowledged, and the fresh one follows after both pins have risen, with every
write taken up to its start. A write taken before a clk_ring reset is lost with the register file. The documents said
instead that the reset values are in use whatever is written, that every write before ``rst_core_n`` rises is in use,
and that clk_core takes the reset values at the next frame start.

What was run
------------

``make bench`` on commit d695399 for the block, ``icr_d3`` and ``icr_160``, twelve runs each, all passing (17 of 17
items). The run reset_core_config already holds cases of this kind, and its notes show the behaviour the documents
now state::

  CONTROL 0 taken at clk_ring edge 10 of 16 after a clk_ring reset at edges 1 to 4: evt_in_ready at clk_core edge 47
    after rst_core_n rose, ... CONTROL 0 and CEILING 600 in use
  CEILING 425 taken at clk_ring edge 3 of 16, clk_ring reset from edge 8 to after the release: evt_in_ready at
    clk_core edge 60 after rst_core_n rose, ... CONTROL 1 and CEILING 600 in use

In the first, CEILING 425 was in use before, so the write after the ring's release is kept and the earlier one is
lost. In the second, the write before the clk_ring reset is lost.

The same notes give the clk_core edge at which ``evt_in_ready`` rose. With clk_link and clk_ring running through the
core reset, it rose at edges 14 to 54 at 140 MHz (block and ``icr_d3``) and 16 to 61 at 160 MHz. The interface
document gave 15 to 54 at 140 MHz. Edge 14 is the reset across three clk_ring edges with CEILING written at the
third.

+-----------------------------------------------+------------------------------------+-------------------------------+
| statement                                     | before                             | after                         |
+===============================================+====================================+===============================+
| clk_core reset while clk_ring is in reset     | reset values, whatever is written  | reset values with the writes  |
|                                               |                                    | after ``rst_ring_n`` rose     |
+-----------------------------------------------+------------------------------------+-------------------------------+
| write before ``rst_core_n`` rises             | always in use                      | in use unless a clk_ring      |
|                                               |                                    | reset follows it              |
+-----------------------------------------------+------------------------------------+-------------------------------+
| clk_ring reset alone (specification,          | reset values at the next frame     | register file at clk_ring     |
| integration notes)                            | start                              | edge 6, at the next frame     |
|                                               |                                    | start                         |
+-----------------------------------------------+------------------------------------+-------------------------------+
| ``evt_in_ready`` after a reset, 140 MHz       | edges 15 to 54                     | edges 14 to 54                |
+-----------------------------------------------+------------------------------------+-------------------------------+

Not checked
-----------

No bench case writes a register while clk_core is in reset inside a clk_ring reset, or at edge 4 or 5 after a
clk_ring release inside a core reset. reset_core_config writes from the fourth edge after the ring's release in the
second kind and not at all in the first. The sentences for those cases rest on a reading of ``rtl/icr_ring.sv``. The
ring side's reset synchronizer releases at edge 2, its settle count ends at edge 5, and the transfer that starts at
edge 6 loads CONTROL and CEILING as the register file holds them at that edge, with a write taken at edge 5.
