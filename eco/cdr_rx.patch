--- a/rtl/cdr_align_ctrl.sv
+++ b/rtl/cdr_align_ctrl.sv
@@ -250,13 +250,75 @@
     end
   end
 
+  // Find lane 0's newest and older sequence numbers in either record of every lane
+  logic [3:0] newest_on_newest;
+  logic [3:0] older_on_newest;
+  logic [3:0] newest_on_older;
+  logic [3:0] older_on_older;
+  logic       match_newest;
+  logic       match_older;
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      newest_on_newest[lane] = hit[lane];
+      older_on_newest[lane]  = old_valid_q[lane] & old_seq_valid_q[lane] & (old_seq_q[lane] == new_seq_q[0]);
+      newest_on_older[lane]  = new_valid_q[lane] & new_seq_valid_q[lane] & (new_seq_q[lane] == old_seq_q[0]);
+      older_on_older[lane]   = old_valid_q[lane] & old_seq_valid_q[lane] & (old_seq_q[lane] == old_seq_q[0]);
+    end
+  end
+
+  assign match_newest = hit[0] & (&(newest_on_newest | older_on_newest));
+  assign match_older  = older_on_older[0] & (&(newest_on_older | older_on_older));
+
+  // Measure each lane's lead over the others in symbols written after the marker.
+  // A lane that holds the marker only in its older record leads by a whole interval.
+  // The limit stands 4 above the accepted skew of 464, because the lanes' elastic buffers
+  // fill differently, so a lead of 464 at the inputs reaches the deskew buffer as 463 to 467.
+  localparam logic [9:0] LEAD_LIMIT = 10'd468;
+
+  logic [3:0][8:0] after_marker;
+  logic [3:0]      counted;
+  logic [3:0]      beyond;
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      after_marker[lane] = write_pointer_q[lane] - new_slot_q[lane] - 9'd1;
+      counted[lane]      = match_newest ? newest_on_newest[lane] : newest_on_older[lane];
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      beyond[lane] = ~counted[lane];
+      for (int other = 0; other < 4; other++) begin
+        if (counted[other] && ({1'b0, after_marker[lane]} > {1'b0, after_marker[other]} + LEAD_LIMIT)) begin
+          beyond[lane] = 1'b1;
+        end
+      end
+    end
+  end
+
+  // Refuse an alignment with a lead beyond the accepted skew
+  logic       refuse;
+  logic       refused;
+  logic [3:0] refused_lanes;
+
+  assign refuse = (state == SEARCH) & (match_newest | match_older) & (|beyond);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      refused       <= 1'b0;
+      refused_lanes <= '0;
+    end else begin
+      refused       <= refuse;
+      refused_lanes <= (refuse & ~refused) ? beyond : 4'd0;
+    end
+  end
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       found        <= 1'b0;
       entry_slot   <= '0;
       entry_marker <= '0;
     end else begin
-      found        <= (state == SEARCH) & (&hit);
+      found        <= (state == SEARCH) & (&hit) & ~(|beyond);
       entry_slot   <= new_slot_q;
       entry_marker <= marker_count_q;
     end
@@ -473,7 +535,7 @@
       ev_bad_interval    <= 1'b0;
       ev_align_start     <= 1'b0;
     end else begin
-      ev_deskew_overflow <= overflow_q;
+      ev_deskew_overflow <= overflow_q | refused_lanes;
       for (int lane = 0; lane < 4; lane++) begin
         ev_fill_over[lane] <= presented & (fill_q[lane] > fill_limit);
       end
