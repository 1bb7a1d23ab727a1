Runs
====

One row per run that reached a stage and decided something. Slack is at the slow corner (1.08 V, 125 C) with 5% OCV
and 3% setup uncertainty, on clk_core unless noted. Before the clock tree the clocks are ideal, so hold figures there
only show what the tree and the hold repair must cover. Area is the standard-cell area without fill.

+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| run  | commit     | stage reached    | WNS ns  | TNS ns  | hold WNS   | overflow | DRC | cell area um2 |
+======+============+==================+=========+=========+============+==========+=====+===============+
| S1   | bb03113    | synthesis, depth | +0.02   | 0       |            |          |     | 523,255       |
|      |            | 4 and 3          | (est.)  |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| P1   | c55473d    | detailed         | +0.512  | 0       | -0.661     |          |     | 529,856       |
|      |            | placement        |         |         | (ideal)    |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+

Records: ``s1_depth.rst``, ``p1_placement.rst``.
