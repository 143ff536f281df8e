--- a/tb/README.rst
+++ b/tb/README.rst
@@ -90,9 +90,13 @@
 ``skip_diff`` in one entry, ``+test=skip_diff,comma_offsets``. A chained run
 starts after the first one has ended: the bench puts both resets on, starts
 the line again past the stream positions already sent and brings the design
-up as at power-up. Only ``comma_offsets`` can follow another run. Sign-off
-runs the first thirteen runs below in its twelve entries, which take about
-17 s together in Verilator.
+up as at power-up, with the default lane map. Only ``comma_offsets`` and
+the release 1.1 runs can follow another run. Sign-off runs the
+first thirteen runs below in its twelve entries, which take about 17 s
+together in Verilator. The release 1.1 sign-off chains ``loss_slow`` and
+``loss_fast`` after ``corrupt`` and ``drops``, which adds about 10 s, and
+the five runs of Review cases after ``workload``, ``skew_max``,
+``rate_slow``, ``registers`` and ``lane_map``.
 
 .. list-table::
    :header-rows: 1
@@ -134,7 +138,9 @@
      - -250 ppm, spread at 30 kHz
      - a ring reset of 8 cycles with a packet on the ring, outputs 0 from its
        4th cycle, the first packet in the 8th cycle after it reaching lane 3,
-       defaults back, counters kept, traffic undisturbed, the core using the
+       defaults back, counters kept, two more ring resets with a write to
+       lane 3 in the 6th cycle after each, which must be dropped, and in the
+       7th, which must be taken, traffic undisturbed, the core using the
        default ``FILL_LIMIT`` and ``LANE_MAP``
    * - ``reset_both``
      - +150 ppm, spread at 33 kHz
@@ -177,6 +183,31 @@
      - -300 ppm, spread at 33 kHz, skew 464, 0, 233, 97
      - not run by sign-off: ``+intervals=N`` marker intervals (default
        2,000), ``SKEW_Ln`` and ``FILL_OVER`` read every 243 intervals
+   * - ``loss_slow``
+     - -300 ppm, spread at 30 kHz, skew 233, 0, 464, 97
+     - lane 1, which leads by 464, without transitions for 1,000, 10,000
+       and 100,000 cycles (see Long losses)
+   * - ``loss_fast``
+     - +300 ppm, spread at 33 kHz, skew 0, 97, 464, 233
+     - the same losses on lane 0, which leads by 464
+   * - ``loss_spread``
+     - +300 ppm, spread at 33 kHz, skew 0, 97, 464, 233
+     - lane 0 without transitions for 9,898 cycles, from spread position
+       0.5 to 0.949 (see Review cases)
+   * - ``loss_acquire``
+     - +300 ppm, spread at 30 kHz from phase 0, skew 0, 100, 50, 20
+     - lane 2 without transitions for 2,222 cycles from 458 cycles after
+       the resets, before the first alignment
+   * - ``loss_lagging``
+     - -300 ppm, spread at 30 kHz, skew 233, 0, 464, 97
+     - lane 2, which lags by 464, without transitions for 1,500 cycles
+   * - ``thresholds_lagging``
+     - -300 ppm, spread at 30 kHz, skew 233, 0, 464, 97
+     - ``EB_LOW`` 40 and ``EB_HIGH`` 48 on lane 2, which lags by 464, then
+       ``ALIGN_CONTROL.restart``
+   * - ``loss_short``
+     - +50 ppm, spread at 30 kHz, skew 0, 100, 50, 20
+     - lane 3 without transitions for 2 to 13 cycles in turn
 
 Acquisition time
 ~~~~~~~~~~~~~~~~
@@ -190,16 +221,73 @@
 
 The same 3,200 cycles are checked after every core reset in traffic and after
 the loop of ``reset_core`` is released from its freeze, and in ``registers``
-from the write that enables the alignment. The 2,200 cycles after a loss are
-checked from the cycle in which lane 3 of ``lane_loss`` gets its transitions
-back, from each bit slip, from the second missed marker of ``corrupt`` and
-from the enable after the slips of all lanes.
+from the write that enables the alignment. The 2,000 cycles after a loss are
+checked from the cycle in which the stopped lane of ``lane_loss`` and of
+the release 1.1 runs gets its transitions back, from each bit
+slip, from the second missed marker of ``corrupt`` and from the enable after
+the slips of all lanes, and in ``thresholds_lagging`` from the restart.
 
 ``+withhold_markers=N`` makes the transmitter send a data symbol in place of
 the K28.3 of the frames up to ``N`` frames after the line starts, which is
 outside the line format. ``+loss_cycles=N`` sets the length of the loss in
