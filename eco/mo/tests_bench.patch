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
@@ -668,6 +670,124 @@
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
+A stall sends the lane's symbols as code 0 from a symbol boundary. A hold
+sets whole words of the lane's samples to 0 instead, starting after a word
+whose last sample has the requested level, and flags every symbol that it
+touches as lost. Holds give the exact word counts that the restart depends
+on.
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Loss
+     - Required
+   * - ``idle_300``
+     - lane 1, stall of 300 cycles
+     - bit 3 read set, never before the 256th cycle of the loss
+   * - ``idle_10000``
+     - lane 3, stall of 10,000 cycles
+     - the same, then 00 after a ring reset
+   * - ``idle_200``
+     - lane 2, stall of 200 cycles
+     - bit 3 never read set
+   * - ``idle_264``
+     - lane 3, stall of 264 cycles, four times
+     - bit 3 read set after every loss
+   * - ``idle_clear``
+     - lane 0, stall of 3,000 cycles
+     - bit 3 set again after a clear in mid-loss
+   * - ``idle_clear_same_cycle``
+     - lane 2, stall of 6,000 cycles
+     - clears at each ring phase of two snapshot periods, of which those
+       of one phase return bit 3 set and the others return it clear
+   * - ``idle_exact``
+     - lane 1, holds of 255, 256 and 257 words, each after a last sample
+       of 0 and of 1
+     - bit 3 set after 257 words, and after 256 words that follow a 0,
+       never otherwise
+   * - ``idle_clear_return``
+     - lane 0, seven holds of 400 words
+     - a clear landing in the first ring cycle that is 6 cycles or more
+       after the return, at each phase of the snapshot period, reads set
+       again at least once, and one landing two periods later leaves the
+       bit clear
+   * - ``idle_ring_reset``
+     - lane 3, eight holds of 1,000 words
+     - 08 after a ring reset 100 ring cycles before the return, bit 3 set
+       after at least one reset from 3 cycles before the return to 2 after
+       it, never after a later reset than one that left it clear, and clear
+       after a reset 16 cycles after the return
+   * - ``idle_frozen``
+     - lane 2, stall of 300 cycles with ``LOOP_CONTROL`` 01, without spread
+     - ``FREQUENCY`` held over the first words, 7,884 after the restart and
+       after the return, and bit 3 set
+   * - ``idle_core_reset``
+     - lane 1, stall of 2,500 cycles with a core reset in it
+     - bit 3 still set after the reset, and after a clear set again 256 to
+       556 cycles after it
+
+After each loss the run requires bit 3 on the stopped lane alone,
+``lock_lost`` on the stopped lane alone for a loss of 16 cycles or more, no
+``eb_overflow``, and no symbol error or marker miss on the other lanes. It
+then clears bit 3 alone, requires the write to return it clear and a read
+400 cycles later to show it clear, and makes the checks of every run.
+``idle_ring_reset`` does not check ``lock_lost`` on the stopped lane,
+because the reset clears it and the relock after the return can set it
+again.
+
+The restart of ``idle_264`` lasts a few words, well under the period of the
+status snapshots, so a bit that only the snapshot's own capture holds is lost
+at some of its four losses.
+
+The bench reaches the design through its ports only, so the runs that aim a
+write take its timing from the ring. A write to lane L acts at the ring edge
+L + 4 cycles after the cycle in which its first word is sent, and returns the
+register as that edge left it. Snapshots load every 6 ring cycles, so the
+clears of ``idle_clear_same_cycle``, sent 11 ring cycles apart, cover every
+phase of the period twice. A clear that lands with a load returns bit 3
+set, because the set wins, and a clear at any other phase returns it clear.
+``idle_clear_return`` and ``idle_ring_reset`` place the end of each hold at
+a chosen phase of the ring cycle count.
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
+     - the eleven bench runs above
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
 
@@ -718,3 +838,8 @@
   from a phase of 0 with the loop at rest.
 - The lead runs count refusals from an event inside the design, and watch
   the SRAMs at their wrapper's ports. A lead of 1,024 or more is not run.
