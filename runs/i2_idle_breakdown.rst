I2: idle power by unit and kind, at the typical and slow corners
================================================================

The idle check of the derivative gave 14.1% of full load on its released layout (3.915 of 27.792 mW of standard cells,
typical corner, run F5), against the specification's limit of 15%. Run I2 breaks that figure down by RTL unit and by
kind of cell, for ``icr_d3`` and for the block's released layout (the ECO frame_status of release 1.2, 12.8% in F5),
and weighs both at the slow corner as well. The layouts, netlists, extractions, activity files and idle-check logs are
those of a ``make signoff`` build of commit ae2dc10, whose sources differ from those of F5 (commit 7ed90ac) in
documents only. The breakdown is ``scripts/idle_breakdown.tcl`` and ``scripts/idle_breakdown.py`` at commit 6ac29f9::

  make LEVEL=icr_d3 idle-breakdown
  make eco-idle-breakdown ECO=frame_status

How the figures are made
------------------------

The idle check runs the testbench's workload test on the routed netlist in the simulator, without timing, and dumps
the design's nets. Two windows are cut from the dump at the bench's FIGURE times and written as one activity file
each: full load is one frame at one event per cycle (2,047 clk_core cycles), and the blanked window is one frame of
markers, one per eight-cycle row (1,976 cycles). The timer reads the routed layout, the functional constraints and
the extraction, annotates 99.6% of the pins from each window, and gives every cell its internal, switching and leakage
power. The memories stay out of both figures.

- Typical corner: 1.20 V, 25 C, with the extraction that each level's idle check reads (the flow's final extraction
  for ``icr_d3``, the hand-off typical SPEF for the ECO).
- Slow corner: 1.08 V, 125 C, with the slow cell and memory Liberty and the hand-off slow SPEF (the kit's typical
  extraction with every capacitance scaled by 1.12). The activity and the clock rates are the same.
- Units: flops, clock gates, ties and synchronizers keep their synthesis names, whose first part gives the unit
  (``event_input`` is input, ``output_fifo`` is fifo, ``banks[t]`` is banks, the three reset synchronizers of the
  top are resets, ``spare_`` cells are spares). The clock network is found by tracing every register and gate clock
  pin back to its port. Its gate cells form the unit "clock gates", and its buffers, inverters and delay cells the
  unit "clock tree". Synthesis is flat, so logic, repair buffers, hold buffers and port buffers carry no unit name.
  Each of these goes to the unit that holds most of the nearest registers (fewest logic stages) its output reaches,
  or else most of the nearest registers that drive it.
- Kinds: "clock" is the clock network, with the switching power of the clock nets it drives, which includes the
  capacitance of the flops' clock pins. The internal power of a flop's clock pin stays with the flop. A flop is
  "gated" when its clock passes at least one regional gate. "Logic" is every other cell. Leakage has its own column.
- Check: in each window and at each corner the cells must add up to the timer's total less the memories within
  0.001 mW, and at the typical corner to the idle check's printed totals within 0.001 mW (the log gives three places)
  and its share within 0.05 points. A missing or unreadable window, power file or log, or a line that the script does
  not parse, stops it as unable to run.

Both levels pass::

  PASS idle_breakdown: cells add up to the idle check's 3.915 and 27.792 mW at typ (within 0.001 mW); idle share typ 14.1%, slow 13.9%
  PASS idle_breakdown: cells add up to the idle check's 4.128 and 32.265 mW at typ (within 0.001 mW); idle share typ 12.8%, slow 12.7%

Of the cells that carry no unit name, 1,202 in ``icr_d3`` (1,549 in the block) reach registers of more than one unit.
They hold 0.121 mW of the blanked figure and 0.182 mW of full load at typical (block 0.142 and 0.263 mW), which bounds
how much the unit split depends on the nearest-register rule. One antenna cell reaches nothing and stays unassigned at
0 mW. The fill, tap and decap cells (69,457 and 83,836) have no power in the Liberty and show 0 mW. Neither row is
shown below.

