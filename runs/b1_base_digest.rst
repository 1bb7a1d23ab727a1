B1: the base rebuilt after the derivative's changes
===================================================

The derivative changed files that the base's build reads: the synthesis script (the top's name from the level), the
flow settings (a hook for a level's settings and the default of the spare clock rule), the route settings (the same
hook), the scan stitch (a clock may take more than one spare group) and the floorplan check (a level's outline
targets). Every default is the base's value. Run B1 is ``make BUILD=/var/cache/icr/b1-build base-record`` from the
working tree of commit 78a6491, in an empty build folder at the flow's thread counts, through synthesis, every layout
stage and the digest of the routed base, in under three minutes.

::

  BASE digest eb4fd77168e8e672d86ac4aba0a73bb865b46873db9d465ece9e935faed5d94f, instances 134245, macros 10,
  fill 83836, taps 0, ties 7766, antenna 51, cells 42582

The digest equals that of the base record of release 1.1 (``tools/base_record.txt``), so the metal-only stage still
takes this build as the released base. The hand-off views of B1's layout, rebuilt afterwards with the SDC writer that
counts from the register nearest the mean, passed all 66 read-back checks. The release run of the derivative shows the
digest again on the commit that lands.
