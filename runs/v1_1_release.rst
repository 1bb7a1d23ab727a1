Release 1.1
===========

Release 1.1 is commit 8c3bdc4. Its build inputs (RTL, constraints, flow, scripts, tools and sign-off configuration)
are those of commit 44a2081, whose ``make signoff`` on a clean checkout is run F3. It adds F3's record in
``runs/signoff.csv``, the base record ``tools/base_record.txt``, the records of the drills and the documents that
take their figures from F3. A tag on that commit is optional, and nothing relies on one.

The release bars were run in a fresh clone of commit 8c3bdc4 beside the lock folder, with an empty build folder:
``make release-build`` (synthesis to GDS with the ECO stage, and the hand-off views), then
``signoff run signoff/icr.toml --release -j 8``, 20 minutes in all. Excerpt::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  coverage     3 of 3 items passed, 346 s
  PASS  slack        36 of 36 items passed, 389 s
  PASS  drc          3 of 3 items passed, 600 s
  PASS  mutants      2 of 2 items passed, 628 s
  PASS  goals        2 of 2 items passed, 0 s
  PASS  record       21 of 21 items passed, 0 s
  figures: synth_cells=30179 die_area_um2=2.7995e+06 power_mw=21.67 setup_slack_ns=0.17861 hold_slack_ns=0.1001
  SIGNOFF PASS icr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures equal those of F3. The own checks were not run again on this clone. They passed on F3, from the same build
inputs, and on drill D1's layout. The base of this build was not digested again; F3 and the drills' scratch clone gave
the same digest from the same inputs.
