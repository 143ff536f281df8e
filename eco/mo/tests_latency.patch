--- a/tests/latency/cdr_rx_latency_tb.sv
+++ b/tests/latency/cdr_rx_latency_tb.sv
@@ -1056,6 +1056,18 @@
     int step;
     bit must_refuse;
     must_refuse = lead_max >= REFUSED_LEAD;
+
+    // Flip a bit of the line after the first aligned output, which an aligned run must count
+    if (corrupt_lane >= 0) begin
+      fork
+        begin
+          wait (valid_any > 0);
+          repeat (200) @(negedge core_clk);
+          flip_one_bit(corrupt_lane);
+          $display("latency: lane %0d corrupted at edge %0d", corrupt_lane, edge_count);
+        end
+      join_none
+    end
     $display("latency: lead run, leads %0d %0d %0d %0d symbols, %s expected, %0d cycles watched", lead[0], lead[1], lead[2], lead[3],
       must_refuse ? "refusal" : "alignment or refusal", lead_cycles);
     in_window = 1'b1;
@@ -1122,6 +1134,24 @@
     if (first_sticky[6:4] != 3'b000 || top_sticky[6:4] != 3'b000 || drops != 0 || symbol_errors != 0) begin
       fail_verdict($sformatf("lead of %0d: TOP_STICKY %h, %0d drops and %0d symbol errors, no dropped alignment and no error expected", lead_max, top_sticky, drops, symbol_errors));
     end
+
+    // A lead from 465 to 496 ends aligned and clean, or refused with nothing valid
+    if (!must_refuse) begin
+      if (align_starts != 0 || aligned_any != 0) begin
+        $display("LATENCY outcome aligned, %0d symbol errors, %0d deskew collisions, %0d refusals before the alignment", symbol_errors, collisions, total(deskew_overflows));
+        if (symbol_errors != 0 || collisions != 0) begin
+          fail_verdict($sformatf("lead of %0d aligned with %0d symbol errors and %0d deskew SRAM words read and written in one cycle, none expected", lead_max, symbol_errors, collisions));
+        end
+      end else if (total(deskew_overflows) != 0) begin
+        $display("LATENCY outcome refused, %0d refusals, %0d valid symbols", total(deskew_overflows), valid_any);
+        if (valid_any != 0) begin
+          fail_verdict($sformatf("lead of %0d refused with %0d valid symbols, none expected", lead_max, valid_any));
+        end
+      end else begin
+        $display("LATENCY outcome none");
+        fail_verdict($sformatf("lead of %0d neither aligned nor refused in %0d cycles", lead_max, lead_cycles));
+      end
+    end
     if (errors == 0) begin
       $display("LATENCY PASS");
     end else begin
