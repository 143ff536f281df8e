--- a/tests/latency/cdr_rx_latency_tb.sv
+++ b/tests/latency/cdr_rx_latency_tb.sv
@@ -20,6 +20,15 @@
   int corrupt_lane = -1;
   int corrupt_at = 7000;
 
+  // Lead runs judge the alignment's answer to the lanes' leads
+  localparam int ACCEPTED_LEAD = 464;
+  localparam int REFUSED_LEAD = 497;
+  localparam int SHORTEST_INTERVAL = 420;
+  bit lead_run = 1'b0;
+  int lead_cycles = 10000;
+  int lead [4];
+  int lead_max;
+
   // clocks and resets
   logic core_clk = 1'b0;
   logic ring_clk = 1'b0;
@@ -187,6 +196,56 @@
   assign strip_read_slot[3] = dut.g_deskew[3].u_deskew.cmd_pointer_q;
   assign align_state = dut.u_align.state;
 
+  // Probes of the deskew SRAM ports
+  logic ram_write [4][2];
+  logic ram_read [4][2];
+  logic [7:0] ram_write_address [4][2];
+  logic [7:0] ram_read_address [4][2];
+
+  assign ram_write[0][0] = dut.g_deskew[0].u_deskew.u_ram0.write;
+  assign ram_write[0][1] = dut.g_deskew[0].u_deskew.u_ram1.write;
+  assign ram_write[1][0] = dut.g_deskew[1].u_deskew.u_ram0.write;
+  assign ram_write[1][1] = dut.g_deskew[1].u_deskew.u_ram1.write;
+  assign ram_write[2][0] = dut.g_deskew[2].u_deskew.u_ram0.write;
+  assign ram_write[2][1] = dut.g_deskew[2].u_deskew.u_ram1.write;
+  assign ram_write[3][0] = dut.g_deskew[3].u_deskew.u_ram0.write;
+  assign ram_write[3][1] = dut.g_deskew[3].u_deskew.u_ram1.write;
+  assign ram_read[0][0] = dut.g_deskew[0].u_deskew.u_ram0.read;
+  assign ram_read[0][1] = dut.g_deskew[0].u_deskew.u_ram1.read;
+  assign ram_read[1][0] = dut.g_deskew[1].u_deskew.u_ram0.read;
+  assign ram_read[1][1] = dut.g_deskew[1].u_deskew.u_ram1.read;
+  assign ram_read[2][0] = dut.g_deskew[2].u_deskew.u_ram0.read;
+  assign ram_read[2][1] = dut.g_deskew[2].u_deskew.u_ram1.read;
+  assign ram_read[3][0] = dut.g_deskew[3].u_deskew.u_ram0.read;
+  assign ram_read[3][1] = dut.g_deskew[3].u_deskew.u_ram1.read;
+  assign ram_write_address[0][0] = dut.g_deskew[0].u_deskew.u_ram0.write_addr;
+  assign ram_write_address[0][1] = dut.g_deskew[0].u_deskew.u_ram1.write_addr;
+  assign ram_write_address[1][0] = dut.g_deskew[1].u_deskew.u_ram0.write_addr;
+  assign ram_write_address[1][1] = dut.g_deskew[1].u_deskew.u_ram1.write_addr;
+  assign ram_write_address[2][0] = dut.g_deskew[2].u_deskew.u_ram0.write_addr;
+  assign ram_write_address[2][1] = dut.g_deskew[2].u_deskew.u_ram1.write_addr;
+  assign ram_write_address[3][0] = dut.g_deskew[3].u_deskew.u_ram0.write_addr;
+  assign ram_write_address[3][1] = dut.g_deskew[3].u_deskew.u_ram1.write_addr;
+  assign ram_read_address[0][0] = dut.g_deskew[0].u_deskew.u_ram0.read_addr;
+  assign ram_read_address[0][1] = dut.g_deskew[0].u_deskew.u_ram1.read_addr;
+  assign ram_read_address[1][0] = dut.g_deskew[1].u_deskew.u_ram0.read_addr;
+  assign ram_read_address[1][1] = dut.g_deskew[1].u_deskew.u_ram1.read_addr;
+  assign ram_read_address[2][0] = dut.g_deskew[2].u_deskew.u_ram0.read_addr;
+  assign ram_read_address[2][1] = dut.g_deskew[2].u_deskew.u_ram1.read_addr;
+  assign ram_read_address[3][0] = dut.g_deskew[3].u_deskew.u_ram0.read_addr;
+  assign ram_read_address[3][1] = dut.g_deskew[3].u_deskew.u_ram1.read_addr;
+
+  logic [15:0] ram_write_data [4][2];
+
+  assign ram_write_data[0][0] = dut.g_deskew[0].u_deskew.u_ram0.write_data;
+  assign ram_write_data[0][1] = dut.g_deskew[0].u_deskew.u_ram1.write_data;
+  assign ram_write_data[1][0] = dut.g_deskew[1].u_deskew.u_ram0.write_data;
+  assign ram_write_data[1][1] = dut.g_deskew[1].u_deskew.u_ram1.write_data;
+  assign ram_write_data[2][0] = dut.g_deskew[2].u_deskew.u_ram0.write_data;
+  assign ram_write_data[2][1] = dut.g_deskew[2].u_deskew.u_ram1.write_data;
+  assign ram_write_data[3][0] = dut.g_deskew[3].u_deskew.u_ram0.write_data;
+  assign ram_write_data[3][1] = dut.g_deskew[3].u_deskew.u_ram1.write_data;
+
   // Probes of the status events
   logic eb_overflow_event [4];
   logic eb_underflow_event [4];