Idle share
----------

+------------------------------+-----------+--------------+---------------+-------+
| level, corner                | full load | blanked      | share         | limit |
+==============================+===========+==============+===============+=======+
| ``icr_d3``, typical          | 27.792 mW | 3.915 mW     | 14.1%         | 15%   |
+------------------------------+-----------+--------------+---------------+-------+
| ``icr_d3``, slow             | 22.902 mW | 3.186 mW     | 13.9%         |       |
+------------------------------+-----------+--------------+---------------+-------+
| ``icr`` release 1.2, typical | 32.266 mW | 4.128 mW     | 12.8%         | 15%   |
+------------------------------+-----------+--------------+---------------+-------+
| ``icr`` release 1.2, slow    | 26.570 mW | 3.373 mW     | 12.7%         |       |
+------------------------------+-----------+--------------+---------------+-------+

The limit's corner stays the specification's typical one. The slow figures are for the chip's thermal budget. At 1.08
V the dynamic power of both windows falls by about 18%. Leakage rises about fourfold at 125 C, to 0.038 mW in
``icr_d3`` and 0.047 mW in the block, but stays near 1% of the blanked figure, so the share falls slightly instead of
rising. Every figure here rests on activity from a simulation without timing and on the kit's extraction rules, so it
is an estimate of the chip's power, and the typical share is the one that the specification's limit judges. The
memories, outside these figures, take 9.114 mW at full load and 0.0015 mW on a blanked frame in ``icr_d3`` at typical
(7.641 and 0.0097 mW at slow), and 10.637 and 0.0019 mW in the block (8.922 and 0.0124 mW at slow). These rest on the
memories' abstract Liberty models and are estimates.

icr_d3 by unit and kind
-----------------------

Typical corner:

===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
             full load, mW                                         blanked frame, mW
             ----------------------------------------------------  ----------------------------------------------------
unit           clock    gated  ungated    logic  leakage    total    clock    gated  ungated    logic  leakage    total
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
input              0    0.286    0.334    0.134        0    0.755        0    0.038    0.245    0.189        0    0.473
sequencer          0    0.160    0.006    0.073        0    0.239        0    0.117    0.006    0.047        0    0.170
window             0    0.677    0.053    0.691    0.002    1.423        0        0    0.049    0.003    0.002    0.054
merge              0    3.573        0    2.612    0.001    6.186        0    0.001        0    0.003    0.001    0.005
rowbuf             0    0.697        0    1.020        0    1.718        0        0        0    0.016        0    0.016
banks              0    2.129    0.199    0.661    0.001    2.990        0        0    0.145    0.021    0.001    0.168
retire             0    1.702        0    0.679    0.001    2.382        0    0.003        0    0.016    0.001    0.019
fifo               0    1.223    0.266    0.420        0    1.909        0        0    0.290        0        0    0.290
ring               0    0.003    0.176    0.014        0    0.193        0        0    0.175    0.023        0    0.199
resets             0        0    0.023        0        0    0.023        0        0    0.023        0        0    0.023
clock gates    0.160        0        0        0        0    0.160    0.042        0        0        0        0    0.042
clock tree     9.649        0        0        0    0.001    9.650    2.443        0        0        0    0.001    2.444
spares             0    0.153    0.011        0        0    0.164        0        0    0.011        0        0    0.011
-----------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------
total          9.809   10.603    1.069    6.303    0.009   27.792    2.485    0.159    0.945    0.318    0.009    3.915
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

Slow corner:

===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
             full load, mW                                         blanked frame, mW
             ----------------------------------------------------  ----------------------------------------------------
