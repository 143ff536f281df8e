--- a/tb/README.rst
+++ b/tb/README.rst
@@ -441,8 +441,11 @@
 bring the next set closer. The readback then holds the sets up to that frame
 exactly, and the bench waits until the output has shown that frame's set
 before it compares. The window starts one marker after an alignment, so
-every set in it was seen at the output. The counters hold at 255, so the
-comparison expects the held value where the sets seen would pass it.
+every set in it was seen at the output. The scoreboard keeps the sums of
+the window's first frame apart from its records of the last 1,024 frames, so
+a window can be longer than those records (``long_fill`` spans about 2,000
+frames). The counters hold at 255, so the comparison expects the held value
+where the sets seen would pass it.
 
 Drops
 ~~~~~
--- a/tb/cdr_rx_tb.sv
+++ b/tb/cdr_rx_tb.sv
@@ -648,6 +648,7 @@
     base_marker = u_board.markers;
     for (int lane = 0; lane < 4; lane++) begin
       read_skips(lane, base_added[lane], base_removed[lane], base_frame[lane]);
+      u_board.keep_start(lane, base_frame[lane]);
     end
     list_size = 0;
     for (int lane = 0; lane < 4; lane++) begin
@@ -672,7 +673,6 @@
     int removed;
     longint frame;
     int index;
-    int base_index;
     int seen_added;
     int seen_removed;
     int waited;
@@ -692,9 +692,8 @@
         continue;
       end
       index = int'(frame % u_board.RECORDS);
-      base_index = int'(base_frame[lane] % u_board.RECORDS);
-      seen_added = u_board.added_after[lane][index] - u_board.added_after[lane][base_index];
-      seen_removed = u_board.removed_after[lane][index] - u_board.removed_after[lane][base_index];
+      seen_added = u_board.added_after[lane][index] - u_board.start_added[lane];
+      seen_removed = u_board.removed_after[lane][index] - u_board.start_removed[lane];
       added = added - base_added[lane];
       removed = removed - base_removed[lane];
       $display("lane %0d, frames %0d to %0d: SKIP_ADDED up by %0d and SKIP_REMOVED by %0d, %0d and %0d seen at the output", lane, base_frame[lane], frame, added, removed, seen_added, seen_removed);
@@ -702,7 +701,7 @@
       // The counters hold at 255
       seen_added = (base_added[lane] + seen_added > 255) ? 255 - base_added[lane] : seen_added;
       seen_removed = (base_removed[lane] + seen_removed > 255) ? 255 - base_removed[lane] : seen_removed;
-      if (u_board.frame_of[lane][base_index] != base_frame[lane]) begin
+      if (!u_board.start_seen[lane] || u_board.start_frame[lane] != base_frame[lane]) begin
         note_error($sformatf("lane %0d skip set of frame %0d not seen at the output", lane, base_frame[lane]));
       end else if (added != seen_added || removed != seen_removed) begin
         note_error($sformatf("lane %0d SKIP_ADDED up by %0d and SKIP_REMOVED by %0d, the output showed %0d and %0d", lane, added, removed, seen_added, seen_removed));
--- a/tb/cdr_tb_scoreboard.sv
+++ b/tb/cdr_tb_scoreboard.sv
@@ -63,6 +63,13 @@
   int removed_after [4][RECORDS];
   longint frame_of [4][RECORDS];
 
+  // Sums after the skip set of the frame that starts a skip count window, per deskew lane
+  // They are kept apart from the records, which a window longer than RECORDS frames overwrites.
+  longint start_frame [4] = '{-1, -1, -1, -1};
+  bit start_seen [4] = '{0, 0, 0, 0};
+  int start_added [4];
+  int start_removed [4];
+
   // lane state, indexed by output lane
   int map [4] = '{0, 1, 2, 3};
   int state [4] = '{IDLE, IDLE, IDLE, IDLE};
@@ -142,6 +149,14 @@
     $display("scoreboard: alignment %0d at cycle %0d slot %0d, lane map %0d %0d %0d %0d", realignments, cycle, slot, map[0], map[1], map[2], map[3]);
   endtask
 
+  // Keep the sums of a deskew lane's frame once its skip set has been seen
+  task automatic keep_start(input int physical, input longint frame);
+    start_frame[physical] = frame;
+    start_seen[physical] = frame_of[physical][int'(frame % RECORDS)] == frame;
+    start_added[physical] = added_after[physical][int'(frame % RECORDS)];
+    start_removed[physical] = removed_after[physical][int'(frame % RECORDS)];
+  endtask
+
   // Drop the lane state while the output is not followed, and wait for a new alignment
   task automatic forget();
     followed_from = NEVER;
@@ -287,6 +302,11 @@
       frame_of[physical][int'(((pointer[lane] - 1) / FRAME) % RECORDS)] = (pointer[lane] - 1) / FRAME;
       added_after[physical][int'(((pointer[lane] - 1) / FRAME) % RECORDS)] = added[physical];
       removed_after[physical][int'(((pointer[lane] - 1) / FRAME) % RECORDS)] = removed[physical];
+      if ((pointer[lane] - 1) / FRAME == start_frame[physical]) begin
+        start_seen[physical] = 1'b1;
+        start_added[physical] = added[physical];
+        start_removed[physical] = removed[physical];
+      end
       skip_final[lane] = skip_count[lane];
       in_skip[lane] = 1'b0;
       pointer[lane] = pointer[lane] + 3;
