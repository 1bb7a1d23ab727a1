Trial S1: frame decode behind S0 and early registered enables on icr_160
==========================================================================

At 6.25 ns two classes of ``icr_160`` fail or come close before any bank read is mended. The event pins reach the
configuration registers and the ring unit's gate through the frame decode, and several gate enables are decoded in
the cycle that they gate, far from the gate. We tried two RTL changes as patches on the level's sources, each
measured at placement and again after the tree and global routing. Nothing was detail-routed. The released RTL is
unchanged.

+----------------------------------------+------------------------------------------------------------------+
| trial folder                           | patches                                                          |
+========================================+==================================================================+
| ``runs/s1_trial/p4_frame_decode``      | ``01_frame_decode.patch`` (P4)                                   |
+----------------------------------------+------------------------------------------------------------------+
| ``runs/s1_trial/p3_early_enables``     | ``01_early_enables.patch`` (P3 alone, against ``rtl/``)          |
+----------------------------------------+------------------------------------------------------------------+
| ``runs/s1_trial/p34_combined``         | ``01_frame_decode.patch`` (P4), ``02_early_enables.patch`` (P3   |
|                                        | on P4), the placement fragment ``merge_gate_places.tcl`` and the |
|                                        | check ``early_enable_check.sv``                                  |
+----------------------------------------+------------------------------------------------------------------+

Frame decode behind S0 (P4)
---------------------------

The released input unit compares each beat on its way into S0 with the beat before it and raises ``frame_start`` at
the port load, so ``evt_in_data`` reaches the in-use CEILING and MERGE_EN and the ring unit's gate through about
1.5 ns of logic. P4 removes that decode and its ``beat_seen`` flop. The head beat now opens a frame when it carries
another tag than the open frame or a lower row (the close test already compares it with ``open_row`` and
``open_tag``), when no frame is open, or when the close of row 255 has been issued ahead of it. The last case needs
one flop, ``frame_pending``, set by that close and cleared by the next issued beat, because the close of row 255
moves ``open_tag`` to the head beat's tag before the beat itself issues.

- ``head_opens_frame`` goes to S1, which gathers such a beat with the staged CEILING and MERGE_EN (a mux in front of
  the ceiling subtraction in ``icr_merge``).
- ``frame_start`` is ``issue_beat && head_opens_frame``. The in-use registers take the staged values at that edge,
  so the beat and every later one merge under the values it gathered with (Design review, P4).
- The ring unit's gate opens on ``head_opens_frame``, a superset that stays open while a frame's first beat waits
  for its closes, because the issue decision itself comes late in the cycle.

No pin reaches the ring unit any more. The interface's rule for a register write against a frame boundary changes
in one point: a frame whose first beat was loaded into S0 before the write, and that still waits there when the
values are staged, now takes the new values. The testbench's write guard (12 clk_ring cycles clear of any frame
start) did not meet that case in any run here, but the interface text must be revised before P4 is taken into
``rtl/``.

To see that the bench notices a switch one edge late, we ran a copy of P4 in which S1 always reads the values in
use. The registers run failed at 22812.9 ns on a merge that the model keeps
(``word 514 is (row 0 col 158 tag 4 q 450) ..., expected (row 0 col 158 tag 4 q 212)``), and random seed 1 failed at
24072.9 ns.

Early registered enables (P3)
-----------------------------

Where the close pipeline knows a gate's condition a cycle ahead, P3 registers the enable in a flop beside the gate.
Every registered enable equals, before each edge, the same-cycle enable that it replaces, so a shut gate still hides
only edges at which its flops would not change and the power rules keep their meaning.

- Bank phase gates: each bank gets an ungated flop ``phase_open``, loaded with ``enable_after || enable_next``. The
  sequencer decodes ``bank_enable_after``, its ``bank_enable_next`` one cycle ahead, from the issuing close. The
  occupancy read of row r+4 moves into a close pipeline flop (``close_a_read``) at the issue, which is exact because
  the close before has written its bit by then.
- OCC: ``occupancy_open`` is decoded in the close's S2 cycle from ``occupancy[close_a_row]`` and the row buffer with
  the event in S3 (``write_b`` of the next cycle), and sits under the SEQ gate.
- RET: an ungated flop ``retire_open`` takes the next state of the row load (``retire_take_next`` from the
  sequencer), the words left and the queue count. With row 255 pending and the unit not free, the unit still holds
  words, so the free test drops out of the decode.
- SEQ: ``close_open`` registers the close tokens, the write phase and the pending row 255. The issue itself is known
  only in its own cycle, so the gate takes the head beat's close request (``head_valid && close_needed``) in its
  place. That is a superset of the issue, and it keeps the admission and retire decision off the enable path.