unit           clock    gated  ungated    logic  leakage    total    clock    gated  ungated    logic  leakage    total
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
input              0    0.230    0.283    0.113    0.001    0.627        0    0.031    0.197    0.159    0.001    0.388
sequencer          0    0.130    0.005    0.060    0.002    0.197        0    0.095    0.005    0.039    0.002    0.140
window             0    0.592    0.043    0.579    0.008    1.223        0        0    0.039    0.002    0.008    0.050
merge              0    3.002        0    2.144    0.004    5.150        0    0.001        0    0.002    0.004    0.008
rowbuf             0    0.631        0    0.871    0.002    1.503        0        0        0    0.014    0.002    0.016
banks              0    1.748    0.168    0.557    0.006    2.479        0        0    0.117    0.019    0.006    0.141
retire             0    1.403        0    0.566    0.004    1.973        0    0.002        0    0.013    0.004    0.020
fifo               0    1.020    0.216    0.350    0.002    1.588        0        0    0.232        0    0.002    0.234
ring               0    0.003    0.141    0.011    0.002    0.156        0        0    0.140    0.019    0.001    0.160
resets             0        0    0.019        0        0    0.019        0        0    0.018        0        0    0.018
clock gates    0.124        0        0        0        0    0.124    0.031        0        0        0        0    0.031
clock tree     7.724        0        0        0    0.007    7.730    1.964        0        0        0    0.007    1.971
spares             0    0.123    0.009        0    0.001    0.133        0        0    0.009        0    0.001    0.010
-----------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------
total          7.848    8.881    0.884    5.252    0.038   22.902    1.995    0.129    0.758    0.266    0.038    3.186
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

By kind, as the timer splits it, typical and then slow:

=============  =========  =========  =========  =========  =========  =========  =========  =========
               full load, mW                               blanked frame, mW
               ------------------------------------------  ------------------------------------------
kind            internal  switching    leakage      total   internal  switching    leakage      total
=============  =========  =========  =========  =========  =========  =========  =========  =========
clock tree         5.916      3.893      0.001      9.810      1.595      0.889      0.001      2.486
gated flops       10.096      0.506      0.003     10.606      0.156      0.003      0.003      0.162
ungated flops      0.999      0.070          0      1.069      0.941      0.004          0      0.945
logic              1.431      4.872      0.004      6.306      0.082      0.236      0.004      0.322
-------------  ---------  ---------  ---------  ---------  ---------  ---------  ---------  ---------
total             18.442      9.341      0.009     27.792      2.774      1.132      0.009      3.915
=============  =========  =========  =========  =========  =========  =========  =========  =========

=============  =========  =========  =========  =========  =========  =========  =========  =========
               full load, mW                               blanked frame, mW
               ------------------------------------------  ------------------------------------------
kind            internal  switching    leakage      total   internal  switching    leakage      total
=============  =========  =========  =========  =========  =========  =========  =========  =========
clock tree         4.629      3.219      0.007      7.855      1.247      0.748      0.007      2.002
gated flops        8.451      0.430      0.015      8.896      0.127      0.002      0.014      0.144
ungated flops      0.824      0.060      0.001      0.885      0.754      0.004      0.001      0.759
logic              1.141      4.111      0.015      5.267      0.065      0.201      0.015      0.282
-------------  ---------  ---------  ---------  ---------  ---------  ---------  ---------  ---------
total             15.044      7.820      0.038     22.902      2.193      0.955      0.038      3.186
=============  =========  =========  =========  =========  =========  =========  =========  =========

icr release 1.2 by unit and kind
--------------------------------

Typical corner:

===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
             full load, mW                                         blanked frame, mW
             ----------------------------------------------------  ----------------------------------------------------
