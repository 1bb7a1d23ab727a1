A1: the block's abstract against release 1.2's
==============================================

Revision B must keep release 1.2's die, pin positions and pin layers. Run A1 adds a record of release 1.2's abstract
and a check that holds the block's hand-off LEF to it, and tries the check on the current block, whose base layers
are those of release 1.1.

The record
----------

``records/abstract_release_1_2.txt`` was written by ``make abstract-record`` from the hand-off LEF of release 1.2,
``build/eco/frame_status/handoff/icr.lef`` of the F6 build of release 2.0 (commit 5fa87f3). It has 385 lines:

+----------------------+----------------------------------------------------------------------------------+
| item                 | recorded                                                                         |
+======================+==================================================================================+
| macro                | ``icr``, SIZE 2366.16 BY 1183.14, no ORIGIN (read as 0 0)                        |
+----------------------+----------------------------------------------------------------------------------+
| signal pins          | 190, one rectangle each, 52 on Metal2 and 138 on Metal3                          |
+----------------------+----------------------------------------------------------------------------------+
| supply pins          | VDD with 90 and VSS with 94 rectangles on TopMetal1                              |
+----------------------+----------------------------------------------------------------------------------+
| obstructions         | 5 rectangles, one on each of Metal1 to Metal5 over the whole die, digest         |
|                      | b75d14398edadf4b                                                                 |
+----------------------+----------------------------------------------------------------------------------+

The obstructions are few, so they are listed as well as digested. The record also holds the LEF's SHA-256
(c92b0cad...), which the check does not compare, so that antenna figures may change.

The block against the record
----------------------------

``make final handoff`` with 4 threads for placement, routing and the views (``PNR_THREADS=4 ROUTE_THREADS=4
HANDOFF_THREADS=4``) built the block of commit f465ba4 from an empty build folder in 9 min 58 s, and its read back
passed 66 checks. Its LEF is the same file, byte for byte, as the base's LEF of the F6 build (the base layers of
release 1.1, digest eb4fd771), and that file is the same as release 1.2's ECO LEF. Release 1.2's metal change therefore
moved no pin and changed no obstruction or antenna figure. ``make abstract-check`` gave::

  PASS abstract: outline 2366.16 x 1183.14 um at 0 0, 192 pins (190 signal) with 374 rectangles, 5 obstructions
  on Metal1,Metal2,Metal3,Metal4,Metal5, equal to records/abstract_release_1_2.txt

The bad case
------------

``make abstract-check-bad`` moves the first pin of a copy of the LEF up by 1 um with the ECO comparison's own bad
case, and passes only on a rejection that names that pin::

  moved pin clk_core up by 1 um
  FAIL abstract: 1 difference from records/abstract_release_1_2.txt
    pin clk_core moved: Metal3 0 22.29 1 22.55, recorded Metal3 0 21.29 1 21.55
  the abstract check rejects the broken input
  the abstract check names the moved pin clk_core

Other faults were tried once by hand on copies of release 1.2's LEF. Each was rejected with its own line: ``clk_core``
on Metal2 (``on another layer``), ``scan_en`` taken out (``missing``), the height changed to 1190 um (``outline
size``), an ORIGIN of 1 0 (``outline origin``) and the Metal5 obstruction taken out (count, layers and the missing
rectangle). An unknown line in a pin stopped the check as ``FAIL abstract: can't run``, which the bad case's rule does
not count as a rejection. These cases are not make targets.

Not run
-------

The whole ``make checks`` and ``make checks-bad`` were not run, nor the sign-off, CI or ``make eco-checks``, which
now also holds the ECO's LEF to the record. For ``icr_d3`` only the make calls were read: its ``make checks`` prints
that the abstract check is not run, and ``make LEVEL=icr_d3 abstract-check`` stops with an error. The record did not then cover the
macro places, which the abstract does not show. They were added after this run, from release 1.2's routed DEF, and the
first layout of revision B passed the check with them (``10 macro places, equal to records/abstract_release_1_2.txt``),
while a copy of its DEF with bank 0 moved was rejected with the bank named.