-``lane_loss`` (default 600). The specification's bound after a loss holds for
-losses of up to 800 cycles only.
+``lane_loss`` (default 600).
+
+Long losses
+~~~~~~~~~~~
+
+``loss_slow`` and ``loss_fast`` stop the lane that leads by 464 symbols, so
+that its markers reach the others last, for 1,000, 10,000 and 100,000 cycles
+in turn. Each loss starts at the cycle that makes the transitions return at
+the deepest point of the spread, and the run prints the spread position at
+the return. After each loss the run requires:
+
+- the stopped lane's ``FREQUENCY`` equal in two reads that start 80 cycles
+  into the loss and end before its 256th cycle, and at the centre of the
+  range (7,884) in a read 356 cycles into it,
+- at most 32 flagged symbols of the stopped lane given as valid,
+- the first aligned output within 2,000 cycles of the return,
+- ``TOP_STICKY`` with the dropped alignment and no ``deskew_overflow``,
+- ``lock_lost`` and no ``eb_overflow`` in the stopped lane's
+  ``LANE_STICKY``,
+- every other lane's ``LANE_STICKY`` at 00 and its ``SYMBOL_ERRORS`` and
+  ``MARKER_MISSES`` unchanged over the loss.
+
+The scoreboard follows the other lanes through the loss and every lane from
+the realignment on. The run then clears the status, follows 1,000 cycles of
+traffic and makes the checks of every run. A lane that does not realign ends
+the run, so the longer losses are not tried. Each run takes about 140,000
+cycles.
+
+Review cases
+~~~~~~~~~~~~
+
+Five runs repeat the failing cases of the release 1.1 design review, each
+in about 20,000 cycles:
+
+- ``loss_spread`` makes the loss of ``loss_fast`` run from the slowest point
+  of the spread to just before the fastest, so that a loop that only held
+  its frequency and ramp would return far from the line. It makes every
+  check of Long losses.
+- ``loss_acquire`` stops lane 2 while the loop still pulls in after the
+  power-up. It requires the ``FREQUENCY`` reads of Long losses, no
+  alignment before the loss, the first aligned output within 2,000 cycles
+  of the return, and then the checks of every run.
+- ``loss_lagging`` stops the lane that lags by 464, whose elastic buffer
+  restarts at its centre, and makes every check of Long losses, among them
+  ``TOP_STICKY`` without ``deskew_overflow``.
+- ``thresholds_lagging`` writes ``EB_LOW`` 40 and ``EB_HIGH`` 48 on the lane
+  that lags by 464, reads them back, waits 6 markers for its fill to move up
+  and restarts the alignment. It requires the first aligned output within
+  2,000 cycles of the restart, ``TOP_STICKY`` without ``deskew_overflow``,
+  and then the checks of every run.
+- ``loss_short`` stops lane 3 for 2 to 13 cycles in turn, each loss
+  starting inside the payload. The scoreboard requires every symbol sent in
+  the loss and given as valid to be flagged on ``link_err``, and every other
+  symbol to be exact. The lane may keep the lock or lose it. A kept lock
+  must give at least one flagged symbol, a lost one must realign within
+  2,000 cycles of the return, and at least one loss must keep the lock. The
+  run prints the outcome of every loss and then makes the checks of every
+  run.
 
 Skip differences
 ~~~~~~~~~~~~~~~~
@@ -348,7 +436,8 @@
 bring the next set closer. The readback then holds the sets up to that frame
 exactly, and the bench waits until the output has shown that frame's set
 before it compares. The window starts one marker after an alignment, so
-every set in it was seen at the output.
+every set in it was seen at the output. The counters hold at 255, so the
+comparison expects the held value where the sets seen would pass it.
 
 Drops
 ~~~~~
@@ -453,6 +542,132 @@
 before and the gearbox cuts 10-bit codes from 11 to 13 bits a cycle. The
 specification's 11 cycles is therefore the shortest pipeline latency.
 