+- The runs of bit 3 use one line and one seed. The phase of the snapshots
+  is inferred from the values that the clears return, and no run checks
+  which ring cycle a load falls in.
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
@@ -2287,6 +2287,587 @@
     check_clean(1'b1);
   endtask
 
+  // Losses that restart the loop
+
+  // LANE_STICKY bit 3, idle_restart, and the loss length that restarts the loop
+  localparam logic [7:0] STICKY_IDLE_RESTART = 8'h08;
+  localparam int IDLE_WORDS = 256;
+
+  // A loss of 16 cycles or more unlocks the comma aligner and sets lock_lost
+  localparam int LOCK_LOSS_CYCLES = 16;
+
+  // Bring up the line of the idle runs and leave every status clear
+  task automatic idle_bring_up(input bit spread = 1'b1);
+    set_skew(0, 100, 50, 20);
+    set_line(50.0, 30.0, spread);
+    bring_up();
+    wait_first_alignment();
+    settle_status(1'b1);
+    run_for(600);
+  endtask
+
+  // A lane is quiet from a stall or a hold request until its transitions return
+  function automatic bit line_quiet(input int lane);
+    return u_line.stalled[lane] || u_line.holding[lane];
+  endfunction
+
+  // Note the cycle in which each lane's transitions come back
+  longint returned_at [4] = '{-1, -1, -1, -1};
+  bit stalled_before [4] = '{0, 0, 0, 0};
+
+  always @(negedge core_clk) begin
+    for (int lane = 0; lane < 4; lane++) begin
+      if (stalled_before[lane] && !line_quiet(lane)) begin
+        returned_at[lane] = u_board.cycle;
+      end
+      stalled_before[lane] = line_quiet(lane);
+    end
+  end
+
+  // Stop one lane's transitions in mid-traffic
+  int idle_starts;
+
+  task automatic idle_tolerate(input int lane);
+    idle_starts = u_board.realignments;
+    u_board.tolerated = 0;
+    u_board.tolerate_lane = lane;
+    u_board.resync_allowed = 1'b1;
+  endtask
+
+  task automatic idle_stop(input int lane, input int length, output longint stopped);
+    idle_tolerate(lane);
+    u_line.stall_request[lane] = length;
+    while (!u_line.stalled[lane]) begin
+      wait_cycles(1);
+    end
+    stopped = u_board.cycle;
+    $display("lane %0d stops at cycle %0d for %0d cycles", lane, stopped, length);
+  endtask
+
+  // Hold one lane at 0 for exactly the given words, after a word that ends at the given level (-1 for either)
+  task automatic idle_hold(input int lane, input int words, input int entry, output longint stopped);
+    idle_tolerate(lane);
+    u_line.hold_entry[lane] = entry;
+    u_line.hold_request[lane] = words;
+    while (u_line.hold_request[lane] > 0) begin
+      wait_cycles(1);
+    end
+    stopped = u_board.cycle;
+    $display("lane %0d held at 0 from line cycle %0d for %0d words after a last sample of %0d", lane, u_line.hold_first[lane], words, entry);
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
+  // Clear bit 3 alone and give the value that the write returns, the register after the write's own edge
+  task automatic idle_clear_bit(input int lane, output logic [7:0] value);
+    ring_write(lane + 1, LANE_STICKY, STICKY_IDLE_RESTART, value);
+  endtask
+
+  // Wait for the lane's return and realignment, then check every lane's status and counters
+  task automatic idle_after(input int lane, input int length, input longint stopped, input bit restarted, input bit lock_checked = 1'b1);
+    longint returned;
+    int errors;
+    bit lock_lost;
+    logic [7:0] sticky;
+    while (line_quiet(lane)) begin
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
+    if (length >= LOCK_LOSS_CYCLES || u_board.realignments != idle_starts) begin
+      wait_alignment(idle_starts + 1, ACQUIRE_AFTER_LOSS + 1000);
+      check_acquisition($sformatf("the return of lane %0d after %0d cycles without transitions", lane, length), returned, ACQUIRE_AFTER_LOSS);
+    end
+    u_board.tolerate_lane = -1;
+    u_board.resync_allowed = 1'b0;
+    wait_markers(1);
+
+    // Bit 3 and lock_lost on the stopped lane alone
+    list_size = 0;
+    list_add(0, TOP_STICKY);
+    for (int other = 0; other < 4; other++) begin
+      list_add(other + 1, LANE_STICKY);
+      list_add(other + 1, SYMBOL_ERRORS);
+      list_add(other + 1, SYMBOL_ERRORS + 1);
+      list_add(other + 1, MARKER_MISSES);
+    end
+    list_run();
+    $display("after the loss of %0d cycles: top sticky %h, lane sticky %h %h %h %h", length, list_value[0], list_value[1], list_value[5], list_value[9], list_value[13]);
+    for (int other = 0; other < 4; other++) begin
+      sticky = list_value[1 + 4 * other];
+      errors = int'({list_value[3 + 4 * other], list_value[2 + 4 * other]}) - base_errors[other];
+      lock_lost = other == lane && length >= LOCK_LOSS_CYCLES;
+      if (sticky[2] != lock_lost && (lock_checked || other != lane)) begin
+        note_error($sformatf("lane %0d LANE_STICKY %h after a loss of %0d cycles on lane %0d, lock_lost %0d expected", other, sticky, length, lane, lock_lost));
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
+    idle_clear_bit(lane, value);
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
+  // Clear every status between the losses of one run
+  task automatic idle_between(input int lane, input int cycles);
+    logic [7:0] value;
+    idle_clear_bit(lane, value);
+    ring_set(lane + 1, LANE_STICKY, 8'h0F);
+    clear_status();
+    take_baseline();
+    run_for(cycles);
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
+    idle_bring_up();
+    for (int loss = 0; loss < losses; loss++) begin
+      first_set = -1;
+      idle_stop(lane, length, stopped);
+      idle_poll(lane, stopped, stopped + longint'(length) + 400, first_set);
+      if (first_set < 0) begin
+        note_error($sformatf("lane %0d never read idle_restart over loss %0d of %0d cycles and the 400 after it", lane, loss + 1, length));
+      end
+      idle_after(lane, length, stopped, 1'b1);
+      idle_between(lane, 300 + 97 * loss);
+    end
+    idle_finish(lane);
+  endtask
+
+  // Holds of 255, 256 and 257 words, each entered after a last sample of 0 and of 1
+  // The first held word has a transition against a last sample of 1, so 256 words held at 0 restart
+  // the loop only after a 0.
+  task automatic run_idle_exact();
+    int lane = 1;
+    int words [6] = '{255, 255, 256, 256, 257, 257};
+    int entry [6] = '{0, 1, 0, 1, 0, 1};
+    longint stopped;
+    longint first_set;
+    bit restarted;
+    idle_bring_up();
+    for (int loss = 0; loss < 6; loss++) begin
+      first_set = -1;
+      restarted = words[loss] > IDLE_WORDS || (words[loss] == IDLE_WORDS && entry[loss] == 0);
+      idle_hold(lane, words[loss], entry[loss], stopped);
+      idle_poll(lane, stopped, stopped + longint'(words[loss]) + 400, first_set);
+      $display("lane %0d hold of %0d words after a last sample of %0d: idle_restart %s, %s expected", lane, words[loss], entry[loss], first_set >= 0 ? "read" : "never read", restarted ? "read" : "never read");
+      if (restarted && first_set < 0) begin
+        note_error($sformatf("lane %0d never read idle_restart over a hold of %0d words at 0 after a last sample of %0d, set expected", lane, words[loss], entry[loss]));
+      end
+      if (!restarted && first_set >= 0) begin
+        note_error($sformatf("lane %0d read idle_restart over a hold of %0d words at 0 after a last sample of %0d, never expected", lane, words[loss], entry[loss]));
+      end
+      idle_after(lane, words[loss], stopped, restarted);
+      idle_between(lane, 300 + 97 * loss);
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
+    idle_bring_up();
+    idle_stop(lane, length, stopped);
+    idle_poll(lane, stopped, stopped + 1200, first_set);
+    if (first_set < 0) begin
+      note_error($sformatf("lane %0d never read idle_restart in the first 1200 cycles of a loss", lane));
+    end
+
+    // Clear in mid-loss, and read until the next snapshot sets the bit again
+    idle_clear_bit(lane, value);
+    cleared = u_board.cycle;
+    $display("lane %0d bit 3 cleared %0d cycles into the loss, the write returned %h", lane, cleared - stopped, value);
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
+  // Ring timing from the port side
+  // The root and every lane before it delay a packet by one ring cycle, and a node acts on a write at
+  // the edge that ends word 2, so a write to lane L lands at ring edge L + 4 counted from the cycle in
+  // which its first word is sent. The node returns the register after that edge, so a clear that lands
+  // with a snapshot load returns the set.
+  localparam int SNAPSHOT_PERIOD = 6;
+
+  function automatic longint write_landing(input int lane, input longint sent);
+    return sent + longint'(lane) + 4;
+  endfunction
+
+  // Send a clear of bit 3 with its first word in the given ring cycle, and give the value it returns
+  task automatic idle_clear_at(input int lane, input longint tick, output logic [7:0] value);
+    int ticket;
+    while (ring_tick < tick) begin
+      @(posedge ring_clk);
+      #(ring_half_ns / 2.0);
+    end
+    ring_issue(make_packet(1'b1, lane + 1, LANE_STICKY, STICKY_IDLE_RESTART), ticket);
+    ring_result(ticket, 1'b0, value);
+    if (ring_sent_tick[ticket % 1024] != tick) begin
+      note_error($sformatf("lane %0d clear sent in ring cycle %0d, %0d intended", lane, ring_sent_tick[ticket % 1024], tick));
+    end
+  endtask
+
+  // Clears sent at every ring phase of two snapshot periods during a loss
+  // Snapshots load every 6 ring cycles, so the clears of one phase must all return bit 3 set, those
+  // that land with a load, or all return it clear. Exactly one phase of the six lands with the loads.
+  localparam int PHASE_SPACING = 2 * SNAPSHOT_PERIOD - 1;
+
+  task automatic run_idle_clear_same_cycle();
+    int lane = 2;
+    int length = 6000;
+    longint stopped;
+    longint first_set = -1;
+    longint base;
+    logic [7:0] value;
+    int phase;
+    int set_count [SNAPSHOT_PERIOD];
+    int sent_count [SNAPSHOT_PERIOD];
+    int set_phases;
+    int covered;
+    idle_bring_up();
+    idle_stop(lane, length, stopped);
+    idle_poll(lane, stopped, stopped + 600, first_set);
+    if (first_set < 0) begin
+      note_error($sformatf("lane %0d never read idle_restart in the first 600 cycles of a loss", lane));
+    end
+
+    // Send clears at ring phases 0 to 11 from the first, in turn
+    set_count = '{default: 0};
+    sent_count = '{default: 0};
+    base = ring_tick + 4;
+    for (int k = 0; k < 2 * SNAPSHOT_PERIOD; k++) begin
+      idle_clear_at(lane, base + longint'(k * PHASE_SPACING), value);
+      phase = int'((longint'(k * PHASE_SPACING)) % SNAPSHOT_PERIOD);
+      sent_count[phase]++;
+      set_count[phase] += int'(value[3]);
+      $display("lane %0d clear at ring phase %0d of the snapshot period, landing in ring cycle %0d, returned %h", lane, phase, write_landing(lane, base + longint'(k * PHASE_SPACING)), value);
+    end
+    if (u_board.cycle > stopped + longint'(length) - 400) begin
+      note_error("the loss ended before the clears during it were followed");
+    end
+
+    // One phase returns the set every time, the others never
+    set_phases = 0;
+    covered = 0;
+    for (int p = 0; p < SNAPSHOT_PERIOD; p++) begin
+      covered += int'(sent_count[p] >= 2);
+      if (set_count[p] != 0 && set_count[p] != sent_count[p]) begin
+        note_error($sformatf("lane %0d clears at ring phase %0d returned bit 3 set %0d times in %0d, alike expected with a snapshot every %0d ring cycles", lane, p, set_count[p], sent_count[p], SNAPSHOT_PERIOD));
+      end
+      set_phases += int'(set_count[p] == sent_count[p] && sent_count[p] > 0);
+    end
+    $display("lane %0d clears at %0d of %0d snapshot phases returned bit 3 set", lane, set_phases, SNAPSHOT_PERIOD);
+    if (covered != SNAPSHOT_PERIOD) begin
+      note_error($sformatf("lane %0d clears covered %0d of %0d phases of the snapshot period twice", lane, covered, SNAPSHOT_PERIOD));
+    end
+    if (set_phases != 1) begin
+      note_error($sformatf("lane %0d clears at %0d of %0d snapshot phases returned bit 3 set, exactly 1 expected, where the set wins over a clear that lands with a load", lane, set_phases, SNAPSHOT_PERIOD));
+    end
+    idle_after(lane, length, stopped, 1'b1);
+    idle_finish(lane);
+  endtask
+
+  // Ring edge times, for aiming writes at a time on the line side
+  realtime ring_edge_time = 0;
+
+  always @(posedge ring_clk) begin
+    ring_edge_time = $realtime;
+  end
+
+  // Give the first ring cycle whose closing edge comes after the given time, read between edges
+  function automatic longint ring_cycle_after(input realtime at);
+    return ring_tick + longint'($ceil((at - ring_edge_time) / (2.0 * ring_half_ns)));
+  endfunction
+
+  // Hold a lane for the given words, with the ring cycle after its return plus the given delay in a
+  // chosen phase of the ring cycle count, and give the time at which the first word with transitions
+  // leaves the line
+  // The line takes the request at its next falling core_clk edge and starts the hold at the one after.
+  task automatic idle_hold_phase(input int lane, input int words, input realtime delay, input int phase, output longint stopped, output realtime returning);
+    @(posedge core_clk);
+    while (ring_cycle_after($realtime + (real'(words) + 1.5) * period_ns + delay) % SNAPSHOT_PERIOD != longint'(phase)) begin
+      @(posedge core_clk);
+    end
+    idle_hold(lane, words, -1, stopped);
+    returning = u_line.hold_time[lane] + real'(words) * period_ns;
+  endtask
+
+  // A clear that lands just after the return can read set again, at some phases of the snapshot period
+  // The loop takes 5 cycles from the sample pin to its update, so a clear that lands 6 cycles after the
+  // return meets no restarting word, but the snapshot that carries the last ones can load after it. A
+  // clear that lands two snapshot periods after the return must leave the bit clear.
+  localparam int LOOP_LATENCY_CYCLES = 5;
+
+  task automatic run_idle_clear_return();
+    int lane = 0;
+    int words = 400;
+    longint stopped;
+    longint first_set;
+    realtime returning;
+    realtime aim;
+    realtime landed;
+    longint landing;
+    logic [7:0] cleared;
+    logic [7:0] value;
+    int set_again = 0;
+    int covered [SNAPSHOT_PERIOD] = '{default: 0};
+    int phases = 0;
+    aim = real'(LOOP_LATENCY_CYCLES + 1) * period_ns;
+    idle_bring_up();
+    for (int loss = 0; loss < SNAPSHOT_PERIOD + 1; loss++) begin
+      first_set = -1;
+      idle_hold_phase(lane, words, aim, loss % SNAPSHOT_PERIOD, stopped, returning);
+      idle_poll(lane, stopped, stopped + longint'(words) - 40, first_set);
+      if (first_set < 0) begin
+        note_error($sformatf("lane %0d never read idle_restart over a hold of %0d words", lane, words));
+      end
+
+      // Land the clear in the first ring cycle after the last restarting word, or two periods later
+      landing = ring_cycle_after(returning + aim);
+      if (loss == SNAPSHOT_PERIOD) begin
+        landing += 2 * SNAPSHOT_PERIOD;
+      end
+      idle_clear_at(lane, landing - longint'(lane) - 4, cleared);
+      repeat (3 * SNAPSHOT_PERIOD) @(posedge ring_clk);
+      ring_read(lane + 1, LANE_STICKY, value);
+      landed = ring_edge_time + 2.0 * ring_half_ns * real'(landing - ring_tick);
+      $display("lane %0d clear landing %0.0f ns after the return, ring phase %0d, returned %h, LANE_STICKY %h %0d ring cycles later", lane,
+        landed - returning, landing % SNAPSHOT_PERIOD, cleared, value, 3 * SNAPSHOT_PERIOD);
+      if (landed < returning + aim) begin
+        note_error($sformatf("lane %0d clear aimed after the return landed %0.0f ns after it, %0.0f ns or more intended", lane, landed - returning, aim));
+      end
+      if (loss < SNAPSHOT_PERIOD) begin
+        phases += int'(covered[landing % SNAPSHOT_PERIOD] == 0);
+        covered[landing % SNAPSHOT_PERIOD]++;
+        set_again += int'(!cleared[3] && value[3]);
+      end else if (value[3]) begin
+        note_error($sformatf("lane %0d LANE_STICKY %h from a clear that landed two snapshot periods after the return, bit 3 clear expected", lane, value));
+      end
+      idle_after(lane, words, stopped, value[3]);
+      idle_between(lane, 300 + 97 * loss);
+    end
+    $display("lane %0d: %0d of %0d clears just after the return read bit 3 set again, %0d phases of the snapshot period", lane, set_again, SNAPSHOT_PERIOD, phases);
+    if (phases != SNAPSHOT_PERIOD) begin
+      note_error($sformatf("lane %0d clears just after the return covered %0d of %0d phases of the snapshot period", lane, phases, SNAPSHOT_PERIOD));
+    end
+    if (set_again == 0) begin
+      note_error($sformatf("lane %0d never read idle_restart set again after a clear just after the return, in %0d phases of the snapshot period", lane, SNAPSHOT_PERIOD));
+    end
+    idle_finish(lane);
+  endtask
+
+  // A ring reset at each ring cycle around the end of a loss, and one well inside it
+  // LANE_STICKY is read 30 ring cycles after the release, after the first snapshot. A reset inside the
+  // loss clears lock_lost, and the snapshots set idle_restart again. Bit 3 stays set from a loss that
+  // ended within the last snapshot period before the reset reached the lane, never from one that ended
+  // earlier. The relock after the return can set lock_lost again, so that bit is not checked.
+  localparam int RESET_OFFSETS = 8;
+
+  task automatic run_idle_ring_reset();
+    int lane = 3;
+    int words = 1000;
+    int offset [RESET_OFFSETS] = '{-100, -3, -2, -1, 0, 1, 2, 16};
+    int kept = 0;
+    longint stopped;
+    realtime returning;
+    longint reset_at;
+    logic [7:0] value;
+    bit cleared_before = 1'b0;
+    idle_bring_up();
+    for (int loss = 0; loss < RESET_OFFSETS; loss++) begin
+      idle_hold_phase(lane, words, 0.0, 0, stopped, returning);
+      reset_at = ring_cycle_after(returning) + longint'(offset[loss]);
+      while (ring_tick < reset_at) begin
+        @(posedge ring_clk);
+        #(ring_half_ns / 2.0);
+      end
+      ring_reset(RING_RESET_CYCLES);
+      first_ring_cycle();
+      write_fill_limit(lead_max + 32);
+      repeat (30 - 7) @(posedge ring_clk);
+      ring_read(lane + 1, LANE_STICKY, value);
+      $display("lane %0d ring reset %0d ring cycles from the return, LANE_STICKY %h after it, %s", lane, offset[loss], value, line_quiet(lane) ? "during the loss" : "after the loss");
+      if (offset[loss] < -2 * SNAPSHOT_PERIOD) begin
+        if (value != STICKY_IDLE_RESTART || !line_quiet(lane)) begin
+          note_error($sformatf("lane %0d LANE_STICKY %h after a ring reset during the loss, 08 expected", lane, value));
+        end
+      end else if (value[3] && (offset[loss] > 2 * SNAPSHOT_PERIOD || cleared_before)) begin
+        note_error($sformatf("lane %0d LANE_STICKY %h after a ring reset %0d ring cycles after the return, bit 3 clear expected", lane, value, offset[loss]));
+      end
+      kept += int'(value[3] && offset[loss] >= -SNAPSHOT_PERIOD && offset[loss] <= SNAPSHOT_PERIOD);
+      cleared_before = cleared_before || (offset[loss] >= 0 && !value[3]);
+      idle_after(lane, words, stopped, value[3], 1'b0);
+      idle_between(lane, 300 + 97 * loss);
+    end
+    $display("lane %0d: %0d ring resets around the return left idle_restart set", lane, kept);
+    if (kept == 0) begin
+      note_error($sformatf("lane %0d LANE_STICKY bit 3 clear after every ring reset around the return, set after one within a snapshot period of it expected", lane));
+    end
+    idle_finish(lane);
+  endtask
+
+  // A 300-cycle loss with the loop frozen, which still restarts
+  task automatic run_idle_frozen();
+    int lane = 2;
+    int length = 300;
+    longint stopped;
+    longint frequency;
+    longint started;
+    longint ended;
+    logic [7:0] value;
+    idle_bring_up(1'b0);
+    ring_set(lane + 1, LOOP_CONTROL, 8'h01);
+    wait_cycles(100);
+    read_frequency(lane, frequency, started, ended);
+    $display("lane %0d frozen, FREQUENCY %0d", lane, frequency);
+    idle_stop(lane, length, stopped);
+    check_idle_frequency(lane, stopped);
+    while (line_quiet(lane)) begin
+      wait_cycles(1);
+    end
+    wait_cycles(20);
+    read_frequency(lane, frequency, started, ended);
+    ring_read(lane + 1, LANE_STICKY, value);
+    $display("lane %0d FREQUENCY %0d and LANE_STICKY %h after the return, still frozen", lane, frequency, value);
+    if (frequency != FREQUENCY_CENTRE || !value[3]) begin
+      note_error($sformatf("lane %0d FREQUENCY %0d and LANE_STICKY %h after a loss of %0d cycles with the loop frozen, the centre %0d and idle_restart expected", lane, frequency, value, length, FREQUENCY_CENTRE));
+    end
+    ring_set(lane + 1, LOOP_CONTROL, 8'h00);
+    idle_after(lane, length, stopped, 1'b1);
+    idle_finish(lane);
+  endtask
+
+  // A core reset alone during a loss keeps bit 3, and the loop restarts 256 words after it
+  task automatic run_idle_core_reset();
+    int lane = 1;
+    int length = 2500;
+    longint stopped;
+    longint first_set = -1;
+    longint set_again = -1;
+    longint returned;
+    logic [7:0] value;
+    idle_bring_up();
+    idle_stop(lane, length, stopped);
+    idle_poll(lane, stopped, stopped + 600, first_set);
+    if (first_set < 0) begin
+      note_error($sformatf("lane %0d never read idle_restart in the first 600 cycles of a loss", lane));
+    end
+    // The core reset clears ALIGN_STARTS, so the run counts its alignments from here
+    run_alignments = u_board.realignments;
+    core_reset(8);
+    ring_read(lane + 1, LANE_STICKY, value);
+    $display("lane %0d LANE_STICKY %h after a core reset during the loss", lane, value);
+    if (!value[3]) begin
+      note_error($sformatf("lane %0d LANE_STICKY %h after a core reset alone during the loss, idle_restart kept expected", lane, value));
+    end
+    idle_clear_bit(lane, value);
+    idle_poll(lane, u_board.reset_cycle, u_board.reset_cycle + IDLE_WORDS + 300, set_again);
+    if (set_again < IDLE_WORDS) begin
+      note_error($sformatf("lane %0d idle_restart read %0d cycles after the core reset, %0d to %0d expected", lane, set_again, IDLE_WORDS, IDLE_WORDS + 300));
+    end
+    if (u_board.cycle > stopped + longint'(length)) begin
+      note_error("the loss ended before the restart after the core reset was followed");
+    end
+
+    // The link realigns once the lane returns
+    while (line_quiet(lane)) begin
+      wait_cycles(1);
+    end
+    returned = u_board.cycle;
+    wait_alignment(idle_starts + 1, ACQUIRE_AFTER_LOSS + 3000);
+    check_acquisition($sformatf("the return of lane %0d after a core reset during its loss", lane), returned, ACQUIRE_AFTER_LOSS);
+    u_board.tolerate_lane = -1;
+    u_board.resync_allowed = 1'b0;
+    wait_markers(1);
+    idle_finish(lane);
+  endtask
+
   // Comma offsets on a nominal line without jitter
 
   // Read each lane's pick offset a few times. A pick that moves between offsets 3 and 0 makes the
@@ -2687,7 +3268,7 @@
 
   // Run one named run
   task automatic run_named(input string name, input bit chained);
-    if (chained && !(name inside {"comma_offsets", "loss_slow", "loss_fast", "loss_spread", "loss_acquire", "loss_lagging", "thresholds_lagging", "loss_short"})) begin
+    if (chained && !(name inside {"comma_offsets", "loss_slow", "loss_fast", "loss_spread", "loss_acquire", "loss_lagging", "thresholds_lagging", "loss_short", "idle_300", "idle_10000", "idle_200", "idle_264", "idle_clear", "idle_clear_same_cycle", "idle_exact", "idle_clear_return", "idle_ring_reset", "idle_frozen", "idle_core_reset"})) begin
       note_error($sformatf("run %s cannot follow another run", name));
       return;
     end
@@ -2713,6 +3294,17 @@
       "loss_lagging": run_loss_lagging();
       "thresholds_lagging": run_thresholds_lagging();
       "loss_short": run_loss_short();
+      "idle_300": run_idle_loss(1, 300);
+      "idle_10000": run_idle_loss(3, 10000);
+      "idle_200": run_idle_loss(2, 200);
+      "idle_264": run_idle_short_restarts(3, 264, 4);
+      "idle_clear": run_idle_clear();
+      "idle_clear_same_cycle": run_idle_clear_same_cycle();
+      "idle_exact": run_idle_exact();
+      "idle_clear_return": run_idle_clear_return();
+      "idle_ring_reset": run_idle_ring_reset();
+      "idle_frozen": run_idle_frozen();
+      "idle_core_reset": run_idle_core_reset();
       default: note_error($sformatf("unknown test %s", name));
     endcase
   endtask
--- a/tb/cdr_tb_line.sv
+++ b/tb/cdr_tb_line.sv
@@ -35,6 +35,14 @@
   int stall_request [4] = '{0, 0, 0, 0};
   int stall_left [4] = '{0, 0, 0, 0};
   bit stalled [4] = '{0, 0, 0, 0};
+
+  // whole words held at level 0, entered after a word whose last sample is hold_entry
+  int hold_request [4] = '{0, 0, 0, 0};
+  int hold_entry [4] = '{0, 0, 0, 0};
+  int hold_left [4] = '{0, 0, 0, 0};
+  bit holding [4] = '{0, 0, 0, 0};
+  longint hold_first [4] = '{-1, -1, -1, -1};
+  realtime hold_time [4];
   int damage_kind [4] = '{0, 0, 0, 0};
   int damage_position [4] = '{0, 0, 0, 0};
   longint damage_index [4] = '{-1, -1, -1, -1};
@@ -247,6 +255,7 @@
     if (lost) begin
       code[lane] = 10'b0;
     end
+    lost = lost || holding[lane];
     last_code[lane] = code[lane];
     history[lane][int'(index % HISTORY)] = {lost, damaged, symbol};
     last_index[lane] = index;
@@ -367,6 +376,15 @@
       jitter_span = (period_units * 3) / 10;
       base = cycle * 48 * SAMPLE;
       for (int lane = 0; lane < 4; lane++) begin
+        // Start a hold after a word that ends at the requested level, a word after the request
+        // Symbols loaded from the request to the end of the hold are flagged as lost.
+        if (hold_request[lane] > 0 && holding[lane] && (hold_entry[lane] < 0 || int'(word[lane][47]) == hold_entry[lane])) begin
+          hold_left[lane] = hold_request[lane];
+          hold_request[lane] = 0;
+          hold_first[lane] = cycle;
+          hold_time[lane] = $realtime;
+        end
+        holding[lane] = hold_request[lane] > 0 || hold_left[lane] > 0;
         for (int k = 0; k < 48; k++) begin
           instant = base + longint'(k) * SAMPLE;
           while (next_edge[lane] <= instant) begin
@@ -374,6 +392,10 @@
           end
           word[lane][k] = level[lane];
         end
+        if (hold_left[lane] > 0) begin
+          word[lane] = '0;
+          hold_left[lane] = hold_left[lane] - 1;
+        end
         if (stall_left[lane] > 0) begin
           stall_left[lane] = stall_left[lane] - 1;
         end
