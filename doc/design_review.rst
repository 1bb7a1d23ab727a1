Design review
=============

The plan was reviewed twice before the RTL was written, by reading it and working concrete cases through it. Each row
below is a fault shown by a failing case. The plan was fixed in every case, and no requirement was eased. R1 to R10 come
from the first review, C1 to C4 from the second, which read the fixed plan and ran nothing. A third review read the
plan of release 1.1 (spare cells, a revision that metal alone can change, and the form of a later metal-only change),
and E1 to E5 come from it. A fourth read the plan of release 1.2 (status bits NEW and LOST in FRAME, made in metal
alone), and G1 to G4 come from it. A fifth read the plan of the derivative ``icr_d3`` (the block at ring depth 3 as a
level of its own), and H1 to H6 come from it. A sixth read the derivative's first full pass (run F5) as a hand-off
ahead of release 2.0, which carries both levels, and J1 to J7 come from it. A seventh read the plan of revision B, the
block's next all-layer revision, and M1 to M3 come from it. An eighth read the plan of release 4.0, which cuts the clock
power of both levels under a locked testbench, and N1 to N5 come from it, N6 to N10 from a ninth review after run X1.
A tenth read the plan of the speed grade ``icr_160``, the block at 160 MHz as a third level, and P1 to P5 come from it.
The last column names the testbench run
(``+test=``), the layout check or the run that covers the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Short rows back to back at one beat per cycle. The read of row r + 3 was issued only after row r closed, so it
       reached the window at cycle 8 while row r + 2 needed it at cycle n + 2. Rows under six beats stalled, and
       two-beat rows ran at 333 events per 1000 cycles.
     - serious
     - Row r + 3 is prefetched into the bank capture registers as soon as they are free and moves into the window in
       the cycle row r - 1 retires. The interface document derives the exact bound.
     - short_rows (at the bound and one beat below), workload
   * - R2
     - An event kept in frame F - 1, then one or more blanked frames. The blanked rows did not rewrite the bank word,
       so frame F + 1 read the old event again as frame F's, sent it once more per blanked frame, or merged a real
       event into it.
     - serious
     - A 256-bit occupancy map of bank addresses. Only occupied rows are read, a row that closes with kept events
       writes all eight banks, and one that closes empty clears its bit.
     - blanked
   * - R3
     - The port register gated by a registered valid. After an idle cycle the first beat arrived while the enable was
       still 0 and was lost. On a blanked frame every marker is such a beat, so rows never closed.
     - serious
     - S0 is ungated. MRG's enable includes S0 valid, and the link side's enable includes its output register's valid.
     - blanked and short_rows on the RTL and the netlists, idle window of workload (run record I1)
   * - R4
     - A stored 300 and a new 400 with CEILING 600. The plan's re-hit rule could never hold under one reading and,
       under another, depended on how many cycles separated two events.
     - serious
     - A re-hit is a kept event with at least one column-matched stored slot in its neighborhood, merged or not.
     - corners (re-hit one cycle and several cycles behind a merge into the same slot), random seeds 1 and 2,
       registers (REHITS)
   * - R5
     - A clk_link reset cleared the read pointer (290) asynchronously, and the core captured a torn Gray value and
       counted more discarded words than the FIFO holds. A clk_core reset let the link side read old addresses again
       and send words twice.
     - serious
     - No Gray pointer, macro control register or handshake data is cleared by one domain's reset. A reset of either
       side starts a flush that zeroes both pointers synchronously while both ports are idle. The ring handshakes
       follow the same rule.
     - reset_core, reset_link, reset_ring (mid-traffic, with an access in the first cycle after each reset ends)
   * - R6
     - A clk_core reset at row 100 of frame T. Rows 100 to 255 were rewritten, but addresses 0 to 99 still held frame
       T, which frame T + 1 then merged with or sent.
     - serious
     - The occupancy map of R2 is cleared by the reset, so there is no stored frame after it.
     - reset_core, continued for two frames
   * - R7
     - Five kept events in one tile and row at depth 4. Overwriting in place left the ring as e5, e2, e3, e4 and broke
       arrival order.
     - minor
     - The oldest slot is dropped and the others shift down, so slot 0 stays the oldest.
     - corners (six kept events in one tile and row), random seeds 1 and 2
   * - R8
     - An event at column 32 with eligible slots at columns 31 and 33 in two tiles. The winner depended on tile order.
     - minor
     - Nearest first, then row, then column, then the older slot.
     - corners (tile edge)
   * - R9
     - The ungated bank enable flop beside a far gate, clocked from the trunk tap, saw 0.65 to 0.8 ns of skew against
       the sequencer.
     - minor
     - The flop takes its clock from a leaf balanced with its region.
     - routed timing of the gate enable paths, with the enable flops at their gate's trunk node (run records R1 to
       R3)
   * - R10
     - At depth 3 the FIFO row (1406 um) is wider than the bank block (1233 um), so a strip edge taken from the bank
       block put the FIFO macros into the logic strip. At depth 4 the strip is 699 um, not 660.
     - minor
     - The strip edge comes from the wider of the two rows, and the channel heights from the outline.
     - floorplan check in CI
   * - C1
     - The FIFO is full when row r closes. The close waits on the retire unit while row r + 1's first events, already
       in S0 to S3, are inserted into row r's buffer and later written to bank address r.
     - serious
     - A beat that starts a new row enters S1 only when the close of the previous row can complete at once, so a due
       close never waits.
     - close_stall
   * - C2
     - A clk_core reset alone reset the core's copy of CEILING to its default while the register in clk_ring kept the
       written value, and a write acknowledged during the reset was lost. The ceiling in use then differed from the
       register.
     - serious
     - Every clk_core reset ends with a fresh transfer of CONTROL and CEILING, loaded before ``evt_in_ready`` rises.
       Only a transfer whose request rises after the core, out of reset, has seen it low counts as fresh, so a write
       taken during the reset is in the values loaded.
     - reset_core, reset_core_config
   * - C3
     - A dense frame followed by three-beat rows. Each close retires four words at one word per cycle, and the FIFO
       fills against the link, so rows stalled that the stated bound called free.
     - minor
     - The bound is derived from beats per row, retiring words per row, FIFO space and link rate. Eight-cycle sensor
       rows never stall.
     - dense_sparse, workload
   * - C4
     - A frame whose stored predecessor is not consecutive (a skipped tag). Merges were blocked, but re-hits were still
       counted against the old frame.
     - minor
     - The consecutive-tag test qualifies the candidate itself, for merges and re-hits alike.
     - corners (tag skip, both counters zero)
   * - E1
     - The next release changes the RTL. A clean ``make signoff`` synthesizes again, the stage hashes then redo every
       layout stage, and the result is a new layout that fails the base-layer comparison. A drill that keeps the RTL
       as it was never reaches the rtl, equiv and gatesim checks.
     - serious
     - The released RTL and scripts stay as they are, so make rebuilds the base. The change is a script on that
       database, any RTL change a patch in ``eco/`` applied to a copy whose synthesis the equivalence checks read, and
       its own sign-off configuration holds a frozen table. A rehearsal in this form raises the revision.
     - drill D1, a metal revision 3 with its whole sign-off run and the frozen check (run record D1)
   * - E2
     - A bit of the revision moved to the other tie. A tie with an open output has no connected pin, so the frozen
       check does not see it, and the tie stage deletes it or placement puts it anywhere. The change then shows as one
       cell added and one removed.
     - serious
     - Each tie of a pair drives a net of its own from synthesis on, the unused one a stub, and both are kept and
       fixed beside their load.
     - drill D1's frozen figures (cells_added and cells_removed 0), the testbench's read of ID in every run
   * - E3
     - A spare flop taken into use. The leaves are built to a fanout of 8, so its clock pin has no leaf to join, and
       no buffer can be added. A spare flop outside the chains stays untestable once used.
     - serious
     - The spare flops hang on leaves of their region's clock and on their domain's synchronized reset when the trees
       are built, and they sit in the scan chains of their clock. The 126 ps of clk_core insertion headroom at the
       slow corner is budgeted with them.
     - drill D2, which clocks a spare clk_ring flop into use, and run F3's clock report and scan shift with the
       spares in
   * - E4
     - The router or the kit changes before the metal-only change is made. The frozen check compares the change with
       whatever the rebuild gives and passes, while the metal no longer fits the released base.
     - serious
     - The release record holds a digest of the base layers and the versions of the tools and the kit. The ECO stage
       refuses a start whose digest differs.
     - ``make eco-start-bad`` on run F3's base, a start with one cell moved, which the stage refuses
   * - E5
     - An ECO net of some 250 um to a spare input exceeds the kit's antenna ratio. The flow's repair adds a diode
       cell, which a metal-only change may not.
     - minor
     - Each spare group holds unconnected antenna diodes, and the ECO stage tries another layer before it fails.
     - the spare map of run F3 and the antenna check of drills D1 and D2
   * - G1
     - The own checks on the ECO's routed layout. The spare check wants every spare flop's D on its tie and every spare
       gate's output open, and the ECO has rewired both clk_ring flops and several spare gates, so the release target
       stops.
     - serious
     - The spare check reads the spares that the ECO uses from its description, checks the rest as before, and reports
       the spare flops left on each clock.
     - the own checks on the ECO's routed netlist in runs E2 and F4, and the spare check's bad case in CI, which
       fails on spares wired in that the description does not list
   * - G2
     - CI judges only the released configuration. A landing that edits ``tb/`` until the patch no longer applies, or a
       patch whose test expects NEW wrongly, passes CI and first fails in the release run.
     - minor
     - CI applies the patches to a copy and runs the ECO configuration's lock, design, bench, mutants and coverage
       checks.
     - CI's step on the patched copy (``make eco-bench ECO=frame_status``), in the log of the landing of release
       1.2
   * - G3
     - NEW is 1 and a write to FRAME arrives at hop 0. The interface answers a write with the register's value, 0xA0tt
       (tag tt), but a netlist whose answer uses the clear's decode, which leaves writes out, answers 0x80tt, and
       equivalence fails on ``ring_out_data[13]``.
     - serious
     - The answer's select (valid, request, hop 0, FRAME's address) and the clear (that select and not write) are
       separate signals, at the cost of one more spare gate.
     - the write to FRAME with NEW at 1 in ``+test=registers`` (run T1), and equivalence of the ECO's netlist with
       the synthesis of the patched RTL in runs E2 and F4
   * - G4
     - A snapshot lands, then software reads FRAME (NEW 1), the counters and FRAME again (NEW 0). The two reads of
       FRAME differ only because the first one cleared NEW, so the rule of release 1.1 throws good counters away, and
       the bench's own check of that rule trips the same way.
     - serious
     - The interface replaces the rule. A group of reads is kept when FRAME, read after the group, shows NEW at 0.
       A group whose last counter read meets the snapshot's edge is whole but still read again.
     - the groups of reads with and without a snapshot inside in ``+test=registers`` and the slow poll in
       ``+test=workload`` (run T1)
   * - H1
     - The derivative's copy of the sources sets only ``RING_DEPTH``. Synthesis, the flow settings, the Liberty writer
       and the GDS merge all take the top ``icr``, so the derivative hands off ``MACRO icr SIZE 2146.80 BY 1073.52``
       beside release 1.2's ``MACRO icr SIZE 2366.16 BY 1183.14``, and a chip library that holds both has two cells of
       one name. Its sign-off still passes, because the command keys the level on the configuration's name.
     - serious
     - The derivative's patches rename the top module and its instance in the testbench and in the benches of the own
       checks. Synthesis, equivalence, the flow settings, the hand-off views and the GDS merge take the top from the
       level's settings, and the derivative has a design file and common sign-off settings of its own.
     - the derivative's hand-off views read back with ``MACRO icr_d3``, and its sign-off (run F5)
   * - H2
     - The base's outline is a number in the shared flow settings and in its floorplan check, and the scan stitch
       gives each small clock one spare group. Changing that rule in the shared script for the derivative's clk_ring
       flops also moves a group of the base from clk_core to clk_ring. The tree and the fill change, the digest is no
       longer eb4fd771, and the ECO stage refuses its start. CI never routes the base, so the landing passes.
     - serious
     - The derivative's outline, die box, channels, spare clock rule and trunk values stand in its own settings file,
       and a shared script reads a new setting only with the base's value as its default. A change to any file that
       the base's build reads is followed by a rebuild of the base through routing, which must show the digest
       unchanged before the change lands.
     - the base rebuilt through routing to digest eb4fd771 (run B1), and the digest check of ``make signoff``
   * - H3
     - The depth switches code that the depth-4 ECO step never reaches (the depth-3 bank wrapper, the depth cases of
       the retire unit), but CI would run no mutants, coverage or proof of the placed netlist for the derivative.
       Added as one more serial step, they take CI from 16 to about 24 minutes or more.
     - minor
     - CI runs the derivative's lock, design, bench, mutants and coverage checks, its flow through global placement
       with the early and floorplan checks, and its proof, with the independent steps of the levels side by side in
       separate build folders. The time is recorded.
     - CI's log on the landing of the derivative (run record CI2)
   * - H4
     - At the slow corner the 256x48 access is 5.259 to 5.568 ns, 0.108 ns slower than the 256x64. The bank read
       budget of 6.35 ns leaves 0.79 ns for wire and buffers, and the worst bank read of F3 spent 0.90 ns, so the
       class would keep about 0.07 ns, under the ECO margin of 0.22 ns. The macro's access cannot be repaired.
     - serious
     - The budget is re-derived with the 256x48 access, whose macro has a shorter pin edge, and the class is read at
       placement. If it is still short there, the derivative's RTL patch takes the read data one
       cycle later where the row phase allows, with the timing report as its reason, and no exception is added.
     - the derivative's placed bank read paths (run P2, +0.490 ns with ideal clocks) and its signed-off bank reads
       (run F5)
   * - H5
     - The path to the far banks shrinks by 0.22 mm, but the latest sinks of F3 are RB (2.948 ns) and WIN
       (2.946 ns) in the strip, whose main path shortens by only 56 to 112 um. A copied trunk lands at about 2.87 to
       2.91 ns, not the 2.85 ns of the plan. A tree without the spare flops is never built, because they are sinks
       when the trees are built, so a headroom taken without them describes no real tree.
     - minor
     - The insertion headroom is set on the tree as built with the spare flops in, and the gate and leaf paths of WIN
       and RB are shortened to reach it.
     - the derivative's clock report with latency per region (run F5)
   * - H6
     - The outline joins the limits at RTL freeze, and the derivative's RTL is frozen from the start. A first pass
       that kept the block's core would give 2.80 mm2 at 44% utilization, and that figure could become the goal.
     - serious
     - The die-area goal of at most 2.31e6 um2, from the specification's estimate of 2146.80 x 1073.52 um, is in the
       derivative's locked limits from the start, and its floorplan check holds its die box.
     - the goals group of the derivative's sign-off (run F5), and its floorplan check (runs P2 and F5)
   * - J1
     - The derivative's second mutant draw left two survivors (the row-above test of the merge unit, a ring reset
       synchronizer that releases an edge early) that only two new cases kill. The code is the same at depth 4, but
       the cases stood in the derivative's bench patch alone, and the block's corners run claimed row 0 and row 255
       cases that it did not fully exercise.
     - minor
     - The two cases are in the block's bench, written for either depth, and the derivative's patch keeps only what
       depth 3 needs. The corners run claims only what it runs.
     - corners and reset_ring on the block's RTL and on the ECO's netlists (run F6), and the two planted faults
       failing them (run T3)
   * - J2
     - The survivor at ``icr_retire.sv`` line 141 rests on the claim that slot 1 of a ring never holds an event without
       slot 0. A later change that clears one slot of a ring would make the term live, and no test would notice.
     - minor
     - A testbench assertion over every ring at both depths, every cycle: slot k holds an event only when slot k - 1
       does. It is seen to fail once on a planted fault.
     - the twelve runs with the assertion, and its failing run (run T3)
   * - J3
     - Ten survivors of the derivative's draws with seeds 2 and 3 stood listed without tests. Two need a clk_core reset
       across a frame end, which no run applied.
     - minor
     - Each survivor gets a case or a stated reason why no input reaches it. The reset_core run applies clk_core resets
       at each row phase around a frame end.
     - the same draws run again (run T3)
   * - J4
     - The GDS merge of each level writes structures besides the top cell, and the two bank macros share the names of
       their sub-cells. Two structures of one name and different content in one chip library leave one block drawn
       with the other's structure. The two RTL sets share module and package names with different contents.
     - serious
     - A run merges both levels' GDS into one library, compares every structure that shares a name, and reads both
       abstracts, Liberty views and netlists in one session. What collides is renamed in the derivative's build or
       listed. The integration notes say what a chip library can hold of both blocks, and that the two RTL sets are
       never elaborated together.
     - the one-library run (run L1)
   * - J5
     - A check that reads one of the block's files instead of the level's passes on the derivative for the wrong
       reason. Only the routed floorplan check's bad case had run on ``icr_d3``.
     - minor
     - The hand-off views' bad case and every own check's bad case run once on the derivative's routed layout, and the
       routed floorplan check's bad case runs on the block's.
     - the bad cases on both layouts (run K1)
   * - J6
     - The derivative's idle share is 14.1% of full load against 15%, at the typical corner. At 125 C leakage rises
       while the dynamic power of the full load falls, so the share at the hot corner is not known.
     - minor
     - Idle and full-load power are broken down by unit and by kind on the released layout, and the share is given at
       the slow corner too, for the chip's thermal budget. The limit's corner stays the specification's.
     - the breakdown of both levels (run I2)
   * - J7
     - The README gave the block's synthesis without the ten macros (30,179) and the derivative's with them (24,498),
       while the sign-off record holds 24,488.
     - minor
     - Every document counts standard cells of the synthesized netlist without the ten macros, the count that the
       sign-off record keeps.
     - the README's tables against ``runs/signoff.csv``
   * - M1
     - The derivative's build copies ``rtl/``, applies the ECO's patches and then its own. Once the ECO is folded into
       ``rtl/``, its patches no longer apply, the revision patch looks for lines that now read ``4'd4``, CI's ECO
       stream runs no step, and the one-library run reads the block from a folder that a clean build no longer makes.
     - serious
     - The fold lands in one commit with the derivative's patches made again on the folded tree, its patched RTL and
       design file compared byte for byte with a release 2.0 build. The same commit drops the ECO's CI stream and
       points the one-library run at the block's own hand-off folder.
     - the byte comparison (run B2), ``make signoff`` on the build inputs of release 3.0 (commit e1b702c, runs F7
       and F8), and the release bars and CI on the release commit 8bc679f (run V3)
   * - M2
     - The derivative takes its trunk, leaf and scan settings from the block's flow files, so a flow change for
       revision B would rebuild its tree. It has no digest record, and a run with --record rewrites its row, so a
       moved ``icr_d3`` could ship still reading ID 0x1C31.
     - serious
     - A digest record of the derivative's release 2.0 layout is committed before the first flow change, and ``make
       signoff`` fails on a rebuilt derivative that differs from it. Every shared flow change sits behind a setting
       whose value in the derivative's own settings reproduces release 2.0.
     - the record and its comparison in ``make signoff``, seen to fail on a moved derivative (run K2) and passed in
       run F7
   * - M3
     - Thirteen regions of the block end above 2.85 ns, because balancing holds every leaf near the latest. RET carries
       no balancing delay, so with WIN and RB shortened RET becomes the latest and the block stays near 2.93 ns.
     - serious
     - The trunk is planned from the whole region table. The floor set by the far banks and RET comes down through the
       trunk's wire, layers and buffers and the leaf depth below RET, WIN and RB, and every region is then balanced
       to it. The plan is settled on the placed trial's region table before routing.
     - the placed trial's region table and the routed clock report with spare flops in (run C3 on release 2.0's
       placement, 2.597 ns; run F7 on revision B's, 2.653 ns)
   * - N1
     - The input unit's ungated flops include ``evt_in_ready`` and the head's valid, which change at edges where no
       beat arrives. Behind a gate enabled by ``evt_in_valid`` or an occupied skid, ready never rises after a
       clk_core reset, so every run stops at power-up.
     - serious
     - Only S0's data flops go behind a gate that opens on a port load; S0's control stays on a shared ungated leaf.
     - the trial's patch C on both levels' RTL: all twelve runs, the power rules with a rule that the gate passes every
       port load, and the layouts through global route (run X1); the job's netlists are not built yet
   * - N2
     - A gate at the head of a trunk branch adds a stage on the latest region's path. With the buffer that must follow
       it, the far banks were expected near 2.95 to 3.05 ns against the 2.85 ns plan.
     - serious
     - The trial builds the branch gate with the latency per region before the job plans it, and keeps the leaf gate
       beside each bank gate as the alternative.
     - run X1: a branch gate held open adds no sink above 2.85 ns on revision B (latest 2.485 ns on the global
       routes), and the layouts with fine gates and branch gates give the region tables
   * - N3
     - The derivative's sign-off bench is built from ``tb/`` and three patches, and both levels' runs stand in their
       design files, so a lock of ``tb/`` and ``model/`` alone would not hold either level's bench. The bench patch
       also took the revision line as context.
     - serious
     - Every bench change of the derivative stands in one patch on ``tb/`` alone, the design files' run lists and RTL
       lists are settled, and the lock holds ``tb/``, ``model/``, that patch and both design files.
     - run T4: the patched bench against a release 3.0 build, which differs in the revision's line alone, and the
       derivative's RTL byte for byte equal to it
   * - N4
     - One revision constant read by the RTL and the bench makes the ID check circular, so a layout left at the old
       revision would pass.
     - serious
     - The bench and the model read the expected revision from ``expect/icr_expected.sv``, which the RTL does not
       read. The RTL keeps its own constant.
     - ``make bench-faults``: the registers run fails on a copy whose RTL revision differs, on both levels (run T4)
   * - N5
     - A spare flop takes the clock net of the nearest flop, which a fine gate may drive. A spare there is clocked only
       when that group loads, and no buffer can be added in metal.
     - serious
     - Spare flops take the leaf of a regional gate or an ungated leaf, never the net of a fine gate.
     - run X1: with the released rule 50 of 100 spare flops hung below fine gates, with the trial's rule none; the
       job's spare check is to list each spare flop's gate
   * - N6
     - S0's data gate opened on a port beat misses the skid. With beat A held in the head during a close stall and B
       in the skid, the head takes C from the skid while ``evt_in_valid`` is low, so the gate stays shut for that
       load, ``head_valid`` rises over stale data, B leaves twice and C is lost.
     - serious
     - The gate's enable is the head register's own load condition, ``port_load``, a beat from the port or from the
       skid.
     - the locked bench's short_rows and close_stall runs on both levels' RTL (run Y2), the power rule of S0's gate,
       which rebuilds the load from the handshake and the skid, and the bad inputs ``port_gate_no_skid`` and
       ``port_load_no_skid`` (``make power-rules-bad``, 11 of 12 runs fail each); the netlists' gate-level runs are
       those of the sign-off command (run Y1, block)
   * - N7
     - A branch gate enabled from the row's occupancy alone stays shut in the first frame with events after a reset
       or a blanked frame, where the occupancy map is clear but the row buffer or S0 to S2 hold events of the row, so
       kept events are never written.
     - serious
     - Branch gates are left out of revision 5 and ``icr_d3`` revision 2. No enable was built that is decoded a cycle
       ahead from every source of a bank access and held through the edge that clears the phase flops.
     - nothing to cover in these revisions; the branch gate's assertion is not written
   * - N8
     - The kept outline was expected to fail the floorplan check's starting utilization of 0.54 within 0.01, since
       fine gates remove enable multiplexers.
     - moderate
     - The outline stays, because it is the chip's and the abstract's, and the check keeps its bar.
     - run Y3: the check passes on both layouts (starting utilization 0.5328 block, 0.5313 ``icr_d3``, as on Y2), so
       there is no listed miss; CI's floorplan bad case still fails on its outline, macro, pin, chain and layer faults
   * - N9
     - The kit's gating cell has drive 1 only, so a fine gate cannot drive a wide group's wire, and a buffer stage
       below it adds latency.
     - serious
     - Each fine gate with more than eight registers drives one ``sg13g2_buf_16`` at the gate, and below it a tree of
       leaf buffers built by halving the registers' spread. A leaf part wider than 100 um takes ``sg13g2_buf_8``, and
       so does a group of eight registers or fewer spread over more than 100 um, as one buffer at its centre. Delay
       cells go behind a gate only where it drives a buffer, as far as its enable keeps 0.45 ns.
     - run Y3's region tables at three corners on both routed layouts (the specification's Clock trunk as built and
       Clocks of icr_d3): latest clk_core sink 2.759 ns (block, the FIFO's ungated flush flag) and 2.737 ns
       (``icr_d3``) at slow with spare flops in, against 2.744 and 2.804 ns on Y2; the placed ``icr_d3`` before the
       RTL froze was not judged apart
   * - N10
     - The first rules asked of every gate that no flop below a shut gate would change and that it stays shut with
       nothing to load. A reader-valid gate skips loads that do change its flops, so both rules would fire in every
       run.
     - serious
     - Load-condition gates keep both rules and equivalence. Reader-valid gates get a comparison with an ungated
       shadow at every edge where the reader takes them, a bad input that misses one such load, and a unit-level
       proof.
     - ``make power-rules`` in all twelve runs on both levels, ``make power-rules-bad`` (44 bad inputs, each raising
       its own rule's message), and ``make formal``: the merge, bank capture and FIFO write data proofs pass by
       k-induction and each fails on a narrowed enable (``make formal-bad``)
   * - P1
     - A second cycle for the bank read does not fit the three-cycle close. With the capture moved to the second edge
       after the read at C+1, it falls at C+3, when the next close of a three-beat row already takes the capture
       registers into the window. Spacing closes four cycles apart stalls every three-beat row.
     - serious
     - Closes stay three cycles apart. The read is launched at C with the bank enables decoded a cycle earlier from
       the issuing close, or a second set of capture registers reads a row further ahead. The per-edge schedule is
       written before the RTL changes, and a trial weighs both.
     - run S1: the per-edge schedule of both candidates; short_rows and close_stall at 6.25 ns on each with no stall
       in rows 2 to 255; the read check and a k-induction proof per candidate, each failing on a capture one edge
       early; the read launched at C chosen (bank read -0.533 to +4.525 ns at global route). The netlist runs and
       the lock come with the job
   * - P2
     - The testbench allowed 6.2 core cycles per row behind a full FIFO, where the link gives 6.4 at 160 MHz, and
       its snapshot settle rule assumed that 80 beats outlast 11 clk_ring cycles. Every sign-off of the new level
       would fail on the bench whatever the design did.
     - serious
     - Every figure that depends on a clock ratio is derived from the periods that the bench runs with, the bench is
       run at 6.25 ns on revision 5's RTL, and only then locked with the new level's patch and design file.
     - run T5: the twelve runs pass at 7.1428 ns on both released levels and at 6.25 ns on revision 5's RTL, and
       ``make bench-bounds-bad`` (in CI) fails each derived figure on a wrong period; the lock is the job's
   * - P3
     - A registered enable of a payload gate, decoded before the edge, sees the window's old slots after a close
       loads a new row, so a payload register whose slot now holds an event stays shut and the pick reads stale
       sums. Load enables on the 288 payload flops would cost about 2.4 mW at 160 MHz.
     - moderate
     - Early registered enables only where the close pipeline knows the condition a cycle ahead (bank phases, window
       load strobes, OCC, RET, SEQ). The merge and payload gates keep same-cycle enables, placed beside their
       gather selection or given load enables with their power; every gate's method is listed.
     - run S1, trial P3: the power rules in all twelve runs at 6.25 ns with P3 and P4, a check that each registered
       enable equals the one it replaces (seen to fail on a RET enable without its queue term), and the gate list
       with each enable's method; sign-off's gating checks come with the job
   * - P4
     - A frame decode registered behind S0 loads the in-use configuration one edge after the frame's first beat
       gathers, so with CEILING written from 600 to 300 a pair that sums to 450 merges under the old ceiling, and
       the first event of a frame with MERGE_EN off merges.
     - serious
     - S1 takes the staged values when the head beat opens a new frame, found by the close's own test against the
       open tag and row, and the in-use registers and the ring unit's gate load at the edge that issues that beat.
     - run S1, trial P4: the registers run at both periods, and a copy that switches one edge late fails it on the
       pair summing to 450; the netlist runs come with the job
   * - P5
     - The clock report read the constraints before the clocks were propagated, so enables launched from the event
       pins read about 2.4 ns too good: the ring core gate at 1.058 ns from a register, against sign-off's 0.256 ns
       from ``evt_in_data[24]``.
     - moderate
     - The report reads the constraints on the built tree, as the routing stages do, with the flow's library and the
       routed layout extracted at each corner, and the specification's statement of its offset is corrected.
     - run C5: the report's enable slacks equal sign-off's on all 165 gates at slow and fast on release 4.0's
       layout (the ring core gate at 0.175 ns from ``evt_in_data[24]``), and ``make clock-report-bad`` fails it on a
       late event bit
