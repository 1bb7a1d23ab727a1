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
| I1   | ccaa130    | detailed         | +0.499  | 0       | -0.654     |          |     | 520,842       |
|      |            | placement, idle  |         |         | (ideal)    |          |     |               |
|      |            | power            |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| C1   | 4c2035a    | clock tree, 300  | +0.34   | 0       | +0.19 /    |          |     |               |
|      |            | um trunk         |         |         | +0.10      |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| C2   | 4c2035a    | clock tree, 600  | +0.52   | 0       | +0.19 /    |          |     |               |
|      |            | um trunk         |         |         | +0.10      |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R1   | 4c2035a    | finish           | +0.44   | 0       | +0.18 /    | 0        | 0   |               |
|      |            |                  |         |         | +0.06      |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R2   | 4c2035a    | finish           | +0.63   | 0       | +0.18 /    | 0        | 0   |               |
|      |            |                  |         |         | +0.085     |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R3   | 4c2035a    | finish, hand-off | +0.222  | 0       | +0.17 /    | 0        | 0   | 756,000       |
|      |            |                  |         |         | +0.058     |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R4   | 4c2035a    | finish, setup    | +0.188  | 0       | +0.17 /    | 0        | 0   |               |
|      |            | repair after     |         |         | +0.021     |          |     |               |
|      |            | route            |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F1   | 686f4ab    | finish, GDS      | +0.059  | 0       | +0.088 /   | 0        | 0   |               |
|      |            | (frozen RTL)     |         |         | +0.053     |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F1   | 686f4ab    | whole sign-off   | -0.0118 |         | +0.0769    |          | 0   | 784,330       |
| s/o  |            | run              |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F2   | 9e48ec5    | make signoff     | +0.397  | 0       | +0.154 /   | 0        | 0   |               |
|      |            | from a clean     |         |         | +0.067     |          |     |               |
|      |            | checkout, ECO    |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F2   | 9e48ec5    | whole sign-off   | +0.333  |         | +0.159 /   |          | 0   | 785,238       |
| s/o  |            | run: SIGNOFF     |         |         | +0.057     |          |     |               |
|      |            | PASS             |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| S2   | d1fedeb    | finish, spare    | +0.183  | 0       | +0.179 /   | 0        | 0   | 798,755       |
|      |            | groups           |         |         | +0.081     |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| S3   | f2bd62e    | finish, spares   | +0.123  | 0       | +0.072 /   | 0        | 0   |               |
|      |            | and revision,    |         |         | +0.048     |          |     |               |
|      |            | ECO margin 0.10  |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| S3   | f2bd62e    | slack, clocks,   | +0.034  |         | +0.025     |          |     |               |
| s/o  |            | electrical       |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F3   | 44a2081    | make signoff     | +0.271  | 0       | +0.234 /   | 0        | 0   |               |
|      |            | from a clean     |         |         | +0.114     |          |     |               |
|      |            | checkout, ECO    |         |         |            |          |     |               |
|      |            | margin 0.22      |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F3   | 44a2081    | whole sign-off   | +0.179  |         | +0.245 /   |          | 0   | 812,356       |
| s/o  |            | run: SIGNOFF     |         |         | +0.100     |          |     |               |
|      |            | PASS             |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| D1   | 2be2072    | metal-only ECO,  | +0.179  |         | +0.100     |          | 0   |               |
| s/o  | (scratch)  | revision 3,      |         |         |            |          |     |               |
|      |            | whole sign-off   |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| D2   | caf76cd    | metal-only ECO,  | +0.179  |         | +0.100     |          | 0   |               |
| s/o  | (scratch)  | ring spares      |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| T1   | 97412da    | testbench of the |         |         |            |          |     |               |
|      |            | status bits, RTL |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| E1   | 781f57d    | metal-only ECO   | +0.179  |         | +0.100     |          |     |               |
| s/o  |            | frame_status,    |         |         |            |          |     |               |
|      |            | layout checks    |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| E2   | a1ef2ec    | ECO frame_status,| +0.179  |         | +0.100     |          | 0   | 812,356       |
| s/o  |            | whole sign-off:  |         |         |            |          |     |               |
|      |            | SIGNOFF PASS     |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F4   | 7c8de90    | make signoff     | +0.179  |         | +0.100     |          | 0   | 812,356       |
| s/o  |            | from a clean     |         |         |            |          |     |               |
|      |            | checkout, base   |         |         |            |          |     |               |
|      |            | and ECO: SIGNOFF |         |         |            |          |     |               |
|      |            | PASS             |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| S4   | 5cda179    | synthesis of     | +0.010  | 0       |            |          |     | 423,176       |
|      |            | icr_d3, depth 3  | (est.)  |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| P2   | 78a6491    | icr_d3, detailed | +0.490  | 0       | -0.645     |          |     |               |
|      |            | placement        |         |         | (ideal)    |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R5   | 78a6491    | icr_d3, finish,  | +0.378  | 0       | +0.219 /   | 0        | 0   |               |
|      |            | GDS              |         |         | +0.109     |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R5   | 78a6491    | icr_d3, whole    | +0.334  |         | +0.240 /   |          | 0   | 653,073       |
| s/o  |            | sign-off: 29     |         |         | +0.089     |          |     |               |
|      |            | passed, record   |         |         |            |          |     |               |
|      |            | missing          |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| B1   | 78a6491    | base rebuilt to  |         |         |            |          |     |               |
|      |            | its digest       |         |         |            |          |     |               |
|      |            | eb4fd771         |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F5   | 7ed90ac    | make signoff     | +0.334  |         | +0.089     |          | 0   | 653,073       |
| s/o  |            | from a clean     |         |         |            |          |     |               |
|      |            | checkout: block, |         |         |            |          |     |               |
|      |            | ECO and icr_d3,  |         |         |            |          |     |               |
|      |            | SIGNOFF PASS     |         |         |            |          |     |               |
|      |            | each             |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| K1   | cff7cce    | own checks' bad  |         |         |            |          |     |               |
|      |            | cases on icr_d3, |         |         |            |          |     |               |
|      |            | F5's layout      |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| I2   | a4f6a3b    | idle power by    |         |         |            |          |     |               |
|      |            | unit and kind,   |         |         |            |          |     |               |
|      |            | F5's layouts     |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| L1   | c46e64f    | both levels in   |         |         |            |          | 0   |               |
|      |            | one chip library |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| T3   | d10dbe1    | testbench: moved |         |         |            |          |     |               |
|      |            | cases, slot      |         |         |            |          |     |               |
|      |            | order, survivors |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F6   | 5fa87f3    | make signoff     | +0.334  |         | +0.089     |          | 0   | 653,073       |
| s/o  |            | from a clean     |         |         |            |          |     |               |
|      |            | checkout of      |         |         |            |          |     |               |
|      |            | release 2.0,     |         |         |            |          |     |               |
|      |            | SIGNOFF PASS     |         |         |            |          |     |               |
|      |            | each, library    |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| C3   | 40b8883    | finish, clk_core | +0.272  |         | +0.106     | 0        | 0   |               |
| s/o  |            | trunk of         |         |         |            |          |     |               |
|      |            | revision B,      |         |         |            |          |     |               |
|      |            | slack only       |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| B2   | 7a4194e    | fold of release  |         |         |            |          |     |               |
|      |            | 1.2, sources     |         |         |            |          |     |               |
|      |            | compared         |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| K2   | 4fc01b2    | icr_d3 digest    |         |         |            |          |     |               |
|      |            | record and its   |         |         |            |          |     |               |
|      |            | bad case         |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| A1   | f465ba4    | abstract against |         |         |            |          |     |               |
|      |            | release 1.2      |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| G1   | cf63d7a    | gate fit, base   |         |         |            |          |     |               |
|      |            | and icr_d3       |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| D3   | e1b702c    | metal-only drill | +0.235  |         | +0.146     |          |     |               |
| s/o  | (scratch)  | on revision B,   |         |         |            |          |     |               |
|      |            | partial          |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F7   | e1b702c    | make signoff     | +0.235  |         | +0.146     | 0        | 0   | 827,502       |
| s/o  |            | from a clean     |         |         |            |          |     |               |
|      |            | checkout,        |         |         |            |          |     |               |
|      |            | revision B,      |         |         |            |          |     |               |
|      |            | SIGNOFF PASS     |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F8   | b9b9f4e    | make signoff     | +0.235  |         | +0.146     | 0        | 0   | 827,502       |
| s/o  |            | from a clean     |         |         |            |          |     |               |
|      |            | checkout, F7     |         |         |            |          |     |               |
|      |            | again, record    |         |         |            |          |     |               |
|      |            | written          |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| F9   | 8bc679f    | make signoff on  | +0.235  |         | +0.146     | 0        | 0   | 827,502       |
| s/o  |            | the release      |         |         |            |          |     |               |
|      |            | commit, record   |         |         |            |          |     |               |
|      |            | unchanged        |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| T4   | 66d6c57    | bench for the    |         |         |            |          |     |               |
|      |            | lock, both       |         |         |            |          |     |               |
|      |            | digests rebuilt  |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| X1   | 66d6c57    | global route,    | +0.452  | 0       | +0.067     |          |     |               |
|      |            | gating trial     | (est.)  |         | (est.)     |          |     |               |
|      |            | ABCD             |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| V3   | 8bc679f    | release bars of  | +0.235  |         | +0.146     |          | 0   | 827,502       |
| s/o  |            | icr and icr_d3,  |         |         |            |          |     |               |
|      |            | SIGNOFF PASS     |         |         |            |          |     |               |
|      |            | both             |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| Y1   | 5dac0da    | finish, revision | +0.364  | 0       | +0.374 /   | 0        | 0   |               |
|      |            | 5 fine gates     |         |         | +0.161     |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| Y2   | b972323    | finish, merge    | +0.299  | 0       | +0.261 /   | 0        | 0   |               |
|      |            | payload gates,   |         |         | +0.139     |          |     |               |
|      |            | leaf trees       |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| Y2   | b972323    | whole sign-off,  | +0.262  |         | +0.093     |          | 0   | 816,170       |
| s/o  |            | working tree:    |         |         |            |          |     |               |
|      |            | SIGNOFF PASS     |         |         |            |          |     |               |
|      |            | (block)          |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| Y2   | b972323    | whole sign-off,  | +0.264  |         | +0.026     |          | 0   | 646,170       |
| s/o  |            | working tree:    |         |         | (shift)    |          |     |               |
|      |            | SIGNOFF PASS     |         |         |            |          |     |               |
|      |            | (icr_d3)         |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| C4   | 8bc679f    | finish, release  | +0.314  | 0       | +0.368 /   | 0        | 0   |               |
|      |            | 3.0 rebuilt      |         |         | +0.168     |          |     |               |
|      |            | (block)          |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| C4   | 8bc679f    | finish, release  | +0.378  | 0       | +0.219 /   | 0        | 0   |               |
|      |            | 3.0 rebuilt      |         |         | +0.109     |          |     |               |
|      |            | (icr_d3)         |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| Y3   | a89d1dc    | finish, delay    | +0.243  | 0       | +0.222 /   | 0        | 0   |               |
|      |            | behind gates,    |         |         | +0.115     |          |     |               |
|      |            | halved ungated   |         |         |            |          |     |               |
|      |            | trees (block)    |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| Y3   | a89d1dc    | finish, the same | +0.370  | 0       | +0.223 /   | 0        | 0   |               |
|      |            | (icr_d3)         |         |         | +0.124     |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| D4   | a89d1dc    | metal-only drill | +0.171  |         | +0.096     |          |     |               |
| s/o  |            | on revision 5,   |         |         |            |          |     |               |
|      |            | partial          |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R4   | a89d1dc    | make signoff     | +0.171  |         | +0.096     | 0        | 0   | 786,010       |
| s/o  |            | from a clean     |         |         |            |          |     |               |
|      |            | clone, SIGNOFF   |         |         |            |          |     |               |
|      |            | PASS (block)     |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R4   | a89d1dc    | the same,        | +0.310  |         | +0.100     | 0        | 0   | 644,350       |
| s/o  |            | SIGNOFF PASS     |         |         |            |          |     |               |
|      |            | (icr_d3)         |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| V4   | c569350    | release bars of  | +0.171  |         | +0.096     |          | 0   | 786,010       |
| s/o  |            | icr and icr_d3,  |         |         |            |          |     |               |
|      |            | SIGNOFF PASS     |         |         |            |          |     |               |
|      |            | both             |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| C5   | e787ef5    | finish, release  | +0.243  | 0       | +0.222 /   | 0        | 0   |               |
|      |            | 4.0 rebuilt,     |         |         | +0.115     |          |     |               |
|      |            | clock report     |         |         |            |          |     |               |
|      |            | with sign-off's  |         |         |            |          |     |               |
|      |            | reading          |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| C5   | e787ef5    | timing checks    | +0.171  |         | +0.096     |          |     |               |
| s/o  |            | only, partial    |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| T5   | cea523a    | testbench at     |         |         |            |          |     |               |
|      |            | 7.1428 and 6.25  |         |         |            |          |     |               |
|      |            | ns, clock-ratio  |         |         |            |          |     |               |
|      |            | figures derived  |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| S1   | 600cd98    | icr_160 at 6.25  | -0.242  | -3.913  |            |          |     | 498,412       |
|      |            | ns, detailed     |         |         |            |          |     | (synthesis)   |
|      |            | placement        |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| S1   | 600cd98    | icr_160 at 6.25  | -0.564  | -8.196  | +0.092 /   | 0        |     |               |
|      |            | ns, global route |         |         | +0.061     |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R6   | aae81c7    | revision 6,      | +0.204  |         | +0.020     |          |     |               |
| s/o  |            | release 4.0's    |         |         |            |          |     |               |
|      |            | flow, partial    |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R6   | 3a71fd9    | revision 6, flow | +0.260  |         | +0.071     |          |     |               |
| s/o  |            | of release 5.0,  |         |         |            |          |     |               |
|      |            | partial          |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R6   | 3a71fd9    | icr_d3 revision  | +0.163  |         | +0.095     |          |     |               |
| s/o  |            | 3, the same,     |         |         |            |          |     |               |
|      |            | partial          |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R6   | 9bdbb02    | make signoff     | +0.260  |         | +0.071     | 0        | 0   | 795,555       |
| s/o  |            | from a clean     |         |         |            |          |     |               |
|      |            | clone, SIGNOFF   |         |         |            |          |     |               |
|      |            | PASS (block)     |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R6   | 9bdbb02    | the same,        | +0.163  |         | +0.095     | 0        | 0   | 651,210       |
| s/o  |            | SIGNOFF PASS     |         |         |            |          |     |               |
|      |            | (icr_d3)         |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| T6   | d695399    | testbench, three |         |         |            |          |     |               |
|      |            | levels, resets   |         |         |            |          |     |               |
|      |            | of clk_core and  |         |         |            |          |     |               |
|      |            | clk_ring         |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R7   | 43ffed8    | icr_160,         | -0.487  |         | +0.111     |          |     |               |
|      |            | revision 6's     |         |         |            |          |     |               |
|      |            | RTL, ECO stage   |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R7   | c0a2968    | icr_160, the     | -0.465  | -4.144  | +0.123 /   | 0        |     |               |
|      |            | four fixes,      |         |         | -0.074     |          |     |               |
|      |            | global route     |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R7   | 2e52a4e    | icr_160, capture | +0.255  | 0       | -0.003     | 0        |     |               |
|      |            | strips, global   |         |         | (fast)     |          |     |               |
|      |            | route            |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+
| R7   | 25c1d83    | make signoff     | +0.250  |         | +0.107     | 0        | 0   | 802,730       |
| s/o  |            | from a clean     |         |         |            |          |     |               |
|      |            | clone, SIGNOFF   |         |         |            |          |     |               |
|      |            | PASS (icr_160)   |         |         |            |          |     |               |
+------+------------+------------------+---------+---------+------------+----------+-----+---------------+

