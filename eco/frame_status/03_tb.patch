--- a/tb/icr_tb.sv
+++ b/tb/icr_tb.sv
@@ -235,6 +235,7 @@
   int unsigned     stall_cycles = 0;
   int unsigned     stall_run = 0;
   int unsigned     stall_lengths [33] = '{default: 0};
+  real             frame_end_time = 0;
 
   // A frame that ends just before a clk_core reset may lose its snapshot with the core's counters
   localparam real  SNAPSHOT_WINDOW_NS = 500.0;  // 10 clk_ring cycles from the beat that ends the frame
@@ -265,7 +266,10 @@
     if (model == null) begin
       fail_check("a beat was accepted before the bench was ready");
     end else begin
+      int unsigned frames_before;
+      frames_before = model.frames_done;
       model.beat(data);
+      if (model.frames_done != frames_before) frame_end_time = $realtime;
       while (frame_ended_at.size() < model.frames_done) begin
         frame_ended_at.push_back($realtime);
       end
@@ -632,6 +636,9 @@
   bit              ring_answered [$];
   bit              ring_busy = 0;
   int unsigned     ring_words_lost_in_reset = 0;
+  bit              ring_idle_word_on = 0;
+  bit [31:0]       ring_idle_word = 0;      // sent with ring_in_valid low
+  bit              status_scripted = 0;     // a stream sets the model's status bits itself
 
   function automatic bit [31:0] ring_word(int hop, bit write, bit response, bit [7:0] address, bit [15:0] data);
     bit [31:0] word;
@@ -757,6 +764,9 @@
           end else begin
             fail_check("bench: a register write was sent while the ring node may be in reset");
           end
+        end else if (ring_sent_age >= 3 && !status_scripted) begin
+          ring_sent_expected = model.take_read(word[23:16]);
+          ring_sent_check_data = !counter_address(word[23:16]);
         end else begin
           ring_sent_expected = model.read_register(word[23:16]);
           ring_sent_check_data = !counter_address(word[23:16]);
@@ -764,7 +774,7 @@
       end
     end else begin
       ring_in_valid = 0;
-      ring_in_data = $urandom();
+      ring_in_data = ring_idle_word_on ? ring_idle_word : $urandom();
       ring_sent_valid = 0;
     end
   end
@@ -962,6 +972,8 @@
 
   // COUNTERS OF EACH FRAME
 
+  localparam bit [15:0] STATUS_BITS = 16'h6000;  // LOST and NEW in FRAME
+
   bit          counter_watch_enable = 0;
   bit          counter_watch_busy = 0;
   int unsigned counters_checked = 0;
@@ -990,6 +1002,7 @@
     bit [15:0]     discards;
     bit [15:0]     expected_frame;
     bit            shown;
+    bit            earlier_read;
 
     index = model.frames_done - 1;
     if (index > counters_checked) begin
@@ -999,6 +1012,7 @@
     counts = model.frames[index];
     expected_frame = {1'b1, 9'd0, counts.tag};
     shown = 0;
+    earlier_read = 0;
 
     // FRAME shows no change when a frame repeats the tag before it, so give the snapshot time to arrive
     if (index > 0 && model.frames[index - 1].tag == counts.tag) begin
@@ -1006,7 +1020,8 @@
     end
     for (int poll = 0; poll < 300 && !shown && model.frames_done == index + 1; poll++) begin
       register_read(ADDRESS_FRAME, frame_before);
-      shown = frame_before === expected_frame;
+      shown = (frame_before & ~STATUS_BITS) === expected_frame;
+      earlier_read |= !shown;
     end
     if (!shown && snapshot_may_be_lost(index)) begin
       snapshots_lost_to_reset++;
@@ -1026,14 +1041,25 @@
       counters_checked = model.frames_done;
       return;
     end
