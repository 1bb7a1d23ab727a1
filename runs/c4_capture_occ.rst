C4: bank read capture and the OCC enable gap
=============================================

Each bank unit registers the macro's read data in its capture registers (``banks[N].bank.capture_data``). In release
3.0 these registers hang on the bank gate's own tree, beside the macro's clock pin. Revision 5 puts a reader-valid
gate in front of them (``banks[N].bank.capture_gate``), so their clock now passes one more gate and a fine tree of its
own. On release 3.0 the bank read is the worst setup path of both levels, so we measured how the new gate moved its
clocks. The same run traces the gap between the clock report and sign-off on the OCC gate's enable, which the release
3.0 record (F7, F8) left open at 0.251 against 0.526 ns.

What was run
------------

- Release 3.0 was rebuilt from commit 8bc679f with ``make route`` and then ``make route LEVEL=icr_d3``, at three
  threads (``PNR_THREADS=3 ROUTE_THREADS=3``) on three cores. The block took 4 min and ``icr_d3`` 3 min. Both
  ``final.def`` files are byte for byte those of F8's build, so every figure below is also F7's and F8's layout. The
  flow's final timing reads +0.314 ns setup and +0.168 ns hold at fast for the block, +0.378 and +0.109 ns for
  ``icr_d3``, with 0 router DRC markers on both.
- ``make clock-report`` on the rebuilt block (hand-off SPEF of the three corners, then the report). It gives
  clk_core 2.653 / 0.283 ns at slow and the OCC enable at 0.251 ns, as F8 did.
- ``make bank-read-path`` (``scripts/bank_read_path.tcl`` in the router) on four routed folders: both rebuilt
  levels and a copy of revision 5's Y2 routed folders of both levels. The script opens ``final.odb`` as the finishing
  stage does (both corners' libraries, ``constraints/icr_flow.sdc`` read on the tree, ``final.spef`` for every
  corner) and reports at slow the worst path through any ``A_DOUT`` or ``B_DOUT`` pin of a bank macro into a
  ``capture_data`` register, with full clock paths. The figures are therefore the flow's, not sign-off's.
- ``scripts/gate_enable_path.tcl`` in OpenROAD on the OCC gate (``sequencer.occupancy_gate.gate_cell``) of the
  rebuilt block and of Y2, with ``constraints/icr_func.sdc``, once for each pair of standard-cell Liberty and slow
  SPEF described below. Sign-off's own slow SPEF and endpoint slacks were taken from F8's sign-off run (release 3.0)
  and from the working-tree sign-off of Y2.
- Sign-off was not run on the rebuild. The OCC reading was not made on ``icr_d3``.

``make bank-read-path`` refuses a folder without ``final.odb`` and ``final.spef``, and both scripts stop with
``FAILED`` on a report without a path or a gate name that matches nothing (each was seen to fail).

Bank read into capture
----------------------

Worst setup path at slow from a bank macro's read data into a capture register, the flow's view. Launch latency is the
late arrival at the macro's ``A_CLK``, capture latency the early arrival at the register's clock pin, each from its
own edge, and CRPR the pessimism given back for the shared part of the two clock paths. Figures in ns.

+--------+-------------+-----------------------------+--------+---------+---------+----------+-------+--------+
| level  | layout      | path                        | launch | capture | data    | required | CRPR  | slack  |
|        |             |                             | latency| latency | arrival |          |       |        |
+========+=============+=============================+========+=========+=========+==========+=======+========+
| block  | release 3.0 | ``banks[4]`` ``A_DOUT[20]`` | 2.364  | 2.267   | 8.662   | 8.976    | 0.206 | +0.314 |
|        |             | to ``capture_data[20]``     |        |         |         |          |       |        |
+--------+-------------+-----------------------------+--------+---------+---------+----------+-------+--------+
| block  | Y2 (rev. 5) | ``banks[7]`` ``A_DOUT[27]`` | 2.420  | 2.305   | 8.666   | 8.965    | 0.124 | +0.299 |
|        |             | to ``capture_data[27]``     |        |         |         |          |       |        |
+--------+-------------+-----------------------------+--------+---------+---------+----------+-------+--------+
| icr_d3 | release 3.0 | ``banks[3]`` ``A_DOUT[22]`` | 2.425  | 2.305   | 8.725   | 9.103    | 0.209 | +0.378 |
|        |             | to ``capture_data[22]``     |        |         |         |          |       |        |
+--------+-------------+-----------------------------+--------+---------+---------+----------+-------+--------+
| icr_d3 | Y2 (rev. 2) | ``banks[2]`` ``A_DOUT[25]`` | 2.481  | 2.347   | 8.624   | 8.984    | 0.112 | +0.360 |
|        |             | to ``capture_data[25]``     |        |         |         |          |       |        |
+--------+-------------+-----------------------------+--------+---------+---------+----------+-------+--------+

