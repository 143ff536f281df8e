--- a/tests/latency/cdr_rx_latency_tb.sv
+++ b/tests/latency/cdr_rx_latency_tb.sv
@@ -23,7 +23,6 @@
   // Lead runs judge the alignment's answer to the lanes' leads
   localparam int ACCEPTED_LEAD = 464;
   localparam int REFUSED_LEAD = 497;
-  localparam int SHORTEST_INTERVAL = 420;
   bit lead_run = 1'b0;
   int lead_cycles = 10000;
   int lead [4];
@@ -530,7 +529,9 @@
   end
 
   // Judge each decision of the search by the lead as written
-  // The lanes write in the same cycles, so a lane's lead is the difference of the symbols that the lanes
+  // This check reads the strips inside the design and judges each decision exactly, beside the verdict on
+  // the refusals that the ring and link_valid give below. The lanes write in the same cycles, so a lane's
+  // lead is the difference of the symbols that the lanes
   // have written after the marker, counted here from the SRAM writes. The marker records are mirrored with
   // the strips' timing: the writes of a cycle are recorded when the alignment searched in the cycle before.
   localparam int LEAD_LIMIT = 480;
@@ -1066,12 +1067,190 @@
     return counts[0] + counts[1] + counts[2] + counts[3];
   endfunction
 
