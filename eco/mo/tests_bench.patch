--- a/tb/README.rst
+++ b/tb/README.rst
@@ -566,7 +566,9 @@
      - the whole latency test above, aligned with no symbol error
    * - 465 to 496
      - no drop, no symbol error, no ``deskew_overflow`` for a lane that
-       leads by 464 or less
+       leads by 464 or less, and either an alignment with no symbol error
+       and no SRAM word read and written in one cycle, or ``deskew_overflow``
+       with no valid symbol
    * - 497 and more
      - no valid symbol and no alignment start, ``deskew_overflow`` before and
        after the clear and at least two refusals for every lane that leads
@@ -668,6 +670,88 @@
 written reaches 480 and 481 at several markers, so these runs test the count
 and the comparison at the limit itself.
 
+Release 1.2 runs
+----------------
+
+Release 1.2 adds ``idle_restart``, bit 3 of ``LANE_STICKY``, which is set
+when a lane's loop restarts after 256 words without transitions. The bench
+runs below stop one lane in mid-traffic on a +50 ppm line with the spread at
+30 kHz and skews 0, 100, 50 and 20, and read ``LANE_STICKY`` back to back
+over the loss. ``clear_status`` writes 0F to every ``LANE_STICKY``, so that
+the runs of earlier releases clear the new bit with the others.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Loss
+     - Required
+   * - ``idle_300``
+     - lane 1, 300 cycles
+     - bit 3 read set, never before the 256th cycle of the loss
+   * - ``idle_10000``
+     - lane 3, 10,000 cycles
+     - the same, then 00 after a ring reset
+   * - ``idle_200``
+     - lane 2, 200 cycles
+     - bit 3 never read set
+   * - ``idle_264``
+     - lane 3, 264 cycles, four times
+     - bit 3 read set after every loss
+   * - ``idle_clear``
+     - lane 0, 3,000 cycles
+     - bit 3 set again after a clear in mid-loss
+   * - ``idle_clear_same_cycle``
+     - lane 2, 6,000 cycles
+     - a clear in the ring cycle of a snapshot load leaves bit 3 set, one
+       between loads clears it
+
+After each loss the run requires bit 3 on the stopped lane alone,
+``lock_lost`` on exactly the lanes whose lock-loss event fired, no
+``eb_overflow``, and no symbol error or marker miss on the other lanes. It
+then clears bit 3 alone, requires the write to return it clear and a read
+400 cycles later to show it clear, and makes the checks of every run.
+
+The restart of ``idle_264`` lasts a few words, well under the period of the
+status snapshots, so a bit that only the snapshot's own capture holds is lost
+at some of its four losses.
+
+``idle_clear_same_cycle`` watches the lane's ring node inside the design for
+snapshot loads and for writes to ``LANE_STICKY``. It measures the delay from
+issuing a write to its landing at the node and aims writes of 08 at the next
+load and two cycles before it, until three have landed with a load and
+three between loads, in at most 60 tries. A write returns the register as
+its own ring edge left it, before any later load, so its returned value
+shows which of the set and the clear won.
+
+The latency test's lead runs ``lead470``, ``lead480``, ``lead490`` and
+``lead496`` lead lane 2 by N on skews N, N, 0, N. Every lead run from 465
+to 496 prints its outcome on a ``LATENCY outcome`` line.
+
+``tests/mo.mk`` runs them from ``build/mo/source``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Target
+     - Runs
+   * - ``mo-idle``
+     - the six bench runs above
+   * - ``mo-lead``
+     - the four lead runs
+   * - ``mo-tests-bad``
+     - the bench runs that need bit 3 on release 1.1's sources with these
+       tests, each test bug ``tests/faults/mo_test_*.patch`` in the run
+       that ``tests/mo.mk`` names for it, ``lead470`` with a bit flipped
+       after the alignment and ``lead496`` watched for 300 cycles only
+   * - ``mo-mutants``
+     - every run above on each fault ``tests/faults/mo_*.patch`` of the new
+       RTL other than the test bugs, each of which must be refused with the
+       message on its ``says:`` line
+   * - ``mo-eco-runs``
+     - the runs of ``eco-loss``, ``eco-lead``, ``eco-review`` and
+       ``eco-reset``
+
 Limits
 ------
 