+
+    // The first read that shows the snapshot follows its edge, so NEW is set. LOST is as the model predicts, unless
+    // an earlier read of this poll, taken at that edge or before it, cleared the older snapshot's bits first.
+    check(frame_before[13] === 1'b1 && frame_before[14] === (counts.status_lost && !earlier_read),
+          $sformatf("frame tag %0d: FRAME first reads %h, expected NEW 1 and LOST %0d", counts.tag, frame_before,
+                    counts.status_lost && !earlier_read));
+
     register_read(ADDRESS_MERGES, merges);
     register_read(ADDRESS_REHITS, rehits);
     register_read(ADDRESS_OVERFLOWS, overflows);
     register_read(ADDRESS_DISCARDS, discards);
     register_read(ADDRESS_FRAME, frame_after);
-    if (frame_after !== frame_before) begin
+
+    // NEW at 0 after the group shows that no snapshot fell inside it
+    if (frame_after[13] !== 1'b0) begin
       fail_check($sformatf("bench: frame %0d's counters were overwritten before they were read", index));
     end else begin
+      check(frame_after === expected_frame, $sformatf("frame tag %0d: FRAME reads %h after the counters, expected %h",
+                                                       counts.tag, frame_after, expected_frame));
       check(merges === counts.merges[15:0], $sformatf("frame tag %0d: MERGES %0d, expected %0d", counts.tag, merges,
                                                       counts.merges));
       check(rehits === counts.rehits[15:0], $sformatf("frame tag %0d: REHITS %0d, expected %0d", counts.tag, rehits,
@@ -1125,7 +1151,7 @@
     join_none
   endtask
 
-  localparam bit [3:0] EXPECTED_METAL_REVISION = 4'd2;  // ID bits 3:0, set in metal
+  localparam bit [3:0] EXPECTED_METAL_REVISION = 4'd3;  // ID bits 3:0, set in metal
 
   task automatic power_up();
     bit [15:0] identifier;
@@ -1220,6 +1246,7 @@
 
   int row_first_beat [256] = '{default: 0};
   int frame_first_beat = 0;
+  int frame_start_beats [$];
   int frame_last_beat = 0;
 
   int plan_count [256] = '{default: 0};
@@ -1254,6 +1281,7 @@
       row_first_beat[row] = -1;
     end
     frame_first_beat = beats_pushed;
+    frame_start_beats.push_back(beats_pushed);
   endfunction
 
   function automatic void send_event(int row, int column, int tag, int charge, int gap);
@@ -1529,6 +1557,347 @@
     return real'(accept_cycle[last] - accept_cycle[first]) / real'(rows);
   endfunction
 
+  // STATUS BITS OF FRAME
+
+  // A snapshot reaches the registers within 10 clk_ring cycles of its frame's end, so a read of FRAME is judged
+  // against the model only when no frame has ended for 16 cycles and none ends for the next 80 beats, which take
+  // over 11 cycles.
+  localparam real SNAPSHOT_SETTLE_NS = 800.0;
+
+  int unsigned status_tag = 24;
+  int unsigned status_frame_index = 0;
+  int          status_capture_index = -1;
+  int unsigned status_edge_reads = 0;       // reads of FRAME taken at a capture edge
+  int unsigned status_edge_lost_reads = 0;  // the same with an older snapshot unread
+  int unsigned groups_clean = 0;
+  int unsigned groups_torn = 0;
+  int unsigned groups_last_edge = 0;
+  int unsigned slow_polls_new = 0;
+  int unsigned slow_polls_lost = 0;
+  bit          slow_poll_stop = 0;
+
+  function automatic bit snapshot_settled();
+    if ($realtime - frame_end_time < SNAPSHOT_SETTLE_NS) return 0;
+    foreach (frame_start_beats[index]) begin
+      if (frame_start_beats[index] >= beats_accepted && frame_start_beats[index] < beats_accepted + 80) return 0;
+    end
+    return 1;
+  endfunction
+
+  function automatic bit frame_read_word(bit [31:0] word);
+    return word[31:28] == 0 && !word[27] && !word[26] && word[23:16] == ADDRESS_FRAME;
+  endfunction
+
+  // Software polling slower than the frame rate reads FRAME, the counters and FRAME again. The model predicts the
+  // first read, NEW and LOST included, and the counters belong to one frame when the last read shows NEW at 0.
+  task automatic slow_poll(int period);
+    bit [31:0] words [$];
+    bit [15:0] expected [6];
+    words = {ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000), ring_word(0, 0, 0, ADDRESS_MERGES, 16'h0000),
+             ring_word(0, 0, 0, ADDRESS_REHITS, 16'h0000), ring_word(0, 0, 0, ADDRESS_OVERFLOWS, 16'h0000),
+             ring_word(0, 0, 0, ADDRESS_DISCARDS, 16'h0000), ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000)};
+    while (!slow_poll_stop) begin
+      repeat (period) @(negedge clk_ring);
+      while (!snapshot_settled()) @(negedge clk_ring);
+      ring_lock();
+      for (int index = 0; index < 5; index++) begin
+        expected[index] = model.read_register(words[index][23:16]);
+      end
+      expected[5] = expected[0] & ~STATUS_BITS;
+      foreach (words[index]) ring_send_word.push_back(words[index]);
+      ring_wait_answers(words.size());
+      for (int index = 0; index < 6; index++) begin
+        check(ring_answered[index] && ring_answer[index][15:0] === expected[index],
+              $sformatf("slow poll after %0d frames: register %h reads %h, the model expects %h", model.frames_done,
+                        words[index][23:16], ring_answer[index][15:0], expected[index]));
+      end
+      ring_unlock();
+      if (expected[0][14]) begin
+        slow_polls_lost++;
+      end else if (expected[0][13]) begin
+        slow_polls_new++;
+      end
+      counters_checked = model.frames_done;
+    end
+  endtask
+
+  // Frame k of the status cases: four events kept in row 10, 40 or 70, probes on those of frame k - 1 that merge
+  // and then re-hit, and one tile of row 200, 220 or 240 crowded past the ring depth. Consecutive frames differ in
+  // MERGES, REHITS and OVERFLOWS, so every counter read shows which of the two it came from.
+  function automatic void status_frame(int tag, int index);
+    int base_row;
+    int probe_row;
+    int crowded_row;
+    int merges;
+    int rehits;
+    int crowded;
+    base_row = 10 + 30 * (index % 3);
+    probe_row = 10 + 30 * ((index + 2) % 3);
+    crowded_row = 200 + 20 * (index % 3);
+    merges = index == 0 ? 0 : (index % 2 == 1 ? 4 : 2);
+    rehits = index == 0 ? 0 : (index % 2 == 1 ? 2 : 1);
+    crowded = model.ring_depth + (index % 2 == 1 ? 2 : 1);
+    plan_clear();
+    for (int column = 0; column < 4; column++) plan_add(base_row, 20 + 40 * column, 50);
+    for (int probe = 0; probe < merges; probe++) plan_add(probe_row, 20 + 40 * probe, 50);
+    for (int probe = 0; probe < rehits; probe++) plan_add(probe_row, 20 + 40 * probe, 50);
+    for (int slot = 0; slot < crowded; slot++) plan_add(crowded_row, 224 + 4 * slot, 50);
+    plan_send(tag, -1, -1);
+  endfunction
+
+  function automatic void status_send_frame();
+    status_frame(int'(status_tag), int'(status_frame_index));
+    status_tag = (status_tag + 1) % 64;
+    status_frame_index++;
+  endfunction
+
+  // The next status frame's first beat ends the open frame. Returns once that snapshot has landed.
+  task automatic status_snapshot();
+    int unsigned done;
+    wait_source_empty();
+    done = model.frames_done;
+    status_send_frame();
+    while (model.frames_done == done) @(negedge clk_core);
+    while (!snapshot_settled()) @(negedge clk_ring);
+  endtask
+
+  task automatic status_read(string what, output bit [15:0] value);
+    bit [15:0] expected;
+    expected = model.read_register(ADDRESS_FRAME);
+    register_read(ADDRESS_FRAME, value);
+    check(value === expected, $sformatf("%s: FRAME reads %h, the model expects %h", what, value, expected));
+  endtask
+
+  task automatic status_expect(string what, bit expected_new, bit expected_lost);
+    bit [15:0] value;
+    status_read(what, value);
+    check(value[13] === expected_new && value[14] === expected_lost,
+          $sformatf("%s: FRAME reads %h, expected NEW %0d and LOST %0d", what, value, expected_new, expected_lost));
+  endtask
+
+  // A write of FRAME is ignored, and its answer carries FRAME's value with both bits
+  task automatic status_write_expect(string what, bit expected_new, bit expected_lost);
+    bit        answered;
+    bit [31:0] answer;
+    bit [15:0] expected;
+    expected = model.read_register(ADDRESS_FRAME);
+    ring_request(ring_word(0, 1, 0, ADDRESS_FRAME, 16'hFFFF), answered, answer);
+    check(answered && answer[15:0] === expected && expected[13] === expected_new && expected[14] === expected_lost,
+          $sformatf("%s: answered %h, the model expects %h with NEW %0d and LOST %0d", what, answer[15:0], expected,
+                    expected_new, expected_lost));
+  endtask
+
+  // Words with FRAME's address that the node passes on or does not take, reads of the addresses one bit away, and
+  // a read of FRAME with ring_in_valid low
+  task automatic status_untaken_words();
+    bit [31:0] words [$];
+    words = {ring_word(1, 0, 0, ADDRESS_FRAME, 16'h0000), ring_word(2, 0, 0, ADDRESS_FRAME, 16'h0000),
+             ring_word(4, 0, 0, ADDRESS_FRAME, 16'h0000), ring_word(8, 0, 0, ADDRESS_FRAME, 16'h0000),
+             ring_word(15, 0, 0, ADDRESS_FRAME, 16'h0000), ring_word(3, 1, 0, ADDRESS_FRAME, 16'hFFFF),
+             ring_word(0, 0, 1, ADDRESS_FRAME, 16'h2000), ring_word(0, 1, 1, ADDRESS_FRAME, 16'h0000)};
+    for (int bit_index = 0; bit_index < 8; bit_index++) begin
+      words.push_back(ring_word(0, 0, 0, ADDRESS_FRAME ^ (8'h01 << bit_index), 16'h0000));
+    end
+    ring_lock();
+    foreach (words[index]) ring_send_word.push_back(words[index]);
+    ring_wait_answers(words.size());
+    ring_unlock();
+    ring_idle_word = ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000);
+    ring_idle_word_on = 1;
+    repeat (4) @(negedge clk_ring);
+    ring_idle_word_on = 0;
+  endtask
+
+  // Sends the words at consecutive clk_ring edges and ends the open frame one edge after the first. An answer taken
+  // at the capture edge or before it shows the old frame, which finds that edge. The model's next state then gives
+  // the status bits of every answer, and the stream sets the model's bits at its end.
+  task automatic status_stream(bit [31:0] words [$], output bit [31:0] answers [$], output int capture_index);
+    bit [15:0]   old_frame;
+    bit [15:0]   new_frame;
+    bit [15:0]   old_counts [3];
+    bit [15:0]   new_counts [3];
+    bit [1:0]    status;
+    int unsigned done;
+    bit          ordered;
+
+    wait_source_empty();
+    ring_lock();
+    status_scripted = 1;
+    old_frame = model.read_register(ADDRESS_FRAME) & ~STATUS_BITS;
+    old_counts = '{model.merges_register, model.rehits_register, model.overflows_register};
+    status = {model.frame_lost_register, model.frame_new_register};
+    done = model.frames_done;
+    foreach (words[index]) ring_send_word.push_back(words[index]);
+    @(negedge clk_ring);
+    status_send_frame();
+    ring_wait_answers(words.size());
+    answers = ring_answer;
+    new_frame = model.read_register(ADDRESS_FRAME) & ~STATUS_BITS;
+    new_counts = '{model.merges_register, model.rehits_register, model.overflows_register};
+    check(model.frames_done == done + 1, "bench: the stream's frame did not end during the stream");
+
+    // old or new frame in each answer
+    ordered = 1;
+    capture_index = -1;
+    foreach (words[index]) begin
+      bit [7:0]  address;
+      bit [15:0] value;
+      int        shown;
+      address = words[index][23:16];
+      value = answers[index][15:0];
+      shown = -1;
+      if (address == ADDRESS_FRAME) begin
+        if ((value & ~STATUS_BITS) === old_frame) shown = 0;
+        if ((value & ~STATUS_BITS) === new_frame) shown = 1;
+      end else if (old_counts[address - ADDRESS_MERGES] != new_counts[address - ADDRESS_MERGES]) begin
+        if (value === old_counts[address - ADDRESS_MERGES]) shown = 0;
+        if (value === new_counts[address - ADDRESS_MERGES]) shown = 1;
+      end
+      if (!ring_answered[index] || shown < 0) begin
+        fail_check($sformatf("stream answer %0d to %h is %h, from neither frame (FRAME %h or %h)", index,
+                             words[index], answers[index], old_frame, new_frame));
+        ordered = 0;
+      end else if (shown == 0) begin
+        if (capture_index != index - 1) ordered = 0;
+        capture_index = index;
+      end
+    end
+    check(ordered && capture_index >= 0 && capture_index < words.size() - 1,
+          $sformatf("stream answers do not show one snapshot between its first and last word (capture at %0d)",
+                    capture_index));
+
+    // status bits edge by edge
+    foreach (words[index]) begin
+      if (words[index][23:16] == ADDRESS_FRAME) begin
+        check(answers[index][14:13] === status,
+              $sformatf("stream answer %0d, snapshot at answer %0d: FRAME %h shows LOST and NEW %b, the model expects %b",
+                        index, capture_index, answers[index][15:0], answers[index][14:13], status));
+      end
+      if (index == capture_index && frame_read_word(words[index])) begin
+        status_edge_reads++;
+        if (status[0]) status_edge_lost_reads++;
+      end
+      status = frame_status_next(status, index == capture_index, frame_read_word(words[index]));
+    end
+    model.frame_lost_register = status[1];
+    model.frame_new_register = status[0];
+    status_scripted = 0;
+    ring_unlock();
+  endtask
+
+  // NEW and LOST of FRAME: cases in the order of the interface document, each snapshot ended by a status frame
+  task automatic registers_status();
+    bit [31:0] words [$];
+    bit [31:0] answers [$];
+    bit [15:0] value;
+    int        capture_index;
+    int        read_at;
+    int        start;
+    bit        torn;
+    bit        shown_new;
+
+    pause_counter_watch();
+
+    // The open frame holds row 0 alone, so its end closes 255 rows before the snapshot
+    status_snapshot();
+    repeat (150) @(negedge clk_ring);
+    status_read("read after the frame of row 0 alone", value);
+
+    // READ AFTER EACH SNAPSHOT, THEN A SECOND READ
+    for (int round = 0; round < 2; round++) begin
+      status_snapshot();
+      status_expect($sformatf("first read after snapshot %0d", round), 1, 0);
+      status_expect($sformatf("second read after snapshot %0d", round), 0, 0);
+    end
+
+    // TWO SNAPSHOTS UNREAD, then words that clear nothing
+    status_snapshot();
+    status_snapshot();
+    status_write_expect("write of FRAME after two unread snapshots", 1, 1);
+    status_untaken_words();
+    status_expect("read after two unread snapshots", 1, 1);
+    status_expect("second read after two unread snapshots", 0, 0);
+
+    // WRITE OF FRAME WITH NEW SET (Design review, G3)
+    status_snapshot();
+    status_write_expect("write of FRAME after one unread snapshot", 1, 0);
+    status_expect("read after the write of FRAME", 1, 0);
+    status_expect("second read after the write of FRAME", 0, 0);
+
+    // CLK_RING RESET WITH BOTH BITS SET
+    status_snapshot();
+    status_snapshot();
+    status_write_expect("write of FRAME before the clk_ring reset", 1, 1);
+    ring_reset(3);
+    repeat (3) @(negedge clk_ring);
+    status_expect("read after the clk_ring reset", 0, 0);
+    check_all_registers("after the clk_ring reset with both status bits set");
+
+    // READ AT THE SNAPSHOT'S EDGE: FRAME read at every edge across a snapshot. The read at the capture edge returns
+    // the old frame and leaves NEW set, so the first answer with the new frame shows NEW.
+    repeat (24) words.push_back(ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000));
+    status_stream(words, answers, capture_index);
+    status_capture_index = capture_index;
+
+    // LOST AT THE SNAPSHOT'S EDGE: with one snapshot unread, FRAME is written at every edge across the next one,
+    // which shows the bits without clearing them, and read once near the capture edge found above. A read at that
+    // edge leaves NEW at 1 and LOST at 0.
+    for (int shift = -1; shift <= 1; shift++) begin
+      status_read("read before an unread snapshot", value);
+      status_snapshot();
+      read_at = status_capture_index + shift;
+      if (read_at < 0) read_at = 0;
+      words.delete();
+      repeat (20) words.push_back(ring_word(0, 1, 0, ADDRESS_FRAME, 16'h0000));
+      words[read_at] = ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000);
+      status_stream(words, answers, capture_index);
+    end
+
+    // A SNAPSHOT INSIDE A GROUP OF READS (Design review, G4): groups of FRAME, MERGES, REHITS and OVERFLOWS back to
+    // back, each closed by the next FRAME read, across snapshots at four phases. NEW after a group must never be 0
+    // when the group spans a snapshot. NEW is also 1 when the last counter read was taken at the capture edge, though
+    // that read returned the old frame like the rest.
+    for (int phase = 0; phase < 4; phase++) begin
+      words.delete();
+      repeat (phase) words.push_back(ring_word(0, 1, 0, ADDRESS_FRAME, 16'h0000));
+      for (int group = 0; group < 6; group++) begin
+        words.push_back(ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000));
+        words.push_back(ring_word(0, 0, 0, ADDRESS_MERGES, 16'h0000));
+        words.push_back(ring_word(0, 0, 0, ADDRESS_REHITS, 16'h0000));
+        words.push_back(ring_word(0, 0, 0, ADDRESS_OVERFLOWS, 16'h0000));
+      end
+      words.push_back(ring_word(0, 0, 0, ADDRESS_FRAME, 16'h0000));
+      status_stream(words, answers, capture_index);
+      for (int group = 0; group < 6; group++) begin
+        start = phase + 4 * group;
+        torn = capture_index >= start && capture_index < start + 3;
+        shown_new = answers[start + 4][13];
+        if (torn) begin
+          groups_torn++;
+          check(shown_new, $sformatf("group at answer %0d spans the snapshot at answer %0d, and FRAME shows NEW at 0",
+                                     start, capture_index));
+        end else if (!shown_new) begin
+          groups_clean++;
+        end else begin
+          groups_last_edge++;
+          check(capture_index == start + 3,
+                $sformatf("group at answer %0d belongs to one frame, and FRAME shows NEW with the snapshot at answer %0d",
+                          start, capture_index));
+        end
+      end
+    end
+
+    note($sformatf("status: capture at answer %0d of a read stream, %0d reads of FRAME at a capture edge (%0d with a snapshot unread)",
+                   status_capture_index, status_edge_reads, status_edge_lost_reads));
+    note($sformatf("status: groups of reads %0d clean, %0d across a snapshot, %0d with the last read at the capture edge",
+                   groups_clean, groups_torn, groups_last_edge));
+    check(status_edge_reads > 0, "no read of FRAME was taken at a snapshot's edge");
+    check(status_edge_lost_reads > 0, "no read of FRAME was taken at a snapshot's edge with an older snapshot unread");
+    check(groups_torn > 0 && groups_clean > 0, "bench: no group of reads across a snapshot, or none clean");
+    counters_checked = model.frames_done;
+    finish_traffic();
+  endtask
+
   // TESTS
 
   task automatic test_workload();
@@ -1545,6 +1914,12 @@
     power_up();
     link_mode = LINK_READY;
 
+    // the counters are read by a poll every 400 clk_ring cycles instead, slower than a frame's 294
+    pause_counter_watch();
+    fork
+      slow_poll(400);
+    join_none
+
     // rows 240 to 255 stored first, so that the stretch crosses a frame boundary with retirement
     begin_frame();
     for (int row = 0; row < 256; row++) begin
@@ -1585,6 +1960,9 @@
     end
 
     finish_traffic();
+    slow_poll_stop = 1;
+    note($sformatf("slow poll: %0d reads of FRAME with NEW alone, %0d with LOST", slow_polls_new, slow_polls_lost));
+    check(slow_polls_new > 0 && slow_polls_lost > 0, "bench: the slow poll did not see both NEW alone and LOST");
     check(stalls_between(idle_first - 8, idle_last) == 7 * (idle_last - idle_first + 8),
           $sformatf("blanked rows of eight cycles stalled: %0d cycles for %0d markers",
                     accept_cycle[idle_last] - accept_cycle[idle_first - 8], idle_last - idle_first + 8));
@@ -2214,19 +2592,25 @@
       bit [15:0] values [6];
       bit        reset_set;
       bit        frame_set;
-      for (int attempt = 0; attempt < 3 && (attempt == 0 || values[0] != values[5]); attempt++) begin
+      for (int attempt = 0; attempt < 3 && (attempt == 0 || values[5][13]); attempt++) begin
         register_read(ADDRESS_FRAME, values[0]);
         register_read(ADDRESS_MERGES, values[1]);
         register_read(ADDRESS_REHITS, values[2]);
         register_read(ADDRESS_OVERFLOWS, values[3]);
         register_read(ADDRESS_DISCARDS, values[4]);
         register_read(ADDRESS_FRAME, values[5]);
+
+        // a snapshot written after the reset is the only one, so it shows NEW and never LOST
+        if (round == 0 && attempt == 0) begin
+          check(values[0] == 16'h0000 || values[0] == (16'hA000 | 16'(counts.tag)),
+                $sformatf("FRAME first reads %h after a clk_ring reset during a snapshot", values[0]));
+        end
       end
       reset_set = values[0] == 0 && values[1] == 0 && values[2] == 0 && values[3] == 0 && values[4] == 0;
-      frame_set = values[0] == {1'b1, 9'd0, counts.tag} && values[1] == counts.merges[15:0] &&
+      frame_set = (values[0] & ~STATUS_BITS) == {1'b1, 9'd0, counts.tag} && values[1] == counts.merges[15:0] &&
                   values[2] == counts.rehits[15:0] && values[3] == counts.overflows[15:0] &&
                   values[4] == counts.discards[15:0];
-      check(values[0] == values[5] && (reset_set || frame_set),
+      check(values[5][14:13] == 2'b00 && (values[0] & ~STATUS_BITS) == values[5] && (reset_set || frame_set),
             $sformatf("counters after a clk_ring reset during a snapshot: %h %h %h %h %h %h", values[0], values[1],
                       values[2], values[3], values[4], values[5]));
       note($sformatf("snapshot across the clk_ring reset, read %0d: %s", round,
@@ -2360,6 +2744,7 @@
       check(model.frames[8].merges > 0 && model.frames[8].rehits > 0, "bench: frame 21 splits at 300");
     end
     registers_staging();
+    registers_status();
   endtask
 
   // With no transfer running, a write taken at clk_ring edge w is staged at the third clk_core edge after edge w + 1,
