RTL freeze
==========

The RTL is frozen at commit ccaa130. From here on an RTL change needs a reason from a report, a review or a failing
test, written in its commit message and in a record in this folder.

At the freeze the sign-off command's front-end checks gave, on that commit::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed
  figures: bench_events_per_kcycle=1000

Five mutants survived. Four change nothing that a port can show (a power-only change of an enable or a load, a column
bit on a path that depth 4 never uses, a configuration switch in a frame without candidates, a zero write to a bank
row whose occupancy bit is clear), and they stay listed as survivors. The fifth, a marker beat that loads the port
register's column fields as an event would, is also power-only, because the merge unit tests the charge of the beat
itself before it treats the beat as an event.

Metal revision for release 1.1
------------------------------

The RTL is frozen again at commit 75df44a, which adds the metal revision to the ID register. ID[3:0] was the
constant version 1 and is now the metal revision, 2 for release 1.1. Each of its bits comes from a pair of tie cells,
one tiehi and one tielo, and the ID read logic takes the one that the bit's value selects. The other tie keeps a stub
net, and both stay in the layout beside the load, so that a later release can change a bit by moving the load pin
from one net to the other in metal and vias alone, with no cell added or removed. ID[15:4] is unchanged.

The new file ``rtl/icr_revision_bit.sv`` holds the pair behind a wrapper, like the clock gate's wrapper, and
``design.json`` gains one line for it, before ``rtl/icr_ring.sv``::

  +    "rtl/icr_revision_bit.sv",

These are all the lines of ``rtl/icr_ring.sv`` that changed::

  -  // Block code 0x1C, ring depth in bits 7:4, version 1
  -  localparam logic [15:0] IDENTIFIER        = 16'h1C00 | 16'(RING_DEPTH << 4) | 16'h0001;
  +  // Block code 0x1C, ring depth in bits 7:4, metal revision in bits 3:0 (2 for release 1.1)
  +  localparam logic [15:0] IDENTIFIER        = 16'h1C00 | 16'(RING_DEPTH << 4);
  +  localparam logic [3:0]  REVISION          = 4'd2;

  +  logic [3:0]  revision_value;

  +  // Each bit is changed in metal alone by moving its load to the other tie of its pair.
  +  for (genvar index = 0; index < 4; index++) begin : revision
  +    icr_revision_bit #(.VALUE(REVISION[index])) revision_bit (
  +      .value(revision_value[index])
  +    );
  +  end

  -      ADDRESS_ID:        register_value = IDENTIFIER;
  +      ADDRESS_ID:        register_value = {IDENTIFIER[15:4], revision_value};

On that commit the sign-off command's design check passed (14 of 14 items). The bench's registers run in the simulator
reads ID as 0x1C42 at depth 4 on the RTL, on the synthesized netlist and on the routed netlist. Its only failures
there are its own checks, which still expect version 1 (0x1C41), so the bench fails until it expects revision 2. The
sign-off command's bench, coverage and mutant checks were not run again for this record.

With the testbench and model expecting revision 2 (commit f7a1e79), the sign-off command's front-end checks on the
merged tree (commit a939423) gave::

  PASS  lock         2 of 2 items passed
  PASS  design       14 of 14 items passed
  PASS  bench        17 of 17 items passed
  PASS  coverage     3 of 3 items passed
  PASS  mutants      2 of 2 items passed

The same five mutants survived as at the first freeze. Run F3 repeated these checks in its whole sign-off, with lines
at 99.0% and branches at 98.1%, and 28 of 30 and 17 of 20 mutants caught.
