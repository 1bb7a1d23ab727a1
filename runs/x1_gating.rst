X1: trial of fine clock gating on both levels
=============================================

The clock power job of release 4.0 will add gates below the regional gates and gate the blanked-frame floor, under a
testbench that is locked first. Run X1 measures what that reaches before the job is planned in detail. Nothing here
changes a layout or makes a release: ``rtl/`` and the flow's defaults stay as released, and every change of the trial
is a patch in ``runs/x1_gating/`` that ``runs/x1_gating/run.sh`` applies to a clone of the commit.

How it was run
--------------

Each variant is a clone of commit 66d6c57 with its patches applied, built with ``make synth place global-route`` (four
threads) and weighed with the idle check's two activity windows at the typical corner, as the idle check and the gate
fit weigh the routed layout, but on the global routes' parasitics (``estimate_parasitics -global_routing -spef_file``)
instead of an extraction. ``runs/x1_gating/all.sh OUT`` runs every variant three at a time and prints the tables
below with ``runs/x1_gating/summary.py``. ``runs/x1_gating/clock_split.py`` splits the power of the two windows into
the parts of the clock and fails when they do not add up to the timer's total within 0.001 mW. It was seen to fail on
a copy of the gate fit's figures with one cell's power tripled (``total full: 32.443 mW, timer 32.422 mW,
DIFFERENT``) and to refuse a copy cut short. It reads the figures with the power dump reader of
``scripts/gatelevel.py`` that the gate fit and the idle breakdown use, which stops on an unparsed line, a missing
``end`` line or a missing window.

The patches:

+---------------------------------+------------------------------------------------------------------------------------+
| patch                           | change                                                                             |
+=================================+====================================================================================+
| ``flow_trial.patch``            | trial views at global route (DEF, netlist, SPEF, clock gating checks); fine gates  |
|                                 | in the tree stage; spare flops kept off fine gates; scan chain end rule reported   |
|                                 | instead of stopping; gate fit's enable count for nested gates                      |
+---------------------------------+------------------------------------------------------------------------------------+
| ``d3_trunk.patch``              | ``icr_d3`` takes revision B's trunk plan instead of release 2.0's tree settings    |
+---------------------------------+------------------------------------------------------------------------------------+
| ``rtl_a_load_conditions.patch`` | A: fine gates whose enable is the group's load condition as revision B has it      |
+---------------------------------+------------------------------------------------------------------------------------+
| ``rtl_b_reader_valid.patch``    | B: fine gates on a reader's valid for registers that loaded at every open edge     |
+---------------------------------+------------------------------------------------------------------------------------+
| ``rtl_c_input_data.patch``      | C: S0's data flops behind a gate that opens on a port load, control ungated        |
+---------------------------------+------------------------------------------------------------------------------------+
| ``rtl_d_phase_gates.patch``     | D: a leaf gate beside each bank gate for the bank's enable and phase flops         |
+---------------------------------+------------------------------------------------------------------------------------+
| ``rtl_e_branch_gates.patch``,   | E: a gate at the head of the north and south trunk branches, banks 0 to 3 and 4 to |
| ``flow_e_branch_gates.patch``   | 7 below them                                                                       |
+---------------------------------+------------------------------------------------------------------------------------+
| ``branch_gate_probe.patch``     | a gate held open by ties, with its buffer, in front of the north and south paths,  |
|                                 | for the latency alone                                                              |
+---------------------------------+------------------------------------------------------------------------------------+

The baseline of each level is built the same way: revision B with the trial's views alone (V0), and ``icr_d3`` both
with its release 2.0 tree settings (V0) and with revision B's trunk plan (V0t), which the job gives it. On the global
routes revision B reads 32.313 mW at full load and 4.059 mW blanked (12.6%), against 32.422 and 4.030 mW (12.4%) from
the routed layout. ``icr_d3`` reads 27.860 and 3.965 mW (14.2%) against run I2's 27.792 and 3.915 mW (14.1%). The
trial's figures are therefore set against V0, and the targets against release 3.0's. Every figure rests on a
simulation without timing, the typical corner and estimated parasitics, so all of them are estimates.

