--- a/rtl/cdr_transition_vote.sv
+++ b/rtl/cdr_transition_vote.sv
@@ -6,7 +6,8 @@
   input  logic [47:0]       samples,
   input  logic              previous_last,
   input  logic [1:0]        pick_offset,
-  output logic signed [6:0] phase_error
+  output logic signed [6:0] phase_error,
+  output logic              transitions
 );
 
   logic [47:0] edges;
@@ -46,11 +47,15 @@
   assign late_count = count_q[pick_offset + 2'd1] + count_q[pick_offset + 2'd2];
 
   // Stage 3 error
+  // A word without transitions is flagged beside its error, so that the loop filter holds its
+  // integrators while the line is idle.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       phase_error <= '0;
+      transitions <= 1'b0;
     end else begin
       phase_error <= $signed({1'b0, early_count}) - $signed({1'b0, late_count});
+      transitions <= (count_q[0] != '0) || (count_q[1] != '0) || (count_q[2] != '0) || (count_q[3] != '0);
     end
   end
 
--- a/rtl/cdr_loop_filter.sv
+++ b/rtl/cdr_loop_filter.sv
@@ -4,6 +4,7 @@
   input  logic              clk,
   input  logic              rst_n,
   input  logic signed [6:0] phase_error,
+  input  logic              transitions,
   input  logic [4:0]        prop_shift,
   input  logic [4:0]        freq_shift,
   input  logic [4:0]        ramp_shift,
@@ -65,6 +66,25 @@
   assign step = frequency_q[17:0] + (loop_freeze ? 18'd0 : prop_term);
   assign phase_sum = {1'b0, phase} + {1'b0, step};
 
+  // Count the words without transitions
+  // After 256 of them the loop restarts from the centre of the accepted line rates (-2,500 ppm) with
+  // no ramp, so that a long loss, or a loss during acquisition, is never followed by a pull-in from a
+  // frequency or ramp that the line has left.
+  localparam logic [8:0] IDLE_RESTART = 9'd256;
+  localparam logic signed [23:0] FREQUENCY_CENTRE = 24'sd7884;
+
+  logic [8:0] idle_words;
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      idle_words <= '0;
+    end else if (transitions) begin
+      idle_words <= '0;
+    end else if (idle_words != IDLE_RESTART) begin
+      idle_words <= idle_words + 9'd1;
+    end
+  end
+
   // Stage 4 integrators
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -74,7 +94,10 @@
       wrap_up <= 1'b0;
       wrap_down <= 1'b0;
     end else begin
-      if (!loop_freeze) begin
+      if (idle_words == IDLE_RESTART) begin
+        ramp_q <= '0;
+        frequency_q <= FREQUENCY_CENTRE;
+      end else if (!loop_freeze && transitions) begin
         ramp_q <= ramp_next;
         frequency_q <= frequency_next;
       end
--- a/rtl/cdr_lane.sv
+++ b/rtl/cdr_lane.sv
@@ -37,6 +37,7 @@
   logic [3:0]         picked_count;
   logic [1:0]         picked_offset;
   logic signed [6:0]  phase_error;
+  logic               transitions;
   logic [17:0]        phase;
   logic [23:0]        frequency;
   logic               wrap_up;
@@ -108,13 +109,15 @@
     .samples      (sample_q),
     .previous_last(previous_q[47]),
     .pick_offset  (picked_offset),
-    .phase_error  (phase_error)
+    .phase_error  (phase_error),
+    .transitions  (transitions)
   );
 
   cdr_loop_filter u_filter (
     .clk        (core_clk),
     .rst_n      (core_rst_q),
     .phase_error(phase_error),
+    .transitions(transitions),
     .prop_shift (prop_shift),
     .freq_shift (freq_shift),
     .ramp_shift (ramp_shift),
