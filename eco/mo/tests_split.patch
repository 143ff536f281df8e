--- a/tb/cdr_rx_tb.sv
+++ b/tb/cdr_rx_tb.sv
@@ -3266,47 +3266,290 @@
     $display("both resets on for the next run");
   endtask
 
+  // Start each run in a process of its own
+  // The simulator compiles a process as one function. With every run called from one process, that
+  // function took most of the bench's build time, so each run waits here for its number instead.
+  localparam int RUNS = 32;
+  string run_table [RUNS] = '{
+    "workload",
+    "skew_max",
+    "rate_slow",
+    "registers",
+    "reset_core",
+    "reset_ring",
+    "reset_both",
+    "skip_diff",
+    "corrupt",
+    "lane_loss",
+    "lane_map",
+    "drops",
+    "long_fill",
+    "comma_offsets",
+    "loss_slow",
+    "loss_fast",
+    "loss_spread",
+    "loss_acquire",
+    "loss_lagging",
+    "thresholds_lagging",
+    "loss_short",
+    "idle_300",
+    "idle_10000",
+    "idle_200",
+    "idle_264",
+    "idle_clear",
+    "idle_clear_same_cycle",
+    "idle_exact",
+    "idle_clear_return",
+    "idle_ring_reset",
+    "idle_frozen",
+    "idle_core_reset"
+  };
+  int current_run = -1;
+  bit run_over = 1'b0;
+
+  initial forever begin
+    wait (current_run == 0);
+    run_workload();
+    run_over = 1'b1;
+    wait (current_run != 0);
+  end
+
+  initial forever begin
+    wait (current_run == 1);
+    run_skew_max();
+    run_over = 1'b1;
+    wait (current_run != 1);
+  end
+
+  initial forever begin
+    wait (current_run == 2);
+    run_rate_slow();
+    run_over = 1'b1;
+    wait (current_run != 2);
+  end
+
+  initial forever begin
+    wait (current_run == 3);
+    run_registers();
+    run_over = 1'b1;
+    wait (current_run != 3);
+  end
+
+  initial forever begin
+    wait (current_run == 4);
+    run_reset_core();
+    run_over = 1'b1;
+    wait (current_run != 4);
+  end
+
+  initial forever begin
+    wait (current_run == 5);
+    run_reset_ring();
+    run_over = 1'b1;
+    wait (current_run != 5);
+  end
+
+  initial forever begin
+    wait (current_run == 6);
+    run_reset_both();
+    run_over = 1'b1;
+    wait (current_run != 6);
+  end
+
+  initial forever begin
+    wait (current_run == 7);
+    run_skip_diff();
+    run_over = 1'b1;
+    wait (current_run != 7);
+  end
+
+  initial forever begin
+    wait (current_run == 8);
+    run_corrupt();
+    run_over = 1'b1;
+    wait (current_run != 8);
+  end
+
+  initial forever begin
+    wait (current_run == 9);
+    run_lane_loss();
+    run_over = 1'b1;
+    wait (current_run != 9);
+  end
+
+  initial forever begin
+    wait (current_run == 10);
+    run_lane_map();
+    run_over = 1'b1;
+    wait (current_run != 10);
+  end
+
+  initial forever begin
+    wait (current_run == 11);
+    run_drops();
+    run_over = 1'b1;
+    wait (current_run != 11);
+  end
+
+  initial forever begin
+    wait (current_run == 12);
+    run_long_fill();
+    run_over = 1'b1;
+    wait (current_run != 12);
+  end
+
+  initial forever begin
+    wait (current_run == 13);
+    run_comma_offsets();
+    run_over = 1'b1;
+    wait (current_run != 13);
+  end
+
+  initial forever begin
+    wait (current_run == 14);
+    run_losses(1'b0);
+    run_over = 1'b1;
+    wait (current_run != 14);
+  end
+
+  initial forever begin
+    wait (current_run == 15);
+    run_losses(1'b1);
+    run_over = 1'b1;
+    wait (current_run != 15);
+  end
+
+  initial forever begin
+    wait (current_run == 16);
+    run_loss_spread();
+    run_over = 1'b1;
+    wait (current_run != 16);
+  end
+
+  initial forever begin
+    wait (current_run == 17);
+    run_loss_acquire();
+    run_over = 1'b1;
+    wait (current_run != 17);
+  end
+
+  initial forever begin
+    wait (current_run == 18);
+    run_loss_lagging();
+    run_over = 1'b1;
+    wait (current_run != 18);
+  end
+
+  initial forever begin
+    wait (current_run == 19);
+    run_thresholds_lagging();
+    run_over = 1'b1;
+    wait (current_run != 19);
+  end
+
+  initial forever begin
+    wait (current_run == 20);
+    run_loss_short();
+    run_over = 1'b1;
+    wait (current_run != 20);
+  end
+
+  initial forever begin
+    wait (current_run == 21);
+    run_idle_loss(1, 300);
+    run_over = 1'b1;
+    wait (current_run != 21);
+  end
+
+  initial forever begin
+    wait (current_run == 22);
+    run_idle_loss(3, 10000);
+    run_over = 1'b1;
+    wait (current_run != 22);
+  end
+
+  initial forever begin
+    wait (current_run == 23);
+    run_idle_loss(2, 200);
+    run_over = 1'b1;
+    wait (current_run != 23);
+  end
+
+  initial forever begin
+    wait (current_run == 24);
+    run_idle_short_restarts(3, 264, 4);
+    run_over = 1'b1;
+    wait (current_run != 24);
+  end
+
+  initial forever begin
+    wait (current_run == 25);
+    run_idle_clear();
+    run_over = 1'b1;
+    wait (current_run != 25);
+  end
+
+  initial forever begin
+    wait (current_run == 26);
+    run_idle_clear_same_cycle();
+    run_over = 1'b1;
+    wait (current_run != 26);
+  end
+
+  initial forever begin
+    wait (current_run == 27);
+    run_idle_exact();
+    run_over = 1'b1;
+    wait (current_run != 27);
+  end
+
+  initial forever begin
+    wait (current_run == 28);
+    run_idle_clear_return();
+    run_over = 1'b1;
+    wait (current_run != 28);
+  end
+
+  initial forever begin
+    wait (current_run == 29);
+    run_idle_ring_reset();
+    run_over = 1'b1;
+    wait (current_run != 29);
+  end
+
+  initial forever begin
+    wait (current_run == 30);
+    run_idle_frozen();
+    run_over = 1'b1;
+    wait (current_run != 30);
+  end
+
+  initial forever begin
+    wait (current_run == 31);
+    run_idle_core_reset();
+    run_over = 1'b1;
+    wait (current_run != 31);
+  end
+
   // Run one named run
   task automatic run_named(input string name, input bit chained);
     if (chained && !(name inside {"comma_offsets", "loss_slow", "loss_fast", "loss_spread", "loss_acquire", "loss_lagging", "thresholds_lagging", "loss_short", "idle_300", "idle_10000", "idle_200", "idle_264", "idle_clear", "idle_clear_same_cycle", "idle_exact", "idle_clear_return", "idle_ring_reset", "idle_frozen", "idle_core_reset"})) begin
       note_error($sformatf("run %s cannot follow another run", name));
       return;
     end
-    case (name)
-      "workload": run_workload();
-      "skew_max": run_skew_max();
-      "rate_slow": run_rate_slow();
-      "registers": run_registers();
-      "reset_core": run_reset_core();
-      "reset_ring": run_reset_ring();
-      "reset_both": run_reset_both();
-      "skip_diff": run_skip_diff();
-      "corrupt": run_corrupt();
-      "lane_loss": run_lane_loss();
-      "lane_map": run_lane_map();
-      "drops": run_drops();
-      "long_fill": run_long_fill();
-      "comma_offsets": run_comma_offsets();
-      "loss_slow": run_losses(1'b0);
-      "loss_fast": run_losses(1'b1);
-      "loss_spread": run_loss_spread();
-      "loss_acquire": run_loss_acquire();
-      "loss_lagging": run_loss_lagging();
-      "thresholds_lagging": run_thresholds_lagging();
-      "loss_short": run_loss_short();
-      "idle_300": run_idle_loss(1, 300);
-      "idle_10000": run_idle_loss(3, 10000);
-      "idle_200": run_idle_loss(2, 200);
-      "idle_264": run_idle_short_restarts(3, 264, 4);
-      "idle_clear": run_idle_clear();
-      "idle_clear_same_cycle": run_idle_clear_same_cycle();
-      "idle_exact": run_idle_exact();
-      "idle_clear_return": run_idle_clear_return();
-      "idle_ring_reset": run_idle_ring_reset();
-      "idle_frozen": run_idle_frozen();
-      "idle_core_reset": run_idle_core_reset();
-      default: note_error($sformatf("unknown test %s", name));
-    endcase
+    current_run = -1;
+    foreach (run_table[k]) begin
+      if (run_table[k] == name) begin
+        current_run = k;
+      end
+    end
+    if (current_run < 0) begin
+      note_error($sformatf("unknown test %s", name));
+      return;
+    end
+    wait (run_over);
+    run_over = 1'b0;
+    current_run = -1;
   endtask
 
   // Start, watchdog and verdict
