--- a/tests/latency/cdr_rx_latency_tb.sv
+++ b/tests/latency/cdr_rx_latency_tb.sv
@@ -547,6 +547,8 @@
   logic [7:0] judged_sequence;
   logic [7:0] answer_sequence;
   logic [3:0] answer_lanes;
+  bit answer_none;
+  logic [3:0] completed_waiting = 4'd0;
   logic [3:0] seen_lanes;
   bit seen_start;
   int answer_wait = 0;
@@ -562,6 +564,8 @@
     logic [3:0] beyond;
     logic [7:0] candidate;
     bit all_hold;
+    bit paired;
+    bit waiting;
     int smallest;
     int largest;
     int lead_written [4];
@@ -572,13 +576,13 @@
         seen_lanes |= dut.ev_deskew_overflow;
         seen_start |= dut.ev_align_start;
         answer_wait--;
-        if (answer_wait == 0 && (seen_lanes != answer_lanes || seen_start != (answer_lanes == 4'd0))) begin
+        if (answer_wait == 0 && (seen_lanes != answer_lanes || seen_start != (answer_lanes == 4'd0 && !answer_none))) begin
           wrong_decisions++;
           errors++;
           if (wrong_decisions <= 10) begin
             $display("ERROR edge %0d: marker %h answered with deskew_overflow on lanes %b and %0d alignment starts, %s expected",
               edge_count, answer_sequence, seen_lanes, seen_start,
-              (answer_lanes == 4'd0) ? "an alignment start" : $sformatf("deskew_overflow on lanes %b alone", answer_lanes));
+              answer_none ? "neither" : (answer_lanes == 4'd0) ? "an alignment start" : $sformatf("deskew_overflow on lanes %b alone", answer_lanes));
           end
         end
       end else if (dut.ev_align_start || (dut.ev_deskew_overflow != 4'd0 && align_state == 2'd1)) begin
@@ -624,11 +628,14 @@
       end
 
       // A marker that every lane holds now is decided once while searching
+      // The look waits while a lane's newest marker still lacks its sequence number.
       if (align_state != 2'd1) begin
         judged_any = 1'b0;
       end
+      waiting = sequence_due[0] | sequence_due[1] | sequence_due[2] | sequence_due[3];
+      completed_waiting = (align_state == 2'd1) ? completed_waiting | completed : 4'd0;
       for (int lane = 0; lane < 4; lane++) begin
-        if (!completed[lane] || align_state != 2'd1 || state_before != 2'd1) begin
+        if (!completed_waiting[lane] || waiting || align_state != 2'd1 || state_before != 2'd1) begin
           continue;
         end
         candidate = newest_sequence[lane];
@@ -663,14 +670,26 @@
         if (answer_wait > 0) begin
           fail($sformatf("marker %h decided while the answer to marker %h is due", candidate, answer_sequence));
         end
-        if (nearest_lead < 0 || (largest - LEAD_LIMIT) * (largest - LEAD_LIMIT) < (nearest_lead - LEAD_LIMIT) * (nearest_lead - LEAD_LIMIT)
-            || ((largest - LEAD_LIMIT) * (largest - LEAD_LIMIT) == (nearest_lead - LEAD_LIMIT) * (nearest_lead - LEAD_LIMIT) && largest > nearest_lead)) begin
+
+        // A marker is passed over while some lane's two numbers are not one apart
+        paired = 1'b1;
+        for (int other = 0; other < 4; other++) begin
+          if (!(newest_known[other] && older_known[other] && newest_sequence[other] == older_sequence[other] + 8'd1)) begin
+            paired = 1'b0;
+          end
+        end
+        if (!paired) begin
+          beyond = 4'd0;
+        end
+        if (paired && (nearest_lead < 0 || (largest - LEAD_LIMIT) * (largest - LEAD_LIMIT) < (nearest_lead - LEAD_LIMIT) * (nearest_lead - LEAD_LIMIT)
+            || ((largest - LEAD_LIMIT) * (largest - LEAD_LIMIT) == (nearest_lead - LEAD_LIMIT) * (nearest_lead - LEAD_LIMIT) && largest > nearest_lead))) begin
           nearest_lead = largest;
         end
         judged_any = 1'b1;
         judged_sequence = candidate;
         answer_sequence = candidate;
         answer_lanes = beyond;
+        answer_none = !paired;
         seen_lanes = 4'd0;
         seen_start = 1'b0;
         answer_wait = ANSWER_CYCLES;
@@ -678,8 +697,9 @@
         decisions_refused += int'(beyond != 4'd0);
         $display("latency: marker %h on every lane at edge %0d, leads as written %0d %0d %0d %0d (-1 past the next marker), %s expected",
           candidate, edge_count, lead_written[0], lead_written[1], lead_written[2], lead_written[3],
-          (beyond == 4'd0) ? "alignment" : $sformatf("refusal of lanes %b", beyond));
+          !paired ? "no answer, a lane not paired" : (beyond == 4'd0) ? "alignment" : $sformatf("refusal of lanes %b", beyond));
       end
+      completed_waiting = waiting ? completed_waiting : 4'd0;
       state_before = align_state;
     end
   end
