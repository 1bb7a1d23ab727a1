--- a/tb/icr_tb.sv
+++ b/tb/icr_tb.sv
@@ -718,6 +718,9 @@
           end else begin
             fail_check("bench: a register write was sent while the ring node may be in reset");
           end
+        end else if (ring_sent_age >= 3) begin
+          ring_sent_expected = model.take_read(word[23:16]);
+          ring_sent_check_data = !counter_address(word[23:16]);
         end else begin
           ring_sent_expected = model.read_register(word[23:16]);
           ring_sent_check_data = !counter_address(word[23:16]);
@@ -796,6 +799,8 @@
 
   // COUNTERS OF EACH FRAME
 
+  localparam bit [15:0] STATUS_BITS = 16'h6000;  // LOST and NEW in FRAME
+
   bit          counter_watch_enable = 0;
   bit          counter_watch_busy = 0;
   int unsigned counters_checked = 0;
@@ -811,6 +816,7 @@
     bit [15:0]     discards;
     bit [15:0]     expected_frame;
     bit            shown;
+    bit            earlier_read;
 
     index = model.frames_done - 1;
     if (index > counters_checked) begin
@@ -820,6 +826,7 @@
     counts = model.frames[index];
     expected_frame = {1'b1, 9'd0, counts.tag};
     shown = 0;
+    earlier_read = 0;
 
     // FRAME shows no change when a frame repeats the tag before it, so give the snapshot time to arrive
     if (index > 0 && model.frames[index - 1].tag == counts.tag) begin
@@ -827,7 +834,8 @@
     end
     for (int poll = 0; poll < 300 && !shown && model.frames_done == index + 1; poll++) begin
       register_read(ADDRESS_FRAME, frame_before);
-      shown = frame_before === expected_frame;
+      shown = (frame_before & ~STATUS_BITS) === expected_frame;
+      earlier_read |= !shown;
     end
     if (!shown && model.frames_done != index + 1) begin
       fail_check($sformatf("bench: frame %0d ended before the counters of frame %0d were read", index + 1, index));
@@ -840,14 +848,25 @@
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
@@ -939,7 +958,7 @@
     join_none
   endtask
 
-  localparam bit [3:0] EXPECTED_METAL_REVISION = 4'd2;  // ID bits 3:0, set in metal
+  localparam bit [3:0] EXPECTED_METAL_REVISION = 4'd3;  // ID bits 3:0, set in metal
 
   task automatic power_up();
     bit [15:0] identifier;
@@ -1950,19 +1969,25 @@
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