Revision B's frames by part
---------------------------

The routed layout of revision B (``make final handoff idle-power gate-fit`` on the RTL and flow of release 3.0, in a
build whose layers gave release 3.0's digest 55c7773a), split by ``clock_split.py``. The trunk is the clk_core trunk by branch up to the
regional gates and the taps. The leaves of the ungated flops are the buffers and wires from the taps to them, and the
clock pins their internal power on the clock alone. The derivative's split is in run I2.

+-------------------------------------------------+-----------+-----------+
| part, typical corner                            | full, mW  | blanked,  |
|                                                 |           | mW        |
+=================================================+===========+===========+
| trunk, main / north / south / low               | 0.264 /   | the same  |
|                                                 | 0.158 /   |           |
|                                                 | 0.087 /   |           |
|                                                 | 0.110     |           |
+-------------------------------------------------+-----------+-----------+
| ungated leaves: banks, input, FIFO, ring,       | 0.652,    | the same  |
| sequencer, window, resets, spares               | 0.252,    |           |
|                                                 | 0.200,    |           |
|                                                 | 0.084,    |           |
|                                                 | 0.068,    |           |
|                                                 | 0.062,    |           |
|                                                 | 0.038,    |           |
|                                                 | 0.013     |           |
+-------------------------------------------------+-----------+-----------+
| ungated clock pins: input, FIFO, banks, ring,   | 0.619     | 0.704     |
| window, spares, resets, sequencer               |           |           |
+-------------------------------------------------+-----------+-----------+
| ungated flops, data and outputs                 | 0.222     | 0.007     |
+-------------------------------------------------+-----------+-----------+
| gated clock: buffers below gates, gate cells    | 8.777,    | 0.167,    |
|                                                 | 0.162     | 0.042     |
+-------------------------------------------------+-----------+-----------+
| gated flops                                     | 11.585    | 0.159     |
+-------------------------------------------------+-----------+-----------+
| clk_link and clk_ring trees and flops           | 1.190     | 0.418     |
+-------------------------------------------------+-----------+-----------+
| logic                                           | 7.868     | 0.534     |
+-------------------------------------------------+-----------+-----------+
| leakage                                         | 0.011     | 0.011     |
+-------------------------------------------------+-----------+-----------+
| total                                           | 32.422    | 4.030     |
+-------------------------------------------------+-----------+-----------+

On a blanked frame 2.69 of the 4.03 mW is the clk_core network above the regional gates and the ungated flops on it:
0.62 mW trunk, 1.37 mW leaves and 0.70 mW clock pins. The bank leaves alone take 0.65 mW for 24 flops, three beside
each bank gate.

Fine gates
----------

The gates are instances of the clock gate wrapper with ``scan_en`` as test enable, and each group's always block
runs on its gate's clock without the enable multiplexer. A gate's own clock pin and output net cost about what two or
three flop clock pins cost, so no group under four flops got one, except the bank phase gates of D, which serve a
blanked-frame leaf. The tree stage treats every gate that is not a regional, tile or branch gate as a fine gate: it is
a sink of the tree above it, and it drives its registers through a tree of its own, halved by place down to eight
sinks a buffer with a strong buffer at the gate. The tree builder had drawn detours of about 1 ns for small groups
spread across the die, which is what the first runs of the trial showed (row buffer slots at 3.3 ns before
balancing). Fine gates on the trunk clock (S0's data, the bank phase flops) are heads of their own at the node of
their unit, beside its tap.

.. list-table::
   :header-rows: 1
   :widths: 5 45 15 35

   * - set
     - gates, block (``icr_d3`` where it differs)
     - flops each
     - enable
   * - A
     - ``banks[N].bank.control_gate`` x8
     - 10
     - ``load_read || load_write``
   * - A
     - ``banks[N].bank.data_gate`` x8
     - 64 (48)
     - ``load_read``
   * - A
     - ``retire.pending_gate``
     - 37 (28)
     - ``load || emit``
   * - A
     - ``retire.queue_entries[k].queue_gate`` x4
     - 64
     - ``emit && queue_write == k``
   * - A
     - ``rowbuf.tiles[t].slot_groups[s].slot_gate`` x32 (x24)
     - 15
     - the slot's write, below the tile gate
   * - A
     - ``output_fifo.discard_gate``, ``output_fifo.spare_gate`` (clk_link)
     - 9, 64
     - the discard count's state; a spare word taken
   * - A
     - ``event_input.skid_gate``, ``event_input.row_gate``
     - 32, 14
     - ``skid_load``; a close or a frame's first beat
   * - B
     - ``merge.gather_gate``
     - 412 (322)
     - an event in the port register
   * - B
     - ``merge.pick_gate``, ``merge.written_gate``
     - 44 (43), 16 (15)
     - the S1 event; a merge
   * - B
     - four frame counter gates
     - 16
     - a count or a frame end
   * - B
     - ``banks[N].bank.capture_gate`` x8
     - 64 (48)
     - the edge after a read
   * - B
     - ``output_fifo.write_data_gate``
     - 64
     - ``write_accept``
   * - C
     - ``event_input.port_gate``
     - 38
     - ``port_load``; ready, the head's valid and the beat flag stay ungated
   * - D
     - ``banks[N].bank.phase_gate`` x8
     - 3
     - ``enable_next || enable``
   * - E
     - ``north_gate``, ``south_gate``
     - banks 0 to 3, 4 to 7
     - a close under way, from flops, or the edge after a bank load

A, C and D take the group's load condition as revision B has it, so a shut gate hides only edges at which the flops
would not change. B does not: the merge stage's S1 and S2 registers, the merged slot's identity, the bank read capture
and the FIFO's write data loaded at every open edge in revision B, and their gates skip loads that change them. No
reader takes those values (S2 and later read S1 only behind ``gather_event``, the pick reads S2 only behind
``pick_event``, the window reads a capture only at the first edge of a later close, the FIFO's port A writes only with
``ram_write``). This departs from the plan's rule that a gate's enable is its registers' load condition as revision B
has it, and it cannot be proved by equivalence with the released RTL. The power rules in the patches compare each B
group with an ungated shadow wherever a reader takes it. The frame counter gates in B are exact.

A, then A and B, then A to C and A to D passed all twelve runs of the bench of commit b1e28f6 and the power rules,
with a rule per new gate, on both levels' RTL. A to E together passed those of commit 66d6c57, with the cases for
gating. Synthesis gives 27,196 to 27,349 standard cells for the block (30,378 released)
and 21,907 to 22,244 for ``icr_d3`` (24,488), because the enable multiplexers go.

The first version of E took its enable from the sequencer's bank decode. The branch gate sees the trunk at about 0.9
ns, and that enable then missed the gate's check by 1.94 ns at slow on the block with A to C. The enable now comes from
flops (``close_a_valid || close_b_valid || write_phase`` and the registered bank decode), which opens the branches for
every close, also of an empty row on a blanked frame.

Results
-------

``runs/x1_gating/all.sh`` on commit 66d6c57 (figures from ``summary.py``; setup and hold are the worst of the timed
clocks on the global routes after that stage's repair, at slow and at either corner; the gating checks are into the
fine gates' enable pins; the waste is the gate fit's share of gated edges that change nothing, and its mW)::

  variant     cells gates  full mW  idle mW  share  latest     at   skew   setup   hold fine set fine hld  waste  wst mW
  v0_icr      30378    59   32.313    4.059  12.6%   2.649  BANK2  0.352  -0.424  0.071     none     none  84.7%  15.387
  e_icr       30103    61   32.086    3.713  11.6%   2.549    WIN  0.282  -0.168  0.033     none     none  84.4%  15.619
  ab_icr      27188   132   26.818    3.898  14.5%   2.943  BANK0  0.583   0.231  0.047    1.857    0.302  75.5%   9.034
  abcd_icr    27316   141   25.976    3.441  13.2%   2.792    MRG  0.421   0.452  0.067    0.967    0.295  74.9%   8.936
  abce_icr    27349   135   26.244    3.405  13.0%   2.850     IN  0.390   0.156  0.074    1.607    0.344  74.9%   9.194
  abcde_icr   27196   143   26.152    3.373  12.9%   2.821  BANK7  0.397   0.170  0.059    1.078    0.297  74.8%   9.195
  v0_d3       24488    59   27.860    3.965  14.2%   2.585  BANK3  0.272   0.309  0.018     none     none  84.1%  12.786
  v0t_d3      24488    59   27.991    4.091  14.6%   2.340  BANK0  0.227   0.436  0.076     none     none  84.1%  12.816
  ab_d3       21907   124   23.327    3.606  15.5%   2.913    MRG  0.373   0.422  0.079    2.087    0.302  73.6%   7.518
  abcd_d3     22109   133   22.938    3.042  13.3%   3.049    MRG  0.352   0.299 -0.001    1.188    0.311  73.2%   7.681
  abce_d3     22146   127   23.231    3.028  13.0%   3.372  BANK7  0.382   0.092  0.039    1.829    0.299  73.3%   7.951
  abcde_d3    22244   135   22.876    2.793  12.2%   2.987  BANK7  0.427   0.097  0.060     1.22    0.283  73.2%   7.757

The V0 setup of -0.424 ns is the occupancy gate's enable at the global routes, which the routed-layout repair of the
release flow mends (release 3.0 signs off at +0.235 ns). The regional gates' checks on the gated variants keep 0.097
to 0.456 ns at slow and 0.565 ns or more at fast. The branch gate probe (a gate held open by ties, with its buffer, in
front of the north and south paths of revision B) puts the latest sink at 2.485 ns, 0.164 ns below V0, because the
junction then drives two gates instead of two trunk buffers and the banks are not the latest regions. The gate adds
0.38 ns to the banks' gate arrivals. The probe's gate fit fails by design, since its tied enables are high at every
edge.

Latest clk_core sink per region at the slow corner on the global routes, spare flops in (sinks and ns)::

  region             v0_icr        abcd_icr          v0t_d3        abcde_d3
  IN             48   2.537      88   2.747      48   2.285      86   2.832
  MRG           552   2.495     557   2.792     456   2.325     455   2.950
  WIN          2108   2.563    2102   2.653    1606   2.336    1611   2.825
  RB            528   2.528     528   2.655     401   2.298     396   2.872
  BANK0         142   2.499     145   2.609     108   2.340     111   2.839
  BANK1         142   2.560     143   2.579     110   2.284     111   2.869
  BANK2         144   2.649     143   2.629     108   2.264     113   2.796
  BANK3         140   2.493     144   2.570     109   2.260     111   2.795
  BANK4         141   2.512     146   2.704     110   2.332     111   2.811
  BANK5         142   2.468     143   2.764     108   2.292     114   2.823
  BANK6         140   2.442     143   2.751     108   2.320     111   2.921
  BANK7         140   2.529     143   2.751     108   2.280     114   2.987
  RET           820   2.550     816   2.699     676   2.313     674   2.830
  FW             95   2.546      95   2.660      98   2.308     101   2.790
  OCC           262   2.522     262   2.598     260   2.286     260   2.711
  SEQ            51   2.556      53   2.609      51   2.322      53   2.712
  RING          164   2.468     164   2.625     162   2.249     164   2.760
  ungated       118   2.525      62   2.625     115   2.320      53   2.790

The gate fit's gated flops by unit, full load (waste share, clock mW below the gates, mW on edges that change nothing)::

  unit             v0_icr                 abcd_icr              abcde_icr
  banks            92.5   4.88   4.52     77.2   1.49   1.09    77.2   1.48   1.10
  event_input      99.5   0.48   0.47     72.6   0.51   0.40    72.6   0.49   0.38
  merge            71.7   4.75   3.47     67.2   3.77   2.61    67.2   3.76   2.60
  output_fifo      85.0   1.95   1.68     79.0   1.15   0.93    79.0   1.18   0.95
  retire           90.9   2.72   2.48     78.6   1.11   0.88    78.6   1.15   0.91
  rowbuf           89.5   1.03   0.94     77.7   0.49   0.41    77.7   0.65   0.55
  sequencer        94.3   0.33   0.31     94.3   0.35   0.33    94.3   0.38   0.35
  spares          100.0   0.32   0.32    100.0   0.78   0.78   100.0   0.83   0.83
  window           86.0   1.13   0.98     86.0   1.13   0.98    86.0   1.09   0.94
  gated flops      84.7  17.60  15.18     74.9  10.78   8.40    74.8  11.00   8.62

The spare flops: with the released rule (nearest flop's clock net) 50 of the 100 spare flops of A to D hung below fine
gates. The trial's rule takes the net that feeds a fine gate instead, and skips a flop whose fine gate sits on the
trunk clock, so none hangs below a fine gate in any variant. On ABCD 90 spare flops are on regional leaves (merge 16,
retire 22, row buffer 24) and 10 on ungated clk_core leaves.

What the trial reached
----------------------

No combination met all three aims on either level in the final runs. The aims are full-load standard-cell power 20%
below release 3.0 (25.94 mW for the block, 22.23 mW for ``icr_d3``), an idle share no higher than release 3.0's (12.4%
and 14.1%), and the latest clk_core sink at or under 2.85 ns at slow.

+----------------------+------------------------+------------------------+
| aim                  | block, ABCD            | ``icr_d3``, ABCDE      |
+======================+========================+========================+
| full load            | 25.976 mW, 19.6% below | 22.876 mW, 17.9% below |
|                      | V0, 19.9% below 32.422 | V0, 17.7% below 27.792 |
+----------------------+------------------------+------------------------+
| idle share           | 13.2% (12.4%)          | 12.2% (14.1%), met     |
+----------------------+------------------------+------------------------+
| latest sink at slow  | 2.792 ns, met          | 2.987 ns               |
+----------------------+------------------------+------------------------+

An earlier run of ``icr_d3`` with A to C and E (the decode enable of E, fine gates of over 16 flops in the tree
builder's trees, spare flops on the nearest flop's net) read 21.966 mW (21.0% below release 3.0), 12.2% and 2.771 ns,
and the block with the same patches 26.114 mW and 11.9% but 3.454 ns. The patches of that run are not kept, and the
final figures are those above.

What limits it:

- The merge stage. At full load an event arrives in nearly every cycle, so the S1 gate (412 flops) is open at nearly
  every edge, and 2.6 mW of the merge's 3.5 mW of wasted clock stays. Those are bits that do not toggle, which no
  gate on a valid flag can remove.
- The blanked floor rises where the full load falls. S0's data gate opens on each row's marker, the spare flops moved
  from leaves that a blanked frame stops onto the merge, retire and row buffer leaves and onto ungated leaves (spare
  clock power 0.32 to 0.78 mW at full load), and fine gates on the trunk clock add heads at the trunk nodes (trunk
  0.62 to 0.73 mW on the block).
- The branch gates with an enable from flops open on every close, empty rows included, so on top of D they save little
  on a blanked frame. Alone on revision B they cut the blanked frame from 4.059 to 3.713 mW.
- Latency. Each fine gate adds a stage, and balancing holds every leaf near the latest, so the latest sink rises by
  0.14 to 0.71 ns over V0. On ``icr_d3`` the latest regions are the merge stage and bank 7.
- Run-to-run spread. Changes of the tree rules moved the same RTL by up to 0.8 mW at full load and 0.4 ns in latency
  between runs, so the margins above are within what the job's own closure can move.

What was not run
----------------

- No variant was routed in detail or signed off; timing and power are on the global routes' estimate.
- Equivalence of the gated netlists, scan shift and the four-state reset simulation on netlists were not run, nor a
  gate-level simulation of the bench on the trial's netlists.
- The B gates have no proof of safety, only the shadow comparisons of the power rules in all twelve runs.
- The scan chain end rule (each chain ends on a flop that its reset clears) failed on a layout of A and B, whose chain 2
  held no such flop; the trial's flow reports it and goes on.
- The gate fit's rule on a gate's enable time was written for gates below an open parent; the trial counts it one way
  for nested gates.
