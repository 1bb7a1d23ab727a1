F2: closure of the frozen RTL
=============================

F1 missed setup by 0.0118 ns on one bank read path, and its reset simulation left ``scan_out[6]`` unknown. We read
each class of miss whole, fixed it at its cause and rebuilt from the stage that changed. The RTL is unchanged (commit
ccaa130). F2 is the layout that ``make signoff`` builds from a clean checkout of commit 9e48ec5.

Memory read paths
-----------------

The ECO stage writes each macro's worst read path at the slow corner (``9_eco.reads_before.txt``). On F2, in ns, with
the flow's extraction:

::

  macro                                slack    clock   access    cells    wires  capture   length
  banks[0].bank.storage.depth4.ram     0.501    2.592    5.445    0.678    0.018    2.712      616
  banks[1].bank.storage.depth4.ram     0.499    2.594    5.447    0.720    0.037    2.749     1125
  banks[2].bank.storage.depth4.ram     0.466    2.549    5.450    0.653    0.033    2.671      743
  banks[3].bank.storage.depth4.ram     0.470    2.523    5.445    0.554    0.048    2.641      682
  banks[4].bank.storage.depth4.ram     0.483    2.568    5.444    0.629    0.012    2.692      428
  banks[5].bank.storage.depth4.ram     0.637    2.635    5.446    0.527    0.014    2.755      445
  banks[6].bank.storage.depth4.ram     0.452    2.532    5.442    0.641    0.013    2.622      551
  banks[7].bank.storage.depth4.ram     0.397    2.563    5.443    0.582    0.097    2.704      347
  output_fifo.storage.high_ram         3.027    0.684    5.552    0.864    0.024    0.827      761
  output_fifo.storage.low_ram          3.104    0.700    5.582    0.713    0.054    0.833     1199

Clock is the arrival at the macro's clock pin, access the macro's clock-to-data, cells and wires the rest of the path,
capture the clock at the capturing flop, and length the Manhattan distance along the path in um. Every bank is
captured 0.11 to 0.14 ns after its macro is clocked, since both hang on the bank gate's leaf and the flops sit further
out on it. The capture flop is a scan flop with 0.50 ns of setup at the slow corner. The FIFO macros are read on
clk_link with 10 ns and keep 3 ns.

The F1 miss came from the flow's view of the wires, not from the macro. The platform's RC script writes a via
resistance of 0.002 ohm into the database where the kit's technology LEF gives 20 ohm (Via1 to Via4), and the flow's
extraction used it. Sign-off uses the kit's figure. Long read data wires, buffered for the flow's view, were slower at
sign-off, and three pins on such nets broke the 1.0 ns slew limit. Since the flow keeps the kit's cut resistance
(``cut_resistance`` in the settings), repair sees what sign-off sees. Sign-off reads the bank read paths at +0.346 ns
and better on F2.

We also tried capture flops at the pin edge: after global placement each read data flop, with the buffers on its way,
went to the row just clear of its pin. The bank read paths then kept 1.10 to 1.13 ns at the flow's reading, but each
bank gate's leaf spread along the 784 um pin edge and became the latest leaf, and the balanced tree reached 3.107 ns of
clk_core insertion at the slow corner, over the 3.0 ns limit. That change is not in the flow.

Flow against sign-off
---------------------

The remaining difference is capacitance. Sign-off times the slow corner with the kit's rules times 1.12 and the fast
corner times 0.88, and the flow uses the nominal rules at both. The ECO stage therefore repairs every endpoint under
0.10 ns of setup or 0.03 ns of hold, which covers the differences below. Both readings are in functional mode, over all
path groups.

+---------------------+-----------+-----------+-----------+-----------+
| reading             | setup     | setup     | hold      | hold      |
|                     | slow      | fast      | slow      | fast      |
+=====================+===========+===========+===========+===========+
| F1 flow             | +0.059    |           | +0.088    | +0.053    |
+---------------------+-----------+-----------+-----------+-----------+
| F1 sign-off         | -0.0118   |           |           | +0.0769   |
+---------------------+-----------+-----------+-----------+-----------+
| F2 flow             | +0.397    | +2.359    | +0.154    | +0.067    |
+---------------------+-----------+-----------+-----------+-----------+
| F2 sign-off         | +0.333    | +2.391    | +0.159    | +0.057    |
+---------------------+-----------+-----------+-----------+-----------+

