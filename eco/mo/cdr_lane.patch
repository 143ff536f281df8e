--- a/rtl/cdr_lane.sv
+++ b/rtl/cdr_lane.sv
@@ -38,6 +38,7 @@
   logic [1:0]         picked_offset;
   logic signed [6:0]  phase_error;
   logic               transitions;
+  logic               idle_restart;
   logic [17:0]        phase;
   logic [23:0]        frequency;
   logic               wrap_up;
@@ -125,7 +126,8 @@
     .phase      (phase),
     .frequency  (frequency),
     .wrap_up    (wrap_up),
-    .wrap_down  (wrap_down)
+    .wrap_down  (wrap_down),
+    .idle_restart(idle_restart)
   );
 
   cdr_pick_shifter u_shifter (
@@ -291,6 +293,7 @@
     .ev_skip_added   (ev_skip_added),
     .ev_skip_removed (ev_skip_removed),
     .ev_marker_miss  (marker_miss),
+    .ev_idle_restart (idle_restart),
     .eb_fill         (eb_fill),
     .phase           (phase),
     .frequency       (frequency)
--- a/rtl/cdr_lane_ring.sv
+++ b/rtl/cdr_lane_ring.sv
@@ -30,6 +30,7 @@
   input  logic        ev_skip_added,
   input  logic        ev_skip_removed,
   input  logic        ev_marker_miss,
+  input  logic        ev_idle_restart,
   input  logic [6:0]  eb_fill,
   input  logic [17:0] phase,
   input  logic [23:0] frequency
@@ -217,16 +218,18 @@
   end
 
   // Collect sticky bits, an arriving event wins over a clear
-  logic [2:0] sticky;
-  logic [2:0] sticky_clear;
-  logic [2:0] sticky_set;
+  // Bit 3, idle_restart, comes in its own held register beside the status.
+  logic [3:0] sticky;
+  logic [3:0] sticky_clear;
+  logic [3:0] sticky_set;
+  logic       held_idle_restart;
 
-  assign sticky_clear = (reg_write && reg_addr == ADDR_LANE_STICKY) ? reg_wdata[2:0] : 3'd0;
-  assign sticky_set = snapshot_load ? held[HELD_WIDTH-1:STATUS_WIDTH] : 3'd0;
+  assign sticky_clear = (reg_write && reg_addr == ADDR_LANE_STICKY) ? reg_wdata[3:0] : 4'd0;
+  assign sticky_set = snapshot_load ? {held_idle_restart, held[HELD_WIDTH-1:STATUS_WIDTH]} : 4'd0;
 
   always_ff @(posedge ring_clk) begin
     if (!ring_rst_n) begin
-      sticky <= 3'd0;
+      sticky <= 4'd0;
     end else begin
       sticky <= (sticky & ~sticky_clear) | sticky_set;
     end
@@ -266,7 +269,7 @@
       ADDR_EB_LOW: reg_rdata = {2'd0, ring_eb_low};
       ADDR_EB_HIGH: reg_rdata = {2'd0, ring_eb_high};
       ADDR_LANE_STATUS: reg_rdata = {4'd0, snapshot_status};
-      ADDR_LANE_STICKY: reg_rdata = {5'd0, sticky};
+      ADDR_LANE_STICKY: reg_rdata = {4'd0, sticky};
       ADDR_SYMBOL_ERRORS: reg_rdata = capture_symbol_errors[7:0];
       ADDR_SYMBOL_ERRORS_HIGH: reg_rdata = capture_symbol_errors[15:8];
       ADDR_SKIP_ADDED: reg_rdata = snapshot_skip_added;
@@ -453,21 +456,22 @@
   );
 
   // Collect events between snapshots
+  // The idle restart comes from a register of the loop filter, so it is not registered again.
   logic       status_capture;
-  logic [2:0] events_now;
-  logic [2:0] events_collected;
+  logic [3:0] events_now;
+  logic [3:0] events_collected;
 
   assign status_capture = status_request_core & ~status_ack;
-  assign events_now = {event_lock_lost, event_underflow, event_overflow};
+  assign events_now = {ev_idle_restart, event_lock_lost, event_underflow, event_overflow};
 
   always_ff @(posedge core_clk) begin
     if (!core_rst_n) begin
       status_ack <= 1'b0;
-      events_collected <= 3'd0;
+      events_collected <= 4'd0;
     end else begin
       if (status_capture) begin
         status_ack <= 1'b1;
-        events_collected <= 3'd0;
+        events_collected <= 4'd0;
       end else begin
         if (!status_request_core) begin
           status_ack <= 1'b0;
@@ -482,7 +486,7 @@
   logic [HELD_WIDTH-1:0] status_now;
 
   assign status_now = {
-    events_collected | events_now,
+    events_collected[2:0] | events_now[2:0],
     frequency,
     phase,
     eb_fill,
@@ -507,4 +511,13 @@
     .q(held)
   );
 
+  // Hold the idle restart beside the status, loaded at the same capture
+  always_ff @(posedge core_clk) begin
+    if (!core_rst_n) begin
+      held_idle_restart <= 1'b0;
+    end else if (status_capture) begin
+      held_idle_restart <= events_collected[3] | events_now[3];
+    end
+  end
+
 endmodule
--- a/rtl/cdr_loop_filter.sv
+++ b/rtl/cdr_loop_filter.sv
@@ -12,7 +12,8 @@
   output logic [17:0]       phase,
   output logic [23:0]       frequency,
   output logic              wrap_up,
-  output logic              wrap_down
+  output logic              wrap_down,
+  output logic              idle_restart
 );
 
   localparam logic signed [23:0] LARGEST = 24'sh7fffff;
@@ -85,6 +86,10 @@
     end
   end
 
+  // Report the restart in every word that restarts the loop
+  // The count stops at 256, so its top bit alone marks those words.
+  assign idle_restart = idle_words[8];
+
   // Stage 4 integrators
   always_ff @(posedge clk) begin
     if (!rst_n) begin
