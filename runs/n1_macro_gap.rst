N1: NW.b1 beside the back-to-back macro rows
============================================

The well check of the whole sign-off run reports 1,479 NW.b1 markers inside the bank macros of rows B, C and D, on the
1.66 um P-well strips between the macros' NWell stripes within about 73 um of their back edges. It does not count
them, since the macros are black boxes to it, and its drc group passes. NW.b1 is the kit's minimum P-well width of
1.8 um between NWell regions of different nets.

We ran the kit's KLayout deck (``scripts/macro_gap_drc.py``, full front end with ``--disable_extra_rules``, 4
threads) on each macro alone and on back-to-back pairs placed as the floorplan places rows B over C and D over E.

+----------------------------------------+-------+-----------------------------------------------+
| case                                   | NW.b1 | added by the pair near the gap                |
+========================================+=======+===============================================+
| 256x64, 256x48 and FIFO macro alone    | 0     |                                               |
+----------------------------------------+-------+-----------------------------------------------+
| 64/64, 48/48, 64/FIFO, 48/FIFO pairs   | 0     | none                                          |
| at 0.62, 2.0 and 2.52 um               |       |                                               |
+----------------------------------------+-------+-----------------------------------------------+
| the same pairs, NWell table only, 0.5  | 0     | NW.b (same-net spacing) below 0.62 um only,   |
| to 2.0 um                              |       | 94 to 260 markers at 0.615 um                 |
+----------------------------------------+-------+-----------------------------------------------+
| routed layout F1, NWell table and main | 0     | 16 metal1_pin_Offgrid inside the macros'      |
| deck                                   |       | drivers, none elsewhere                       |
+----------------------------------------+-------+-----------------------------------------------+

The macros' NWell stripes reach their back edges, so the wells of a pair are as far apart as the gap. The deck connects
them into one net, and at 2.0 um they would clear the 1.8 um of NW.b1 even as different nets. The pair therefore adds
nothing, no macro alone has a marker, and the gap stays at 2.0 um. Each full case took 37 to 64 s, the NWell table
alone 5 to 15 s, and the main deck on the routed layout 22 minutes on one core. The markers of the sign-off command's
well check were not traced further, since they lie inside black boxes and fail nothing.