+The test also watches the ports of the eight deskew SRAMs and fails when a
+word is read and written in the same cycle.
+
+Lead runs
+~~~~~~~~~
+
+``+skew0=N`` to ``+skew3=N`` set the skews of the lanes (default 37, 250, 0,
+131), and a lane leads the latest lane by the difference. With ``+lead_run``,
+a run whose largest lead is above the accepted 464 symbols is judged by the
+alignment's answer alone. It watches ``+lead_cycles=N`` cycles (default
+10,000) from the start of the line, reads ``TOP_STICKY`` and clears it half
+way, and reads ``TOP_STICKY``, ``ALIGN_STARTS`` and every ``LANE_STATUS`` at
+the end. A refusal is counted from the top's ``deskew_overflow`` events. The
+requirements follow the outcomes of ``doc/spec.rst``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Largest lead
+     - Required
+   * - up to 464
+     - the whole latency test above, aligned with no symbol error
+   * - 465 to 496
+     - no drop, no symbol error, no ``deskew_overflow`` for a lane that
+       leads by 464 or less
+   * - 497 and more
+     - no valid symbol and no alignment start, ``deskew_overflow`` before and
+       after the clear and at least two refusals for every lane that leads
+       by 497 or more, none for a lane that leads by 464 or less
+
+Every lead run above 464 also requires ``LANE_STATUS`` 0F on every lane,
+time in ``SEARCH``, no SRAM word read and written in one cycle, and no more
+refusals of a lane than one for every 420 cycles of search (the shortest
+marker interval) plus two.
+
+Every lead run, ``lead464`` included, also judges each decision of the
+search by the lead as written. The test counts the symbols that each deskew
+strip writes after its newest marker at the SRAM write ports, and keeps the
+strips' two marker records with their timing. When every lane holds the same
+marker, a lane that holds it as its newest leads by its count less the
+smallest such count, and a lane that has already written the next marker is
+beyond the limit. Within 12 cycles the design must answer with
+``deskew_overflow`` on exactly the lanes that lead by more than 480, or with
+an alignment start when no lane does. Any other ``deskew_overflow`` event in
+``SEARCH`` or alignment start fails the run, and so does a run in which no
+decision was judged. The run prints each decision with the leads as written.
+
+Release 1.1 runs
+----------------
+
+``tests/eco.mk`` runs the new tests in the simulator from the patched
+sources (``build/eco/source``) and prints a PASS or FAIL line:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Target
+     - Runs
+   * - ``eco-loss``
+     - ``loss_slow`` and ``loss_fast``
+   * - ``eco-lead``
+     - the lead runs below
+   * - ``eco-loss-bad``
+     - ``loss_slow`` and ``loss_fast`` on release 1.0's RTL, which must
+       miss the bound after the loss of 10,000 cycles, and ``loss_slow``
+       with ``tests/faults/eco_test_wrong_lane.patch``
+   * - ``eco-lead-bad``
+     - the lead runs above 496 on release 1.0's RTL, and ``lead1000`` with
+       ``tests/faults/eco_test_quiet_lane.patch``
+   * - ``eco-review``
+     - the five runs of Review cases
+   * - ``eco-review-bad``
+     - ``loss_spread`` and ``loss_acquire`` on release 1.0's RTL,
+       ``loss_lagging`` and ``thresholds_lagging`` with the lead limit at
+       468 (``tests/faults/eco_lead_limit_468.patch``), and ``loss_short``
+       with ``tests/faults/eco_test_lost_sent.patch``, which keeps sending
+       the codes of the lost symbols
+   * - ``eco-mutants``
+     - every run above on each fault ``tests/faults/eco_*.patch`` of the
+       new RTL other than the test bugs, each of which some run must fail,
+       after every run has passed on the patched sources
+
+The lead runs are on the slow line of the latency test unless noted:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Skews
+     - Leads of lanes 0 to 3
+   * - ``lead464``
+     - 37, 464, 0, 131
+     - 427, 0, 464, 333
+   * - ``lead465`` to ``lead511``
+     - N, N, 0, N
+     - 0, 0, N, 0
+   * - ``lead477_lane0``
+     - 0, 477, 477, 477
+     - 477, 0, 0, 0
+   * - ``lead480_fast``
+     - 480, 480, 0, 480, on the fast line
+     - 0, 0, 480, 0
+   * - ``lead480_pair``
+     - 0, 517, 37, 131
+     - 517, 0, 480, 386
+   * - ``lead505_fast``
+     - 505, 505, 0, 505, on the fast line
+     - 0, 0, 505, 0
+   * - ``lead505_lane0``
+     - 0, 505, 505, 505
+     - 505, 0, 0, 0
+   * - ``lead505_pair``
+     - 37, 505, 0, 131
+     - 468, 0, 505, 374
+   * - ``lead511_pair``
+     - 37, 511, 0, 131
+     - 474, 0, 511, 380
+   * - ``lead1000``
+     - 37, 1000, 0, 131
+     - 963, 0, 1000, 869
+
+``lead465`` to ``lead511`` stand for leads of 465, 473, 500, 505 and 511.
+In ``lead477_lane0``, ``lead480_fast`` and ``lead480_pair`` the lead as
+written reaches 480 and 481 at several markers, so these runs test the count
+and the comparison at the limit itself.
+
 Limits
 ------
 
@@ -493,7 +708,13 @@
   ``rate_slow``, with every skip set losing one or two skips.
 - The acquisition bound is checked on the lines of the runs, which start
   the spread at chosen or random phases and leave most of the margin unused.
-  The bound after a loss holds for losses of up to 800 cycles, and only the
-  600 cycles of ``lane_loss`` are run.
+  Long losses are run on the leading lane of two lines only, each ending at
+  the deepest point of the spread, with one seed. The review cases run one
+  line and one seed each, and only one loss starts during acquisition.
+  Release 1.0's RTL also realigns in time in ``loss_acquire``, and is
+  refused there by the ``FREQUENCY`` reads alone. The ramp ``r`` has no register, so its hold and restart are
+  seen only through the reacquisition.
 - The latency test runs one line and one seed. Its loop measurement starts
   from a phase of 0 with the loop at rest.
+- The lead runs count refusals from an event inside the design, and watch
+  the SRAMs at their wrapper's ports. A lead of 1,024 or more is not run.
--- a/tb/cdr_rx_tb.sv
+++ b/tb/cdr_rx_tb.sv
@@ -414,6 +414,48 @@
     repeat (7) @(posedge ring_clk);
   endtask
 