- WIN: the 32 tile gates take a copy of the fill strobe per entry (``fill_gate``), since the strobe itself drives 512
  data selects. The write-back term stays the AND of three S3 registers.
- One bank change goes with the early decode. A close of a row whose last event in S3 merged, with nothing stored to
  read and nothing kept, now opens the banks for one edge without an access, because the decode a cycle earlier sees
  the event in S2 before its pick is known (the same sources as Design review, N7).

The merge gate, the gather gate and the 24 payload gates keep same-cycle enables, since they depend on the beat in
S0 and on the window as the coming edge leaves it (Design review, P3). P3 only moves the charge test of the head beat
into a flag of S0 (``head_charged``, loaded with the beat), so ``head_event`` is the AND of two flops. For placement,
``merge_gate_places.tcl`` puts each of these 26 gates on the cell that drives its enable after global placement, and
the legalizer moves it to the nearest free site. The trial folder's make build does not source Tcl, so we ran it by
hand: the combined trial's ``3_global_place.odb`` was opened, the fragment sourced and saved, and the flow's stages 4
to 7 and the class script were run on it in a folder of their own.

Bench and power rules
---------------------

Once the bench derived its clock-ratio figures from the periods (run T5), ``make LEVEL=icr_160
TRIAL=runs/s1_trial/p34_combined power-rules`` passed all twelve runs at 6.25 ns, as did the plain level's. The rest
of this section is from before that change.

The bench in this tree was not yet derived for 6.25 ns, and the plain level failed three runs at that period on
figures that depend on the clock ratio. Each trial fails exactly these three, at the same simulated times, and no
rule of ``tests/icr_power_rules.sv`` fires.

+------------------------------------+-------------------------+-------------------------+----------------------------+
| run                                | plain level             | P4, P3, P3+P4           | cause                      |
+====================================+=========================+=========================+============================+
| ``make power-rules``, twelve runs  | 9 of 12 pass            | 9 of 12 pass            |                            |
| at 6.25 ns                         |                         |                         |                            |
+------------------------------------+-------------------------+-------------------------+----------------------------+
| workload                           | fail at 61402.9 ns      | same                    | slow poll does not see NEW |
|                                    |                         |                         | alone and LOST             |
+------------------------------------+-------------------------+-------------------------+----------------------------+
| registers                          | fail at 215661.7 ns     | same                    | no FRAME read at a         |
|                                    |                         |                         | snapshot's edge            |
+------------------------------------+-------------------------+-------------------------+----------------------------+
| dense_sparse                       | fail at 33202.9 ns      | same                    | 6.40 cycles per row        |
|                                    |                         |                         | against the 6.2 allowed    |
+------------------------------------+-------------------------+-------------------------+----------------------------+
| registers, workload, corners,      | all pass                | all pass (P4, P3, P3+P4)|                            |
| random seed 1 at 7.1428 ns         |                         |                         |                            |
+------------------------------------+-------------------------+-------------------------+----------------------------+
| twelve runs at 7.1428 ns with the  |                         | 12 of 12 pass (P3+P4)   |                            |
| power rules and the early-enable   |                         |                         |                            |
| check bound in                     |                         |                         |                            |
+------------------------------------+-------------------------+-------------------------+----------------------------+

The runs at 7.1428 ns were made on the block's RTL with each trial's patches, in the simulator, with the power rules
bound in. ``early_enable_check.sv`` compares each registered enable and ``head_event`` with the expression that it
replaces at every clk_core edge after a core reset (34,949 edges in the registers run). On a copy whose
``retire_open`` drops its queue term it fired (``early enable: retire_open differs``) and the workload run failed.
``make LEVEL=icr_160 TRIAL=runs/s1_trial/p34_combined bench JOBS=3`` passed the lock and design checks and 14 of
17 bench items. It failed the same three runs at the same times (workload 61402.9 ns, registers 215661.7 ns,
dense_sparse 33202.9 ns), in the signoff simulator. It was not run on the plain level or on the other two trials.

Slack by class
--------------

Setup slack at the slow corner from ``make slack-classes``, worst slack with failing endpoints in parentheses. At
placement the clocks are ideal. After the tree and global routing (``CLASS_STAGE=7_global_route``) the constraints
are read on the tree, so the gate enables meet the gate's early clock. "Placed" is P3+P4 with the merge gates moved
by the fragment.

+-------------------------------+-------------+------------+-------------+-------------+-------------+
| class, placement              | plain       | P4         | P3          | P3+P4       | placed      |
+===============================+=============+============+=============+=============+=============+
| event input                   | -0.242 (11) | 0.184      | -0.173 (11) | 0.394       | 0.392       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| ring core gate from a port    | 0.520       | none       | 0.570       | none        | none        |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| gate enables, worst           | 0.835       | 0.709      | 1.060       | 1.061       | 1.153       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| bank read into capture        | -0.193 (17) | -0.181 (4) | -0.218 (65) | -0.322 (11) | -0.322 (11) |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| merge loop                    | 0.207       | 0.379      | 0.158       | 0.226       | 0.164       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| rest                          | 0.010       | 0.071      | 0.042       | 0.154       | 0.177       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+