Rows marked s/o are sign-off's own figures, over all path groups, with its extraction; the others are the flow's.
After the clock tree, hold is given at the slow and the fast corner. The clock tree and routing runs use the RTL of
commit 4c2035a, before the changes for idle power, with their stages run from the working tree before their commit
(d5e3fa9). R3's area is that of the movable cells after global routing. I1's figures are estimates on our own placed
build, at the typical corner for power and without a clock tree.

Records: ``r7_icr_160.rst`` for the layout and sign-off of ``icr_160`` revision 8 beside the other two levels (R7),
``r6_release_5_0.rst`` for release 5.0, the layout of revision 6 and ``icr_d3`` revision 3 with the flow's
changes and ``make signoff`` from a clean clone (R6), ``y2_revision5.rst`` for revision 5 and ``icr_d3`` revision 2 (Y1, Y2), ``y3_revision5.rst`` for the third
power attempt and the hold margins by path class (Y3, the layouts of release 4.0), ``d4_revision6_drill.rst`` for the
metal-only drill on release 4.0's base (D4, its description in ``d4_revision6/``), ``r4_release_4_0.rst`` for
``make signoff`` on the build inputs of release 4.0 (R4), its release bars (V4) and CI, ``c4_capture_occ.rst`` for the bank
read capture before and after the capture gate and the OCC enable gap (C4), ``c5_clock_report.rst`` for the clock
report brought to sign-off's reading of the enables on release 4.0 rebuilt (C5), ``t5_bench_periods.rst`` for the
bench's clock-ratio figures derived from the periods (T5), ``t6_reset_overlap.rst`` for the configuration after
overlapping clk_core and clk_ring resets, documents against the bench (T6), ``s1_icr_160_trial.rst`` for the level ``icr_160`` at
6.25 ns and its trial fixes (S1 of ``icr_160``, with the trials' own records in ``s1_trial/``; the earlier S1 is the
synthesis at both depths),
``s1_depth.rst``, ``p1_placement.rst``, ``i1_idle_power.rst``, ``c1_trunk.rst``, ``r1_route.rst``,
``r2_route.rst``, ``r3_route.rst`` (also R4), and ``freeze.rst`` for the RTL freeze, ``f1_frozen.rst`` for the layout
of the frozen RTL, ``f2_closure.rst`` for its closure and ``n1_macro_gap.rst`` for the NW.b1 study of the macro gaps,
``v1_release.rst`` for the release run on commit a8c7ed4 (release 1.0), ``s2_spares.rst`` for the spare groups of
release 1.1, ``f3_release.rst`` for release 1.1 with the ECO margin of S3, ``d1_drills.rst`` for the two metal-only change
drills, ``v1_1_release.rst`` for the release run on commit 8c3bdc4 (release 1.1), ``t1_status_bench.rst`` for the
testbench of the FRAME status bits, ``e1_frame_status.rst`` for the ECO of release 1.2 on the main build (E1, E2) and
``f4_release.rst`` for release 1.2 from a clean checkout, and ``v1_2_release.rst`` for the release run on commit
43580b9 (release 1.2). F4's row gives the ECO's layout, and its base gave F3's
figures.