On F2 the flow's worst setup path is bank 7's read path, and sign-off's is the event input's path to the ring unit's
gate enable (+0.333 ns), a port path whose budget counts from the mean register arrival. We did not compare that one
path in the two readings.

ECO stage
---------

Stage 9 (``flow/9_eco.tcl``) reads the routed database, extracts it with the kit's rules, reports the memory read paths
and, where an endpoint is under the margins or a pin is over a limit, repairs it: existing cells are locked, new and
resized cells are legalized, only nets whose pins changed are rerouted, and the stage fails on any router or antenna
marker. On F2 it found nothing under the margins and left the database as routed::

  ECO before: setup 0.397 ns, hold 0.067 ns, 0 pins over a limit (margins 0.10 and 0.03 ns)
  ECO nothing under the margins, the routed database stands

To see it work, we ran it once with a setup margin of 0.45 ns on the same layout (``ECO_SETUP_MARGIN=0.45``):

::

  ECO 1621 cells new or resized, 3046 nets routed again
  ECO after: setup 0.445 ns, hold 0.113 ns, 0 pins over a limit

with no router or antenna marker after its detailed route. That run was not signed off.

Reset simulation
----------------

Chain 6 ended on ``output_fifo.link_out_data[13]``, a flop without reset, because the stitch stage's tracer gave up
after 32 buffers and timing-driven placement had put 33 on that flop's tie net. Two changes fix both sides. Every
constant pin now gets a tie cell of its own before global placement, so placement has no constant net to buffer (the
stage's log: ``CONSTANTS 7658 pins behind ties, 4666 given a tie of their own, 0 buffers and inverters``). The tracer
follows a reset net to its driver without a limit and stops the stage on a net with no driver, two drivers or a loop.
Chain 6 now ends on ``output_fifo.held_valid``, and the reset simulation passes.

Whole sign-off run on F2
------------------------

``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 9e48ec5, with an empty build folder, took
36 minutes at eight threads from synthesis to the last own check. Excerpt of its output:

::

  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed, 1568 s
  PASS  lvs, routing, antenna, grid, ir, clocks, electrical, parasitics, power, gatesim, crossings, bench,
        coverage, mutants, sdc, constrained, exceptions, corners, macros, placement, structure, size, design,
        equiv, rtl, goals
  figures: synth_cells=30473 die_area_um2=2.7995e+06 cell_area_um2=7.8524e+05 power_mw=21.491
           setup_slack_ns=0.33339 hold_slack_ns=0.056804 ir_drop_pct=0.067 clock_latency_ns=2.614
  SIGNOFF PASS icr: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
  HAND-OFF read back: 66 checks passed
  OWN CHECK PASS gated_share: 98.0% of 5775 clk_core flops behind regional gates (5661 gated, target >= 90%)
  OWN CHECK PASS reset_sim: no control output unknown in the 2000 ns watched
  OWN CHECK PASS scan_shift: 8 chains, 6103 flops, each pattern of length + 64 bits arrived intact
  OWN CHECK PASS clock_report: clk_core at slow: insertion 2.874 ns (limit 3.0), skew 0.244 ns (limit 0.6)
  OWN CHECK PASS clock_report: clk_link at slow: insertion 0.865 ns (limit 2.7), skew 0.154 ns (limit 0.5)
  OWN CHECK PASS idle_power: idle 3.993 mW is 12.5% of full load 31.860 mW, standard cells (limit 15%)
  OWN CHECK PASS power_rules: all 12 runs pass with the rules bound in

The lock check did not apply, because the clean clone had no lock folder beside it; ``runs/signoff.csv`` is the
record that this run wrote. The clock report passed at typical and fast as well (clk_core 1.792 and 1.192 ns). The
idle-power figures use the flow's extraction of the routed layout, with the kit's nominal rules, which sign-off also
uses at the typical corner. The same layout, built in the working folder from the same inputs, gave the same sign-off
figures in an earlier whole run, which failed only on the pending rows and the record that this run replaced.