+-------------------------------+-------------+------------+-------------+-------------+-------------+
| class, global route           | plain       | P4         | P3          | P3+P4       | placed      |
+===============================+=============+============+=============+=============+=============+
| event input                   | -0.501 (11) | 0.311      | -0.412 (12) | 0.209       | 0.059       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| ring core gate from a port    | -0.624 (1)  | none       | -0.546 (1)  | none        | none        |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| S0 port and skid gates (port) | 0.735       | 0.867      | 0.313       | 0.671       | 0.661       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| merge gate                    | 0.352       | 0.547      | 0.963       | 1.112       | 1.241       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| payload gates                 | 0.348       | 0.238      | 0.502       | 0.153       | 0.231       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| window tile gates             | 0.965       | 0.475      | 2.046       | 1.867       | 1.503       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| bank phase gates              | 0.539       | 0.742      | 4.974       | 4.738       | 4.641       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| OCC                           | 0.798       | 0.579      | 2.549       | 3.872       | 3.845       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| RET regional                  | 1.018       | 0.728      | 2.238       | 3.181       | 2.826       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| SEQ                           | 0.871       | 1.260      | 1.328       | 1.933       | 1.927       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| RING from registers           | (port)      | 1.387      | (port)      | 1.151       | 1.226       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| RB regional                   | 1.236       | 0.704      | 0.760       | 0.740       | 0.727       |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| bank read into capture        | -0.533 (17) | -0.098 (21)| -1.077 (85) | -0.075 (5)  | -0.427 (3)  |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| merge loop                    | 0.352       | 0.312      | 0.223       | 0.143       | -0.099 (1)  |
+-------------------------------+-------------+------------+-------------+-------------+-------------+
| rest                          | -0.198 (5)  | -0.020 (1) | -0.341 (17) | -0.246 (10) | -0.264 (9)  |
+-------------------------------+-------------+------------+-------------+-------------+-------------+

What the tables show:

- P4 takes every pin off the configuration and the ring unit's gate. The event input class's worst path is then the
  tile decode into S0's own ``head_even`` and ``head_odd`` (``evt_in_data[16]`` to ``event_input.head_even[1]``, 0.209
  ns on P3+P4), which the budget allows.
- Against P4 alone, P3 lifts the gates whose enables it registers by 0.7 to 4.0 ns at global route (SEQ least, the
  bank phase gates most), and the merge gate by about 0.6 ns through the S0 flag. After P3+P4 no gate enable class is under +0.15 ns.
- The payload gates stay the lowest gate class (0.153 to 0.502 ns). Their worst path starts at S0's
  ``gather_row`` or tile select and runs through the window's gather read to the occupied test. Moving the gates onto
  their enables' drivers gave +0.08 ns, less than the run-to-run spread.
- Classes that no patch touches move between runs by up to 0.5 ns (bank read -0.075 to -1.077 ns, merge loop, rest),
  so differences of that size in the other rows are placement noise, not the patches.

Gates and their enables
-----------------------

All 165 gates are ``icr_clock_gate`` instances with ``scan_en`` as their test enable, 163 on clk_core and 2 on
clk_link. Neither patch adds or removes a gate.

