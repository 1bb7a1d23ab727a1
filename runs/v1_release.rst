Release 1.0
===========

Release 1.0 is commit a8c7ed4. A fresh clone carries no tag, so the release is named by that commit, and a tag such
as v1.0 on it is optional. Its build inputs (RTL, constraints, flow, scripts, tools and sign-off configuration) are
those of commit 9e48ec5, whose ``make signoff`` on a clean checkout is run F2. It adds the record of that run and the
documents that take their figures from it.

The release bars were run in a clone checked out at commit a8c7ed4, beside the lock folder: ``make release-build``
(synthesis to GDS with the ECO stage, and the hand-off views), then ``signoff run signoff/icr.toml --release -j 8``. The
build folder was the one that ``make release-build`` had filled from an empty folder for a first release run on commit
9e48ec5, and every stage's input hashes matched, so nothing was built again. Excerpt:

::

  PASS  lock         2 of 2 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
  PASS  goals        2 of 2 items passed
  PASS  record       21 of 21 items passed
  figures: synth_cells=30473 die_area_um2=2.7995e+06 power_mw=21.491 setup_slack_ns=0.33339 hold_slack_ns=0.056804
  SIGNOFF PASS icr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of run F2. A first release run on commit 9e48ec5 itself passed every group but record, since
``runs/signoff.csv`` at that commit still held F1's figures. Release 1.0 is therefore the commit that holds the F2
record. The own checks were not run again on that commit. They passed on F2, from the same build inputs.