unit           clock    gated  ungated    logic  leakage    total    clock    gated  ungated    logic  leakage    total
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
input              0    0.285    0.343    0.192        0    0.820        0    0.038    0.244    0.241        0    0.524
sequencer          0    0.164    0.006    0.093        0    0.264        0    0.119    0.006    0.066        0    0.192
window             0    0.797    0.051    0.882    0.003    1.733        0    0.001    0.048    0.006    0.003    0.057
merge              0    4.365        0    3.241    0.001    7.608        0        0        0        0    0.001    0.001
rowbuf             0    0.813        0    1.156    0.001    1.970        0        0        0    0.022    0.001    0.022
banks              0    2.689    0.191    0.604    0.002    3.487        0        0    0.145    0.023    0.002    0.170
retire             0    1.837        0    0.915    0.001    2.754        0    0.002        0    0.012    0.001    0.015
fifo               0    1.200    0.267    0.365        0    1.833        0        0    0.290        0        0    0.290
ring               0    0.003    0.174    0.022        0    0.200        0        0    0.174    0.030        0    0.204
resets             0        0    0.024        0        0    0.024        0        0    0.023        0        0    0.023
clock gates    0.154        0        0        0        0    0.154    0.042        0        0        0        0    0.042
clock tree    11.148        0        0        0    0.002   11.149    2.541        0        0        0    0.002    2.543
spares             0    0.231    0.038    0.003        0    0.271        0    0.005    0.038    0.002        0    0.045
-----------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------
total         11.302   12.385    1.093    7.475    0.011   32.266    2.583    0.165    0.968    0.402    0.011    4.128
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

Slow corner:

===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
             full load, mW                                         blanked frame, mW
             ----------------------------------------------------  ----------------------------------------------------
unit           clock    gated  ungated    logic  leakage    total    clock    gated  ungated    logic  leakage    total
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======
input              0    0.228    0.291    0.163    0.001    0.682        0    0.031    0.196    0.204    0.001    0.432
sequencer          0    0.134    0.005    0.078    0.002    0.219        0    0.097    0.005    0.056    0.002    0.159
window             0    0.689    0.041    0.742    0.011    1.484        0    0.001    0.038    0.005    0.011    0.055
merge              0    3.671        0    2.668    0.005    6.345        0        0        0        0    0.005    0.005
rowbuf             0    0.722        0    0.990    0.003    1.715        0        0        0    0.019    0.003    0.021
banks              0    2.195    0.161    0.498    0.007    2.861        0        0    0.116    0.021    0.008    0.144
retire             0    1.511        0    0.769    0.005    2.286        0    0.002        0    0.010    0.005    0.017
fifo               0    0.996    0.216    0.302    0.002    1.517        0        0    0.232        0    0.002    0.234
ring               0    0.003    0.139    0.019    0.002    0.163        0        0    0.139    0.025    0.001    0.165
resets             0        0    0.019        0        0    0.019        0        0    0.018        0        0    0.018
clock gates    0.119        0        0        0        0    0.119    0.031        0        0        0        0    0.031
clock tree     8.935        0        0        0    0.008    8.943    2.045        0        0        0    0.009    2.054
spares             0    0.185    0.030    0.002    0.001    0.218        0    0.004    0.030    0.002    0.001    0.037
-----------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------  -------
total          9.054   10.334    0.902    6.233    0.047   26.570    2.076    0.134    0.775    0.341    0.047    3.373
===========  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======  =======

By kind, typical and then slow:

=============  =========  =========  =========  =========  =========  =========  =========  =========
               full load, mW                               blanked frame, mW
               ------------------------------------------  ------------------------------------------
kind            internal  switching    leakage      total   internal  switching    leakage      total
=============  =========  =========  =========  =========  =========  =========  =========  =========
clock tree         6.764      4.538      0.002     11.304      1.652      0.931      0.002      2.584
gated flops       11.863      0.522      0.004     12.389      0.161      0.004      0.004      0.169
ungated flops      1.025      0.068          0      1.094      0.965      0.003          0      0.968
logic              1.656      5.818      0.005      7.480      0.093      0.309      0.005      0.407
-------------  ---------  ---------  ---------  ---------  ---------  ---------  ---------  ---------
total             21.309     10.946      0.011     32.266      2.871      1.246      0.011      4.128
=============  =========  =========  =========  =========  =========  =========  =========  =========

