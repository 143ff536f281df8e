--- a/rtl/cdr_align_ctrl.sv
+++ b/rtl/cdr_align_ctrl.sv
@@ -20,6 +20,7 @@
   input  logic [3:0][1:0] marker_count,
   input  logic [3:0]      new_valid,
   input  logic [3:0][8:0] new_slot,
+  input  logic [3:0][9:0] after_marker,
   input  logic [3:0]      new_seq_valid,
   input  logic [3:0][7:0] new_seq,
   input  logic [3:0]      old_valid,
@@ -67,6 +68,7 @@
   logic [3:0][1:0] marker_count_q;
   logic [3:0]      new_valid_q;
   logic [3:0][8:0] new_slot_q;
+  logic [3:0][9:0] after_marker_q;
   logic [3:0]      new_seq_valid_q;
   logic [3:0][7:0] new_seq_q;
   logic [3:0]      old_valid_q;
@@ -82,6 +84,7 @@
       marker_count_q  <= '0;
       new_valid_q     <= '0;
       new_slot_q      <= '0;
+      after_marker_q  <= '0;
       new_seq_valid_q <= '0;
       new_seq_q       <= '0;
       old_valid_q     <= '0;
@@ -95,6 +98,7 @@
       marker_count_q  <= marker_count;
       new_valid_q     <= new_valid;
       new_slot_q      <= new_slot;
+      after_marker_q  <= after_marker;
       new_seq_valid_q <= new_seq_valid;
       new_seq_q       <= new_seq;
       old_valid_q     <= old_valid;
@@ -250,13 +254,113 @@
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
+  // The limit stands 16 above the accepted skew of 464, because the lanes' elastic buffers fill
+  // differently (a buffer restarts at its centre after a loss, and its thresholds are written per
+  // lane), so a lead of 464 at the inputs reaches the deskew buffer as up to 480.
+  localparam logic [10:0] LEAD_LIMIT = 11'd480;
+
+  logic [3:0] counted;
+  logic [3:0] beyond;
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      counted[lane] = match_newest ? newest_on_newest[lane] : newest_on_older[lane];
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      beyond[lane] = ~counted[lane];
+      for (int other = 0; other < 4; other++) begin
+        if (counted[other] && ({1'b0, after_marker_q[lane]} > {1'b0, after_marker_q[other]} + LEAD_LIMIT)) begin
+          beyond[lane] = 1'b1;
+        end
+      end
+    end
+  end
+
+  // Register the match and the leads
+  // The comparisons take most of a cycle, so the decision follows one cycle later. The entry slots
+  // are taken then too, which is safe because an accepted lead leaves every lane at least 20 symbols
+  // before its next marker.
+  logic       look_q;
+  logic       newest_q;
+  logic       all_hit_q;
+  logic [3:0] beyond_q;
+  logic [7:0] look_seq_q;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      look_q     <= 1'b0;
+      newest_q   <= 1'b0;
+      all_hit_q  <= 1'b0;
+      beyond_q   <= '0;
+      look_seq_q <= '0;
+    end else begin
+      look_q     <= match_newest | match_older;
+      newest_q   <= match_newest;
+      all_hit_q  <= &hit;
+      beyond_q   <= beyond;
+      look_seq_q <= match_newest ? new_seq_q[0] : old_seq_q[0];
+    end
+  end
+
+  // Decide once for each marker
+  // The decision is taken in the first cycle in which every lane holds the marker, and kept
+  // until lane 0's marker changes, because a lead only grows while the match lasts.
+  logic       decided;
+  logic [7:0] decided_seq;
+  logic       first_look;
+  logic       refuse;
+  logic [3:0] refused_lanes;
+
+  assign first_look = (state == SEARCH) & look_q & ~(decided & (decided_seq == look_seq_q));
+  assign refuse     = first_look & (|beyond_q);
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      decided       <= 1'b0;
+      decided_seq   <= '0;
+      refused_lanes <= '0;
+    end else begin
+      if (state != SEARCH) begin
+        decided <= 1'b0;
+      end else if (first_look) begin
+        decided <= 1'b1;
+      end
+      if (first_look) begin
+        decided_seq <= look_seq_q;
+      end
+      refused_lanes <= refuse ? beyond_q : 4'd0;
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
+      found        <= first_look & newest_q & all_hit_q & ~(|beyond_q);
       entry_slot   <= new_slot_q;
       entry_marker <= marker_count_q;
     end
@@ -473,7 +577,7 @@
       ev_bad_interval    <= 1'b0;
       ev_align_start     <= 1'b0;
     end else begin
-      ev_deskew_overflow <= overflow_q;
+      ev_deskew_overflow <= overflow_q | refused_lanes;
       for (int lane = 0; lane < 4; lane++) begin
         ev_fill_over[lane] <= presented & (fill_q[lane] > fill_limit);
       end
--- a/rtl/cdr_deskew_lane.sv
+++ b/rtl/cdr_deskew_lane.sv
@@ -27,6 +27,7 @@
   output logic [1:0]  marker_count,
   output logic        new_valid,
   output logic [8:0]  new_slot,
+  output logic [9:0]  after_marker,
   output logic        new_seq_valid,
   output logic [7:0]  new_seq,
   output logic        old_valid,
@@ -171,6 +172,23 @@
     end
   end
 
+  // Count the symbols written after the newest marker
+  // The count saturates, because a lane that adds skip symbols can write more than 512 symbols
+  // between two markers, which the slot pointers cannot tell from a few.
+  logic [10:0] after_sum;
+
+  assign after_sum = {1'b0, after_marker} + {9'd0, write_count};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      after_marker <= '0;
+    end else if (marker_here) begin
+      after_marker <= {9'd0, first_marker & second_valid};
+    end else begin
+      after_marker <= after_sum[10] ? 10'h3ff : after_sum[9:0];
+    end
+  end
+
   // honor reads only while this lane is reading
   logic       reading;
   logic [1:0] read_count;
--- a/rtl/cdr_rx.sv
+++ b/rtl/cdr_rx.sv
@@ -188,6 +188,7 @@
   logic [3:0][1:0] marker_count;
   logic [3:0]      new_valid;
   logic [3:0][8:0] new_slot;
+  logic [3:0][9:0] after_marker;
   logic [3:0]      new_seq_valid;
   logic [3:0][7:0] new_seq;
   logic [3:0]      old_valid;
@@ -218,6 +219,7 @@
       .marker_count  (marker_count[lane]),
       .new_valid     (new_valid[lane]),
       .new_slot      (new_slot[lane]),
+      .after_marker  (after_marker[lane]),
       .new_seq_valid (new_seq_valid[lane]),
       .new_seq       (new_seq[lane]),
       .old_valid     (old_valid[lane]),
@@ -265,6 +267,7 @@
     .marker_count       (marker_count),
     .new_valid          (new_valid),
     .new_slot           (new_slot),
+    .after_marker       (after_marker),
     .new_seq_valid      (new_seq_valid),
     .new_seq            (new_seq),
     .old_valid          (old_valid),
