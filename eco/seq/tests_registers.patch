--- a/tb/cdr_rx_tb.sv
+++ b/tb/cdr_rx_tb.sv
@@ -1040,16 +1040,18 @@
     expect_read(0, ALIGN_STATUS, 8'hF2, "ALIGN_STATUS");
 
     // Frequency readback against the line offset
+    // Single reads scatter by up to 60% around the offset with the loop's dither, so the average of 16
+    // reads is held to 25%. Four reads within 40% passed a lane whose proportional path was offset.
     expected = -300.0e-6 / (1.0 + 300.0e-6) * 48.0 * 65536.0;
     for (int lane = 0; lane < 4; lane++) begin
       average = 0.0;
-      for (int k = 0; k < 4; k++) begin
+      for (int k = 0; k < 16; k++) begin
         read_wide(lane + 1, FREQUENCY, 3, frequency);
         frequency = (frequency ^ 64'h80_0000) - 64'h80_0000;
-        average += real'(frequency) / 4.0;
+        average += real'(frequency) / 16.0;
       end
       $display("lane %0d FREQUENCY %0.0f on average, %0.0f expected for the line offset", lane, average, expected);
-      if (average > expected * 0.6 || average < expected * 1.4) begin
+      if (average > expected * 0.75 || average < expected * 1.25) begin
         note_error($sformatf("lane %0d FREQUENCY %0.0f on average, expected about %0.0f", lane, average, expected));
       end
     end