=============  =========  =========  =========  =========  =========  =========  =========  =========
               full load, mW                               blanked frame, mW
               ------------------------------------------  ------------------------------------------
kind            internal  switching    leakage      total   internal  switching    leakage      total
=============  =========  =========  =========  =========  =========  =========  =========  =========
clock tree         5.298      3.756      0.008      9.062      1.292      0.784      0.009      2.085
gated flops        9.893      0.441      0.018     10.352      0.131      0.003      0.018      0.152
ungated flops      0.844      0.058      0.001      0.903      0.772      0.003      0.001      0.776
logic              1.321      4.912      0.020      6.252      0.074      0.267      0.020      0.361
-------------  ---------  ---------  ---------  ---------  ---------  ---------  ---------  ---------
total             17.355      9.167      0.047     26.570      2.270      1.056      0.047      3.373
=============  =========  =========  =========  =========  =========  =========  =========  =========

What switches on a blanked frame
--------------------------------

The figures are ``icr_d3``'s at typical. The block's follow the same pattern, with items that differ by up to 0.11 mW
(its tables are in the run's output, ``checks/power/breakdown/tables.txt`` of each level's build).

Every regional gate but two stays shut for the whole frame. IN opens for 12.5% of the clock edges (once a row, for the
marker) and SEQ for 37.5% (the three cycles of each close), against 100% and 50% at full load. MRG, WIN, RB, RET, OCC,
FW, FR, RING and the eight bank gates do not open at all, and their leaves cost 0.002 to 0.003 mW each. In the
registers, merge, rowbuf and retire clock no flop. The window clocks its 8 ungated strobe flops, the banks their 24
ungated enable and phase flops, the FIFO 55 flops of its two sides, the input its 41 ungated flops (the port register
among them) and 48 more when IN opens, and the sequencer one ungated flop and 51 under SEQ. No flop output changes
outside input, sequencer and ring (1,474, 1,968 and 18 toggles in the frame).

The 3.915 mW are therefore mostly clock:

- The clk_core network above the gates runs every cycle: 2.100 mW, 54% of the figure. Of this 0.453 mW carries the
  clock to the gates and 1.647 mW are the leaves of the ungated registers: banks 0.689 mW (49 cells for the 24 enable
  and phase flops, clocked from leaves balanced with their regions, Design review, R9), fifo 0.375 mW, input 0.341 mW
  (the port register, with spare flops on the same leaves), ring 0.091, window 0.071, sequencer 0.046 and resets
  0.034 mW. A listing of those cells by master, from the run's cell figures, shows 33 of the 109 as 16-drive buffers,
  which take 0.96 mW.
- clk_link and clk_ring run ungated to their synchronizers and state: 0.087 and 0.065 mW. The IN and SEQ gates and
  leaves add 0.054 and 0.146 mW, and each shut region 0.002 to 0.003 mW, mostly its gate cell, which sees every edge
  at its clock pin (0.042 mW for all 59 gate cells).
- The ungated flops take 0.945 mW, nearly all of it the internal power of their clock pins: fifo 0.290, input 0.245,
  ring 0.175, banks 0.145, window 0.049, resets 0.023, and spares and sequencer 0.017 mW. The flops behind IN and SEQ
  take most of the 0.159 mW of gated flops.