The derivative icr_d3 (ring depth 3) has ``s4_d3_synthesis.rst`` for its first synthesis and outline,
``p2_d3_placement.rst`` for its floorplan and placement, ``r5_d3_first_pass.rst`` for its first routed layout with
the whole sign-off and own checks, ``f5_levels_release_run.rst`` for the clean-checkout run of the block, its
ECO and the derivative, and ``b1_base_digest.rst`` for the rebuild of the block's base after the
derivative's changes to shared scripts. Their rows give the derivative's figures, not the block's (F5's row gives
icr_d3's).
``t2_d3_bench.rst`` records the testbench's depth-3 cases with their mutants and coverage, and
``ci2_levels.rst`` records CI with the derivative's steps in a stream of their own beside the block's and the ECO's.
For release 2.0, ``k1_bad_cases.rst`` records the own checks' bad cases on the derivative's routed layout,
``i2_idle_breakdown.rst`` the idle power of both levels by unit and kind at the typical and slow corners, and
``l1_one_library.rst`` the run that puts both levels' views into one chip library, and ``t3_bench_findings.rst`` the
testbench's cases moved from the derivative's patch, the slot order assertion and the survivors of the derivative's
extra draws. ``f6_release_2_0.rst`` records ``make signoff`` on the release 2.0 commit (F6's row gives icr_d3's
figures, and the block's equal F3's), and ``v2_0_release.rst`` its release bars and CI.
For revision B, ``b2_fold.rst`` records the fold of release 1.2's patches and the byte comparison of the derivative's
sources, ``k2_level_digest.rst`` the derivative's record of its released layers, ``a1_abstract.rst`` the check of the
block's abstract against release 1.2's, and ``c3_trunk.rst`` the re-planned clk_core trunk (2.597 ns at the slow
corner, routed, before the fold) and the rebuild of icr_d3 that left its layout as released, ``g1_gate_fit.rst`` the
gate fit check and its bad case on the block's base and ``icr_d3``, ``d3_revision5_drill.rst`` the metal-only drill on
revision B's base, and ``f7_release_3_0.rst`` the ``make signoff`` runs F7 and F8 on the build inputs of release 3.0,
``make signoff`` on the release commit 8bc679f (F9), and the release bars V3 and CI on it (the rows of F7, F8, F9 and
V3 give revision B's figures; the derivative's in F8, F9 and V3 were release 2.0's).
Before the clock power job of release 4.0, ``t4_bench_for_lock.rst`` records the testbench readied for its lock (the
expected revision in ``expect/``, the derivative's bench changes in one patch on ``tb/``, the cases for gating and the
rebuild of both levels to their digests), and ``x1_gating.rst`` the trial of fine gating on both levels through the
global route, with revision B's frames split by part (X1's row gives the block with fine gates A to D).
Before the 160 MHz grade, ``t5_bench_periods.rst`` records the testbench's figures that mix clock domains derived from
the periods, its twelve runs at 7.1428 and 6.25 ns and the bad cases of the derived figures (T5).
