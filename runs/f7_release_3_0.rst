Release 3.0: revision B and icr_d3
===================================

Release 3.0 is commit 8bc679f. It carries two levels: ``icr`` at revision B (ID 0x1C44), whose layers are new, and
``icr_d3`` at metal revision 1 (ID 0x1C31), whose layers are those of release 2.0. Its build inputs are those of
commit e1b702c: between e1b702c and 8bc679f only the documents, the run records, the pictures and ``runs/signoff.csv``
changed (``git diff --stat e1b702c 8bc679f``). The sign-off record in ``runs/signoff.csv`` is the one that run F8 wrote.

+------+------------------+---------------------------------------------------------------+--------------+-----------+
| run  | commit           | what                                                          | wall time    | result    |
+======+==================+===============================================================+==============+===========+
| F7   | e1b702c          | ``make signoff JOBS=8 SIGNOFF_FLAGS=--record``, clean clone   | 88 min       | exit 0    |
|      |                  | beside the lock, empty build folder                           |              |           |
+------+------------------+---------------------------------------------------------------+--------------+-----------+
| F8   | b9b9f4e (build   | the same, on a new machine, to write the record that F7's     | 88 min       | exit 0    |
|      | inputs of        | lost clone held                                               |              |           |
|      | e1b702c)         |                                                               |              |           |
+------+------------------+---------------------------------------------------------------+--------------+-----------+
| V3   | 8bc679f          | release bars of ``signoff/icr.toml`` and                      | 17 and 16    | SIGNOFF   |
|      |                  | ``signoff/icr_d3.toml``, fresh clone beside the lock          | min          | PASS, PASS|
+------+------------------+---------------------------------------------------------------+--------------+-----------+
| CI   | 8bc679f          | ``.ci/run``, fresh clone beside the lock, empty HOME          | 795 s        | 16 passed |
+------+------------------+---------------------------------------------------------------+--------------+-----------+
| F9   | 8bc679f          | ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` on the release | 100 min      | exit 0    |
|      |                  | commit, clean clone beside the lock                           |              |           |
+------+------------------+---------------------------------------------------------------+--------------+-----------+

F7 ran on 2026-12-23. The machine was then replaced, and F7's clone, its build folder and the sign-off record that its
--record had written were lost before the record was committed; its figures had been read from the run and are
those that the README, the specification and the verification notes give. F8 repeated it on 2026-12-24 and gave the
same figures, the same base digest and the same derivative digest, and its record is the one committed.

F7 and F8: the block
--------------------

Both runs built revision B from RTL to GDS and hand-off views, signed it off in the func and shift modes with the lock
checked, wrote its base record and ran every own check on the routed layout. F8's verdict lines::

  HAND-OFF icr read back: 66 checks passed, see build/handoff/readback.txt
  SIGN-OFF icr: SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr: exit 0, see build/release/checks.log
  BASE DIGEST: 55c7773aa0fbe6807d79e8155db450fbbd4e0a9bf98eaece1554a7e2c928ff31 built,
               55c7773aa0fbe6807d79e8155db450fbbd4e0a9bf98eaece1554a7e2c928ff31 in tools/base_record.txt: equal

Sign-off's figures, equal in F7 and F8::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 604 s
  PASS  slack        36 of 36 items passed, 690 s
  PASS  bench        17 of 17 items passed, 696 s
  PASS  coverage     3 of 3 items passed, 725 s
  PASS  gatesim      24 of 24 items passed, 812 s
  PASS  mutants      2 of 2 items passed, 945 s
  PASS  drc          3 of 3 items passed, 1772 s
  figures: synth_cells=30378 die_area_um2=2.7995e+06 core_area_um2=2.6926e+06 cell_area_um2=8.275e+05
           wire_length_um=3.7681e+06 power_mw=21.808 period_ns=7.1428 setup_slack_ns=0.23529 hold_slack_ns=0.14615
           timed_endpoints=27055 exceptions=19 excepted_endpoints=498
  SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is bank 4's read into its capture flop at the slow corner in the func mode; the worst hold path is
the FIFO write pointer into an address pin of the high FIFO macro at the fast corner, in both modes. Coverage is 600 of
606 lines (99.01%) and 255 of 260 branches (98.08%). The mutants score 28 of 30 (one proved equivalent) and 17 of 20,
with the five survivors of earlier releases (``icr_input.sv`` 83 and 97, ``icr_retire.sv`` 56 and 154,
``icr_sequencer.sv`` 229), whose reasons the verification notes give.

+-------------------------------+--------------------------------------------------+------------------------------+
| own check                     | revision B (F7 and F8)                           | release 1.2's base (F3)      |
+===============================+==================================================+==============================+
| floorplan on the layout       | 8 of 8, starting utilization 0.5413              | 8 of 8                       |
+-------------------------------+--------------------------------------------------+------------------------------+
| gated share                   | 98.0%, 5,661 of 5,775                            | 98.0% of 5,775               |
+-------------------------------+--------------------------------------------------+------------------------------+
| reset simulation              | pass, FRAME known                                | pass, FRAME known            |
+-------------------------------+--------------------------------------------------+------------------------------+
| scan shift                    | 8 chains, 6,205 flops of which 100 spares        | 8 chains, 6,203 flops        |
+-------------------------------+--------------------------------------------------+------------------------------+
| clock report, slow            | clk_core 2.653 / 0.283 ns, clk_link 1.344 /      | clk_core 2.948 / 0.284 ns,   |
|                               | 0.144 ns; 2.653 ns against the 2.85 ns target    | clk_link 0.848 / 0.129 ns    |
+-------------------------------+--------------------------------------------------+------------------------------+
| clock report, typ and fast    | clk_core 1.691 and 1.163 ns, clk_link 0.857 and  |                              |
|                               | 0.581 ns                                         |                              |
+-------------------------------+--------------------------------------------------+------------------------------+
| idle power and breakdown      | 12.4% typical (4.030 of 32.422 mW), 12.4% slow   | 12.8%, 12.7% slow            |
+-------------------------------+--------------------------------------------------+------------------------------+
| gate fit (no target)          | 59 gates, 5,913 flops; full: 84.7% of gated      | not measured                 |
|                               | edges change nothing, 15.210 of 17.722 mW        |                              |
+-------------------------------+--------------------------------------------------+------------------------------+
| power rules with the slot     | 12 of 12 runs                                    | 12 of 12 runs                |
| order assertion               |                                                  |                              |
+-------------------------------+--------------------------------------------------+------------------------------+
| spares                        | 50 groups, reach 145.3 um, flops 92, 4 and 4 on  | reach 145.1 um, flops 94, 4  |
|                               | clk_core, clk_link and clk_ring, none in use     | and 2                        |
+-------------------------------+--------------------------------------------------+------------------------------+
| abstract against release 1.2  | outline, 192 pins with 374 rectangles, 5         |                              |
|                               | obstructions and 10 macro places equal           |                              |
+-------------------------------+--------------------------------------------------+------------------------------+

The layout, spare and trunk pictures of revision B are ``f7_routed.png``, ``f7_spares.png`` and ``f7_trunk.png``,
drawn from F7's build; F8's base digest equals F7's, so they show F8's layout too.

F7 and F8: the derivative and the library
-----------------------------------------

Both runs rebuilt ``icr_d3`` from its patched sources to GDS and hand-off views, signed it off and ran its own checks,
then compared its layers with the record of release 2.0 and put both levels' views into one library. F8's verdict
lines::

  LEVEL icr_d3: build and judgement exit 0, see build/release/level-icr_d3.log
  LEVEL icr_d3 layers: PASS level_digest: icr_d3 built to the released digest
        202a4c095c8062a355b0de9330653e076b25a914f404166fb4ace730628dbbc3 (tools/base_record_icr_d3.txt), exit 0
  HAND-OFF icr_d3 read back: 66 checks passed, see build/icr_d3/handoff/readback.txt
  SIGN-OFF icr_d3: SIGNOFF PASS icr_d3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr_d3: exit 0, see build/icr_d3/release/checks.log
  LIBRARY: PASS library: icr and icr_d3 share one library, exit 0, see build/release/library.log

The derivative's sign-off figures are those of release 2.0 (F5, F6): setup +0.334 ns, hold +0.089 ns, 24,488 cells,
18.85 mW, 22,268 timed endpoints, and the --record left its rows of ``runs/signoff.csv`` unchanged. Its own checks gave
the figures of release 2.0 (clk_core 2.676 / 0.301 ns, clk_link 1.105 / 0.174 ns at slow, idle 14.1% typical and
13.9% slow, spares 78, 6 and 6, reach 139.3 um) and its gate fit, 84.1% of gated edges changing nothing at full load
(12.629 of 14.887 mW), as run G1. The library step::

  PASS gds_shared: 246 names in both, 246 equal, 0 different, 0 listed; 101 only in icr, 104 only in icr_d3
  PASS gds_library: library.gds has 451 structures and top cells icr icr_d3; 0 of icr drawn otherwise, 0 of icr_d3 drawn otherwise
  PASS views_names: 0 names in more than one library of their kind (LEF masters, Liberty libraries and cells, netlist modules)

The --record of F8 changed only the block's rows of ``runs/signoff.csv`` against release 2.0's: cells 30,179 to
30,378, setup 0.179 to 0.235 ns, hold 0.100 to 0.146 ns, power 21.67 to 21.81 mW, cell area, timed endpoints and wire
length. Commit 8bc679f holds it.

Release bars (V3)
-----------------

A fresh clone of the release commit 8bc679f beside the lock folder, with an empty build folder, was built first
(``make release-build JOBS=8``, then ``make LEVEL=icr_d3 level-source`` and ``make LEVEL=icr_d3 release-build
JOBS=8``, 18 minutes beside F8; the build stamps follow contents, so the clone's builds of b9b9f4e stood for 8bc679f).
The two bars then ran one after the other, each with its own --out, beside F8.

``signoff run signoff/icr.toml -j 8 --release --out build/signoff/icr-release``, 1006 s::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 599 s
  PASS  equiv        6 of 6 items passed, 730 s
  PASS  bench        17 of 17 items passed, 730 s
  PASS  slack        36 of 36 items passed, 784 s
  PASS  gatesim      24 of 24 items passed, 853 s
  PASS  drc          3 of 3 items passed, 856 s
  PASS  mutants      2 of 2 items passed, 931 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  figures: synth_cells=30378 power_mw=21.808 setup_slack_ns=0.23529 hold_slack_ns=0.14615
  SIGNOFF PASS icr: 30 passed; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/icr_d3.toml -j 8 --release --out build/signoff/icr_d3-release``, 936 s::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 640 s
  PASS  slack        36 of 36 items passed, 836 s
  PASS  bench        17 of 17 items passed, 871 s
  PASS  gatesim      24 of 24 items passed, 926 s
  PASS  drc          3 of 3 items passed, 935 s
  PASS  mutants      2 of 2 items passed, 999 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  figures: synth_cells=24488 power_mw=18.853 setup_slack_ns=0.33356 hold_slack_ns=0.088592
  SIGNOFF PASS icr_d3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Both compared their 21 figures with the committed record. The own checks were not run in this clone, since F8 ran them
on the same build inputs.

F9: make signoff on the release commit
--------------------------------------

F9 ran ``make signoff JOBS=8 SIGNOFF_FLAGS=--record`` in a fresh clone of the release commit 8bc679f beside the lock
folder, with an empty build folder, after CI. It took 100 minutes, with a scratch rebuild of release 1.1's base layers
and timing queries beside it for part of that time (see the timing readings below). Its verdict lines::

  HAND-OFF icr read back: 66 checks passed, see build/handoff/readback.txt
  SIGN-OFF icr: SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr: exit 0, see build/release/checks.log
  BASE DIGEST: 55c7773aa0fbe6807d79e8155db450fbbd4e0a9bf98eaece1554a7e2c928ff31 built,
               55c7773aa0fbe6807d79e8155db450fbbd4e0a9bf98eaece1554a7e2c928ff31 in tools/base_record.txt: equal
  LEVEL icr_d3: build and judgement exit 0, see build/release/level-icr_d3.log
  LEVEL icr_d3 layers: PASS level_digest: icr_d3 built to the released digest
        202a4c095c8062a355b0de9330653e076b25a914f404166fb4ace730628dbbc3 (tools/base_record_icr_d3.txt), exit 0
  HAND-OFF icr_d3 read back: 66 checks passed, see build/icr_d3/handoff/readback.txt
  SIGN-OFF icr_d3: SIGNOFF PASS icr_d3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr_d3: exit 0, see build/icr_d3/release/checks.log
  LIBRARY: PASS library: icr and icr_d3 share one library, exit 0, see build/release/library.log

Its sign-off figures and own check results equal F7's and F8's for both levels (30 own check lines passed for the
block, clk_core 2.653 ns against the 2.85 ns target, idle 12.4%, gate fit 84.7%), and its --record left
``runs/signoff.csv`` unchanged, so the committed record is the release commit's own.

CI
--

``.ci/run`` ran on the release commit 8bc679f in a fresh clone beside the lock folder, with an empty build folder and
an empty HOME, after F8 and the bars had ended; ``make handoff-bad`` (below) and a timing query ran beside it for a few
minutes. It passed all 16 steps in 795 s, against 764 s on commit e1b702c with F7 running beside it::

  icr    pass   505 s  bench, mutants and coverage
  icr    pass    83 s  placement flow
  icr    pass    40 s  early sign-off
  icr    pass    43 s  spare check rejects a bad input
  icr    time   795 s  stream wall time
  icr_d3 pass   542 s  icr_d3: bench, mutants and coverage
  icr_d3 time   660 s  stream wall time
  total wall time 795 s
  16 passed, 0 failed

After F8: bad cases of the hand-off views
-----------------------------------------

``make handoff-bad`` is not part of ``make signoff``. It ran after F8 in F8's clone, on revision B's views, and
exited 0: each read back rejected its broken view::

  broken views in build/handoff/bad: icr.lef without evt_in_data[5] and its Metal3 obstruction,
    icr_fast_1p32V_m40C.lib with the delays of slow_1p08V_125C, icr_slow_1p08V_125C.spef without net *1
  the lef read back rejects the broken view
  the netlist read back rejects the broken view
  the order read back rejects the broken view
  the sdc read back rejects the broken view
  the sdc_match read back rejects the broken view

After F8: timing readings for the documents
-------------------------------------------

The documents' new timing figures of revision B were read on F8's build with OpenROAD's timer, the block's functional
constraints and propagated clocks, at the slow corner:

+-----------------------------------------------+---------------------------------+----------------------------------+
| path                                          | parasitics                      | slack ns                         |
+===============================================+=================================+==================================+
| ``sequencer.close_b_row[3]`` to OCC's gate    | sign-off's slow extraction      | 0.526 (clock report: 0.251)      |
| enable                                        |                                 |                                  |
+-----------------------------------------------+---------------------------------+----------------------------------+
| FIFO read data (``low_ram``) to               | sign-off's slow extraction      | 3.037                            |
| ``output_fifo.link_out_data[31]``             |                                 |                                  |
+-----------------------------------------------+---------------------------------+----------------------------------+
| ``ring_in_data[28]`` to                       | hand-off netlist and slow SPEF  | 18.886 (18.935 with sign-off's   |
| ``ring.ring_out_data[5]``                     |                                 | extraction)                      |
+-----------------------------------------------+---------------------------------+----------------------------------+

For comparison, the base layers of release 1.1 were rebuilt from the release 2.0 commit 5fa87f3 in a scratch clone
(synthesis, placement, routing and hand-off views at four threads; not signed off). With its hand-off netlist and slow
SPEF and the same query, its worst ring input path, ``ring_in_data[28]`` to ``ring.ring_out_data[1]``, keeps 18.018 ns.
After synthesis alone, without wires, the same query gives 21.154 ns on release 1.1 and 20.974 ns on revision B.