@@ -255,6 +314,12 @@
     end
   endtask
 
+  // Print a final verdict even after many earlier errors
+  task automatic fail_verdict(input string text);
+    errors++;
+    $display("ERROR edge %0d: %s", edge_count, text);
+  endtask
+
   always @(posedge core_clk) begin
     edge_count++;
     if (use_line && !pin_offset_known) begin
@@ -423,9 +488,34 @@
   int hold_limits = 0;
   int bad_intervals = 0;
   int align_starts = 0;
+  int collisions = 0;
+  longint search_cycles = 0;
+  longint aligned_any = 0;
+  longint valid_any = 0;
+
+  // A read and a write of one SRAM word in one cycle, which the macro does not allow
+  always @(negedge core_clk) begin
+    if (core_rst_n) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        for (int ram = 0; ram < 2; ram++) begin
+          if (ram_write[lane][ram] && ram_read[lane][ram] && ram_write_address[lane][ram] == ram_read_address[lane][ram]) begin
+            collisions++;
+            if (collisions <= 10) begin
+              $display("ERROR edge %0d: lane %0d SRAM %0d word %0d read and written in one cycle", edge_count + 1, lane, ram, ram_write_address[lane][ram]);
+            end
+          end
+        end
+      end
+    end
+  end
 
   always @(negedge core_clk) begin
     if (watching) begin
+      search_cycles += longint'(align_state == 2'd1);
+      aligned_any += longint'(align_state == 2'd2);
+      valid_any += longint'($countones(link_valid));
+    end
+    if (watching) begin
       for (int lane = 0; lane < 4; lane++) begin
         eb_overflows[lane] += int'(eb_overflow_event[lane]);
         eb_underflows[lane] += int'(eb_underflow_event[lane]);
@@ -439,6 +529,173 @@
     end
   end
 
