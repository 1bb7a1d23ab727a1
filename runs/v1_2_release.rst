Release 1.2
===========

Release 1.2 is commit 43580b9. Its build inputs (RTL, constraints, flow, scripts, tools, the ECO ``eco/frame_status``
and the sign-off configurations) are those of commit 7c8de90, whose ``make signoff`` on a clean checkout is run F4.
It adds F4's record and the documents that take their figures from it. The base is that of release 1.1, rebuilt to
the digest of its base record (eb4fd771), and the layout that ships is the ECO's. A tag on that commit is optional,
and nothing relies on one.

The release bars of the ECO's configuration were run in a fresh clone of commit 43580b9 beside the lock folder, with
an empty build folder: ``make eco ECO=frame_status JOBS=8 ECO_SIGNOFF_FLAGS=--release``, which built synthesis to GDS
of the base, the patched copy and its synthesis, and the ECO, then ran
``signoff run eco/frame_status/icr.toml -j 8 --release``, 20 minutes in all. Excerpt::

  ECO start equals the released base (eb4fd77168e8e672d86ac4aba0a73bb865b46873db9d465ece9e935faed5d94f)
  ECO nets_rerouted 26
  PASS  lock         2 of 2 items passed, 0 s
  PASS  frozen       6 of 6 items passed, 163 s
  PASS  equiv        6 of 6 items passed, 231 s
  PASS  bench        17 of 17 items passed, 383 s
  PASS  coverage     3 of 3 items passed, 438 s
  PASS  slack        36 of 36 items passed, 716 s
  PASS  gatesim      24 of 24 items passed, 786 s
  PASS  mutants      2 of 2 items passed, 887 s
  PASS  drc          3 of 3 items passed, 911 s
  PASS  goals        6 of 6 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  figures: synth_cells=30011 die_area_um2=2.7995e+06 power_mw=21.671 setup_slack_ns=0.17861 hold_slack_ns=0.1001
  SIGNOFF PASS icr: 31 passed; not applicable: rebuilt, levels, faults

Frozen's figures were cells_added, cells_removed, cells_resized and cells_moved 0 and nets_rerouted 27, and the other
figures equal those of F4. The own checks were not run again on this clone. They passed on F4's base and ECO, from the
same build inputs, and on E2's ECO. The base's own release bars were not run again; its figures equal those of
release 1.1, whose bars passed on commit 8c3bdc4 (``v1_1_release.rst``).

CI (``.ci/run``) on a clean clone of commit 43580b9 with an empty HOME passed its 11 steps in 16 minutes at six
threads, the step on the ECO's patched copy (bench, mutants and coverage) in 420 s.