+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| gates                                        | count | enable                                       | method                   |
+==============================================+=======+==============================================+==========================+
| ``banks[N].bank.phase_gate``                 | 8     | ``phase_open``, beside the gate              | early registered (P3)    |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``sequencer.occupancy_gate`` (OCC)           | 1     | ``occupancy_open``                           | early registered (P3)    |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``retire.retire_gate`` (RET)                 | 1     | ``retire_open``, beside the gate             | early registered (P3)    |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``sequencer.close_gate`` (SEQ)               | 1     | ``close_open``, or the head beat's close     | early registered (P3),   |
|                                              |       | request                                      | request same-cycle       |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``window.entries[E].tiles[T].tile_gate``     | 32    | ``fill_gate[E]``, or the S3 write-back hit   | early registered (P3)    |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``window.window_gate``                       | 1     | load strobes or ``merge_valid``              | early registered         |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``banks[N].bank.bank_gate``,                 | 32    | phase flops beside the gate                  | early registered         |
| ``control_gate``, ``data_gate``,             |       |                                              |                          |
| ``capture_gate``                             |       |                                              |                          |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``merge.merge_gate``, ``merge.gather_gate``  | 2     | ``head_event`` (S0 flags) and the S1 to S3   | same-cycle, placed       |
|                                              |       | flags                                        |                          |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``merge...payload_gate``                     | 24    | ``head_event``, the row qualified, the slot  | same-cycle, placed       |
|                                              |       | occupied, a target in its tile parity        |                          |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``merge.pick_gate``, ``merge.written_gate``, | 6     | S2 and S3 flags, frame end                   | registered a cycle ahead |
| the four counter gates                       |       |                                              |                          |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``ring.core_gate`` (RING)                    | 1     | transfer capture, ``head_opens_frame``,      | same-cycle from          |
|                                              |       | snapshot                                     | registers (P4)           |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``event_input.input_gate``,                  | 2     | ``head_valid``; a close or a frame's first   | same-cycle from          |
| ``event_input.row_gate``                     |       | beat                                         | registers                |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``event_input.port_gate``,                   | 2     | ``port_load``, ``skid_load``                 | same-cycle from the port |
| ``event_input.skid_gate``                    |       |                                              |                          |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``rowbuf`` regional, tile and slot gates     | 41    | kept event, close of a buffer that holds     | same-cycle from          |
|                                              |       | events, slot position                        | registers                |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``retire.pending_gate``,                     | 6     | the sequencer's row load, emit               | same-cycle from          |
| ``retire.row_gate``, four queue gates        |       |                                              | registers                |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``output_fifo`` write side (FW)              | 3     | word to write, write accept, flush state     | same-cycle from          |
|                                              |       |                                              | registers                |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+
| ``output_fifo.read_gate``,                   | 2     | word available or held; ``link_out_ready``   | clk_link, unchanged      |
| ``output_fifo.spare_gate``                   |       |                                              |                          |
+----------------------------------------------+-------+----------------------------------------------+--------------------------+

No gate takes load enables. For the payload gates the alternative would put 288 payload flops on the merge region's
clock with an enable each. They would then take an edge in nearly every full-load cycle instead of 13% of them, about
250 more flop edges per cycle, or roughly 1.7 mW of clock pin and leaf power at 160 MHz plus some 0.3 to 0.7 mW in the
enable muxes (an estimate from the typical Liberty at about 40 fJ per flop edge). That is most of the 2.8 mW allowance
for the speed work, so we kept the gates.

Power
-----

All figures are estimates at the typical corner from the kit's Liberty (CLK internal energy of ``sg13g2_dfrbp_1``
about 0.031 pJ per cycle, pin 2.8 fF), with a leaf share added, about 40 fJ per flop edge. Nothing was simulated for
power.

- Flops: P4 adds ``frame_pending`` under the IN gate and removes the ungated ``beat_seen``. P3 adds 17 flops, 13 of
  them ungated (8 ``phase_open``, ``retire_open``, 4 ``fill_gate``), 3 under SEQ and one under S0's port gate.
  Synthesis gives 6,122 registers and 27,698 cells for P3+P4 against 6,105 and 27,526 for the plain level.
- The 12 net ungated flops cost about 0.08 mW in every cycle, full load and blanked frames alike, about 2% of a
  blanked frame's 3.7 mW (release 4.0's 3.244 mW scaled to 160 MHz, itself an estimate).
- Wider opening, counted in the simulator on P3+P4. In the workload run at 6.25 ns neither the SEQ close request, the
  RING first-beat wait nor the bank open after a merged last event added a cycle in the full-load or the blanked
  window. In close_stall at 7.1428 ns the close request held SEQ open in 3,338 of 9,548 cycles while the link was
  stalled, about 54 flops at 40 fJ, some 0.1 mW for the length of such a stall. dense_sparse gave 61 such cycles of
  4,906. The RING gate opened 18 and 5 more cycles in those runs, and no bank opened for a merged last event.

What remains
------------

- The payload gates are the lowest gate class at 0.15 to 0.50 ns after global routing. The fragment's placement gave
  less than the spread between runs. A region for S1's gather selection with the window's read multiplexers, or an
  occupied flag per window slot registered at the load, are the next tries. The gather sums into the payload
  registers (class "rest", -0.2 to -0.34 ns) share that selection and fail on every trial.
- The event input class after P4 ends at S0's tile decode with 0.06 to 0.31 ns. If it falls under the +0.10 ns aim at
  sign-off, the decode can move behind S0 only at the cost of the gather paths above.
- S0's port and skid gates, enabled from ``evt_in_valid``, read 0.66 to 0.87 ns after global routing on the trials
  with P4 and 0.31 to 0.48 ns on P3 alone. They are judged at sign-off, which was not run.
- The interface's rule for a register write against a frame's first beat must change with P4, as stated above.
- Not run: the signoff bench on the plain level, P4 and P3 alone, mutants, equivalence, detailed routing, the clock report with routed
  parasitics and sign-off's gating check. The placement fragment is not wired into the flow, since a trial folder
  applies only patches and SDC.