- Logic takes 0.318 mW. Of this 0.172 mW is the logic that ``evt_in_data`` drives before its first register (303
  cells: the port buffers, the port register's input selection and the row compare). The testbench drives random data
  on ``evt_in_data`` in the seven cycles of each row that carry no beat, so the data input pins toggle 36,893 times in
  the blanked frame (31,925 of them on ``evt_in_data``) against 23,389 in the full-load frame. ``ring_in_data`` adds
  0.011 mW. The data nets of window, merge, rowbuf, retire and fifo toggle at most 10,599 times in the frame, against
  up to 2.37 million at full load.
- Leakage is 0.009 mW.

Why the derivative's share is higher
------------------------------------

At depth 3 the window, the merge candidates, the row buffer and the bank words lose a quarter of their slots, so full
load falls by 4.474 mW: merge 1.422, clock tree and gates 1.493, banks 0.497, retire 0.372, window 0.310 and rowbuf
0.252 mW. The blanked figure falls by only 0.213 mW (clock tree 0.099, input 0.051, spares 0.034, sequencer 0.022 mW),
because it is set by the clock above the gates, the ungated registers and the input, none of which depends on the
depth. The same floor over a smaller full load gives 14.1% against 12.8%.

Lowering the idle share without a change of layers
--------------------------------------------------

This is a note only. No design change was made or tried.

- Without any change to the block, a source that holds ``evt_in_data`` while ``evt_in_valid`` is low removes most of
  the 0.172 mW that follows the data pins. That is at most about 0.6 points of the share at typical, an estimate by
  subtraction that no run has measured. It also means that the idle figure depends on what the bench drives on idle
  cycles.
- A metal-only change cannot remove or resize a cell, and the large items are cells: the leaves of the ungated
  registers (1.647 mW) with their 16-drive buffers, among them the bank enable leaves (0.689 mW). Smaller leaf
  buffers, or one balanced leaf for the three flops of each bank, would need new base layers. Such a change belongs to
  a later base, with its own clock report for skew and latency.
- The ring depth has no lever on the blanked figure.

Bad inputs
----------

``make LEVEL=icr_d3 idle-breakdown-bad`` builds three broken inputs from the idle check's files and passes only when
the breakdown rejects each. An idle window with every toggle count doubled no longer adds up to the check's totals. A
missing idle window and one with a broken line stop both the timer session and the script as unable to run::

  typ idle: cells add up to 4.5955 mW, the idle check gave 3.915 mW
  typ share 16.54% against the idle check's 14.1%
  FAIL idle_breakdown: cells add up to the idle check's 3.915 and 27.792 mW at typ (within 0.001 mW); idle share typ 16.5%
  the idle_breakdown check rejects the broken input
  FAIL idle_breakdown: can't run: BREAKDOWN_IDLE is not set or names no file
  FAIL idle_breakdown: can't run: no activity file build/icr_d3/checks/bad/breakdown/missing/idle.saif
  FAIL idle_breakdown: can't run: reading build/icr_d3/checks/bad/breakdown/garbled/idle.saif: STA-0169
  FAIL idle_breakdown: can't run: build/icr_d3/checks/bad/breakdown/garbled/idle.saif:114163: unparsed line: (A2 (T0 14112000) (T1 0) (TX 0) (TC0) (IG 0))
  the breakdown rejects a changed window and refuses a missing or broken one

The doubled window raised the blanked figure by only 17%. The clock nets above the gates take their activity from
the clock definitions of the constraints, not from the activity file, so their power did not change. These rates (140,
100 and 20 MHz) are the ones that the simulation ran at.

Not checked
-----------

- The activity comes from a simulation without timing, so glitches are not counted. They would add mostly to the
  logic at full load, which would lower the share. This was not measured.
- The slow corner takes a scaled typical extraction, not one made for 125 C, and the same activity. The fast corner
  was not weighed.
- The typical figure of ``icr_d3`` uses the flow's final extraction, as its idle check does, and the block's uses its
  hand-off SPEF. The two differ in via resistance. They were not compared on one level.
- Only the two windows of the workload test were weighed: one full-load frame and one blanked frame.
- The memories are left out, and their figures above are estimates from abstract models.
- The breakdown is not part of ``make checks`` or of the release run. It was run on the derivative's layout and on
  the ECO's, not on the block's base layout of release 1.1.