In release 3.0 the macro's clock pin and its capture registers share the bank gate and the upper levels of its tree,
and part only in its last levels (the block's bank 4)::

     6    0.1916    0.0955    0.1851    2.1623 ^ clkbuf_1_0__f__00702_/X (sg13g2_buf_16)
     1    0.0129    0.0488    0.2005    2.3628 ^ clkbuf_leaf_0__00702_/X (sg13g2_buf_4)
                    0.0651    0.0015    2.3643 ^ banks[4].bank.storage.depth4.ram/A_CLK (RM_IHPSG13_1P_256x64_c2_bm_bist)
  ...
                    0.0464    0.0037    9.4102 ^ banks[4].bank.capture_data[20]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.2059    9.4018   clock reconvergence pessimism

In Y2 the two part just below the bank gate. The macro takes a balanced direct branch, and the capture registers sit
below the capture gate and its three-level fine tree (the block's bank 7)::

     4    0.0258    0.0441    0.1499    8.3178 ^ clkbuf_0__00721_/X (sg13g2_buf_8)
     1    0.0039    0.0436    0.1995    8.5173 ^ balance_banks_7_bank_capture_gate_gate_cell_1018624/X (sg13g2_dlygate4sd1_1)
  ...
     1    0.0178    0.1282    0.1922    8.9039 ^ banks[7].bank.capture_gate.gate_cell/GCLK (sg13g2_slgcp_1)
     2    0.0890    0.0561    0.1557    9.0596 ^ clock_fine_banks_7_bank_capture_gate_gate_cell_root/X (sg13g2_buf_16)
  ...
                    0.1545    0.0139    9.4482 ^ banks[7].bank.capture_data[27]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                              0.1237    9.3576   clock reconvergence pessimism

The capture gate moved the capture clock off the macro's branch. The tree builder put delay cells in front of the
gate to balance it and its fine tree with the other sinks, so the capture latency rose by only 0.04 ns on both levels
while the launch latency rose by 0.06 ns. The two paths now share less of the tree, however, so CRPR gives back
0.08 ns (block) and 0.10 ns (``icr_d3``) less. The clocks alone cost the bank read 0.10 and 0.11 ns, and the shorter
read data paths and setup times of the new worst registers gave most of it back, so the worst bank read lost only
0.015 and 0.018 ns. On the block it stays the worst path of clk_core (+0.299 ns, equal to the flow's WNS of Y2). On
``icr_d3`` a merge payload path is now worse, from ``event_input.head_data[0]`` to
``merge.candidate_rows[2].candidate_tiles[0].candidate_slots[2].payload_under`` at +0.309 ns.

The OCC enable gap
------------------

Both figures time the same check. It is the clock gating setup check of ``sg13g2_slgcp_1`` on the OCC gate's
``GATE`` pin against the rising edge at its ``CLK`` pin, at the slow corner, with propagated clocks, from the same
launch flop ``sequencer.close_b_row[3]``. The clock report (``scripts/clock_latency.tcl``) reads the routed DEF and
the hand-off SPEF with ``constraints/icr_func.sdc``. Sign-off's figure is the ``slack max setup`` item of that pin in
its functional slow session, on its own extraction:

::

  enable sequencer.occupancy_gate.gate_cell 0.2509 sequencer.close_b_row[3]$_DFFE_PP_/Q 8.0677 8.3186
  slack    max    setup    0    0.526283    sequencer.occupancy_gate.gate_cell/GATE    sequencer.close_b_row[3]$_DFFE_PP_/Q

The two sessions differ in two inputs. The first is the standard-cell Liberty. ``clock_latency.tcl`` reads the
kit's copy (``libs.ref/sg13g2_stdcell``, revision 0.1.4), while the flow and sign-off read the flow platform's
(revision 0.1.3). The kit's copy gives the input pins capacitance ranges whose maximum lies a median 9% above the
platform's single value (412 ranges), and the setup check takes the maximum. The second is the parasitics. The
hand-off SPEF comes from the router's extraction of ``final.odb`` and sign-off's from OpenROAD's extraction of its
flat export.
Both use the same rule file, the kit's cut resistances and capacitance times 1.12, yet the hand-off file holds
597.56 against 584.00 capacitance units in total (2.3% more). Swapping each input alone on the release 3.0 layout
gives the whole gap (ns):

+------------------------+---------------+--------+-----------+-------+-------+-------+--------+
| session                | Liberty,      | launch | gate CLK  | data  | CRPR  | setup | slack  |
|                        | parasitics    | latency| latency   |       |       | time  |        |
+========================+===============+========+===========+=======+=======+=======+========+
| clock report           | kit, hand-off | 2.6450 | 1.5228    | 5.4227| 0.0835| 0.2162| 0.2509 |
+------------------------+---------------+--------+-----------+-------+-------+-------+--------+
|                        | kit, sign-off | 2.6306 | 1.5184    | 5.3563| 0.0833| 0.2158| 0.3275 |
+------------------------+---------------+--------+-----------+-------+-------+-------+--------+
|                        | platform,     | 2.6241 | 1.5335    | 5.2458| 0.0711| 0.2135| 0.4496 |
|                        | hand-off      |        |           |       |       |       |        |
+------------------------+---------------+--------+-----------+-------+-------+-------+--------+
| sign-off               | platform,     | 2.6098 | 1.5291    | 5.1793| 0.0709| 0.2132| 0.5263 |
|                        | sign-off      |        |           |       |       |       |        |
+------------------------+---------------+--------+-----------+-------+-------+-------+--------+

- The Liberty accounts for 0.199 ns and the parasitics for 0.077 ns, and the two add up (0.2509 + 0.1987 + 0.0767 =
  0.5263). The first and last rows reproduce both figures to the fourth digit.
- The clock pins, corner and latency kind are the same in both sessions. The clock side explains only 0.029 ns of
  the 0.275 ns. The launch flop's clock arrives 0.035 ns later in the clock report and the gate's clock 0.006 ns
  earlier, and CRPR gives back 0.013 ns more. The setup time adds 0.003 ns, and the remaining 0.243 ns lies in the
  enable's data path. With the kit's Liberty alone (both on sign-off's parasitics) each of its 20 stages reads up to
  9% slower under the heavier pin loads. For example ``load_slew21384/X`` (``sg13g2_buf_1``) drives 0.0681
  against 0.0606 pF and takes 0.4787 against 0.4442 ns.
- The check takes the early arrival at the gate's ``CLK`` pin (1.523 ns in the clock report's session), while the
  clock report's latency dump, from which the trunk plan's tables are built, gives the late one (1.705 ns). The
  plan's latencies can't be used to reckon an enable's margin.

On Y2 the same swaps give 0.8001 (clock report), 0.8918, 0.9530 and 1.0451 ns (sign-off: 1.045128), so the
gap is 0.245 ns there, 0.153 from the Liberty and 0.092 from the parasitics. The worst edge at the enable becomes a
rising one in sign-off's session, which has a smaller setup time.

Sign-off's 0.526 ns is the figure to trust. It uses the Liberty that placement, the tree builder and repair worked
with and the extraction against which the limits are judged, and it passes. The clock report reads this path 0.25 to
0.28 ns low. That is safe as a screen, but it is not the margin of the path. The kit's newer Liberty does make this
path slower. Which of the two copies the chip will be timed with was not settled here. If it is the kit's, the other
margins of the block shrink as well, because every cell's pin loads grow.

Not done
--------

- ``scripts/clock_latency.tcl`` still reads the kit's Liberty. Pointing it at the platform's copy, as the flow does,
  would bring the clock report's enable figures and its latency tables in line with sign-off. It was not changed in
  this run, because the change moves every trunk-plan figure in the documents.
- Sign-off's extraction was not run on the rebuild. Its SPEF and slack were taken from F8's run, whose layout is the
  same file.
- The bank read figures are the flow's (``final.spef``, typical wires for both corners). Sign-off's reading of the
  same paths was not made.
- The OCC gap was not read on ``icr_d3``. Hand-off views other than the three SPEF files were not built on the rebuild.
