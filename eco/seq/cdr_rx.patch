--- a/rtl/cdr_align_ctrl.sv
+++ b/rtl/cdr_align_ctrl.sv
@@ -298,6 +298,19 @@
     end
   end
 
+  // Check that every lane's two records are one sequence number apart
+  // A single corrupted sequence number breaks both pairs that hold it, so a look taken while every lane
+  // is paired rests on true sequence numbers only.
+  logic [3:0] paired;
+  logic [3:0] seq_due;
+
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      paired[lane]  = new_valid_q[lane] & new_seq_valid_q[lane] & old_valid_q[lane] & old_seq_valid_q[lane] & (new_seq_q[lane] == old_seq_q[lane] + 8'd1);
+      seq_due[lane] = new_valid_q[lane] & ~new_seq_valid_q[lane];
+    end
+  end
+
   // Register the match and the leads
   // The comparisons take most of a cycle, so the decision follows one cycle later. The entry slots
   // are taken then too, which is safe because an accepted lead leaves every lane at least 20 symbols
@@ -307,6 +320,8 @@
   logic       all_hit_q;
   logic [3:0] beyond_q;
   logic [7:0] look_seq_q;
+  logic       paired_q;
+  logic       seq_due_q;
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -315,26 +330,34 @@
       all_hit_q  <= 1'b0;
       beyond_q   <= '0;
       look_seq_q <= '0;
+      paired_q   <= 1'b0;
+      seq_due_q  <= 1'b0;
     end else begin
       look_q     <= match_newest | match_older;
       newest_q   <= match_newest;
       all_hit_q  <= &hit;
       beyond_q   <= beyond;
       look_seq_q <= match_newest ? new_seq_q[0] : old_seq_q[0];
+      paired_q   <= &paired;
+      seq_due_q  <= |seq_due;
     end
   end
 
   // Decide once for each marker
   // The decision is taken in the first cycle in which every lane holds the marker, and kept
-  // until lane 0's marker changes, because a lead only grows while the match lasts.
+  // until lane 0's marker changes, because a lead only grows while the match lasts. A look
+  // waits while a lane's newest marker still lacks its sequence number, which comes a cycle
+  // after most markers, so that a lane that leads by just over a whole interval is still
+  // refused. A look taken while some lane is not paired neither aligns nor refuses, and the
+  // next marker is decided.
   logic       decided;
   logic [7:0] decided_seq;
   logic       first_look;
   logic       refuse;
   logic [3:0] refused_lanes;
 
-  assign first_look = (state == SEARCH) & look_q & ~(decided & (decided_seq == look_seq_q));
-  assign refuse     = first_look & (|beyond_q);
+  assign first_look = (state == SEARCH) & look_q & ~seq_due_q & ~(decided & (decided_seq == look_seq_q));
+  assign refuse     = first_look & paired_q & (|beyond_q);
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -360,7 +383,7 @@
       entry_slot   <= '0;
       entry_marker <= '0;
     end else begin
-      found        <= first_look & newest_q & all_hit_q & ~(|beyond_q);
+      found        <= first_look & paired_q & newest_q & all_hit_q & ~(|beyond_q);
       entry_slot   <= new_slot_q;
       entry_marker <= marker_count_q;
     end
