Metal-only ECOs
===============

A metal-only ECO changes connections on the released layout and leaves every cell where it is. The
released RTL and scripts stay as they are, so that ``make route`` rebuilds the released base, and the ECO is a
description applied to that database. Any change of the RTL, the testbench or the model goes in as a patch to a
copy, whose synthesis the equivalence checks read.

Base record
-----------

``make base-record`` writes ``build/pnr/base_record.txt`` from the routed base (``build/pnr/10_finish.odb``). It
holds:

- the SHA-256 digest of the base layers, taken over one line per instance (name, master, origin and orientation,
  fill included), sorted, with the count of each kind of instance;
- the versions of the tools that built the base;
- the kit's version data (the newest heading of its change log and the revision and date of the cell library)
  and the checksum of every kit view that the layout reads.

The release commits this file as ``tools/base_record.txt``, beside the tools whose versions it holds. The ECO stage
computes the digest of its start again and refuses a start whose digest differs, because new metal drawn over
another placement would not fit the released masks. The start's sorted instances are left in
``build/eco/NAME/start_instances.txt`` and can be compared with ``build/pnr/base_instances.txt`` of the released
build. ``make eco-start-bad`` moves one cell in a copy of the base and passes only when the stage refuses it.

Form of an ECO
--------------

An ECO is a folder ``eco/NAME/`` with these files:

+---------------+----------------------------------------------------------------------------------------+
| file          | contents                                                                               |
+===============+========================================================================================+
| ``eco.tcl``   | the description: the connection changes, in the commands below                         |
+---------------+----------------------------------------------------------------------------------------+
| ``*.patch``   | optional; changes to ``rtl/``, ``tb/``, ``model/`` or ``design.json``, applied in name |
|               | order with ``patch -p1`` to a copy of them                                             |
+---------------+----------------------------------------------------------------------------------------+
| ``icr.toml``  | the ECO's own sign-off configuration                                                   |
+---------------+----------------------------------------------------------------------------------------+

The description is Tcl, run in a safe interpreter that knows four commands and nothing else:

+--------------------------------+-----------------------------------------------------------------------+
| command                        | effect                                                                |
+================================+=======================================================================+
| ``create_net NAME``            | adds an empty net                                                     |
+--------------------------------+-----------------------------------------------------------------------+
| ``disconnect INST PIN``        | takes the pin off its net                                             |
+--------------------------------+-----------------------------------------------------------------------+
| ``connect INST PIN NET``       | puts an unconnected pin on a net; an output only on a net without a   |
|                                | driver                                                                |
+--------------------------------+-----------------------------------------------------------------------+
| ``revision BIT VALUE``         | moves the load pins of revision bit BIT from its present tie net to   |
|                                | the tie of VALUE                                                      |
+--------------------------------+-----------------------------------------------------------------------+

Names are those of the database, with or without the escapes of a DEF or a netlist (``ring.revision[0]...``).
A revision bit is found by query: the ``sg13g2_tiehi`` and the ``sg13g2_tielo`` whose names hold
``revision[BIT]``, one of each, each driving a net of its own. The command fails when the bit already reads
VALUE. A spare cell is used by taking its inputs off its group's tie net and connecting them and its output
where the change needs them, for example a spare buffer put in series on a net:

.. code-block:: tcl

   # Spare buffer of group 07 ahead of the capture flop
   create_net eco_sample_delayed
   disconnect u_capture D
   connect u_capture D eco_sample_delayed
   disconnect spare_07_buf A
   connect spare_07_buf A sample_raw
   connect spare_07_buf X eco_sample_delayed

A fault in the description stops the stage with its line. So do an input of a changed cell left open, a
changed net with no driver or two, and a description that changes nothing. A net left without any pin is
removed.

The stage
---------

``flow/eco_metal.tcl`` reads the released base, checks its digest, applies the description inside an
incremental global route, removes the wires of every changed net and routes them in detail. The router cures
antennas on the changed wires with metal bridges alone, because a diode is a cell. A net still over the ratio is
routed again with its lowest layer raised to Metal3, then Metal4, before the stage fails. It then compares every
instance with the start and fails on any cell added, removed, moved or resized, on any antenna violation and on
any router marker. It prints these figures:

- ``cells_added``, ``cells_removed``, ``cells_moved``, ``cells_resized``, which must be 0;
- ``nets_rerouted``, the nets whose wires differ from the start's, neighbours moved by the router included.

Its outputs are ``final.odb``, ``final.def``, ``final.v`` (without fill) and ``final.gds`` in
``build/eco/NAME/``.

Make rule
---------

``make eco ECO=NAME`` runs these steps:

1. copies ``rtl/``, ``tb/``, ``model/`` and ``design.json`` to ``build/eco/NAME/src`` and applies the patches;
2. points the copy's ``design.json`` at the copied files, with paths from the project's root;
3. synthesizes the copy with the release's synthesis script into ``build/eco/NAME/synth``;
4. builds the released base if it is not built, and runs the stage on it against ``tools/base_record.txt``;
5. merges the GDS and runs ``signoff run eco/NAME/icr.toml --out build/signoff/eco-NAME``.

``ECO_SIGNOFF_FLAGS`` passes options to the sign-off command, for example
``ECO_SIGNOFF_FLAGS="--only frozen,lvs,antenna,routing,electrical"`` while working, and ``ECO_BASE_RECORD`` names
another record. The rule stops at once when the record is missing. ``make eco-checks ECO=NAME`` then builds the ECO's hand-off views and runs the own checks on its routed netlist,
with the patched testbench, model and RTL. ``make signoff`` makes every ECO under ``eco/`` and its own checks after
the release's own sign-off, and fails when one of them fails.

The spare check of an ECO takes the spares in use from its description, as every instance named ``spare_*`` in a
``connect`` or ``disconnect``. These must keep their place and master, and a used flop must keep its clock, reset,
scan enable and place in its chain. Every other spare must still have its inputs on its group's ties and its output
open, so a spare wired in but not listed fails the check by name. The check reports the spare flops left unused on
each clock.

``make eco-bench ECO=NAME`` makes the patched copy and runs the ECO configuration's lock, design, bench, mutants and
coverage checks, which need no layout.

Sign-off configuration
----------------------

The configuration includes the locked limits and the settings that every layout of the design shares, and
points at the ECO's own files. Its ``[frozen]`` table compares the ECO's layout with the released base's DEF.
A skeleton, with NAME replaced:

.. code-block:: toml

   include = ["signoff/icr.limits.toml", "signoff/icr.common.toml"]
   design = "build/eco/NAME/src/design.json"

   [files]
   synth = "build/eco/NAME/synth/icr.v"
   def = "build/eco/NAME/final.def"
   gds = "build/eco/NAME/final.gds"

   [frozen]
   start = "build/pnr/final.def"
   keep = ["base_layers", "ports", "pins", "outline", "clock_tree"]

   [[goal]]
   figure = "cells_added"
   max = 0

``cells_removed``, ``cells_moved`` and ``cells_resized`` get a goal of their own in the same form. ``clock_tree``
stays in the list unless the ECO changes a clock net.

Status
------

No ECO is under ``eco/``. The ECO of release 1.2 (``eco/frame_status``, the status bits NEW and LOST in FRAME on 13
spare cells of release 1.1, metal revision 3) is folded into ``rtl/``, ``tb/`` and ``model/`` for revision B, whose
revision field reads 4. Release 1.2 is built from the release 2.0 commit (5fa87f3), where that folder and the base
record of release 1.1 still stand. An ECO on revision 6 (release 5.0) starts from revision 6's base and its record
in ``tools/base_record.txt``.

The drill D4 on revision 5's base (release 4.0), a metal revision 6 with a spare clk_core flop wired in, is described
in ``runs/d4_revision6/``, outside ``eco/``, so that neither the build nor CI makes it. It runs at commit 0e813fe,
where ``tools/base_record.txt`` holds revision 5's record: copy the folder to ``eco/revision6`` there and run ``make
eco ECO=revision6`` (``runs/d4_revision6_drill.rst``). Revision 6's base differs, so the drill's cell names do not
apply to it.

Two drills in this form ran earlier on a scratch clone of release 1.1 and are not released: a metal revision 3 with
its whole sign-off, and a spare buffer and a spare clk_ring flop wired into the ring unit (``runs/d1_drills.rst``).
The step that raises the lowest layer was exercised only on a net marked as an offender by hand, since no change so
far broke the antenna rule.