+  // The root drops a packet presented before the 7th ring cycle after a ring reset and takes one from it
+  localparam int RING_FIRST_TAKEN = 7;
+
+  // Write lane 3's EB_HIGH in a packet presented in the given ring cycle after a ring reset
+  task automatic ring_reset_edge(input int cycle, input bit taken);
+    logic [7:0] value;
+    longint released;
+    int ticket;
+    int written;
+    int kept;
+    bit returned;
+    string outcome;
+    written = eb_depth / 2 + 3;
+    kept = eb_depth / 2 + 4;
+    ring_reset(8);
+    released = ring_tick;
+    repeat (cycle - 1) @(posedge ring_clk);
+    ring_issue(make_packet(1'b1, 4, EB_HIGH, written), ticket);
+    repeat (2) @(negedge ring_clk);
+    if (ring_sent_tick[ticket % 1024] + 1 - released != longint'(cycle)) begin
+      note_error($sformatf("packet presented in ring cycle %0d after the ring reset, %0d intended", ring_sent_tick[ticket % 1024] + 1 - released, cycle));
+    end
+
+    // Taken packets return, dropped ones never show their frame bit
+    repeat (24) @(negedge ring_clk);
+    returned = ring_replied > ticket;
+    if (returned && !taken) begin
+      note_error($sformatf("packet presented in ring cycle %0d after the ring reset returned, dropped expected", cycle));
+    end
+    if (!returned && taken) begin
+      note_error($sformatf("packet presented in ring cycle %0d after the ring reset did not return, taken expected", cycle));
+    end
+    ring_flush();
+    ring_read(4, EB_HIGH, value);
+    if (value != 8'(taken ? written : kept)) begin
+      note_error($sformatf("lane 3 EB_HIGH %h after a write in ring cycle %0d after the ring reset, %h expected", value, cycle, 8'(taken ? written : kept)));
+    end
+    outcome = returned ? "returned" : "dropped";
+    $display("write in ring cycle %0d after the ring reset %s, lane 3 EB_HIGH %h", cycle, outcome, value);
+    ring_set(4, EB_HIGH, kept);
+  endtask
+
   // Common steps
 
   task automatic set_skew(input int s0, input int s1, input int s2, input int s3);
@@ -653,9 +695,13 @@
       base_index = int'(base_frame[lane] % u_board.RECORDS);
       seen_added = u_board.added_after[lane][index] - u_board.added_after[lane][base_index];
       seen_removed = u_board.removed_after[lane][index] - u_board.removed_after[lane][base_index];
-      added = (added - base_added[lane] + 256) % 256;
-      removed = (removed - base_removed[lane] + 256) % 256;
+      added = added - base_added[lane];
+      removed = removed - base_removed[lane];
       $display("lane %0d, frames %0d to %0d: SKIP_ADDED up by %0d and SKIP_REMOVED by %0d, %0d and %0d seen at the output", lane, base_frame[lane], frame, added, removed, seen_added, seen_removed);
+
+      // The counters hold at 255
+      seen_added = (base_added[lane] + seen_added > 255) ? 255 - base_added[lane] : seen_added;
+      seen_removed = (base_removed[lane] + seen_removed > 255) ? 255 - base_removed[lane] : seen_removed;
       if (u_board.frame_of[lane][base_index] != base_frame[lane]) begin
         note_error($sformatf("lane %0d skip set of frame %0d not seen at the output", lane, base_frame[lane]));
       end else if (added != seen_added || removed != seen_removed) begin
@@ -1253,6 +1299,10 @@
     end
     $display("defaults and kept counters checked after the ring reset");
 
+    // Packets at the end of a ring reset
+    ring_reset_edge(RING_FIRST_TAKEN - 1, 1'b0);
+    ring_reset_edge(RING_FIRST_TAKEN, 1'b1);
+
     // The core took the default fill bound
     wait_cycles(20);
     ring_set(0, FILL_OVER, 8'h0F);
@@ -1896,6 +1946,347 @@
     run_for(800);
   endtask
 
+  // Long losses of transitions
+
+  // Read a lane's FREQUENCY with its three bytes sent back to back, and give the cycles in which the
+  // read started and the low byte, which takes the snapshot, came back
+  task automatic read_frequency(input int lane, output longint value, output longint started, output longint ended);
+    int ticket [3];
+    logic [7:0] part [3];
+    started = u_board.cycle;
+    for (int k = 0; k < 3; k++) begin
+      ring_issue(make_packet(1'b0, lane + 1, FREQUENCY + k, 0), ticket[k]);
+    end
+    ring_result(ticket[0], 1'b0, part[0]);
+    ended = u_board.cycle;
+    ring_result(ticket[1], 1'b0, part[1]);
+    ring_result(ticket[2], 1'b0, part[2]);
+    value = longint'({part[2], part[1], part[0]});
+    value = (value ^ 64'h80_0000) - 64'h80_0000;
+  endtask
+
+  // The loop holds its frequency through the first words without transitions, and holds the centre
+  // of the range from the 256th on
+  // A snapshot can be some 60 cycles older than the read that returns it, so the first read starts
+  // 80 cycles into the loss, and the low byte of the second must be back before the 256th word.
+  localparam int RESTART_WORDS = 256;
+  localparam longint FREQUENCY_CENTRE = 7884;
+
+  task automatic check_idle_frequency(input int lane, input longint stopped);
+    longint held [2];
+    longint restarted;
+    longint started;
+    longint ended;
+    longint read_at [2];
+    while (u_board.cycle < stopped + 80) begin
+      wait_cycles(1);
+    end
+    read_frequency(lane, held[0], started, ended);
+    read_at[0] = started - stopped;
+    while (u_board.cycle < stopped + RESTART_WORDS - (ended - started) - 20) begin
+      wait_cycles(1);
+    end
+    read_frequency(lane, held[1], started, ended);
+    read_at[1] = started - stopped;
+    if (ended > stopped + RESTART_WORDS - 8) begin
+      note_error($sformatf("the low byte of the second FREQUENCY read of lane %0d came back %0d cycles into the loss, too late to see the hold", lane, ended - stopped));
+    end
+    while (u_board.cycle < stopped + RESTART_WORDS + 100) begin
+      wait_cycles(1);
+    end
+    read_frequency(lane, restarted, started, ended);
+    $display("lane %0d FREQUENCY %0d and %0d read %0d and %0d cycles into the loss, %0d after %0d cycles", lane, held[0], held[1], read_at[0], read_at[1], restarted, started - stopped);
+    if (held[1] != held[0]) begin
+      note_error($sformatf("lane %0d FREQUENCY moved from %0d to %0d in the first %0d cycles without transitions, held expected", lane, held[0], held[1], RESTART_WORDS));
+    end
+    if (restarted != FREQUENCY_CENTRE) begin
+      note_error($sformatf("lane %0d FREQUENCY %0d after %0d cycles without transitions, the centre %0d expected", lane, restarted, started - stopped, FREQUENCY_CENTRE));
+    end
+  endtask
+
+  // Stop one lane's transitions so that they return at the deepest point of the spread, bound the
+  // realignment from their return and check that no other lane noticed the loss
+  task automatic lose_lane(input int lane, input int length, output bit realigned, input real returns_at = 0.5);
+    longint stopped;
+    longint returned;
+    int starts;
+    int errors;
+    logic [7:0] sticky;
+
+    // Wait for the start that ends the loss at the chosen spread position
+    while (u_line.spread_position(u_line.cycle + longint'(length) + 1) < returns_at || u_line.spread_position(u_line.cycle + longint'(length) + 1) > returns_at + 0.002) begin
+      wait_cycles(1);
+    end
+    starts = u_board.realignments;
+    u_board.tolerated = 0;
+    u_board.tolerate_lane = lane;
+    u_board.resync_allowed = 1'b1;
+    u_line.stall_request[lane] = length;
+    while (!u_line.stalled[lane]) begin
+      wait_cycles(1);
+    end
+    stopped = u_board.cycle;
+    $display("lane %0d stops at cycle %0d for %0d cycles", lane, stopped, length);
+    check_idle_frequency(lane, stopped);
+    while (u_board.cycle < stopped + 200) begin
+      wait_cycles(1);
+    end
+    $display("last valid output %0d cycles after the stop, %0d flagged symbols passed", u_board.last_valid_cycle - stopped, u_board.tolerated);
+    if (u_board.tolerated > 32) begin
+      note_error($sformatf("%0d flagged symbols of the stopped lane left as valid", u_board.tolerated));
+    end
+    while (u_line.stalled[lane]) begin
+      wait_cycles(1);
+      if ((u_board.cycle - stopped) % 20000 == 0) begin
+        $display("cycle %0d: lane %0d without transitions for %0d cycles", u_board.cycle, lane, u_board.cycle - stopped);
+      end
+    end
+    returned = u_board.cycle;
+    $display("lane %0d transitions back at cycle %0d, spread position %0.3f", lane, returned, u_line.spread_position(u_line.cycle));
+
+    // Realign within the bound after a loss
+    wait_alignment(starts + 1, ACQUIRE_AFTER_LOSS + 1000);
+    check_acquisition($sformatf("the return of lane %0d after %0d cycles without transitions", lane, length), returned, ACQUIRE_AFTER_LOSS);
+    u_board.tolerate_lane = -1;
+    u_board.resync_allowed = 1'b0;
+    realigned = u_board.aligned_cycle >= returned;
+    if (!realigned) begin
+      return;
+    end
+
+    // Only the stopped lane and the dropped alignment show the loss
+    wait_markers(1);
+    list_size = 0;
+    list_add(0, TOP_STICKY);
+    for (int other = 0; other < 4; other++) begin
+      list_add(other + 1, LANE_STICKY);
+      list_add(other + 1, SYMBOL_ERRORS);
+      list_add(other + 1, SYMBOL_ERRORS + 1);
+      list_add(other + 1, MARKER_MISSES);
+    end
+    list_run();
+    $display("after the loss: top sticky %h, lane sticky %h %h %h %h", list_value[0], list_value[1], list_value[5], list_value[9], list_value[13]);
+    if (!list_value[0][4] || list_value[0][3:0] != 4'h0) begin
+      note_error($sformatf("TOP_STICKY %h after the loss, alignment dropped without deskew overflow expected", list_value[0]));
+    end
+    for (int other = 0; other < 4; other++) begin
+      sticky = list_value[1 + 4 * other];
+      errors = int'({list_value[3 + 4 * other], list_value[2 + 4 * other]}) - base_errors[other];
+      if (other == lane) begin
+        if (!sticky[2] || sticky[0]) begin
+          note_error($sformatf("lane %0d LANE_STICKY %h after its loss, lock_lost set and no overflow expected", lane, sticky));
+        end
+      end else if (sticky != 8'h00 || errors != 0 || int'(list_value[4 + 4 * other]) != base_misses[other]) begin
+        note_error($sformatf("lane %0d read LANE_STICKY %h, %0d symbol errors and %0d marker misses over the loss of lane %0d", other, sticky, errors, int'(list_value[4 + 4 * other]) - base_misses[other], lane));
+      end
+    end
+
+    // Traffic on every lane after the realignment
+    clear_status();
+    take_baseline();
+    expected_starts = u_board.realignments - run_alignments;
+    run_for(1000);
+    check_clean(1'b1);
+  endtask
+
+  // Losses of 1,000, 10,000 and 100,000 cycles on the leading lane at either end of the line range
+  task automatic run_losses(input bit fast);
+    int lengths [3] = '{1000, 10000, 100000};
+    int lane;
+    bit realigned;
+    if (fast) begin
+      set_skew(0, 97, 464, 233);
+      set_line(300.0, 33.0, 1'b1);
+      lane = 0;
+    end else begin
+      set_skew(233, 0, 464, 97);
+      set_line(-300.0, 30.0, 1'b1);
+      lane = 1;
+    end
+    bring_up();
+    wait_first_alignment();
+    settle_status(1'b1);
+    run_for(600);
+    foreach (lengths[k]) begin
+      lose_lane(lane, lengths[k], realigned);
+      if (!realigned) begin
+        $display("lane %0d did not realign, so the longer losses are not run", lane);
+        break;
+      end
+    end
+  endtask
+
+  // A loss from the slowest point of the spread to just before the fastest, on the fast line
+  task automatic run_loss_spread();
+    bit realigned;
+    set_skew(0, 97, 464, 233);
+    set_line(300.0, 33.0, 1'b1);
+    bring_up();
+    wait_first_alignment();
+    settle_status(1'b1);
+    run_for(600);
+    lose_lane(0, 9898, realigned, 0.949);
+  endtask
+
+  // A loss that starts while the loop still pulls in after the power-up
+  task automatic run_loss_acquire();
+    longint stopped;
+    longint returned;
+    int lane = 2;
+    set_skew(0, 100, 50, 20);
+    set_line(300.0, 30.0, 1'b1, 0.0);
+    bring_up();
+    while (u_board.cycle < u_board.reset_cycle + 458) begin
+      wait_cycles(1);
+    end
+    u_line.stall_request[lane] = 2222;
+    while (!u_line.stalled[lane]) begin
+      wait_cycles(1);
+    end
+    stopped = u_board.cycle;
+    $display("lane %0d stops %0d cycles after the resets for 2222 cycles", lane, stopped - u_board.reset_cycle);
+    if (u_board.realignments != run_alignments) begin
+      note_error("the alignment started before the loss, so the loss is not during acquisition");
+    end
+    check_idle_frequency(lane, stopped);
+    while (u_line.stalled[lane]) begin
+      wait_cycles(1);
+    end
+    returned = u_board.cycle;
+    $display("lane %0d transitions back at cycle %0d, %0d after the resets", lane, returned, returned - u_board.reset_cycle);
+
+    // Align within the bound after a loss, counted from the return
+    wait_alignment(run_alignments + 1, ACQUIRE_AFTER_LOSS + 1000);
+    check_acquisition($sformatf("the return of lane %0d after its loss during acquisition", lane), returned, ACQUIRE_AFTER_LOSS);
+    settle_status(1'b1);
+    run_for(1000);
+    check_clean(1'b1);
+  endtask
+
+  // A loss of the lane that lags by 464, whose elastic buffer restarts at its centre
+  task automatic run_loss_lagging();
+    bit realigned;
+    set_skew(233, 0, 464, 97);
+    set_line(-300.0, 30.0, 1'b1);
+    bring_up();
+    wait_first_alignment();
+    settle_status(1'b1);
+    run_for(600);
+    lose_lane(2, 1500, realigned);
+  endtask
+
+  // Raised thresholds on the lane that lags by 464, then a new search
+  task automatic run_thresholds_lagging();
+    longint restarted;
+    int starts;
+    set_skew(233, 0, 464, 97);
+    set_line(-300.0, 30.0, 1'b1);
+    bring_up();
+    wait_first_alignment();
+    settle_status(1'b1);
+    set_thresholds(4'b0100, 40, 48);
+    $display("lane 2 EB_LOW 40 and EB_HIGH 48 written at cycle %0d", u_board.cycle);
+    expect_read(3, EB_LOW, 40, "EB_LOW of lane 2");
+    expect_read(3, EB_HIGH, 48, "EB_HIGH of lane 2");
+
+    // Let the fill settle between the new thresholds, at most 4 additions a skip set
+    wait_markers(6);
+    starts = u_board.realignments;
+    u_board.resync_allowed = 1'b1;
+    restarted = u_board.cycle;
+    ring_set(0, ALIGN_CONTROL, 8'h33);
+    $display("alignment restarted at cycle %0d", restarted);
+    wait_alignment(starts + 1, ACQUIRE_AFTER_LOSS + 1000);
+    check_acquisition("the restart with raised thresholds on lane 2", restarted, ACQUIRE_AFTER_LOSS);
+    u_board.resync_allowed = 1'b0;
+
+    // No refusal, and clean traffic after the new alignment
+    wait_markers(1);
+    list_size = 0;
+    list_add(0, TOP_STICKY);
+    list_add(0, SKEW_L0 + 4);
+    list_add(0, SKEW_L0 + 5);
+    list_run();
+    $display("after the restart: top sticky %h, lane 2 skew %0d", list_value[0], int'({list_value[2][0], list_value[1]}));
+    if (list_value[0][3:0] != 4'h0) begin
+      note_error($sformatf("TOP_STICKY %h after the restart, deskew_overflow at a lead of 464", list_value[0]));
+    end
+    clear_status();
+    take_baseline();
+    expected_starts = u_board.realignments - run_alignments;
+    run_for(1000);
+    check_clean(1'b1);
+  endtask
+
+  // Losses of 2 to 13 cycles, which can keep the lock and must flag every lost symbol given as valid
+  task automatic run_loss_short();
+    int lane = 3;
+    int kept = 0;
+    int flagged;
+    int starts;
+    longint stopped;
+    longint returned;
+    logic [7:0] sticky;
+    set_skew(0, 100, 50, 20);
+    set_line(50.0, 30.0, 1'b1);
+    bring_up();
+    wait_first_alignment();
+    settle_status(1'b1);
+    run_for(600);
+    for (int length = 2; length <= 13; length++) begin
+
+      // Start inside the payload, clear of the skip set and the marker
+      while (u_line.last_index[lane] % FRAME < 40 || u_line.last_index[lane] % FRAME > 440) begin
+        wait_cycles(1);
+      end
+      starts = u_board.realignments;
+      flagged = u_board.lost_flagged;
+      u_board.tolerate_lane = lane;
+      u_board.short_loss = 1'b1;
+      u_board.resync_allowed = 1'b1;
+      u_line.stall_request[lane] = length;
+      while (!u_line.stalled[lane]) begin
+        wait_cycles(1);
+      end
+      stopped = u_board.cycle;
+      while (u_line.stalled[lane]) begin
+        wait_cycles(1);
+      end
+      returned = u_board.cycle;
+      wait_cycles(300);
+      ring_read(lane + 1, LANE_STICKY, sticky);
+
+      // A lost lock must realign within the bound after a loss
+      if (u_board.realignments == starts && !sticky[2]) begin
+        kept++;
+        $display("loss of %0d cycles at cycle %0d: lock kept, %0d flagged symbols given", returned - stopped, stopped, u_board.lost_flagged - flagged);
+        if (u_board.lost_flagged == flagged) begin
+          note_error($sformatf("no flagged symbol given over a loss of %0d cycles that kept the lock", length));
+        end
+      end else begin
+        $display("loss of %0d cycles at cycle %0d: lock lost, sticky %h", returned - stopped, stopped, sticky);
+        wait_alignment(starts + 1, ACQUIRE_AFTER_LOSS + 1000);
+        check_acquisition($sformatf("the return of lane %0d after %0d cycles", lane, length), returned, ACQUIRE_AFTER_LOSS);
+      end
+      u_board.tolerate_lane = -1;
+      u_board.short_loss = 1'b0;
+      u_board.resync_allowed = 1'b0;
+      ring_set(lane + 1, LANE_STICKY, 8'h07);
+      run_for(200);
+    end
+    $display("%0d of 12 short losses kept the lock", kept);
+    if (kept == 0) begin
+      note_error("no loss of 2 to 13 cycles kept the lock, so no flag was checked");
+    end
+
+    // Traffic on every lane after the losses
+    clear_status();
+    take_baseline();
+    expected_starts = u_board.realignments - run_alignments;
+    run_for(1000);
+    check_clean(1'b1);
+  endtask
+
   // Comma offsets on a nominal line without jitter
 
   // Read each lane's pick offset a few times. A pick that moves between offsets 3 and 0 makes the
@@ -2286,12 +2677,17 @@
     wait_cycles(2);
     ring_flush();
     expected_starts = 1;
+
+    // Forget the last run's lane map and tolerated lane
+    u_board.next_map = '{0, 1, 2, 3};
+    u_board.tolerate_lane = -1;
+    u_board.tolerate_any = 1'b0;
     $display("both resets on for the next run");
   endtask
 
   // Run one named run
   task automatic run_named(input string name, input bit chained);
-    if (chained && name != "comma_offsets") begin
+    if (chained && !(name inside {"comma_offsets", "loss_slow", "loss_fast", "loss_spread", "loss_acquire", "loss_lagging", "thresholds_lagging", "loss_short"})) begin
       note_error($sformatf("run %s cannot follow another run", name));
       return;
     end
@@ -2310,12 +2706,28 @@
       "drops": run_drops();
       "long_fill": run_long_fill();
       "comma_offsets": run_comma_offsets();
+      "loss_slow": run_losses(1'b0);
+      "loss_fast": run_losses(1'b1);
+      "loss_spread": run_loss_spread();
+      "loss_acquire": run_loss_acquire();
+      "loss_lagging": run_loss_lagging();
+      "thresholds_lagging": run_thresholds_lagging();
+      "loss_short": run_loss_short();
       default: note_error($sformatf("unknown test %s", name));
     endcase
   endtask
 
   // Start, watchdog and verdict
 
+  // Cycles that a run may take before the watchdog ends it
+  function automatic longint run_budget(input string name);
+    case (name)
+      "lane_loss", "comma_offsets": return 120000;
+      "loss_slow", "loss_fast": return 200000;
+      default: return 60000;
+    endcase
+  endfunction
+
   string run_names [$];
 
   initial begin
@@ -2342,12 +2754,9 @@
     $assertoff(0, dut);
     ring_half_ns = 20.0 + real'(random_below(16)) * 0.001;
     $display("test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, 2.0 * ring_half_ns);
-    if (run_names[0] == "lane_loss") begin
-      watchdog_cycles = 120000;
-    end
-    watchdog_cycles += 120000 * (run_names.size() - 1);
-    if (run_names[0] == "comma_offsets") begin
-      watchdog_cycles = 120000;
+    watchdog_cycles = 0;
+    foreach (run_names[k]) begin
+      watchdog_cycles += run_budget(run_names[k]);
     end
     if (test_name == "long_fill") begin
       watchdog_cycles = 2000;
--- a/tb/cdr_tb_line.sv
+++ b/tb/cdr_tb_line.sv
@@ -340,13 +340,19 @@
     running = 1'b1;
   endtask
 
+  // Place a cycle in the spread period, where 0.5 is the deepest point
+  function automatic real spread_position(input longint at);
+    real position;
+    position = real'(at) * 7.5e-9 * ssc_khz * 1.0e3 + ssc_phase;
+    return position - $floor(position);
+  endfunction
+
   // Set the bit period of this cycle from the offset and the spread
   function automatic longint bit_period();
     real position;
     real triangle;
     real ratio;
-    position = real'(cycle) * 7.5e-9 * ssc_khz * 1.0e3 + ssc_phase;
-    position = position - $floor(position);
+    position = spread_position(cycle);
     triangle = (position < 0.5) ? 2.0 * position : 2.0 - 2.0 * position;
     ratio = (1.0 - ssc_depth * triangle) * (1.0 + offset_ppm * 1.0e-6);
     return longint'(4.0 * real'(SAMPLE) / ratio);
--- a/tb/cdr_tb_pkg.sv
+++ b/tb/cdr_tb_pkg.sv
@@ -7,7 +7,7 @@
 
   // Acquisition bounds in core cycles, from a reset and from a lane's return after a loss
   localparam int ACQUIRE_FROM_RESET = 3200;
-  localparam int ACQUIRE_AFTER_LOSS = 2200;
+  localparam int ACQUIRE_AFTER_LOSS = 2000;
 
   // symbols as {K, data}
   localparam logic [8:0] SYM_K28_0 = 9'h11C;
--- a/tb/cdr_tb_scoreboard.sv
+++ b/tb/cdr_tb_scoreboard.sv
@@ -21,6 +21,8 @@
   int next_map [4] = '{0, 1, 2, 3};
   int tolerate_lane = -1;
   bit tolerate_any = 1'b0;
+  bit short_loss = 1'b0;
+  int lost_flagged = 0;
   longint reset_cycle = 0;
   bit verbose = 1'b0;
 
@@ -237,6 +239,14 @@
       flagged++;
       damaged_output[physical] = symbol[lane];
       $display("scoreboard: damaged symbol %0d left on output lane %0d at cycle %0d as %h, sent %h", pointer[lane], lane, cycle, symbol[lane], record[8:0]);
+    end else if (short_loss && tolerate_lane == physical && !broken[lane] && (record[10] || error_flag)) begin
+
+      // A short loss that keeps the lock leaves its lost symbols flagged, in place
+      if (!error_flag) begin
+        fail($sformatf("output lane %0d gives lost symbol %0d unflagged as %h", lane, pointer[lane], symbol[lane]));
+      end else begin
+        lost_flagged++;
+      end
     end else if (broken[lane] || symbol[lane] != record[8:0]) begin
       if (tolerate_lane == physical && error_flag) begin
         if (!broken[lane]) begin