@@ -718,3 +802,7 @@
   from a phase of 0 with the loop at rest.
 - The lead runs count refusals from an event inside the design, and watch
   the SRAMs at their wrapper's ports. A lead of 1,024 or more is not run.
+- A core reset with ``idle_restart`` set is not run, so that the ring side
+  keeps the bit over a core reset alone is not checked.
+- A refused lead from 465 to 496 that still gives valid symbols is judged
+  by the test, but no input that makes one is run.
--- a/tb/cdr_rx_tb.sv
+++ b/tb/cdr_rx_tb.sv
@@ -579,7 +579,7 @@
     ring_set(0, TOP_STICKY, 8'hFF);
     ring_set(0, FILL_OVER, 8'h0F);
     for (int lane = 0; lane < 4; lane++) begin
-      ring_set(lane + 1, LANE_STICKY, 8'h07);
+      ring_set(lane + 1, LANE_STICKY, 8'h0F);
     end
   endtask
 
@@ -1917,7 +1917,7 @@
     foreach (ignored_addresses[k]) begin
       ring_set(4, ignored_addresses[k], 8'h07);
     end
-    expect_read(4, LANE_STICKY, value & 8'h07, "LANE_STICKY after writes to other addresses");
+    expect_read(4, LANE_STICKY, value & 8'h0F, "LANE_STICKY after writes to other addresses");
     ring_write(4, LANE_STICKY, 8'h04, value);
     ring_read(0, TOP_STICKY, value);
     $display("top sticky after the loss: %h", value);
@@ -2287,6 +2287,371 @@
     check_clean(1'b1);
   endtask
 
+  // Losses that restart the loop
+
+  // LANE_STICKY bit 3, idle_restart, and the loss length that restarts the loop
+  localparam logic [7:0] STICKY_IDLE_RESTART = 8'h08;
+  localparam int IDLE_WORDS = 256;
+
+  // Count each lane's lock losses at the event that feeds lock_lost
+  int lock_losses [4] = '{0, 0, 0, 0};
+
+  always @(posedge core_clk) begin
+    if (core_rst_n) begin
+      lock_losses[0] += int'(dut.u_lane0.comma_lost);
+      lock_losses[1] += int'(dut.u_lane1.comma_lost);
+      lock_losses[2] += int'(dut.u_lane2.comma_lost);
+      lock_losses[3] += int'(dut.u_lane3.comma_lost);
+    end
+  end
+
+  // Watch each lane's ring node for snapshot loads and for writes that clear bit 3
+  // The signals are taken at the ring edge that acts on them, and the edges are counted here.
+  logic node_load [4];
+  logic node_clear [4];
+
+  assign node_load[0] = dut.u_lane0.u_ring.snapshot_load;
+  assign node_load[1] = dut.u_lane1.u_ring.snapshot_load;
+  assign node_load[2] = dut.u_lane2.u_ring.snapshot_load;
+  assign node_load[3] = dut.u_lane3.u_ring.snapshot_load;
+  assign node_clear[0] = dut.u_lane0.u_ring.reg_write && dut.u_lane0.u_ring.reg_addr == 8'(LANE_STICKY) && dut.u_lane0.u_ring.reg_wdata[3];
+  assign node_clear[1] = dut.u_lane1.u_ring.reg_write && dut.u_lane1.u_ring.reg_addr == 8'(LANE_STICKY) && dut.u_lane1.u_ring.reg_wdata[3];
+  assign node_clear[2] = dut.u_lane2.u_ring.reg_write && dut.u_lane2.u_ring.reg_addr == 8'(LANE_STICKY) && dut.u_lane2.u_ring.reg_wdata[3];
+  assign node_clear[3] = dut.u_lane3.u_ring.reg_write && dut.u_lane3.u_ring.reg_addr == 8'(LANE_STICKY) && dut.u_lane3.u_ring.reg_wdata[3];
+
+  longint ring_edges = 0;
+  longint load_edge [4] = '{-1, -1, -1, -1};
+  longint load_edge_before [4] = '{-1, -1, -1, -1};
+  longint clear_edge [4] = '{-1, -1, -1, -1};
+  bit clear_with_load [4] = '{0, 0, 0, 0};
+
+  always @(posedge ring_clk) begin
+    ring_edges++;
+    if (ring_rst_n) begin
+      for (int lane = 0; lane < 4; lane++) begin
+        if (node_load[lane]) begin
+          load_edge_before[lane] = load_edge[lane];
+          load_edge[lane] = ring_edges;
+        end
+        if (node_clear[lane]) begin
+          clear_edge[lane] = ring_edges;
+          clear_with_load[lane] = node_load[lane];
+        end
+      end
+    end
+  end
+
+  // Bring up the line of the idle runs and leave every status clear
+  task automatic idle_bring_up();
+    set_skew(0, 100, 50, 20);
+    set_line(50.0, 30.0, 1'b1);
+    bring_up();
+    wait_first_alignment();
+    settle_status(1'b1);
+    run_for(600);
+  endtask
+
+  // Note the cycle in which each lane's transitions come back
+  longint returned_at [4] = '{-1, -1, -1, -1};
+  bit stalled_before [4] = '{0, 0, 0, 0};
+
+  always @(negedge core_clk) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      if (stalled_before[lane] && !u_line.stalled[lane]) begin
+        returned_at[lane] = u_board.cycle;
+      end
+      stalled_before[lane] = u_line.stalled[lane];
+    end
+  end
+
+  // Stop one lane's transitions in mid-traffic
+  int idle_starts;
+  int idle_lock_base [4];
+
+  task automatic idle_stop(input int lane, input int length, output longint stopped);
+    idle_starts = u_board.realignments;
+    idle_lock_base = lock_losses;
+    u_board.tolerated = 0;
+    u_board.tolerate_lane = lane;
+    u_board.resync_allowed = 1'b1;
+    u_line.stall_request[lane] = length;
+    while (!u_line.stalled[lane]) begin
+      wait_cycles(1);
+    end
+    stopped = u_board.cycle;
+    $display("lane %0d stops at cycle %0d for %0d cycles", lane, stopped, length);
+  endtask
+
+  // Read the lane's LANE_STICKY back to back until the given cycle, and give the first cycle after the
+  // stop that read bit 3 set, or -1
+  task automatic idle_poll(input int lane, input longint stopped, input longint last, inout longint first_set);
+    logic [7:0] value;
+    while (u_board.cycle < last) begin
+      ring_read(lane + 1, LANE_STICKY, value);
+      if (value[3] && first_set < 0) begin
+        first_set = u_board.cycle - stopped;
+        $display("lane %0d LANE_STICKY %h, idle_restart read at cycle %0d, %0d cycles after cycle %0d", lane, value, u_board.cycle, first_set, stopped);
+      end
+    end
+  endtask
+
+  // Clear bit 3 alone and give the value that the write returns, which the ring edge of the write left
+  task automatic idle_clear_bit(input int lane, output logic [7:0] value, output bit with_load);
+    ring_write(lane + 1, LANE_STICKY, STICKY_IDLE_RESTART, value);
+    with_load = clear_with_load[lane];
+  endtask
+
+  // Wait for the lane's return and realignment, then check every lane's status and counters
+  task automatic idle_after(input int lane, input int length, input longint stopped, input bit restarted);
+    longint returned;
+    int errors;
+    int losses;
+    logic [7:0] sticky;
+    while (u_line.stalled[lane]) begin
+      wait_cycles(1);
+    end
+    wait_cycles(1);
+    returned = returned_at[lane];
+    $display("lane %0d transitions back at cycle %0d after %0d cycles, %0d flagged symbols passed", lane, returned, returned - stopped, u_board.tolerated);
+    if (u_board.tolerated > 32) begin
+      note_error($sformatf("%0d flagged symbols of the stopped lane left as valid", u_board.tolerated));
+    end
+
+    // A lost lock realigns within the bound after a loss
+    wait_cycles(300);
+    if (lock_losses[lane] != idle_lock_base[lane] || u_board.realignments != idle_starts) begin
+      wait_alignment(idle_starts + 1, ACQUIRE_AFTER_LOSS + 1000);
+      check_acquisition($sformatf("the return of lane %0d after %0d cycles without transitions", lane, length), returned, ACQUIRE_AFTER_LOSS);
+    end
+    u_board.tolerate_lane = -1;
+    u_board.resync_allowed = 1'b0;
+    wait_markers(1);
+
+    // Bit 3 on the stopped lane alone, lock_lost where the lane lost its lock
+    list_size = 0;
+    list_add(0, TOP_STICKY);
+    for (int other = 0; other < 4; other++) begin
+      list_add(other + 1, LANE_STICKY);
+      list_add(other + 1, SYMBOL_ERRORS);
+      list_add(other + 1, SYMBOL_ERRORS + 1);
+      list_add(other + 1, MARKER_MISSES);
+    end
+    list_run();
+    $display("after the loss of %0d cycles: top sticky %h, lane sticky %h %h %h %h, lock losses %0d %0d %0d %0d", length, list_value[0], list_value[1], list_value[5], list_value[9], list_value[13],
+      lock_losses[0] - idle_lock_base[0], lock_losses[1] - idle_lock_base[1], lock_losses[2] - idle_lock_base[2], lock_losses[3] - idle_lock_base[3]);
+    for (int other = 0; other < 4; other++) begin
+      sticky = list_value[1 + 4 * other];
+      errors = int'({list_value[3 + 4 * other], list_value[2 + 4 * other]}) - base_errors[other];
+      losses = lock_losses[other] - idle_lock_base[other];
+      if (sticky[2] != (losses != 0)) begin
+        note_error($sformatf("lane %0d LANE_STICKY %h after %0d lock losses, lock_lost %0d expected", other, sticky, losses, losses != 0));
+      end
+      if (other == lane) begin
+        if (sticky[3] != restarted || sticky[0]) begin
+          note_error($sformatf("lane %0d LANE_STICKY %h after its loss of %0d cycles, idle_restart %0d and no overflow expected", lane, sticky, length, restarted));
+        end
+      end else if (sticky != 8'h00 || errors != 0 || int'(list_value[4 + 4 * other]) != base_misses[other]) begin
+        note_error($sformatf("lane %0d LANE_STICKY %h, %0d symbol errors and %0d marker misses over the idle loss of lane %0d", other, sticky, errors, int'(list_value[4 + 4 * other]) - base_misses[other], lane));
+      end
+    end
+  endtask
+
+  // Clear bit 3 after the loss, require it to stay clear, then check clean traffic on every lane
+  task automatic idle_finish(input int lane);
+    logic [7:0] value;
+    bit with_load;
+    idle_clear_bit(lane, value, with_load);
+    $display("lane %0d bit 3 cleared after the loss, the write returned %h", lane, value);
+    if (value[3]) begin
+      note_error($sformatf("lane %0d LANE_STICKY %h after a clear of bit 3 that followed the loss, bit 3 clear expected", lane, value));
+    end
+    wait_cycles(400);
+    ring_read(lane + 1, LANE_STICKY, value);
+    if (value[3]) begin
+      note_error($sformatf("lane %0d LANE_STICKY %h 400 cycles after a clear that followed the loss, bit 3 set again", lane, value));
+    end
+    clear_status();
+    take_baseline();
+    expected_starts = u_board.realignments - run_alignments;
+    run_for(1000);
+    check_clean(1'b1);
+  endtask
+
+  // A loss of the given length, with bit 3 read back to back over it
+  task automatic run_idle_loss(input int lane, input int length);
+    longint stopped;
+    longint first_set = -1;
+    bit restarted;
+    restarted = length >= IDLE_WORDS;
+    idle_bring_up();
+    idle_stop(lane, length, stopped);
+    idle_poll(lane, stopped, stopped + longint'(length) + 400, first_set);
+    if (restarted && first_set < 0) begin
+      note_error($sformatf("lane %0d never read idle_restart over a loss of %0d cycles and the 400 after it", lane, length));
+    end
+    if (!restarted && first_set >= 0) begin
+      note_error($sformatf("lane %0d read idle_restart %0d cycles after the stop of a loss of %0d cycles, shorter than %0d", lane, first_set, length, IDLE_WORDS));
+    end
+    if (first_set >= 0 && first_set < IDLE_WORDS) begin
+      note_error($sformatf("lane %0d read idle_restart %0d cycles after the stop, before %0d words without transitions", lane, first_set, IDLE_WORDS));
+    end
+    idle_after(lane, length, stopped, restarted);
+
+    // A ring reset clears the bit
+    if (length >= 10000) begin
+      ring_reset(RING_RESET_CYCLES);
+      first_ring_cycle();
+      expect_read(lane + 1, LANE_STICKY, 0, "LANE_STICKY after a ring reset with idle_restart set");
+      write_fill_limit(lead_max + 32);
+      wait_cycles(400);
+    end
+    idle_finish(lane);
+  endtask
+
+  // Losses just past the restart, whose few restarting words must each set the bit
+  // The restart lasts well under a snapshot period here, so each loss meets the snapshots at another phase.
+  task automatic run_idle_short_restarts(input int lane, input int length, input int losses);
+    longint stopped;
+    longint first_set;
+    logic [7:0] value;
+    bit with_load;
+    idle_bring_up();
+    for (int loss = 0; loss < losses; loss++) begin
+      first_set = -1;
+      idle_stop(lane, length, stopped);
+      idle_poll(lane, stopped, stopped + longint'(length) + 400, first_set);
+      if (first_set < 0) begin
+        note_error($sformatf("lane %0d never read idle_restart over loss %0d of %0d cycles and the 400 after it", lane, loss + 1, length));
+      end
+      idle_after(lane, length, stopped, 1'b1);
+      idle_clear_bit(lane, value, with_load);
+      ring_set(lane + 1, LANE_STICKY, 8'h0F);
+      clear_status();
+      take_baseline();
+      run_for(300 + 97 * loss);
+    end
+    idle_finish(lane);
+  endtask
+
+  // Clear bit 3 during a loss, which must set it again, and after the loss, which must leave it clear
+  task automatic run_idle_clear();
+    int lane = 0;
+    int length = 3000;
+    longint stopped;
+    longint first_set = -1;
+    longint cleared;
+    longint set_again = -1;
+    logic [7:0] value;
+    bit with_load;
+    idle_bring_up();
+    idle_stop(lane, length, stopped);
+    idle_poll(lane, stopped, stopped + 1200, first_set);
+    if (first_set < 0) begin
+      note_error($sformatf("lane %0d never read idle_restart in the first 1200 cycles of a loss", lane));
+    end
+
+    // Clear in mid-loss, and read until the next snapshot sets the bit again
+    idle_clear_bit(lane, value, with_load);
+    cleared = u_board.cycle;
+    $display("lane %0d bit 3 cleared %0d cycles into the loss, the write returned %h, %s", lane, cleared - stopped, value, with_load ? "with a snapshot load" : "between snapshot loads");
+    if (value[3] && !with_load) begin
+      note_error($sformatf("lane %0d LANE_STICKY %h from a clear of bit 3 between snapshot loads, bit 3 clear expected", lane, value));
+    end
+    idle_poll(lane, cleared, cleared + 400, set_again);
+    if (set_again < 0) begin
+      note_error($sformatf("lane %0d idle_restart not set again within 400 cycles of a clear during the loss", lane));
+    end
+    if (u_board.cycle > stopped + longint'(length)) begin
+      note_error("the loss ended before the clear during it was followed");
+    end
+    idle_after(lane, length, stopped, 1'b1);
+    idle_finish(lane);
+  endtask
+
+  // A clear of bit 3 in the ring edge of a snapshot load that sets it: the set wins
+  // The write is aimed by the period of the lane's snapshot loads and its own delay to the node, and
+  // the watch of the node tells which writes met a load. A write's returned value is the register
+  // just after its edge, before the next load.
+  localparam int SAME_CYCLE_TRIES = 60;
+
+  task automatic run_idle_clear_same_cycle();
+    int lane = 2;
+    int length = 6000;
+    longint stopped;
+    longint first_set = -1;
+    longint issued;
+    longint delay;
+    longint period;
+    longint next_load;
+    longint aim;
+    logic [7:0] value;
+    bit with_load;
+    int together = 0;
+    int apart = 0;
+    int tries = 0;
+    idle_bring_up();
+    idle_stop(lane, length, stopped);
+    idle_poll(lane, stopped, stopped + 600, first_set);
+    if (first_set < 0) begin
+      note_error($sformatf("lane %0d never read idle_restart in the first 600 cycles of a loss", lane));
+    end
+
+    // Find the write's delay from the ring edge at which it is issued to the edge at which it lands
+    @(negedge ring_clk);
+    issued = ring_edges;
+    @(posedge ring_clk);
+    idle_clear_bit(lane, value, with_load);
+    delay = clear_edge[lane] - issued;
+    $display("lane %0d clears land %0d ring edges after their issue", lane, delay);
+
+    // Aim clears at the next load and between loads until each has landed three times
+    while ((together < 3 || apart < 3) && tries < SAME_CYCLE_TRIES && u_board.cycle < stopped + longint'(length) - 400) begin
+      tries++;
+      @(negedge ring_clk);
+      while (load_edge_before[lane] < 0 || load_edge[lane] <= issued) begin
+        @(negedge ring_clk);
+      end
+      period = load_edge[lane] - load_edge_before[lane];
+      next_load = load_edge[lane] + period;
+      aim = (together < 3 && (tries % 2 == 1 || apart >= 3)) ? 0 : 2;
+      while (ring_edges + delay != next_load - aim) begin
+        @(negedge ring_clk);
+        if (ring_edges + delay > next_load - aim) begin
+          next_load = load_edge[lane] + period;
+          while (ring_edges + delay > next_load - aim) begin
+            next_load += period;
+          end
+        end
+      end
+      issued = ring_edges;
+      @(posedge ring_clk);
+      idle_clear_bit(lane, value, with_load);
+      if (clear_edge[lane] <= issued) begin
+        $display("lane %0d clear issued at ring edge %0d not seen at the node", lane, issued);
+        continue;
+      end
+      if (with_load) begin
+        together++;
+        $display("lane %0d clear landed at ring edge %0d with a snapshot load (period %0d), the write returned %h", lane, clear_edge[lane], period, value);
+        if (!value[3]) begin
+          note_error($sformatf("lane %0d LANE_STICKY %h from a clear that landed in the ring cycle of a snapshot load during the loss, the set winning expected", lane, value));
+        end
+      end else begin
+        apart++;
+        $display("lane %0d clear landed at ring edge %0d between snapshot loads (period %0d), the write returned %h", lane, clear_edge[lane], period, value);
+        if (value[3]) begin
+          note_error($sformatf("lane %0d LANE_STICKY %h from a clear that landed between snapshot loads, bit 3 clear expected", lane, value));
+        end
+      end
+    end
+    $display("%0d clears in the ring cycle of a snapshot load and %0d between loads in %0d tries", together, apart, tries);
+    if (together < 3 || apart < 3) begin
+      note_error($sformatf("%0d clears landed in the ring cycle of a snapshot load and %0d between loads in %0d tries, 3 of each expected", together, apart, tries));
+    end
+    idle_after(lane, length, stopped, 1'b1);
+    idle_finish(lane);
+  endtask
+
   // Comma offsets on a nominal line without jitter
 
   // Read each lane's pick offset a few times. A pick that moves between offsets 3 and 0 makes the
@@ -2687,7 +3052,7 @@
 
   // Run one named run
   task automatic run_named(input string name, input bit chained);
-    if (chained && !(name inside {"comma_offsets", "loss_slow", "loss_fast", "loss_spread", "loss_acquire", "loss_lagging", "thresholds_lagging", "loss_short"})) begin
+    if (chained && !(name inside {"comma_offsets", "loss_slow", "loss_fast", "loss_spread", "loss_acquire", "loss_lagging", "thresholds_lagging", "loss_short", "idle_300", "idle_10000", "idle_200", "idle_264", "idle_clear", "idle_clear_same_cycle"})) begin
       note_error($sformatf("run %s cannot follow another run", name));
       return;
     end
@@ -2713,6 +3078,12 @@
       "loss_lagging": run_loss_lagging();
       "thresholds_lagging": run_thresholds_lagging();
       "loss_short": run_loss_short();
+      "idle_300": run_idle_loss(1, 300);
+      "idle_10000": run_idle_loss(3, 10000);
+      "idle_200": run_idle_loss(2, 200);
+      "idle_264": run_idle_short_restarts(3, 264, 4);
+      "idle_clear": run_idle_clear();
+      "idle_clear_same_cycle": run_idle_clear_same_cycle();
       default: note_error($sformatf("unknown test %s", name));
     endcase
   endtask