+  // Judge each decision of the search by the lead as written
+  // The lanes write in the same cycles, so a lane's lead is the difference of the symbols that the lanes
+  // have written after the marker, counted here from the SRAM writes. The marker records are mirrored with
+  // the strips' timing: the writes of a cycle are recorded when the alignment searched in the cycle before.
+  localparam int LEAD_LIMIT = 480;
+  localparam int ANSWER_CYCLES = 12;
+
+  int written_after [4] = '{0, 0, 0, 0};
+  bit sequence_due [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  bit newest_known [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  bit older_known [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
+  logic [7:0] newest_sequence [4];
+  logic [7:0] older_sequence [4];
+  logic [1:0] state_before = 2'd0;
+  bit judged_any = 1'b0;
+  logic [7:0] judged_sequence;
+  logic [7:0] answer_sequence;
+  logic [3:0] answer_lanes;
+  logic [3:0] seen_lanes;
+  bit seen_start;
+  int answer_wait = 0;
+  int decisions = 0;
+  int decisions_refused = 0;
+  int wrong_decisions = 0;
+  int unexplained = 0;
+  int nearest_lead = -1;
+
+  always @(negedge core_clk) begin
+    logic [15:0] word;
+    logic [3:0] completed;
+    logic [3:0] beyond;
+    logic [7:0] candidate;
+    bit all_hold;
+    int smallest;
+    int largest;
+    int lead_written [4];
+
+    if (lead_run && watching) begin
+      // Compare the answer to the decision due
+      if (answer_wait > 0) begin
+        seen_lanes |= dut.ev_deskew_overflow;
+        seen_start |= dut.ev_align_start;
+        answer_wait--;
+        if (answer_wait == 0 && (seen_lanes != answer_lanes || seen_start != (answer_lanes == 4'd0))) begin
+          wrong_decisions++;
+          errors++;
+          if (wrong_decisions <= 10) begin
+            $display("ERROR edge %0d: marker %h answered with deskew_overflow on lanes %b and %0d alignment starts, %s expected",
+              edge_count, answer_sequence, seen_lanes, seen_start,
+              (answer_lanes == 4'd0) ? "an alignment start" : $sformatf("deskew_overflow on lanes %b alone", answer_lanes));
+          end
+        end
+      end else if (dut.ev_align_start || (dut.ev_deskew_overflow != 4'd0 && align_state == 2'd1)) begin
+        unexplained++;
+        errors++;
+        if (unexplained <= 10) begin
+          $display("ERROR edge %0d: deskew_overflow on lanes %b and %0d alignment starts with no decision due",
+            edge_count, dut.ev_deskew_overflow, dut.ev_align_start);
+        end
+      end
+
+      // Follow each strip's writes and marker records
+      for (int lane = 0; lane < 4; lane++) begin
+        completed[lane] = 1'b0;
+        if (state_before == 2'd0) begin
+          newest_known[lane] = 1'b0;
+          older_known[lane] = 1'b0;
+          sequence_due[lane] = 1'b0;
+        end
+        for (int slot = 0; slot < 2; slot++) begin
+          if (slot == 0 ? !strip_first[lane] : !strip_second[lane]) begin
+            continue;
+          end
+          word = ram_write_data[lane][strip_write_slot[lane][0] ^ slot];
+          if (word[10]) begin
+            written_after[lane] = 0;
+            if (state_before != 2'd0) begin
+              older_known[lane] = newest_known[lane];
+              older_sequence[lane] = newest_sequence[lane];
+              newest_known[lane] = 1'b0;
+              sequence_due[lane] = 1'b1;
+            end
+          end else begin
+            written_after[lane]++;
+            if (sequence_due[lane]) begin
+              newest_sequence[lane] = word[7:0];
+              newest_known[lane] = 1'b1;
+              sequence_due[lane] = 1'b0;
+              completed[lane] = 1'b1;
+            end
+          end
+        end
+      end
+
+      // A marker that every lane holds now is decided once while searching
+      if (align_state != 2'd1) begin
+        judged_any = 1'b0;
+      end
+      for (int lane = 0; lane < 4; lane++) begin
+        if (!completed[lane] || align_state != 2'd1 || state_before != 2'd1) begin
+          continue;
+        end
+        candidate = newest_sequence[lane];
+        all_hold = 1'b1;
+        for (int other = 0; other < 4; other++) begin
+          if (!((newest_known[other] && newest_sequence[other] == candidate) || (older_known[other] && older_sequence[other] == candidate))) begin
+            all_hold = 1'b0;
+          end
+        end
+        if (!all_hold || (judged_any && judged_sequence == candidate)) begin
+          continue;
+        end
+
+        // Lanes that hold the marker as their newest are counted, the others have written the next one
+        smallest = 1 << 20;
+        for (int other = 0; other < 4; other++) begin
+          if (newest_known[other] && newest_sequence[other] == candidate && written_after[other] < smallest) begin
+            smallest = written_after[other];
+          end
+        end
+        largest = 0;
+        for (int other = 0; other < 4; other++) begin
+          if (newest_known[other] && newest_sequence[other] == candidate) begin
+            lead_written[other] = written_after[other] - smallest;
+            beyond[other] = lead_written[other] > LEAD_LIMIT;
+            largest = (lead_written[other] > largest) ? lead_written[other] : largest;
+          end else begin
+            lead_written[other] = -1;
+            beyond[other] = 1'b1;
+          end
+        end
+        if (answer_wait > 0) begin
+          fail($sformatf("marker %h decided while the answer to marker %h is due", candidate, answer_sequence));
+        end
+        if (nearest_lead < 0 || (largest - LEAD_LIMIT) * (largest - LEAD_LIMIT) < (nearest_lead - LEAD_LIMIT) * (nearest_lead - LEAD_LIMIT)
+            || ((largest - LEAD_LIMIT) * (largest - LEAD_LIMIT) == (nearest_lead - LEAD_LIMIT) * (nearest_lead - LEAD_LIMIT) && largest > nearest_lead)) begin
+          nearest_lead = largest;
+        end
+        judged_any = 1'b1;
+        judged_sequence = candidate;
+        answer_sequence = candidate;
+        answer_lanes = beyond;
+        seen_lanes = 4'd0;
+        seen_start = 1'b0;
+        answer_wait = ANSWER_CYCLES;
+        decisions++;
+        decisions_refused += int'(beyond != 4'd0);
+        $display("latency: marker %h on every lane at edge %0d, leads as written %0d %0d %0d %0d (-1 past the next marker), %s expected",
+          candidate, edge_count, lead_written[0], lead_written[1], lead_written[2], lead_written[3],
+          (beyond == 4'd0) ? "alignment" : $sformatf("refusal of lanes %b", beyond));
+      end
+      state_before = align_state;
+    end
+  end
+
+  // Report the decisions and fail on any that did not follow the lead as written
+  task automatic report_decisions();
+    $display("LATENCY decisions %0d (%0d refusals), %0d answered wrongly, %0d events with no decision due, lead as written nearest the limit %0d",
+      decisions, decisions_refused, wrong_decisions, unexplained, nearest_lead);
+    if (decisions == 0) begin
+      fail_verdict("no decision of the alignment was judged");
+    end
+    if (wrong_decisions != 0 || unexplained != 0) begin
+      fail_verdict($sformatf("%0d decisions answered wrongly and %0d events with no decision due, each answer by the lead as written expected", wrong_decisions, unexplained));
+    end
+  endtask
+
   // Output check against the sent stream
   localparam int AWAIT_MARKER = 0;
   localparam int AWAIT_SEQUENCE = 1;
@@ -789,6 +1046,90 @@
     return counts[0] + counts[1] + counts[2] + counts[3];
   endfunction
 
+  // Watch the alignment answer a lead beyond the accepted skew, and judge it by the lead at the inputs:
+  // from 497 symbols every marker is refused, from 465 to 496 either outcome is allowed
+  task automatic judge_lead();
+    logic [7:0] lane_status [4];
+    logic [7:0] first_sticky;
+    logic [7:0] value;
+    int done;
+    int step;
+    bit must_refuse;
+    must_refuse = lead_max >= REFUSED_LEAD;
+    $display("latency: lead run, leads %0d %0d %0d %0d symbols, %s expected, %0d cycles watched", lead[0], lead[1], lead[2], lead[3],
+      must_refuse ? "refusal" : "alignment or refusal", lead_cycles);
+    in_window = 1'b1;
+    done = 0;
+    while (done < lead_cycles) begin
+      step = (lead_cycles - done > 2000) ? 2000 : lead_cycles - done;
+      step = (done < lead_cycles / 2 && lead_cycles / 2 - done < step) ? lead_cycles / 2 - done : step;
+      repeat (step) @(negedge core_clk);
+      done += step;
+      $display("edge %0d: %0d cycles searching, %0d aligned, %0d valid symbols, deskew overflows %0d %0d %0d %0d, %0d collisions",
+        edge_count, search_cycles, aligned_any, valid_any, deskew_overflows[0], deskew_overflows[1], deskew_overflows[2], deskew_overflows[3], collisions);
+
+      // Clear the status half way, so that the later markers must set it again
+      if (done == lead_cycles / 2) begin
+        ring_read(0, TOP_STICKY, first_sticky);
+        ring_access(1'b1, 0, TOP_STICKY, 8'hFF, value);
+        $display("latency: TOP_STICKY %h at edge %0d, cleared", first_sticky, edge_count);
+      end
+    end
+    in_window = 1'b0;
+    checking = 1'b0;
+
+    // Let the last events reach the snapshots, then read the registers
+    repeat (100) @(negedge core_clk);
+    ring_read(0, TOP_STICKY, top_sticky);
+    ring_read(0, ALIGN_STARTS, starts_read);
+    for (int lane = 0; lane < 4; lane++) begin
+      ring_read(lane + 1, LANE_STATUS, lane_status[lane]);
+    end
+    watching = 1'b0;
+
+    // Report and judge
+    $display("LATENCY lead %0d, cycles %0d searching and %0d aligned of %0d watched, valid symbols %0d, symbol errors %0d",
+      lead_max, search_cycles, aligned_any, lead_cycles, valid_any, symbol_errors);
+    $display("LATENCY deskew overflows lanes 0 to 3: %0d %0d %0d %0d, alignment starts %0d, drops %0d, deskew collisions %0d",
+      deskew_overflows[0], deskew_overflows[1], deskew_overflows[2], deskew_overflows[3], align_starts, drops, collisions);
+    $display("LATENCY registers TOP_STICKY %h before its clear and %h after it, ALIGN_STARTS %0d, LANE_STATUS %h %h %h %h",
+      first_sticky, top_sticky, starts_read, lane_status[0], lane_status[1], lane_status[2], lane_status[3]);
+    report_decisions();
+    if (search_cycles == 0) begin
+      fail_verdict("the alignment never searched, so it was never asked to judge the lead");
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lane_status[lane] != 8'h0F) begin
+        fail_verdict($sformatf("lane %0d LANE_STATUS %h at the end, locked and reading expected", lane, lane_status[lane]));
+      end
+      if (lead[lane] >= REFUSED_LEAD && (!first_sticky[lane] || !top_sticky[lane] || deskew_overflows[lane] < 2)) begin
+        fail_verdict($sformatf("lane %0d leads by %0d and shows deskew_overflow %0d before the clear and %0d after it, with %0d refusals, a refusal at every marker expected",
+          lane, lead[lane], first_sticky[lane], top_sticky[lane], deskew_overflows[lane]));
+      end
+      if (longint'(deskew_overflows[lane]) > search_cycles / SHORTEST_INTERVAL + 2) begin
+        fail_verdict($sformatf("lane %0d refused %0d times in %0d cycles of search, once a marker expected", lane, deskew_overflows[lane], search_cycles));
+      end
+      if (lead[lane] <= ACCEPTED_LEAD && (first_sticky[lane] || top_sticky[lane] || deskew_overflows[lane] != 0)) begin
+        fail_verdict($sformatf("lane %0d leads by %0d, within the accepted skew, and shows deskew_overflow", lane, lead[lane]));
+      end
+    end
+    if (collisions != 0) begin
+      fail_verdict($sformatf("%0d deskew SRAM words read and written in one cycle", collisions));
+    end
+    if (must_refuse && (valid_any != 0 || aligned_any != 0 || align_starts != 0 || starts_read != 8'd0)) begin
+      fail_verdict($sformatf("lead of %0d: %0d valid symbols, %0d cycles aligned and %0d alignment starts, none expected", lead_max, valid_any, aligned_any, align_starts));
+    end
+    if (first_sticky[6:4] != 3'b000 || top_sticky[6:4] != 3'b000 || drops != 0 || symbol_errors != 0) begin
+      fail_verdict($sformatf("lead of %0d: TOP_STICKY %h, %0d drops and %0d symbol errors, no dropped alignment and no error expected", lead_max, top_sticky, drops, symbol_errors));
+    end
+    if (errors == 0) begin
+      $display("LATENCY PASS");
+    end else begin
+      $display("LATENCY FAIL (%0d errors)", errors);
+      $error("latency test failed");
+    end
+  endtask
+
   initial begin
     int waited;
     int done;
@@ -801,7 +1142,22 @@
     void'($value$plusargs("cycles=%d", run_cycles));
     void'($value$plusargs("corrupt_lane=%d", corrupt_lane));
     void'($value$plusargs("corrupt_at=%d", corrupt_at));
+    void'($value$plusargs("skew0=%d", skew[0]));
     void'($value$plusargs("skew1=%d", skew[1]));
+    void'($value$plusargs("skew2=%d", skew[2]));
+    void'($value$plusargs("skew3=%d", skew[3]));
+    void'($value$plusargs("lead_cycles=%d", lead_cycles));
+    lead_run = $test$plusargs("lead_run");
+
+    // Each lane leads the latest one by the difference of their skews
+    lead_max = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      lead[lane] = 0;
+      for (int other = 0; other < 4; other++) begin
+        lead[lane] = (skew[other] - skew[lane] > lead[lane]) ? skew[other] - skew[lane] : lead[lane];
+      end
+      lead_max = (lead[lane] > lead_max) ? lead[lane] : lead_max;
+    end
 
     // Loop: quiet lines leave the phase still, then one word of late edges moves it
     $display("latency: loop from quiet lines");
@@ -834,6 +1190,12 @@
     checking = 1'b1;
     u_line.start(64'd8192);
     use_line = 1'b1;
+
+    // A lead beyond the accepted skew is judged by the alignment's answer alone
+    if (lead_run && lead_max > ACCEPTED_LEAD) begin
+      judge_lead();
+      $finish;
+    end
     tracking = 1'b1;
     waited = 0;
     while (first_output < 0 && waited < 8000) begin
@@ -898,6 +1260,10 @@
       lane_errors[0], lane_errors[1], lane_errors[2], lane_errors[3], top_sticky, starts_read);
     $display("LATENCY loop %0d (min %0d, max %0d over 4 lanes, bound %0d)", loop_max, loop_min, loop_max, LOOP_BOUND);
     $display("LATENCY pipeline %0d (min %0d, max %0d over %0d symbols, bound %0d)", pipeline_max, pipeline_min, pipeline_max, measured, PIPELINE_BOUND);
+    $display("LATENCY deskew collisions %0d", collisions);
+    if (lead_run) begin
+      report_decisions();
+    end
     $display("pin to pin %0d to %0d cycles, elastic buffer residence %0d to %0d, deskew residence %0d to %0d, sample pin to elastic buffer write %0d to %0d", pin_to_pin_min, pin_to_pin_max, eb_min, eb_max, ram_min, ram_max, lane_part_min, lane_part_max);
 
     if (aligned_cycles < MIN_CYCLES || checked < MIN_SYMBOLS) begin
@@ -909,6 +1275,9 @@
     if (total(eb_overflows) + total(eb_underflows) + total(deskew_overflows) != 0) begin
       fail("elastic buffer or deskew overflow");
     end
+    if (collisions != 0) begin
+      fail_verdict($sformatf("%0d deskew SRAM words read and written in one cycle", collisions));
+    end
     if (align_starts != 1 || drops != 0 || hold_limits != 0 || bad_intervals != 0 || total(lock_losses) != 0) begin
       fail("alignment not held through the run");
     end