+  // Ring view of the search in lead runs
+  // Every poll clears the deskew_overflow bits that it finds and reads TOP_STICKY again, so each refusal
+  // is counted once. A poll takes at most four ring accesses of about 53 cycles, well inside the marker
+  // interval of at least 420 cycles, so a bit that is set again right after its clear is no marker's refusal.
+  bit polling = 1'b0;
+  bit poll_busy = 1'b0;
+  bit search_seen = 1'b0;
+  int polls = 0;
+  int refusals_read [4] = '{0, 0, 0, 0};
+  int refused_again = 0;
+  logic [7:0] sticky_seen = 8'h00;
+  logic [7:0] starts_polled = 8'd0;
+  logic [3:0] interval_lanes = 4'd0;
+  int interval_found [4] = '{0, 0, 0, 0};
+
+  task automatic poll_ring();
+    logic [7:0] sticky;
+    logic [7:0] again;
+    logic [7:0] value;
+    logic [3:0] found;
+    longint cleared;
+
+    ring_read(0, TOP_STICKY, sticky);
+    sticky_seen |= sticky;
+    found = sticky[3:0];
+
+    // Clear the refusals found and read the status again
+    if (found != 4'd0) begin
+      ring_access(1'b1, 0, TOP_STICKY, {4'd0, found}, value);
+      cleared = edge_count;
+      ring_read(0, TOP_STICKY, again);
+      if ((again[3:0] & found) != 4'd0) begin
+        refused_again++;
+        fail($sformatf("deskew_overflow on lanes %b and 0 alignment starts with no decision due, set again within %0d cycles of its clear",
+          again[3:0] & found, edge_count - cleared));
+      end
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      if (found[lane]) begin
+        refusals_read[lane]++;
+        interval_found[lane]++;
+      end
+    end
+    interval_lanes |= found;
+
+    // Alignment starts, and the state until the search is seen
+    ring_read(0, ALIGN_STARTS, starts_polled);
+    if (!search_seen) begin
+      ring_read(0, ALIGN_STATUS, value);
+      search_seen = (value[1:0] == 2'd1);
+    end
+    polls++;
+  endtask
+
+  // Give the ring 200 cycles after the resets, because a packet sent at once is lost
+  task automatic poll_loop();
+    poll_busy = 1'b1;
+    repeat (200) @(negedge core_clk);
+    while (polling) begin
+      poll_ring();
+    end
+    poll_busy = 1'b0;
+  endtask
+
+  // Stop polling, and judge the last interval if the ring has answered in it
+  task automatic stop_polls();
+    polling = 1'b0;
+    wait (!poll_busy);
+    if (search_frame >= 0 && interval_starts == 8'd0 && (interval_lanes != 4'd0 || starts_polled != interval_starts)) begin
+      judge_interval(interval_frame);
+    end
+  endtask
+
+  // Judge the ring's answer in each marker interval of the search, from the marker that the line has sent
+  // on every lane to the next one. A refusal reaches TOP_STICKY and a poll within about 350 cycles of its
+  // marker. The first markers of the search can be passed over while the lanes pair, so an answer is
+  // required from the first refusal on, and at the latest from 4 markers and the leading lane's lead
+  // after the search is seen.
+  longint interval_frame = -1;
+  longint search_frame = -1;
+  logic [7:0] interval_starts = 8'd0;
+  int intervals_judged = 0;
+  int intervals_wrong = 0;
+  bit refused_before = 1'b0;
+  int intervals_refused [4] = '{0, 0, 0, 0};
+
+  function automatic longint frame_on_every_lane();
+    longint frame;
+    longint newest;
+    frame = -1;
+    for (int lane = 0; lane < 4; lane++) begin
+      newest = (u_line.last_index[lane] >= 5) ? (u_line.last_index[lane] - 5) / FRAME : -1;
+      frame = (lane == 0 || newest < frame) ? newest : frame;
+    end
+    return frame;
+  endfunction
+
+  task automatic judge_interval(input longint frame);
+    logic [3:0] beyond;
+    logic [3:0] refused;
+    logic [3:0] twice;
+    int starts;
+    bit required;
+    bit wrong;
+    string expected;
+
+    for (int lane = 0; lane < 4; lane++) begin
+      beyond[lane] = lead[lane] > ACCEPTED_LEAD;
+      refused[lane] = lead[lane] >= REFUSED_LEAD;
+      twice[lane] = interval_found[lane] > 1;
+    end
+    starts = int'(starts_polled - interval_starts);
+    required = search_frame >= 0 && (refused_before || frame >= search_frame + 4 + (lead_max + FRAME - 1) / FRAME);
+
+    // Forbidden in any interval, and the answer required once the lanes are paired
+    wrong = (interval_lanes & ~beyond) != 4'd0 || starts > 1 || (starts != 0 && refused != 4'd0) || (starts != 0 && interval_lanes != 4'd0);
+    if (required) begin
+      if (refused != 4'd0) begin
+        wrong |= (interval_lanes & refused) != refused;
+      end else begin
+        wrong |= starts == 0 && interval_lanes == 4'd0;
+      end
+    end
+    if (beyond == 4'd0) begin
+      expected = "an alignment start";
+    end else if (refused == beyond) begin
+      expected = $sformatf("deskew_overflow on lanes %b alone", refused);
+    end else if (refused != 4'd0) begin
+      expected = $sformatf("deskew_overflow on lanes %b, or on lanes %b alone,", refused, beyond);
+    end else begin
+      expected = $sformatf("an alignment start or deskew_overflow on lanes %b alone,", beyond);
+    end
+    if (required || interval_lanes != 4'd0 || starts != 0) begin
+      intervals_judged++;
+      for (int lane = 0; lane < 4; lane++) begin
+        intervals_refused[lane] += int'(interval_lanes[lane]);
+      end
+      $display("latency: marker %h on every lane, the ring answered with deskew_overflow on lanes %b and %0d alignment starts%s",
+        u_line.sequence_of(frame * FRAME + 5), interval_lanes, starts, required ? "" : " before the lanes must be paired");
+    end
+    refused_before |= interval_lanes != 4'd0;
+    // Print the first wrong answers even after many symbol errors
+    if (wrong) begin
+      intervals_wrong++;
+      errors++;
+      if (intervals_wrong <= 10) begin
+        $display("ERROR edge %0d: marker %h answered with deskew_overflow on lanes %b and %0d alignment starts, %s expected",
+          edge_count, u_line.sequence_of(frame * FRAME + 5), interval_lanes, starts, expected);
+      end
+    end
+    if (twice != 4'd0) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (twice[lane]) begin
+          fail($sformatf("lane %0d refused %0d times in the interval of marker %h, once a marker expected",
+            lane, interval_found[lane], u_line.sequence_of(frame * FRAME + 5)));
+        end
+      end
+    end
+  endtask
+
+  always @(negedge core_clk) begin
+    longint frame;
+    if (lead_run && polling) begin
+      frame = frame_on_every_lane();
+      if (search_seen && search_frame < 0) begin
+        search_frame = frame;
+        $display("latency: search read from ALIGN_STATUS at edge %0d, marker %h the newest on every lane", edge_count, u_line.sequence_of(frame * FRAME + 5));
+      end
+      if (frame != interval_frame) begin
+        if (interval_frame >= 0 && search_frame >= 0 && interval_starts == 8'd0) begin
+          judge_interval(interval_frame);
+        end
+        interval_frame = frame;
+        interval_lanes = 4'd0;
+        interval_found = '{0, 0, 0, 0};
+        interval_starts = starts_polled;
+      end
+    end
+  end
+
   // Watch the alignment answer a lead beyond the accepted skew, and judge it by the lead at the inputs:
   // from 497 symbols every marker is refused, from 465 to 496 either outcome is allowed
   task automatic judge_lead();
     logic [7:0] lane_status [4];
-    logic [7:0] first_sticky;
-    logic [7:0] value;
     int done;
     int step;
     bit must_refuse;
@@ -1097,21 +1276,15 @@
       step = (done < lead_cycles / 2 && lead_cycles / 2 - done < step) ? lead_cycles / 2 - done : step;
       repeat (step) @(negedge core_clk);
       done += step;
-      $display("edge %0d: %0d cycles searching, %0d aligned, %0d valid symbols, deskew overflows %0d %0d %0d %0d, %0d collisions",
-        edge_count, search_cycles, aligned_any, valid_any, deskew_overflows[0], deskew_overflows[1], deskew_overflows[2], deskew_overflows[3], collisions);
-
-      // Clear the status half way, so that the later markers must set it again
-      if (done == lead_cycles / 2) begin
-        ring_read(0, TOP_STICKY, first_sticky);
-        ring_access(1'b1, 0, TOP_STICKY, 8'hFF, value);
-        $display("latency: TOP_STICKY %h at edge %0d, cleared", first_sticky, edge_count);
-      end
+      $display("edge %0d: %0d polls, %0d markers judged, refusals read %0d %0d %0d %0d, ALIGN_STARTS %0d, %0d valid symbols, %0d collisions",
+        edge_count, polls, intervals_judged, refusals_read[0], refusals_read[1], refusals_read[2], refusals_read[3], starts_polled, valid_any, collisions);
     end
     in_window = 1'b0;
     checking = 1'b0;
 
     // Let the last events reach the snapshots, then read the registers
     repeat (100) @(negedge core_clk);
+    stop_polls();
     ring_read(0, TOP_STICKY, top_sticky);
     ring_read(0, ALIGN_STARTS, starts_read);
     for (int lane = 0; lane < 4; lane++) begin
@@ -1120,50 +1293,53 @@
     watching = 1'b0;
 
     // Report and judge
-    $display("LATENCY lead %0d, cycles %0d searching and %0d aligned of %0d watched, valid symbols %0d, symbol errors %0d",
-      lead_max, search_cycles, aligned_any, lead_cycles, valid_any, symbol_errors);
-    $display("LATENCY deskew overflows lanes 0 to 3: %0d %0d %0d %0d, alignment starts %0d, drops %0d, deskew collisions %0d",
+    $display("LATENCY lead %0d, %0d cycles watched, valid symbols %0d, symbol errors %0d, inside the design %0d cycles searching and %0d aligned",
+      lead_max, lead_cycles, valid_any, symbol_errors, search_cycles, aligned_any);
+    $display("LATENCY ring %0d polls, %0d markers judged, refusals read lanes 0 to 3: %0d %0d %0d %0d, at the judged markers %0d %0d %0d %0d, %0d set again after a clear",
+      polls, intervals_judged, refusals_read[0], refusals_read[1], refusals_read[2], refusals_read[3],
+      intervals_refused[0], intervals_refused[1], intervals_refused[2], intervals_refused[3], refused_again);
+    $display("LATENCY registers TOP_STICKY %h over the polls and %h at the end, ALIGN_STARTS %0d, LANE_STATUS %h %h %h %h",
+      sticky_seen, top_sticky, starts_read, lane_status[0], lane_status[1], lane_status[2], lane_status[3]);
+    $display("LATENCY inside the design deskew overflows lanes 0 to 3: %0d %0d %0d %0d, alignment starts %0d, drops %0d, deskew collisions %0d",
       deskew_overflows[0], deskew_overflows[1], deskew_overflows[2], deskew_overflows[3], align_starts, drops, collisions);
-    $display("LATENCY registers TOP_STICKY %h before its clear and %h after it, ALIGN_STARTS %0d, LANE_STATUS %h %h %h %h",
-      first_sticky, top_sticky, starts_read, lane_status[0], lane_status[1], lane_status[2], lane_status[3]);
     report_decisions();
-    if (search_cycles == 0) begin
+    if (!search_seen) begin
       fail_verdict("the alignment never searched, so it was never asked to judge the lead");
     end
+    if (intervals_judged == 0) begin
+      fail_verdict("no decision of the alignment was judged from the ring");
+    end
     for (int lane = 0; lane < 4; lane++) begin
       if (lane_status[lane] != 8'h0F) begin
         fail_verdict($sformatf("lane %0d LANE_STATUS %h at the end, locked and reading expected", lane, lane_status[lane]));
       end
-      if (lead[lane] >= REFUSED_LEAD && (!first_sticky[lane] || !top_sticky[lane] || deskew_overflows[lane] < 2)) begin
-        fail_verdict($sformatf("lane %0d leads by %0d and shows deskew_overflow %0d before the clear and %0d after it, with %0d refusals, a refusal at every marker expected",
-          lane, lead[lane], first_sticky[lane], top_sticky[lane], deskew_overflows[lane]));
-      end
-      if (longint'(deskew_overflows[lane]) > search_cycles / SHORTEST_INTERVAL + 2) begin
-        fail_verdict($sformatf("lane %0d refused %0d times in %0d cycles of search, once a marker expected", lane, deskew_overflows[lane], search_cycles));
+      if (lead[lane] >= REFUSED_LEAD && intervals_refused[lane] < intervals_judged) begin
+        fail_verdict($sformatf("lane %0d leads by %0d and shows deskew_overflow at %0d of %0d markers judged, a refusal at every marker expected",
+          lane, lead[lane], intervals_refused[lane], intervals_judged));
       end
-      if (lead[lane] <= ACCEPTED_LEAD && (first_sticky[lane] || top_sticky[lane] || deskew_overflows[lane] != 0)) begin
+      if (lead[lane] <= ACCEPTED_LEAD && (refusals_read[lane] != 0 || top_sticky[lane])) begin
         fail_verdict($sformatf("lane %0d leads by %0d, within the accepted skew, and shows deskew_overflow", lane, lead[lane]));
       end
     end
     if (collisions != 0) begin
       fail_verdict($sformatf("%0d deskew SRAM words read and written in one cycle", collisions));
     end
-    if (must_refuse && (valid_any != 0 || aligned_any != 0 || align_starts != 0 || starts_read != 8'd0)) begin
-      fail_verdict($sformatf("lead of %0d: %0d valid symbols, %0d cycles aligned and %0d alignment starts, none expected", lead_max, valid_any, aligned_any, align_starts));
+    if (must_refuse && (valid_any != 0 || starts_read != 8'd0)) begin
+      fail_verdict($sformatf("lead of %0d: %0d valid symbols and %0d alignment starts, none expected", lead_max, valid_any, starts_read));
     end
-    if (first_sticky[6:4] != 3'b000 || top_sticky[6:4] != 3'b000 || drops != 0 || symbol_errors != 0) begin
-      fail_verdict($sformatf("lead of %0d: TOP_STICKY %h, %0d drops and %0d symbol errors, no dropped alignment and no error expected", lead_max, top_sticky, drops, symbol_errors));
+    if (sticky_seen[6:4] != 3'b000 || top_sticky[6:4] != 3'b000 || drops != 0 || symbol_errors != 0) begin
+      fail_verdict($sformatf("lead of %0d: TOP_STICKY %h, %0d drops and %0d symbol errors, no dropped alignment and no error expected", lead_max, sticky_seen | top_sticky, drops, symbol_errors));
     end
 
     // A lead from 465 to 496 ends aligned and clean, or refused with nothing valid
     if (!must_refuse) begin
-      if (align_starts != 0 || aligned_any != 0) begin
-        $display("LATENCY outcome aligned, %0d symbol errors, %0d deskew collisions, %0d refusals before the alignment", symbol_errors, collisions, total(deskew_overflows));
+      if (starts_read != 8'd0) begin
+        $display("LATENCY outcome aligned, %0d symbol errors, %0d deskew collisions, %0d refusals before the alignment", symbol_errors, collisions, total(refusals_read));
         if (symbol_errors != 0 || collisions != 0) begin
           fail_verdict($sformatf("lead of %0d aligned with %0d symbol errors and %0d deskew SRAM words read and written in one cycle, none expected", lead_max, symbol_errors, collisions));
         end
-      end else if (total(deskew_overflows) != 0) begin
-        $display("LATENCY outcome refused, %0d refusals, %0d valid symbols", total(deskew_overflows), valid_any);
+      end else if (total(refusals_read) != 0) begin
+        $display("LATENCY outcome refused, %0d refusals, %0d valid symbols", total(refusals_read), valid_any);
         if (valid_any != 0) begin
           fail_verdict($sformatf("lead of %0d refused with %0d valid symbols, none expected", lead_max, valid_any));
         end
@@ -1240,6 +1416,12 @@
     checking = 1'b1;
     u_line.start(64'd8192);
     use_line = 1'b1;
+    if (lead_run) begin
+      polling = 1'b1;
+      fork
+        poll_loop();
+      join_none
+    end
 
     // A lead beyond the accepted skew is judged by the alignment's answer alone
     if (lead_run && lead_max > ACCEPTED_LEAD) begin
@@ -1261,7 +1443,16 @@
     // Run the window from the first aligned output, measuring after the first cycles
     in_window = 1'b1;
     fork
-      take_baseline();
+      begin
+        // Let the ring show the alignment start before the polls stop
+        if (lead_run) begin
+          for (int waited = 0; waited < 500 && starts_polled == 8'd0; waited++) begin
+            @(negedge core_clk);
+          end
+          stop_polls();
+        end
+        take_baseline();
+      end
       if (corrupt_lane >= 0) begin
         repeat (corrupt_at - 1) @(negedge core_clk);
         flip_one_bit(corrupt_lane);
@@ -1312,6 +1503,8 @@
     $display("LATENCY pipeline %0d (min %0d, max %0d over %0d symbols, bound %0d)", pipeline_max, pipeline_min, pipeline_max, measured, PIPELINE_BOUND);
     $display("LATENCY deskew collisions %0d", collisions);
     if (lead_run) begin
+      $display("LATENCY ring %0d polls in the search, %0d markers judged, refusals read lanes 0 to 3: %0d %0d %0d %0d",
+        polls, intervals_judged, refusals_read[0], refusals_read[1], refusals_read[2], refusals_read[3]);
       report_decisions();
     end
     $display("pin to pin %0d to %0d cycles, elastic buffer residence %0d to %0d, deskew residence %0d to %0d, sample pin to elastic buffer write %0d to %0d", pin_to_pin_min, pin_to_pin_max, eb_min, eb_max, ram_min, ram_max, lane_part_min, lane_part_max);
@@ -1322,9 +1515,12 @@
     if (symbol_errors != 0) begin
       fail($sformatf("%0d symbol errors", symbol_errors));
     end
-    if (total(eb_overflows) + total(eb_underflows) + total(deskew_overflows) != 0) begin
+    if (total(eb_overflows) + total(eb_underflows) + (lead_run ? total(refusals_read) : total(deskew_overflows)) != 0) begin
       fail("elastic buffer or deskew overflow");
     end
+    if (lead_run && intervals_judged == 0) begin
+      fail("no decision of the alignment was judged from the ring");
+    end
     if (collisions != 0) begin
       fail_verdict($sformatf("%0d deskew SRAM words read and written in one cycle", collisions));
     end
