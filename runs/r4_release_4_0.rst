Release 4.0: revision 5 and icr_d3 revision 2
=============================================

Release 4.0 is commit c569350. It carries the block's revision 5 (ID 0x1C45) and ``icr_d3``'s revision 2 (ID
0x1C32), both with new layers: run Y3's layouts (``y3_revision5.rst``). Its build inputs are those of commit a89d1dc:
between a89d1dc and c569350 only the documents, run records, pictures and ``runs/signoff.csv`` changed. The sign-off
record in ``runs/signoff.csv`` is the one that run R4 wrote.

+------+------------------+---------------------------------------------------------------+--------------+-----------+
| run  | commit           | what                                                          | wall time    | result    |
+======+==================+===============================================================+==============+===========+
| R4   | a89d1dc          | ``make signoff JOBS=8 SIGNOFF_FLAGS=--record``, clean clone   | 87 min       | exit 0    |
|      |                  | beside the lock, empty build folder                           |              |           |
+------+------------------+---------------------------------------------------------------+--------------+-----------+
| V4   | c569350          | release bars of ``signoff/icr.toml`` and                      | 15 and 17    | SIGNOFF   |
|      |                  | ``signoff/icr_d3.toml`` on R4's build                         | min          | PASS, PASS|
+------+------------------+---------------------------------------------------------------+--------------+-----------+
| CI   | bf076d8,         | ``.ci/run``, fresh clone beside the lock, empty HOME          | 1,325 s,     | 21 passed,|
|      | c569350          |                                                               | 1,229 s      | 21 passed |
+------+------------------+---------------------------------------------------------------+--------------+-----------+

A rehearsal of R4 on commit e5abfc0, with the layouts of an earlier step of Y3, failed one check of the block's sign-off
(the clock slew at the typical corner, 182.21 ps at ``output_fifo.wr_flushing`` against 150 ps) and passed every
other, ``icr_d3``'s whole sign-off included. The clock tree stage was then changed (commit 86a0690) and R4 ran on the
result.

R4: the block
-------------

R4 built revision 5 from RTL to GDS and hand-off views, signed it off in the func and shift modes with the lock
checked, wrote its base record and ran every own check on the routed layout::

  HAND-OFF icr read back: 66 checks passed, see build/handoff/readback.txt
  SIGN-OFF icr: SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr: exit 0, see build/release/checks.log
  BASE DIGEST: f7c3000c8f7ac626185e07cdd92d23e68b42e4575ad9a8352d5c534c759ff66e built,
               f7c3000c8f7ac626185e07cdd92d23e68b42e4575ad9a8352d5c534c759ff66e in tools/base_record.txt: equal

Sign-off's figures::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  bench        17 of 17 items passed, 670 s
  PASS  gatesim      24 of 24 items passed, 1008 s
  PASS  clocks       22 of 22 items passed, 1014 s
  PASS  mutants      2 of 2 items passed, 1131 s
  PASS  drc          3 of 3 items passed, 1777 s
  figures: synth_cells=27498 die_area_um2=2.7995e+06 core_area_um2=2.6926e+06 cell_area_um2=7.8601e+05
           wire_length_um=3.6613e+06 power_mw=16.972 period_ns=7.1428 setup_slack_ns=0.17147 hold_slack_ns=0.095517
           timed_endpoints=27203 exceptions=19 excepted_endpoints=498
  SIGNOFF PASS icr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path is bank 7's read into its capture flop (``A_DOUT[29]`` to ``capture_data[29]``) at the slow corner
in the func mode, +0.171 ns; run C4 measured how the capture gate moved that path's clock. The worst hold path is the
FIFO write pointer into the FIFO macro's address (``write_pointer[0]`` to ``low_ram/A_ADDR[0]``) at the fast corner,
+0.096 ns in func and shift alike, a memory input whose class keeps 0.10 ns in the flow. The bench read ID 0x1C45 in
every run. Mutants caught 30 of 30 and 17 of 20, and coverage is 611 of 617 lines and 250 of 254 branches. The own
checks gave, among others::

  PASS idle_power: idle 3.244 mW is 13.2% of full load 24.640 mW, standard cells (limit 15%)
  PASS gated_share: 99.1% of 5775 clk_core design flops behind regional gates (5723 gated, target >= 90%)
  PASS clock_report: clk_core at slow: insertion 2.759 ns against the trunk plan's target of 2.85 ns
  PASS scan_shift: 8 chains, 6205 flops of which 100 spares, each pattern of length + 64 bits arrived intact
  PASS abstract: outline 2366.16 x 1183.14 um at 0 0, 192 pins (190 signal) ..., equal to records/abstract_release_1_2.txt
  PASS power_rules: all 12 runs pass with the rules bound in

R4: icr_d3
----------

::

  LEVEL icr_d3 layers: PASS level_digest: icr_d3 built to the released digest 289c1ba56a843f7e221b31bfc670d266b981e0f1609c5b5395f6f57b7c4e9b1e
  HAND-OFF icr_d3 read back: 66 checks passed, see build/icr_d3/handoff/readback.txt
  SIGN-OFF icr_d3: SIGNOFF PASS icr_d3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record, exit 0
  OWN CHECKS icr_d3: exit 0, see build/icr_d3/release/checks.log
  figures: synth_cells=22316 die_area_um2=2.2888e+06 core_area_um2=2.1923e+06 cell_area_um2=6.4435e+05
           wire_length_um=2.8905e+06 power_mw=14.93 period_ns=7.1428 setup_slack_ns=0.30953 hold_slack_ns=0.099676

The worst setup path is bank 0's read into capture (+0.310 ns), and the worst hold path bank 7's data register into
its macro (+0.100 ns, func and shift), the path class that Y2 left at +0.026 ns. The bench read ID 0x1C32. The own
checks gave 13.0% idle share (2.831 of 21.743 mW), 98.9% gated share, 2.737 ns latest clk_core sink, and
``icr_d3``'s abstract equal to release 2.0's record.

The one-library run put both levels' views into one library::

  PASS gds_shared: 248 names in both, 248 equal, 0 different, 0 listed; 97 only in icr, 104 only in icr_d3
  LIBRARY: PASS library: icr and icr_d3 share one library, exit 0

V4: release bars
----------------

``signoff run signoff/icr.toml -j 8 --release --out build/signoff/icr-release`` and the same for
``signoff/icr_d3.toml``, in R4's clone brought to c569350, whose record is R4's::

  SIGNOFF PASS icr: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS icr_d3: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared each level's figures with ``runs/signoff.csv`` (21 of 21 items each), and nothing was open.
CI (``.ci/run``) passed 21 of 21 steps on bf076d8 and on c569350, which differ only in that record.

Not checked
-----------

The drill D4 on this base ran a partial sign-off only (``d4_revision6_drill.rst``). The clock report's gate enable
slacks read the kit's own cell library and the hand-off SPEF (run C4) and stand below sign-off's.
