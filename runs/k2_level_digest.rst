K2: the derivative's released layers
====================================

The derivative's record of its base layers was written by ``make LEVEL=icr_d3 base-record`` on the main build of the fold
commit (7a4194e), whose derivative stages found every input unchanged and whose routed DEF equals that of release
2.0's build byte for byte (run B2). The digest script, run on the routed database of release 2.0's build (run F6, commit
5fa87f3), gave the same digest::

  BASE digest 202a4c095c8062a355b0de9330653e076b25a914f404166fb4ace730628dbbc3, instances 109339, macros 10,
  fill 69457, taps 0, ties 6268, antenna 46, cells 33558

``make LEVEL=icr_d3 level-digest`` compares the rebuilt derivative with the record, and ``make signoff`` runs it after
the derivative's sign-off and fails when it fails. Its bad case moves one cell of a copy of the routed derivative by a
site and must be refused::

  MOVED _20018_ (sg13g2_inv_1) from 1218.72 120.96 to 1219.20 120.96 um
  FAIL level_digest: icr_d3 built 6a8d19de79cecd7c18ff40abfffbe264309f3d7a9d2848a2b14fa448535dde2e, released
  202a4c095c8062a355b0de9330653e076b25a914f404166fb4ace730628dbbc3 (tools/base_record_icr_d3.txt)
    released: instances 109339 macros 10 fill 69457 taps 0 ties 6268 antenna 46 cells 33558
    built:    instances 109339 macros 10 fill 69457 taps 0 ties 6268 antenna 46 cells 33558
  the comparison refuses the moved icr_d3

The digest covers cell places, masters and orientations, fill included, as the block's base record does. It does not
cover wires, so a flow change that reroutes the derivative without moving a cell would pass it. The routed DEF of each
later derivative build is therefore also compared with release 2.0's where that build is at hand.
