F3: release 1.1 from a clean checkout
=====================================

Run F3 is ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` in a clean clone of commit 44a2081 with an empty build
folder, beside the locked limits. It rebuilt synthesis, the layout with the 50 spare groups and the revision ties, the
GDS and the hand-off views in 12 minutes, then ran the whole sign-off and the own checks, 44 minutes in all. The
sign-off command gave::

  PASS  slack        36 of 36 items passed, 404 s
  PASS  drc          3 of 3 items passed, 1764 s
          note: density was not checked
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Record was not compared, since the run wrote its figures to ``signoff.csv``. The figures of this run are the ones
that the README's targets table gives.

Setup margin of the ECO stage (run S3)
--------------------------------------

The first whole build with spares and revision ties (S3, the merged tree before commit 44a2081) closed in the flow at
+0.123 ns, above the ECO stage's 0.10 ns margin, so that stage changed nothing. Sign-off's slack and timing checks on
that layout gave +0.034 ns of setup and +0.025 ns of hold. The worst path was bank 6's read data into a capture flop
670 um away in the strip, which the flow read 0.089 ns better than sign-off (sign-off scales capacitance by 1.12 at
the slow corner). The gap of F2 had been 0.064 ns on a port path. We raised the setup margin to 0.22 ns and ran the
ECO stage again on the same routed database:

+------------------------------+--------------------+--------------------+
| figure                       | margin 0.10 ns     | margin 0.22 ns     |
+==============================+====================+====================+
| cells new or resized by ECO  | 0                  | 1,568              |
+------------------------------+--------------------+--------------------+
| flow setup / hold, ns        | +0.123 / +0.048    | +0.271 / +0.114    |
+------------------------------+--------------------+--------------------+
| sign-off setup / hold, ns    | +0.034 / +0.025    | +0.179 / +0.100    |
+------------------------------+--------------------+--------------------+
| bank 6 read slack, flow, ns  | 0.123              | 0.271              |
+------------------------------+--------------------+--------------------+

The ECO rerouted 2,956 nets with no router or antenna marker. The 0.22 ns margin is in commit 44a2081, and F3
reproduced the right-hand column exactly.

Figures
-------

+------------------------------------------+-------------------+-------------------+
| figure                                   | F2 (release 1.0)  | F3 (release 1.1)  |
+==========================================+===================+===================+
| synthesized cells (logic cells)          | 30,473            | 30,179 (27,941)   |
+------------------------------------------+-------------------+-------------------+
| spare groups, spare cells                |                   | 50, 800           |
+------------------------------------------+-------------------+-------------------+
| starting utilization                     | 54.2%             | 54.2%, 54.6% with |
|                                          |                   | spares            |
+------------------------------------------+-------------------+-------------------+
| final utilization (sign-off placement)   |                   | 65.0%             |
+------------------------------------------+-------------------+-------------------+
| placed cells without fill, cell area     |                   | 50,399,           |
|                                          |                   | 812,356 um2       |
+------------------------------------------+-------------------+-------------------+
| setup, slow, functional (sign-off)       | +0.333 ns         | +0.179 ns         |
+------------------------------------------+-------------------+-------------------+
| hold, fast (sign-off)                    | +0.057 ns         | +0.100 ns         |
+------------------------------------------+-------------------+-------------------+
| power, workload (sign-off)               | 21.49 mW          | 21.67 mW          |
+------------------------------------------+-------------------+-------------------+
| static IR drop (sign-off)                | 0.067%            | 0.054%            |
+------------------------------------------+-------------------+-------------------+
| die area                                 | 2,799,499 um2     | 2,799,499 um2     |
+------------------------------------------+-------------------+-------------------+
| clk_core insertion / skew, slow          | 2.874 / 0.244 ns  | 2.948 / 0.284 ns  |
+------------------------------------------+-------------------+-------------------+
| clk_link insertion / skew, slow          | 0.865 / 0.154 ns  | 0.848 / 0.129 ns  |
+------------------------------------------+-------------------+-------------------+
| gated share of clk_core design flops     | 98.0%             | 98.0%             |
+------------------------------------------+-------------------+-------------------+
| idle power, share of full load (typical, | 12.5%             | 12.8% (4.13 of    |
| estimate)                                |                   | 32.34 mW)         |
+------------------------------------------+-------------------+-------------------+
| mutants caught, all / control            | 28 of 30, 17 of 20| 28 of 30, 17 of 20|
+------------------------------------------+-------------------+-------------------+

The 30,179 synthesized cells include the eight revision ties. The
spare cells are 2.65% of the design cells before placement and about 2% of the routed layout's cells without fill
and ties. The clock tree added 74 ps of clk_core insertion at the slow corner, of the 126 ps that F2 left; the
latest sinks are bank capture flops, and the latest spare flop is not among them.

Own checks
----------

Every own check passed on F3's routed netlist::

  PASS gated_share: 98.0% of 5775 clk_core design flops behind regional gates (5661 gated, target >= 90%);
       94 spare flops counted apart, 88 of them gated
  PASS scan_shift: 8 chains, 6203 flops of which 100 spares, ... (design and spare flops 0:968+10 1:960+18
       2:966+12 3:964+14 4:958+20 5:959+20 6:188+4 7:140+2)
  PASS clock_report: clk_core at slow: insertion 2.948 ns (limit 3.0), skew 0.284 ns (limit 0.6),
       94 spare flops among the sinks
  PASS clock_report: clk_link at slow: insertion 0.848 ns (limit 2.7), skew 0.129 ns (limit 0.5),
       4 spare flops among the sinks
  PASS idle_power: idle 4.128 mW is 12.8% of full load 32.343 mW, standard cells (limit 15%)
  PASS spares: reach: 134235 standard cells, fill included, the farthest 145.1 um from a group centre (limit 150 um)
  PASS spares: domains: clk_core 94, clk_link 4, clk_ring 2

The reset simulation and the power rules passed too, and the hand-off read-back passed 66 checks. The clock report
passed at the typical and fast corners as well.

Base record
-----------

``make base-record`` on F3's routed base gave digest eb4fd771 (134,245 instances, 83,836 of them fill, 10 macros,
7,766 ties, 51 antenna cells, 42,582 other cells), with the versions of synthesis (0.19.0, source 058d8684d804), the
router (0.25.0, source a6fef608b6be), the GDS merge (0.30.8) and the kit's cell library (revision 0.1.4). A second
build of the same commit in another folder gave the same record, line for line. The record is committed as
``tools/base_record.txt``. ``make eco-start-bad`` on F3 moved one inverter by one site, and the metal-only stage
refused the start::

  MOVED _24718_ (sg13g2_inv_1) from 69.12 1134.00 to 69.60 1134.00 um
  FAILED: the start is not the released base: digest 28a4bdf0... against eb4fd771... (134245 instances, 134245 released)

Not checked
-----------

Sign-off's drc leaves out density and the inside of the kit's macros. The idle-power figures rest on the typical
corner and are estimates. Flat timing across a hierarchy does not apply, since the block is signed off flat. The
layout picture is ``f3_routed.png`` and the spare map ``f3_spares.png``.
