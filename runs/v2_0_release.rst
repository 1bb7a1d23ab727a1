Release 2.0
===========

Release 2.0 is commit 5fa87f3. It carries two levels: ``icr`` as release 1.2, whose base layers (digest eb4fd771) and
ECO ``eco/frame_status`` are unchanged, with the testbench of run T3, and ``icr_d3`` at metal revision 1 (ID 0x1C31),
whose layers are those of its first full pass (run F5). Its ``make signoff`` from a clean checkout is run F6
(``f6_release_2_0.rst``). A tag on that commit is optional, and nothing relies on one.

Release bars
------------

The release bars ran in a fresh clone of commit 5fa87f3 beside the lock folder, with an empty build folder. The clone
was built first (``make route gds``, the ECO's patched copy, its synthesis, its stage and the base record, then
``make LEVEL=icr_d3 level-source release-build``), in 12 minutes while F6 ran, and the bars ran after F6, one after
the other.

``signoff run signoff/icr_d3.toml -j 8 --release`` gave SIGNOFF PASS in 16 minutes, with the lock and the record
checked. It is the derivative's first release run. Excerpt::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  lvs          11 of 11 items passed, 371 s
  PASS  drc          3 of 3 items passed, 597 s
  PASS  bench        17 of 17 items passed, 772 s
  PASS  gatesim      24 of 24 items passed, 818 s
  PASS  slack        36 of 36 items passed, 824 s
  PASS  mutants      2 of 2 items passed, 912 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  figures: synth_cells=24488 die_area_um2=2.2888e+06 power_mw=18.853 setup_slack_ns=0.33356 hold_slack_ns=0.088592
  SIGNOFF PASS icr_d3: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal F5's and F6's, and the record compared all 21 of them with ``runs/signoff.csv``.

``make eco ECO=frame_status JOBS=8 ECO_SIGNOFF_FLAGS=--release`` then found the clone's ECO up to date and ran
``signoff run eco/frame_status/icr.toml -j 8 --release``, which gave SIGNOFF PASS in 17 minutes with the lock, the
frozen base layers and the record checked. The ECO stage of the clone's build had found its base equal to the record
(eb4fd771) and rerouted 26 nets. Excerpt::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 165 s
  PASS  equiv        6 of 6 items passed, 313 s
  PASS  bench        17 of 17 items passed, 786 s
  PASS  slack        36 of 36 items passed, 845 s
  PASS  gatesim      24 of 24 items passed, 905 s
  PASS  drc          3 of 3 items passed, 931 s
  PASS  mutants      2 of 2 items passed, 984 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  figures: synth_cells=30011 power_mw=21.671 setup_slack_ns=0.17861 hold_slack_ns=0.1001
  SIGNOFF PASS icr: 31 passed; not applicable: rebuilt, levels, faults

The figures equal those of release 1.2's bars. The testbench in both bars is release 2.0's. The own checks were not
run in this clone, because F6 ran them on the same commit.

CI
--

CI (``.ci/run``) ran twice with an empty HOME, each time in a clean clone and with F6 running beside it on eight
threads, so its times are longer than on an idle machine (11.0 minutes in CI2):

+------------+-----------------------------------------------+--------------+-------------------+
| commit     | contents                                      | steps        | wall time         |
+============+===============================================+==============+===================+
| 5fa87f3    | release 2.0                                   | 17 passed, 0 | 837 s             |
|            |                                               | failed       |                   |
+------------+-----------------------------------------------+--------------+-------------------+
| bf55b79    | release 2.0 with the testbench cases added    | 17 passed, 0 | 772 s             |
|            | after it (run T3)                             | failed       |                   |
+------------+-----------------------------------------------+--------------+-------------------+

The longest stream was the derivative's (835 s on 5fa87f3), in which bench, mutants and coverage took 718 s. The new
step runs the power rules with the slot order assertion on the derivative's RTL (7 s).
