T4: the testbench readied for the lock of the clock power job
=============================================================

The clock power job of release 4.0 keeps the testbench of release 3.0 unchanged, as each level runs it: ``tb/``,
``model/``, the derivative's bench patch and both design files. T4 readies those files. It moves the expected ID
revision out of the bench and the model, gathers the derivative's bench changes into one patch on ``tb/``, and adds the
cases that gating could break and no run covered. No layer changes: both levels rebuild to their recorded digests.

Expected revision
-----------------

The bench held ``EXPECTED_METAL_REVISION`` and the model ``METAL_REVISION``, and the derivative's revision patch changed
both with the RTL's constant. Both now read ``icr_expected_pkg::METAL_REVISION`` from ``expect/icr_expected.sv``, which
the design files list first among the bench files and the RTL does not read. The RTL keeps ``REVISION`` in the ring
unit, so the ID check still compares two values set apart. Make copies ``expect/`` into the derivative's and an ECO's
sources beside ``rtl/``, ``tb/`` and ``model/``. The values stay 4 for the block and 1 for ``icr_d3``.

``make bench-faults`` runs the bench on copies of the RTL with one fault each (``tests/cases/bench_faults.py``). Its
``revision`` case sets the RTL's revision apart from the expectation, and the registers run fails on both levels::

  BENCH FAIL 811.7 ns: ID reads 1c4b          (block, revision 11 against 4)
  BENCH FAIL 811.7 ns: ID reads 1c3e          (icr_d3, revision 14 against 1)

``make bench-faults-bad`` gives the script a change of a comment, which it must report as missed, and a case that can't
run (a missing model, a run without a verdict) stops it as unable to run. Both were seen.

The derivative's patches
------------------------

+-----------------------+------------------------------------------------------+------------------------------------+
| patch                 | files                                                | change                             |
+=======================+======================================================+====================================+
| ``01_depth.patch``    | ``rtl/icr_pkg.sv``                                   | ring depth 3                       |
+-----------------------+------------------------------------------------------+------------------------------------+
| ``02_top.patch``      | ``rtl/icr.sv``, the scan shift and reset benches of  | top named ``icr_d3``               |
|                       | the own checks in ``tests/``                         |                                    |
+-----------------------+------------------------------------------------------+------------------------------------+
| ``03_revision.patch`` | ``rtl/icr_ring.sv``, ``expect/icr_expected.sv``      | revision 1 in the RTL and in the   |
|                       |                                                      | expectation                        |
+-----------------------+------------------------------------------------------+------------------------------------+
| ``04_bench.patch``    | ``tb/icr_tb.sv``                                     | every bench change: top name, ID   |
|                       |                                                      | depth 3, the depth-3 frames        |
+-----------------------+------------------------------------------------------+------------------------------------+

The patches were written from the copy of a release 3.0 build (commit 8bc679f, its four patches applied by hand). On
commit cc21f38 the derivative's patched RTL and the own checks' benches equal that copy byte for byte. Its patched bench
differs in one line, where ``EXPECTED_METAL_REVISION`` now reads the expectation, and its model in the two lines of
the revision constant. The cases added below then changed ``tb/`` for both levels, and ``04_bench.patch`` still applies
to it without offset.

Cases for gating
----------------

The cases and the faults that they catch are described in the verification plan, section "Cases for clock gating".
Three gating faults that change a port passed every run of release 3.0's bench on both levels: the merge gate without
the discard report, and the FIFO write side's flush synchronizers or its flush state clocked below its gate. Two
clk_link resets with the core side's gates shut now catch them in the reset_link run. A shift-mode case in the blanked
run takes the three resets around a shift and then traffic. Three faults that the old runs already caught stay in the
list (S0 loading only on a transfer, the merge gate without the frame end, the link side's flush synchronizer below its
gate). The bench keeps its twelve runs.

The first shift-mode case shifted with the block idle but out of reset. The sign-off command's gate-level simulation
of the routed netlist failed it in all four starts, because the chains really shift there (``link_out_valid fell
before its word was taken``). The case now holds all three resets around the shift, as a tester would, and the
fault that only it caught (``scan_en`` in the FIFO's write enable) left the list, since with the domains in reset it
changes no port.

+----------------------------------------------+------------------------+------------------------+
| check                                        | block                  | ``icr_d3``             |
+==============================================+========================+========================+
| bench, twelve runs in Verilator              | pass                   | pass                   |
+----------------------------------------------+------------------------+------------------------+
| power rules, twelve runs, four states        | pass                   | pass                   |
+----------------------------------------------+------------------------+------------------------+
| bench faults                                 | 7 of 7 caught          | 7 of 7 caught          |
+----------------------------------------------+------------------------+------------------------+
| gate-level simulation, synthesized and       | 24 of 24               | 24 of 24               |
| routed netlists of the released layers       |                        |                        |
+----------------------------------------------+------------------------+------------------------+
| simulated time, blanked / reset_link runs    | 63 / 85 us (32 / 40    | 63 / 85 us (32 / 40    |
|                                              | before)                | before)                |
+----------------------------------------------+------------------------+------------------------+
| twelve runs, wall time in Verilator          | 1.74 s (1.74 before)   | 1.95 s (1.12 before)   |
+----------------------------------------------+------------------------+------------------------+

The wall times were read beside other runs and vary with the load. The limit is 40 s.

CI on commit f033a8d, in a clean clone with an empty HOME, passed all 19 steps in 757 s, the bench faults of both
levels and their bad case among them. Its sign-off draws, with the new cases:

+--------------------------------+------------------------------+------------------------------+
| figure                         | block                        | ``icr_d3``                   |
+================================+==============================+==============================+
| mutants, all modules           | 28 of 30 (1 equivalent)      | 28 of 30 (2 equivalent)      |
+--------------------------------+------------------------------+------------------------------+
| mutants, control logic         | 17 of 20                     | 17 of 20                     |
+--------------------------------+------------------------------+------------------------------+
| coverage, lines                | 600 of 606                   | 600 of 606                   |
+--------------------------------+------------------------------+------------------------------+
| coverage, branches             | 256 of 260 (255 before)      | 256 of 260                   |
+--------------------------------+------------------------------+------------------------------+

The branch gained is the test-mode bypass of a reset synchronizer, which the shift-mode case reaches.

Rebuild
-------

The RTL did not change, so neither level's layout did. In a clean clone of commit f033a8d with an empty build folder
(six threads), ``make base-record`` rebuilt the block to digest 55c7773a and ``make LEVEL=icr_d3 level-digest`` rebuilt
the derivative to its recorded digest 202a4c09. The first rebuild, in an empty folder at the start of this work, showed
that ``level-digest`` wrote its log before the folder existed, which is mended.

What was not run or stays open
------------------------------

- Faults that change no port are left to equivalence and the power rules: the merge gate without the written slot's
  term, the close gate without the write phase, the FIFO read gate without the spare word or landing read, both FIFO
  gates open only at a flush's zeroing edge, and ``scan_en`` in the FIFO's write enable.
- A clk_core reset in a blanked frame was not added. Its one fault, the link side's flush synchronizer below its gate,
  is caught by a single existing case (a clk_core reset inside a clk_ring reset), which is a thin guard.
- A case that fails with a wrong or missing word fills the bench's limit of 40 failures, so two fault entries match
  the missing word rather than a message of their own.
- The FIFO write side's flush depends on its synchronizers and flush state staying on the ungated clock. The new
  reset_link cases now catch a change that gates them.
