--- a/tb/README.rst
+++ b/tb/README.rst
@@ -96,7 +96,11 @@
 together in Verilator. The release 1.1 sign-off chains ``loss_slow`` and
 ``loss_fast`` after ``corrupt`` and ``drops``, which adds about 10 s, and
 the five runs of Review cases after ``workload``, ``skew_max``,
-``rate_slow``, ``registers`` and ``lane_map``.
+``rate_slow``, ``registers`` and ``lane_map``. The release 1.3 sign-off
+chains ``seq_row25``, ``seq_lead464`` and ``seq_lag464`` after
+``reset_both``, ``thresholds_lagging`` and ``loss_lagging``, which adds
+about 131,000 cycles and 5.5 s in Verilator. ``workload`` stays alone,
+because its activity gives the power figure.
 
 .. list-table::
    :header-rows: 1
@@ -214,14 +218,14 @@
 
 Every run measures the cycles from the release of both resets at power-up to
 the first aligned output, where the scoreboard starts an alignment on a
-marker in every lane, and fails when they exceed the 3,200 cycles of
+marker in every lane, and fails when they exceed the 3,600 cycles of
 ``doc/spec.rst``. Each measurement prints a line such as::
 
-    acquisition: 2183 cycles from the release of both resets to the first aligned output, bound 3200
+    acquisition: 1799 cycles from the release of both resets to the first aligned output, bound 3600
 
-The same 3,200 cycles are checked after every core reset in traffic and after
+The same 3,600 cycles are checked after every core reset in traffic and after
 the loop of ``reset_core`` is released from its freeze, and in ``registers``
-from the write that enables the alignment. The 2,000 cycles after a loss are
+from the write that enables the alignment. The 2,400 cycles after a loss are
 checked from the cycle in which the stopped lane of ``lane_loss`` and of
 the release 1.1 runs gets its transitions back, from each bit
 slip, from the second missed marker of ``corrupt`` and from the enable after
@@ -245,7 +249,7 @@
   into the loss and end before its 256th cycle, and at the centre of the
   range (7,884) in a read 356 cycles into it,
 - at most 32 flagged symbols of the stopped lane given as valid,
-- the first aligned output within 2,000 cycles of the return,
+- the first aligned output within 2,400 cycles of the return,
 - ``TOP_STICKY`` with the dropped alignment and no ``deskew_overflow``,
 - ``lock_lost`` and no ``eb_overflow`` in the stopped lane's
   ``LANE_STICKY``,
@@ -270,7 +274,7 @@
   check of Long losses.
 - ``loss_acquire`` stops lane 2 while the loop still pulls in after the
   power-up. It requires the ``FREQUENCY`` reads of Long losses, no
-  alignment before the loss, the first aligned output within 2,000 cycles
+  alignment before the loss, the first aligned output within 2,400 cycles
   of the return, and then the checks of every run.
 - ``loss_lagging`` stops the lane that lags by 464, whose elastic buffer
   restarts at its centre, and makes every check of Long losses, among them
@@ -278,14 +282,14 @@
 - ``thresholds_lagging`` writes ``EB_LOW`` 40 and ``EB_HIGH`` 48 on the lane
   that lags by 464, reads them back, waits 6 markers for its fill to move up
   and restarts the alignment. It requires the first aligned output within
-  2,000 cycles of the restart, ``TOP_STICKY`` without ``deskew_overflow``,
+  2,400 cycles of the restart, ``TOP_STICKY`` without ``deskew_overflow``,
   and then the checks of every run.
 - ``loss_short`` stops lane 3 for 2 to 13 cycles in turn, each loss
   starting inside the payload. The scoreboard requires every symbol sent in
   the loss and given as valid to be flagged on ``link_err``, and every other
   symbol to be exact. The lane may keep the lock or lose it. A kept lock
   must give at least one flagged symbol, a lost one must realign within
-  2,000 cycles of the return, and at least one loss must keep the lock. The
+  2,400 cycles of the return, and at least one loss must keep the lock. The
   run prints the outcome of every loss and then makes the checks of every
   run.
 
@@ -378,7 +382,8 @@
 cannot complete a comma with the legal codes around it. The aligner must
 move at the K28.5 of frame ``n+1``, which unlocks the tracker and drops the
 alignment. The slipped lane is not followed until the next alignment, which
-must start by the marker of frame ``n+2``. Then ``LANE_STICKY`` of that lane
+must start by the marker of frame ``n+3``, because the search needs two
+markers of every lane after it starts. Then ``LANE_STICKY`` of that lane
 must read 04 (``lock_lost`` alone), its ``MARKER_MISSES`` must be up by 1
 (the marker of frame ``n``) and ``TOP_STICKY`` must show the drop without a
 deskew overflow. A K28.5 is the second code of its cycle only about one time
@@ -788,6 +793,158 @@
      - the runs of ``eco-loss``, ``eco-lead``, ``eco-review`` and
        ``eco-reset``
 
+Release 1.3 runs
+----------------
+
+Release 1.3 lets the alignment search decide a marker only while each
+lane's two marker records hold valid sequence numbers one apart. A
+sequence number received as another value on one lane then can neither
+align a lane one interval off nor set ``deskew_overflow`` for a lane within
+the accepted skew. The search needs two markers of every lane, so the
+acquisition bounds become 3,600 cycles from reset and 2,400 after a loss.
+One changed number can delay the alignment by two marker intervals, which
+takes the bounds to 4,500 and 3,300 cycles. Every run of the bench checks
+the new bounds, and the bit slips of ``lane_loss`` must realign by the
+marker of frame ``n+3``.
+
+The transmitter can send the sequence number of one frame of one lane as
+another value, one below, one above or 128 away, coded at the right
+disparity, so that the lane receives a valid number without a code error.
+The history keeps the value as sent, and the scoreboard compares every
+valid symbol with it. At a new alignment the scoreboard takes the stream
+position that the numbers of most lanes fit, because a changed number can
+equal the number of the frame before or after it. It counts every valid
+symbol that is not the sent symbol of its lane and position, including
+each symbol of a lane that runs at another stream position than the
+others.
+
+Each run first changes the number of one lane at the first frame that the
+lane sends after a read of ``ALIGN_STATUS`` shows the search after the
+power-up (case 0). It then writes ``ALIGN_CONTROL.restart`` 17 times, each
+at the same stream position, so that the restart lands in the middle of the
+widest gap between the lanes' marker writes and more than 100 symbols from
+each of them. The bench takes a marker write to follow its K28.3 on the
+line by about 40 symbols and a restart to act about 48 symbols after its
+write is issued, which the margin covers. The first restart changes no
+number and gives the frames from the restart to the alignment. The bench
+takes each lane's first marker after the restart from the stream position,
+so it knows the frame that every alignment must be entered on. Each other
+restart changes one number:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Case
+     - Changed number
+   * - marker 1, 2 or 3 of lane L
+     - the first, second or third marker that lane L writes after the
+       restart
+   * - marker after the one aligned on
+     - the marker of lane L one frame after the frame that the alignment is
+       entered on, which ends the first aligned interval
+
+.. list-table::
+   :header-rows: 1
+
+   * - Run
+     - Line
+     - Skew
+     - Case 0
+   * - ``seq_row25``
+     - +50 ppm, spread at 30 kHz
+     - 0, 100, 50, 20 (design review row 25)
+     - lane 0, far
+   * - ``seq_lead464``
+     - -300 ppm, spread at 33 kHz
+     - 456, 460, 0, 464 (lane 2 leads by 464)
+     - lane 2, one below
+   * - ``seq_lag464``
+     - +300 ppm, spread at 30 kHz
+     - 0, 464, 0, 0 (lane 1 lags by 464)
+     - lane 1, one above
+
+The lanes that lag in ``seq_lead464`` are 4 symbols apart, so that lane 3
+writes its markers last, 4 symbols after lane 1. A number of lane 3 changed
+to one above then makes it look a whole interval ahead when the other lanes
+hold the next marker, which is the case of design review row 26.
+
+Every run changes each lane's first, second and third marker and its marker
+after the one aligned on, one change each. The change rotates so that every
+lane, marker and change occurs once over the three runs, and the rotation
+gives each run a case that release 1.2 aligns one interval off or refuses.
+With ``+every_change`` each case is run with all three changes, 48 changed
+numbers in a run.
+
+Every case requires:
+
+- the first aligned output within 3,300 cycles of the restart, and for
+  case 0 within 4,500 cycles of the release of both resets,
+- the alignment on the first frame at which every lane has written its
+  second marker since the restart, where the frame of a changed number and
+  the frame after it are passed over, and at most two frames after the
+  clean restart's alignment,
+- for a change after the marker aligned on, the changed frame next after the
+  frame aligned on,
+- one alignment start, read in ``ALIGN_STARTS`` and seen at the output, and
+  ``ALIGN_STATUS`` F2,
+- no ``deskew_overflow`` in ``TOP_STICKY``, because every lead is 464 or
+  less, and no hold limit,
+- no alignment on the frame whose number was changed,
+- 1 or 2 bad intervals for a number changed after the alignment,
+- no valid symbol that is not the sent symbol of its lane and position,
+  from the case's alignment to the next one.
+
+Each case prints a line such as::
+
+    case 2, lane 0 marker 1 after the restart (frame 26 sent as 19 for 1a, one below): aligned on frame 28, 3 frames after the restart (2 without a change), bad intervals 0, top sticky 10, 0 wrong symbols
+
+After the last case the run makes the checks of every run.
+
+``seq_interval`` leads lane 1 by 506, 508, 510, 512, 514 and 516 symbols in
+turn, each after both resets, on the line of ``seq_row25``. Three intervals
+after ``ALIGN_STATUS`` shows the search, it reads and clears ``TOP_STICKY``
+once every 429 cycles, 20 times, and requires ``deskew_overflow`` of lane 1
+alone in every read, no valid symbol and no alignment start. A lead just
+over a whole interval puts the leading lane's next marker into the cycle of
+lane 0's, and a look taken before that marker's sequence number has arrived
+would pass the marker over instead of refusing it.
+
+The lead runs of the latency test judge every decision of the search by
+their own mirror of the marker records. For release 1.3 the mirror waits
+while a lane's newest marker lacks its sequence number, and a decision
+taken while some lane's two numbers are not one apart must give neither
+``deskew_overflow`` nor an alignment start. With the mirror of release 1.2,
+12 of the 14 lead runs of release 1.1 and the 4 of release 1.2 fail on the
+release 1.3 sources, each at a decision that release 1.3 passes over.
+
+``tests/seq.mk`` runs them from ``build/seq/source``:
+
+.. list-table::
+   :header-rows: 1
+
+   * - Target
+     - Runs
+   * - ``seq-runs``
+     - the three runs with ``+every_change``, ``seq_interval``, and the
+       three entries of the sign-off bench that chain the three runs
+       (``reset_both,seq_row25``, ``rate_slow,thresholds_lagging,seq_lead464``
+       and ``skew_max,loss_lagging,seq_lag464``)
+   * - ``seq-tests-bad``
+     - the three runs and ``lead464`` on release 1.2's sources with these
+       tests, and each test bug ``tests/faults/seq_test_*.patch`` in the run
+       that ``tests/seq.mk`` names for it, each refused with the message of
+       its ``says:`` line
+   * - ``seq-mutants``
+     - the runs of ``seq-runs`` without the sign-off entries on each fault
+       of the new RTL that ``tests/seq.mk`` lists, each refused with the
+       message of its ``says:`` line
+   * - ``seq-earlier-runs``
+     - the bench runs of releases 1.0 to 1.2 but the idle runs of
+       ``mo-idle``, the latency and lead runs, the four-state check, the
+       refused acquisition and latency runs, the alignment unit test, the
+       random start states and ``long_fill``, all on the release 1.3
+       sources
+
 Limits
 ------
 
@@ -843,3 +1000,12 @@
   which ring cycle a load falls in.
 - A refused lead from 465 to 496 that still gives valid symbols is judged
   by the test, but no input that makes one is run.
+- The restarts of a release 1.3 run all land at one stream position, in the
+  widest gap between marker writes. That is after every lane's write of a
+  frame in ``seq_row25``, and after the write of lane 2 alone in
+  ``seq_lead464``, and of every lane but lane 1 in ``seq_lag464``. Other
+  starts of the search are tried only after the power-up, whose start the
+  bench knows only to within a read of ``ALIGN_STATUS``.
+- A sequence number with a code error, which the lane does not take as a
+  number, is not sent in the search.
+- The release 1.3 runs use one line and one seed for each skew.
--- a/tb/cdr_rx_tb.sv
+++ b/tb/cdr_rx_tb.sv
@@ -1735,9 +1735,9 @@
     u_board.tolerate_any = 1'b0;
     u_board.resync_allowed = 1'b0;
 
-    // The move takes the second comma at the new offset, and the markers after it start the alignment
+    // The move takes the second comma at the new offset, and the two markers after it start the alignment
     $display("alignment %0d restarted at symbol %0d, %0d frames after the slip", starts, u_board.restart_index, u_board.restart_index / FRAME - frame);
-    if (u_board.restart_index > (frame + 3) * FRAME) begin
+    if (u_board.restart_index > (frame + 4) * FRAME) begin
       note_error($sformatf("lane %0d slipped before frame %0d, the alignment restarted only at symbol %0d", lane, frame, u_board.restart_index));
     end
     wait_markers(1);
@@ -3247,6 +3247,431 @@
     check_clean(1'b1);
   endtask
 
+  // Sequence numbers sent as another value in the alignment search
+
+  // A marker reaches its deskew strip about 40 symbols after the line sends it, and a write of
+  // ALIGN_CONTROL acts about 48 symbols after it is issued. Restarts aim at the middle of a window
+  // over 100 symbols wide on either side, so neither figure needs to be exact.
+  localparam int MARKER_WRITE_SYMBOLS = 40;
+  localparam int RESTART_SYMBOLS = 48;
+
+  // Changes of a sequence number
+  localparam int CHANGE_BELOW = 0;
+  localparam int CHANGE_ABOVE = 1;
+  localparam int CHANGE_FAR = 2;
+
+  longint restart_phase = 0;
+  int clean_frames = 0;
+  int sequence_cases = 0;
+  bit every_change = 1'b0;
+
+  function automatic string change_name(input int change);
+    case (change)
+      CHANGE_BELOW: return "one below";
+      CHANGE_ABOVE: return "one above";
+      default: return "far";
+    endcase
+  endfunction
+
+  function automatic logic [7:0] changed_number(input logic [7:0] number, input int change);
+    case (change)
+      CHANGE_BELOW: return number - 8'd1;
+      CHANGE_ABOVE: return number + 8'd1;
+      default: return number + 8'd128;
+    endcase
+  endfunction
+
+  // Stream position that each lane sends at its own skew
+  function automatic longint stream_position();
+    return u_line.symbol_index[0] + longint'(u_line.skew[0]);
+  endfunction
+
+  // Give the stream phase that lands a restart in the middle of the widest gap between marker writes
+  function automatic longint quiet_phase();
+    int written [4];
+    int distance;
+    int width;
+    int widest;
+    int start;
+    for (int lane = 0; lane < 4; lane++) begin
+      written[lane] = (4 + u_line.skew[lane] + MARKER_WRITE_SYMBOLS) % FRAME;
+    end
+    widest = 0;
+    start = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      width = FRAME;
+      for (int other = 0; other < 4; other++) begin
+        distance = (written[other] - written[lane] + FRAME) % FRAME;
+        if (distance > 0 && distance < width) begin
+          width = distance;
+        end
+      end
+      if (width > widest) begin
+        widest = width;
+        start = written[lane];
+      end
+    end
+    $display("marker writes at stream phases %0d %0d %0d %0d, widest gap %0d symbols from %0d", written[0], written[1], written[2], written[3], widest, start);
+    return longint'((start + widest / 2 - RESTART_SYMBOLS + 2 * FRAME) % FRAME);
+  endfunction
+
+  task automatic wait_phase(input longint phase);
+    int waited;
+    waited = 0;
+    while ((stream_position() - phase) % FRAME >= 4 && waited < 2 * FRAME) begin
+      wait_cycles(1);
+      waited++;
+    end
+  endtask
+
+  // Send the sequence number of a lane's frame as another value
+  task automatic change_sequence(input int lane, input longint frame, input int change, output logic [7:0] number, output logic [7:0] sent);
+    number = u_line.sequence_of(frame * FRAME + 5);
+    sent = changed_number(number, change);
+    u_line.sequence_sent[lane] = -1;
+    u_line.sequence_value[lane] = sent;
+    u_line.sequence_frame[lane] = frame;
+  endtask
+
+  // Describe where a changed number fell against the frame that the alignment was entered on
+  function automatic string placed(input longint changed, input longint aligned);
+    if (changed < aligned) begin
+      return "in the search";
+    end else if (changed == aligned) begin
+      return "on the marker aligned on";
+    end else if (changed == aligned + 1) begin
+      return "in the first aligned interval";
+    end
+    return "after the first aligned interval";
+  endfunction
+
+  // Check that the line sent the changed number and that the alignment did not rest on it
+  task automatic check_changed(input int lane, input longint changed, input longint aligned, input logic [7:0] sent);
+    if (u_line.sequence_sent[lane] < 0 || u_line.sequence_sent[lane] / FRAME != changed) begin
+      note_error($sformatf("lane %0d did not send the sequence number of frame %0d as %h", lane, changed, sent));
+    end
+    if (changed == aligned) begin
+      note_error($sformatf("case %0d: the alignment was entered on frame %0d, whose sequence number lane %0d sent as %h", sequence_cases, aligned, lane, sent));
+    end
+  endtask
+
+  // Check the first alignment after both resets with a lane's marker in the search sent with another number
+  task automatic sequence_from_reset(input int lane, input int change);
+    logic [7:0] value;
+    logic [7:0] number;
+    logic [7:0] sent;
+    longint changed;
+    longint aligned;
+    int wrong;
+    bring_up();
+    wrong = u_board.wrong_valid;
+
+    // Read ALIGN_STATUS until it shows the search
+    value = 8'h00;
+    while (value[1:0] == 2'd0 && u_board.cycle - u_board.reset_cycle < ACQUIRE_FROM_RESET) begin
+      ring_read(0, ALIGN_STATUS, value);
+    end
+    if (value[1:0] != 2'd1) begin
+      note_error($sformatf("ALIGN_STATUS %h, the search not seen before the alignment", value));
+    end
+    changed = u_line.symbol_index[lane] / FRAME + 1;
+    change_sequence(lane, changed, change, number, sent);
+    $display("case 0, lane %0d: search read at cycle %0d, frame %0d to be sent as %h for %h (%s)", lane, u_board.cycle, changed, sent, number, change_name(change));
+    wait_alignment(run_alignments + 1, ACQUIRE_FROM_RESET + ACQUIRE_CORRUPTED + 1000);
+    check_acquisition("the release of both resets with a changed sequence number", u_board.reset_cycle, ACQUIRE_FROM_RESET + ACQUIRE_CORRUPTED);
+    if (u_board.realignments > run_alignments) begin
+      wait (u_board.restart_found);
+      aligned = u_board.restart_index / FRAME;
+      $display("case 0: aligned on frame %0d, changed %s", aligned, placed(changed, aligned));
+      check_changed(lane, changed, aligned, sent);
+    end
+
+    // No deskew_overflow within the accepted skew and no elastic buffer overflow
+    list_size = 0;
+    list_add(0, TOP_STICKY);
+    for (int other = 0; other < 4; other++) begin
+      list_add(other + 1, LANE_STICKY);
+    end
+    list_run();
+    $display("case 0: top sticky %h, lane sticky %h %h %h %h", list_value[0], list_value[1], list_value[2], list_value[3], list_value[4]);
+    if (list_value[0][3:0] != 4'h0) begin
+      note_error($sformatf("case 0: deskew_overflow %b on lanes within the accepted skew, leads %0d %0d %0d %0d", list_value[0][3:0], lead[0], lead[1], lead[2], lead[3]));
+    end
+    for (int other = 0; other < 4; other++) begin
+      if (list_value[other + 1][0]) begin
+        note_error($sformatf("lane %0d elastic buffer overflow during acquisition", other));
+      end
+    end
+    if (u_board.wrong_valid != wrong) begin
+      note_error($sformatf("case 0: %0d symbols given as valid that are not the sent symbols of their lane and position", u_board.wrong_valid - wrong));
+    end
+    checked_wrong = u_board.wrong_valid;
+  endtask
+
+  // Count the wrong symbols that an alignment gave after its case was checked, up to the next alignment
+  int checked_wrong = 0;
+
+  task automatic check_wrong_tail(input int wrong);
+    if (wrong > checked_wrong) begin
+      note_error($sformatf("case %0d: %0d symbols given as valid that are not the sent symbols of their lane and position, after its checks", sequence_cases - 1, wrong - checked_wrong));
+    end
+    checked_wrong = wrong;
+  endtask
+
+  // Restart the alignment in the quiet window with one sequence number of a lane sent as another value
+  // A marker of 1 to 3 is the lane's n-th marker written after the restart, 0 changes none for the clean
+  // reference, and -1 is the marker after the one that the alignment is entered on.
+  task automatic sequence_case(input int lane, input int marker, input int change);
+    longint issued;
+    longint position;
+    longint frame;
+    longint first;
+    longint latest;
+    longint expected;
+    longint changed;
+    longint aligned;
+    longint target;
+    logic [7:0] number;
+    logic [7:0] sent;
+    logic [7:0] sticky;
+    int starts;
+    int wrong;
+    int frames;
+    int bad;
+    int waited;
+    int align_starts;
+    int bad_intervals;
+    string what;
+    string change_text;
+    string firsts;
+
+    // Clear the status and take the count of alignment starts
+    ring_set(0, TOP_STICKY, 8'hFF);
+    ring_read(0, ALIGN_STARTS, sticky);
+    align_starts = int'(sticky);
+    starts = u_board.realignments;
+    sequence_cases++;
+    u_board.resync_allowed = 1'b1;
+
+    // Take every lane's first marker written after the restart from the stream position
+    wait_phase(restart_phase);
+    position = stream_position();
+    frame = position / FRAME;
+    first = 0;
+    latest = 0;
+    firsts = "";
+    for (int other = 0; other < 4; other++) begin
+      target = (position + RESTART_SYMBOLS - MARKER_WRITE_SYMBOLS - 4 - longint'(u_line.skew[other])) / FRAME + 1;
+      first = (other == lane) ? target : first;
+      latest = (target > latest) ? target : latest;
+      firsts = $sformatf("%s %0d", firsts, target);
+    end
+
+    // Every lane holds two records first at the marker after the latest first one. A changed number
+    // breaks the pairs of its own frame and of the next, and those decisions are passed over.
+    expected = latest + 1;
+    changed = -1;
+    if (marker > 0) begin
+      changed = first + marker - 1;
+    end else if (marker < 0) begin
+      changed = expected + 1;
+    end
+    if (changed == expected) begin
+      expected = expected + 2;
+    end else if (changed == expected - 1) begin
+      expected = expected + 1;
+    end
+    number = 8'h00;
+    sent = 8'h00;
+    change_text = "";
+    if (changed >= 0) begin
+      change_sequence(lane, changed, change, number, sent);
+      change_text = $sformatf(" (frame %0d sent as %h for %h, %s)", changed, sent, number, change_name(change));
+    end
+    what = (marker > 0) ? $sformatf("lane %0d marker %0d after the restart", lane, marker) : (marker < 0) ? $sformatf("lane %0d marker after the one aligned on", lane) : "no change";
+    issued = u_board.cycle;
+    ring_set(0, ALIGN_CONTROL, 8'h33);
+
+    // Wait for the alignment, which may pass over two of lane 0's markers
+    wait_alignment(starts + 1, ACQUIRE_AFTER_LOSS + ACQUIRE_CORRUPTED + 1000);
+    check_acquisition("the restart", issued, ACQUIRE_AFTER_LOSS + ACQUIRE_CORRUPTED);
+    if (u_board.realignments == starts) begin
+      ring_read(0, TOP_STICKY, sticky);
+      if (sticky[3:0] != 4'h0) begin
+        note_error($sformatf("case %0d: deskew_overflow %b on lanes within the accepted skew, leads %0d %0d %0d %0d", sequence_cases, sticky[3:0], lead[0], lead[1], lead[2], lead[3]));
+      end
+      u_board.resync_allowed = 1'b0;
+      return;
+    end
+    wait (u_board.restart_found);
+    check_wrong_tail(u_board.restart_wrong);
+    wrong = u_board.restart_wrong;
+    aligned = u_board.restart_index / FRAME;
+    frames = int'(aligned - frame);
+
+    // Refusals in the search show at once, and bad intervals count from here
+    list_size = 0;
+    list_add(0, TOP_STICKY);
+    list_add(0, BAD_INTERVALS);
+    list_run();
+    sticky = list_value[0];
+    bad_intervals = int'(list_value[1]);
+
+    // Follow the output past a number changed after the alignment and the marker after it
+    target = ((changed > aligned) ? changed + 1 : aligned) * FRAME + 100;
+    waited = 0;
+    while (u_board.pointer[0] < target && waited < 6 * FRAME) begin
+      wait_cycles(4);
+      waited += 4;
+    end
+    if (u_board.pointer[0] < target) begin
+      note_error($sformatf("case %0d: output did not reach symbol %0d", sequence_cases, target));
+    end
+    list_size = 0;
+    list_add(0, TOP_STICKY);
+    list_add(0, ALIGN_STARTS);
+    list_add(0, BAD_INTERVALS);
+    list_add(0, ALIGN_STATUS);
+    list_run();
+    sticky = sticky | list_value[0];
+    bad = int'(list_value[2]) - bad_intervals;
+    if (marker == 0) begin
+      clean_frames = frames;
+    end
+    $display("case %0d, %s%s: aligned on frame %0d, %0d frames after the restart (%0d without a change), bad intervals %0d, top sticky %h, %0d wrong symbols",
+      sequence_cases, what, change_text, aligned, frames, clean_frames, bad, sticky, u_board.wrong_valid - wrong);
+    if (changed >= 0) begin
+      $display("case %0d: changed %s", sequence_cases, placed(changed, aligned));
+      check_changed(lane, changed, aligned, sent);
+    end
+
+    // The frame that the rules give, within two frames of the clean one and before the change after it
+    if (aligned != expected) begin
+      note_error($sformatf("case %0d: aligned on frame %0d, frame %0d expected from the first markers after the restart,%s", sequence_cases, aligned, expected, firsts));
+    end
+    if (frames > clean_frames + 2) begin
+      note_error($sformatf("case %0d: aligned %0d frames after the restart, %0d without the change, so more than two markers passed over", sequence_cases, frames, clean_frames));
+    end
+    if (marker < 0 && changed != aligned + 1) begin
+      note_error($sformatf("case %0d: aligned on frame %0d, %0d frames after the restart (%0d without the change), so frame %0d is not in the first aligned interval", sequence_cases, aligned, frames, clean_frames, changed));
+    end
+    if (int'(list_value[1]) - align_starts != 1 || u_board.realignments - starts != 1) begin
+      note_error($sformatf("case %0d: ALIGN_STARTS up by %0d and %0d alignments at the output, one expected", sequence_cases, int'(list_value[1]) - align_starts, u_board.realignments - starts));
+    end
+    if (list_value[3] != 8'hF2) begin
+      note_error($sformatf("case %0d: ALIGN_STATUS %h, expected f2", sequence_cases, list_value[3]));
+    end
+
+    // No deskew_overflow within the accepted skew, and bad intervals from a number changed after the alignment
+    if (sticky[3:0] != 4'h0) begin
+      note_error($sformatf("case %0d: deskew_overflow %b on lanes within the accepted skew, leads %0d %0d %0d %0d", sequence_cases, sticky[3:0], lead[0], lead[1], lead[2], lead[3]));
+    end
+    if (sticky[5]) begin
+      note_error($sformatf("case %0d: TOP_STICKY %h, hold limit reached", sequence_cases, sticky));
+    end
+    if (changed > aligned && (bad < 1 || bad > 2)) begin
+      note_error($sformatf("case %0d: %0d bad intervals for the number changed after the alignment, 1 or 2 expected", sequence_cases, bad));
+    end
+
+    // Every valid symbol as sent
+    if (u_board.wrong_valid != wrong) begin
+      note_error($sformatf("case %0d: %0d symbols given as valid that are not the sent symbols of their lane and position", sequence_cases, u_board.wrong_valid - wrong));
+    end
+    checked_wrong = u_board.wrong_valid;
+    u_board.resync_allowed = 1'b0;
+  endtask
+
+  // Change one number of each lane at its first, second and third marker after a restart, and after the
+  // marker aligned on, one change each, or every change with +every_change
+  task automatic run_sequence(input int s0, input int s1, input int s2, input int s3, input int rotation, input int reset_lane);
+    int first_change;
+    int last_change;
+    set_skew(s0, s1, s2, s3);
+    case (rotation)
+      0: set_line(-300.0, 33.0, 1'b1);
+      1: set_line(300.0, 30.0, 1'b1);
+      default: set_line(50.0, 30.0, 1'b1);
+    endcase
+    every_change = $test$plusargs("every_change");
+    sequence_cases = 0;
+    checked_wrong = u_board.wrong_valid;
+    sequence_from_reset(reset_lane, rotation);
+
+    // Take the clean alignment's frame from a restart without a change
+    restart_phase = quiet_phase();
+    $display("restarts issued at stream phase %0d", restart_phase);
+    sequence_case(0, 0, 0);
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int marker = 1; marker <= 3; marker++) begin
+        first_change = every_change ? 0 : (lane + marker + rotation) % 3;
+        last_change = every_change ? 2 : first_change;
+        for (int change = first_change; change <= last_change; change++) begin
+          sequence_case(lane, marker, change);
+        end
+      end
+      first_change = every_change ? 0 : (lane + rotation) % 3;
+      last_change = every_change ? 2 : first_change;
+      for (int change = first_change; change <= last_change; change++) begin
+        sequence_case(lane, -1, change);
+      end
+    end
+    sequence_cases++;
+    check_wrong_tail(u_board.wrong_valid);
+    $display("%0d restarts, %0d symbols given as valid that are not the sent symbols", sequence_cases - 1, u_board.wrong_valid);
+
+    // End with the checks of every run
+    expected_starts = u_board.realignments - run_alignments;
+    settle_status(1'b0);
+    check_clean(1'b1);
+  endtask
+
+  // Leads of 506 to 516 on lane 1, which the alignment must refuse at every marker
+  task automatic run_interval_leads();
+    logic [7:0] value;
+    int quiet;
+    longint searched;
+    for (int step = 0; step < 6; step++) begin
+      if (step > 0) begin
+        chain_reset();
+      end
+      set_skew(506 + 2 * step, 0, 506 + 2 * step, 506 + 2 * step);
+      set_line(50.0, 30.0, 1'b1);
+      bring_up();
+
+      // Watch from the third marker interval of the search, once every lane holds two markers
+      value = 8'h00;
+      while (value[1:0] != 2'd1 && u_board.cycle - u_board.reset_cycle < ACQUIRE_FROM_RESET) begin
+        ring_read(0, ALIGN_STATUS, value);
+      end
+      if (value[1:0] != 2'd1) begin
+        note_error($sformatf("lead of %0d: ALIGN_STATUS %h, the search not seen", lead[1], value));
+      end
+      searched = u_board.cycle;
+      wait_cycles(3 * 429);
+      ring_set(0, TOP_STICKY, 8'hFF);
+
+      // Read and clear TOP_STICKY once an interval at the slowest line
+      quiet = 0;
+      for (int interval = 0; interval < 20; interval++) begin
+        wait_cycles(429);
+        ring_read(0, TOP_STICKY, value);
+        ring_set(0, TOP_STICKY, 8'hFF);
+        quiet += (value[3:0] != 4'b0010) ? 1 : 0;
+      end
+      list_size = 0;
+      list_add(0, ALIGN_STARTS);
+      list_add(0, ALIGN_STATUS);
+      list_run();
+      $display("lead of %0d: %0d of 20 marker intervals without deskew_overflow on lane 1 alone, %0d alignment starts, ALIGN_STATUS %h, search from cycle %0d", lead[1], quiet, list_value[0], list_value[1], searched);
+      if (quiet > 0) begin
+        note_error($sformatf("lead of %0d: %0d of 20 marker intervals without deskew_overflow on lane 1 alone", lead[1], quiet));
+      end
+      if (list_value[0] != 8'h00 || list_value[1][1:0] != 2'd1) begin
+        note_error($sformatf("lead of %0d: ALIGN_STARTS %0d and ALIGN_STATUS %h, no alignment expected", lead[1], list_value[0], list_value[1]));
+      end
+    end
+  endtask
+
   // Put both resets on before the next run of a chained entry
   task automatic chain_reset();
     u_board.enabled = 1'b0;
@@ -3269,7 +3694,7 @@
   // Start each run in a process of its own
   // The simulator compiles a process as one function. With every run called from one process, that
   // function took most of the bench's build time, so each run waits here for its number instead.
-  localparam int RUNS = 32;
+  localparam int RUNS = 36;
   string run_table [RUNS] = '{
     "workload",
     "skew_max",
@@ -3302,7 +3727,11 @@
     "idle_clear_return",
     "idle_ring_reset",
     "idle_frozen",
-    "idle_core_reset"
+    "idle_core_reset",
+    "seq_row25",
+    "seq_lead464",
+    "seq_lag464",
+    "seq_interval"
   };
   int current_run = -1;
   bit run_over = 1'b0;
@@ -3531,9 +3960,37 @@
     wait (current_run != 31);
   end
 
+  initial forever begin
+    wait (current_run == 32);
+    run_sequence(0, 100, 50, 20, 2, 0);
+    run_over = 1'b1;
+    wait (current_run != 32);
+  end
+
+  initial forever begin
+    wait (current_run == 33);
+    run_sequence(456, 460, 0, 464, 0, 2);
+    run_over = 1'b1;
+    wait (current_run != 33);
+  end
+
+  initial forever begin
+    wait (current_run == 34);
+    run_sequence(0, 464, 0, 0, 1, 1);
+    run_over = 1'b1;
+    wait (current_run != 34);
+  end
+
+  initial forever begin
+    wait (current_run == 35);
+    run_interval_leads();
+    run_over = 1'b1;
+    wait (current_run != 35);
+  end
+
   // Run one named run
   task automatic run_named(input string name, input bit chained);
-    if (chained && !(name inside {"comma_offsets", "loss_slow", "loss_fast", "loss_spread", "loss_acquire", "loss_lagging", "thresholds_lagging", "loss_short", "idle_300", "idle_10000", "idle_200", "idle_264", "idle_clear", "idle_clear_same_cycle", "idle_exact", "idle_clear_return", "idle_ring_reset", "idle_frozen", "idle_core_reset"})) begin
+    if (chained && !(name inside {"comma_offsets", "loss_slow", "loss_fast", "loss_spread", "loss_acquire", "loss_lagging", "thresholds_lagging", "loss_short", "idle_300", "idle_10000", "idle_200", "idle_264", "idle_clear", "idle_clear_same_cycle", "idle_exact", "idle_clear_return", "idle_ring_reset", "idle_frozen", "idle_core_reset", "seq_row25", "seq_lead464", "seq_lag464"})) begin
       note_error($sformatf("run %s cannot follow another run", name));
       return;
     end
@@ -3559,6 +4016,8 @@
     case (name)
       "lane_loss", "comma_offsets": return 120000;
       "loss_slow", "loss_fast": return 200000;
+      "seq_row25", "seq_lead464", "seq_lag464": return $test$plusargs("every_change") ? 200000 : 80000;
+      "seq_interval": return 100000;
       default: return 60000;
     endcase
   endfunction
--- a/tb/cdr_tb_line.sv
+++ b/tb/cdr_tb_line.sv
@@ -66,9 +66,15 @@
   longint extra_frame [4] = '{-1, -1, -1, -1};
   int extra_length [4] = '{4, 4, 4, 4};
 
+  // one sequence number sent as another value, a valid code at the right disparity
+  longint sequence_frame [4] = '{-1, -1, -1, -1};
+  logic [7:0] sequence_value [4];
+  longint sequence_sent [4] = '{-1, -1, -1, -1};
+
   // Every transmitted symbol is kept as {lost, damaged, K, data}.
   logic [10:0] history [4][HISTORY];
   longint last_index [4];
+  longint first_index [4];
 
   // Word that holds the centre of each symbol's last bit
   longint pin_word [4][HISTORY];
@@ -126,6 +132,11 @@
     return history[lane][int'(index % HISTORY)];
   endfunction
 
+  // Tell whether a lane has sent a symbol that its history still holds
+  function automatic bit was_sent(input int lane, input longint index);
+    return index >= first_index[lane] && index <= last_index[lane] && index > last_index[lane] - HISTORY;
+  endfunction
+
   // Pick the next symbol of a lane's stream
   function automatic logic [8:0] choose_symbol(input int lane, input longint index);
     int position;
@@ -135,7 +146,7 @@
       0: return SYM_K28_5;
       1, 2, 3: return SYM_K28_0;
       4: return (index / FRAME < withhold_until) ? 9'h04A : SYM_K28_3;
-      5: return {1'b0, sequence_of(index)};
+      5: return {1'b0, (index / FRAME == sequence_frame[lane]) ? sequence_value[lane] : sequence_of(index)};
       default: begin
         lane_random[lane] = next_random(lane_random[lane]);
         value = lane_random[lane];
@@ -169,6 +180,13 @@
     symbol = choose_symbol(lane, index);
     damaged = 1'b0;
 
+    // Report the sequence number sent as another value
+    if (position == 5 && index / FRAME == sequence_frame[lane]) begin
+      $display("line: lane %0d sends the sequence number of frame %0d as %h, %h in order", lane, index / FRAME, symbol[7:0], sequence_of(index));
+      sequence_frame[lane] = -1;
+      sequence_sent[lane] = index;
+    end
+
     // Pick the last payload symbol so that the comma after it is sent at positive disparity
     if (comma_positive && position == FRAME - 1) begin
       symbol[8] = 1'b0;
@@ -345,6 +363,7 @@
       end
       next_edge[lane] = ideal_edge[lane];
       last_index[lane] = symbol_index[lane] - 1;
+      first_index[lane] = symbol_index[lane];
     end
     running = 1'b1;
   endtask
--- a/tb/cdr_tb_pkg.sv
+++ b/tb/cdr_tb_pkg.sv
@@ -6,8 +6,11 @@
   localparam longint HISTORY = 4096;
 
   // Acquisition bounds in core cycles, from a reset and from a lane's return after a loss
-  localparam int ACQUIRE_FROM_RESET = 3200;
-  localparam int ACQUIRE_AFTER_LOSS = 2000;
+  localparam int ACQUIRE_FROM_RESET = 3600;
+  localparam int ACQUIRE_AFTER_LOSS = 2400;
+
+  // Two marker intervals that one corrupted sequence number can add, taking the bounds to 4,500 and 3,300
+  localparam int ACQUIRE_CORRUPTED = 900;
 
   // symbols as {K, data}
   localparam logic [8:0] SYM_K28_0 = 9'h11C;
--- a/tb/cdr_tb_scoreboard.sv
+++ b/tb/cdr_tb_scoreboard.sv
@@ -28,6 +28,8 @@
 
   // results
   int errors = 0;
+  int wrong_valid = 0;
+  int restart_wrong = 0;
   int realignments = 0;
   int markers = 0;
   int tolerated = 0;
@@ -95,6 +97,12 @@
     end
   endtask
 
+  // Fail on a valid symbol that is not the sent symbol of its lane and stream position
+  task automatic fail_symbol(input string text);
+    wrong_valid++;
+    fail(text);
+  endtask
+
   function automatic bool_all_run();
     for (int lane = 0; lane < 4; lane++) begin
       if (state[lane] != RUN) begin
@@ -111,6 +119,7 @@
   // Begin a new alignment at a marker slot
   task automatic restart(input int slot);
     realignments++;
+    restart_wrong = wrong_valid;
     rejoin = 1'b0;
     followed_from = markers + 1;
     if (tolerate_any) begin
@@ -145,32 +154,93 @@
     empty_cycles = 0;
   endtask
 
-  // Take the sequence number after a restart marker
-  task automatic take_sequence(input int lane);
+  // Positions of each lane's sequence number among its recent symbols as sent, newest first
+  // A number sent as another value can equal a neighbour's, so that two positions match.
+  longint positions [4][4];
+  int position_count [4];
+
+  task automatic find_positions(input int lane);
     longint top;
-    longint found;
     int physical;
     physical = map[lane];
     top = cdr_rx_tb.u_line.last_index[physical];
-    found = -1;
-    for (longint k = top; k > top - 2048; k--) begin
-      if (k % FRAME == 5 && cdr_rx_tb.u_line.sequence_of(k) == symbol[lane][7:0]) begin
-        found = k;
-        break;
+    position_count[lane] = 0;
+    for (longint k = top; k > top - 2048 && position_count[lane] < 4; k--) begin
+      if (k % FRAME == 5 && cdr_rx_tb.u_line.was_sent(physical, k) && cdr_rx_tb.u_line.expected_symbol(physical, k) == symbol[lane]) begin
+        positions[lane][position_count[lane]] = k;
+        position_count[lane]++;
+      end
+    end
+  endtask
+
+  function automatic bit holds_position(input int lane, input longint position);
+    for (int k = 0; k < position_count[lane]; k++) begin
+      if (positions[lane][k] == position) begin
+        return 1'b1;
+      end
+    end
+    return 1'b0;
+  endfunction
+
+  task automatic set_restart(input longint position);
+    restart_found = 1'b1;
+    restart_index = position;
+    if (realignments > 1 && position <= old_pointer) begin
+      fail($sformatf("alignment restarted from symbol %0d, already passed %0d", position, old_pointer));
+    end
+  endtask
+
+  // Take the restart position that the numbers of most lanes fit, the newest of equals
+  task automatic choose_restart();
+    int votes;
+    int most;
+    longint chosen;
+    if (restart_found) begin
+      return;
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      position_count[lane] = 0;
+      if (valid[lane] && state[lane] == SEQUENCE) begin
+        find_positions(lane);
+      end
+    end
+    most = 0;
+    chosen = 0;
+    for (int lane = 0; lane < 4; lane++) begin
+      for (int k = 0; k < position_count[lane]; k++) begin
+        votes = 0;
+        for (int other = 0; other < 4; other++) begin
+          votes += int'(holds_position(other, positions[lane][k]));
+        end
+        if (votes > most || votes == most && positions[lane][k] > chosen) begin
+          most = votes;
+          chosen = positions[lane][k];
+        end
       end
     end
+    if (most > 0) begin
+      set_restart(chosen);
+    end
+  endtask
+
+  // Take the sequence number after a restart marker
+  task automatic take_sequence(input int lane);
+    longint found;
+    find_positions(lane);
+    found = -1;
+    if (restart_found && holds_position(lane, restart_index)) begin
+      found = restart_index;
+    end else if (position_count[lane] > 0) begin
+      found = positions[lane][0];
+    end
     if (symbol[lane][8] || found < 0) begin
-      fail($sformatf("output lane %0d: %h after the restart marker is no recent sequence number", lane, symbol[lane]));
-      found = top;
+      fail_symbol($sformatf("output lane %0d: %h after the restart marker is no recent sequence number", lane, symbol[lane]));
+      found = cdr_rx_tb.u_line.last_index[map[lane]];
     end
     if (!restart_found) begin
-      restart_found = 1'b1;
-      restart_index = found;
-      if (realignments > 1 && found <= old_pointer) begin
-        fail($sformatf("alignment restarted from symbol %0d, already passed %0d", found, old_pointer));
-      end
+      set_restart(found);
     end else if (found != restart_index) begin
-      fail($sformatf("output lane %0d restarted at symbol %0d, lane 0 at %0d", lane, found, restart_index));
+      fail_symbol($sformatf("output lane %0d restarted at symbol %0d, the other lanes at %0d", lane, found, restart_index));
     end
     index[lane] = found;
     kind[lane] = OTHER;
@@ -223,7 +293,7 @@
     end
 
     if (pointer[lane] > cdr_rx_tb.u_line.last_index[physical]) begin
-      fail($sformatf("output lane %0d gives symbol %0d before it was sent", lane, pointer[lane]));
+      fail_symbol($sformatf("output lane %0d gives symbol %0d before it was sent", lane, pointer[lane]));
     end
     if (pointer[lane] <= cdr_rx_tb.u_line.last_index[physical] - HISTORY + 16) begin
       fail($sformatf("output lane %0d is %0d symbols behind the line", lane, cdr_rx_tb.u_line.last_index[physical] - pointer[lane]));
@@ -243,7 +313,7 @@
 
       // A short loss that keeps the lock leaves its lost symbols flagged, in place
       if (!error_flag) begin
-        fail($sformatf("output lane %0d gives lost symbol %0d unflagged as %h", lane, pointer[lane], symbol[lane]));
+        fail_symbol($sformatf("output lane %0d gives lost symbol %0d unflagged as %h", lane, pointer[lane], symbol[lane]));
       end else begin
         lost_flagged++;
       end
@@ -256,9 +326,9 @@
         broken[lane] = 1'b1;
         tolerated++;
       end else if (broken[lane]) begin
-        fail($sformatf("output lane %0d gives an unflagged symbol %h after losing its line", lane, symbol[lane]));
+        fail_symbol($sformatf("output lane %0d gives an unflagged symbol %h after losing its line", lane, symbol[lane]));
       end else begin
-        fail($sformatf("output lane %0d symbol %0d (position %0d): got %h, sent %h", lane, pointer[lane], position, symbol[lane], record[8:0]));
+        fail_symbol($sformatf("output lane %0d symbol %0d (position %0d): got %h, sent %h", lane, pointer[lane], position, symbol[lane], record[8:0]));
       end
     end
     pointer[lane] = pointer[lane] + 1;
@@ -286,14 +356,33 @@
     int high;
     int phase;
     longint reference;
-    bit reference_set;
+    int agree;
+    int most;
 
     any_other = 1'b0;
     any_marker = 1'b0;
     all_marker = 1'b1;
     count_valid = 0;
-    reference_set = 1'b0;
     reference = 0;
+    most = 0;
+
+    // Take the stream position that most lanes give, so that each lane off it counts as wrong
+    for (int lane = 0; lane < 4; lane++) begin
+      if (broken[lane] || !(kind[lane] == OTHER || kind[lane] == MARKER)) begin
+        continue;
+      end
+      agree = 0;
+      for (int other = 0; other < 4; other++) begin
+        if (!broken[other] && (kind[other] == OTHER || kind[other] == MARKER) && index[other] == index[lane]) begin
+          agree++;
+        end
+      end
+      if (agree > most) begin
+        most = agree;
+        reference = index[lane];
+      end
+    end
+
     for (int lane = 0; lane < 4; lane++) begin
       if (valid[lane]) begin
         count_valid++;
@@ -303,11 +392,8 @@
       end
       if (kind[lane] == OTHER || kind[lane] == MARKER) begin
         any_other = 1'b1;
-        if (!reference_set) begin
-          reference = index[lane];
-          reference_set = 1'b1;
-        end else if (index[lane] != reference) begin
-          fail($sformatf("slot %0d: output lane %0d gives symbol %0d, another lane %0d", slot, lane, index[lane], reference));
+        if (index[lane] != reference) begin
+          fail_symbol($sformatf("slot %0d: output lane %0d gives symbol %0d, the other lanes %0d", slot, lane, index[lane], reference));
         end
       end
       if (kind[lane] == MARKER) begin
@@ -325,7 +411,7 @@
         if (!valid[lane]) begin
           fail($sformatf("slot %0d: output lane %0d not valid beside symbol %0d of the others", slot, lane, reference));
         end else if (kind[lane] == SKIP) begin
-          fail($sformatf("slot %0d: output lane %0d gives a skip beside symbol %0d of the others", slot, lane, reference));
+          fail_symbol($sformatf("slot %0d: output lane %0d gives a skip beside symbol %0d of the others", slot, lane, reference));
         end
       end
     end else if (count_valid > 0) begin
@@ -437,6 +523,7 @@
         continue;
       end
 
+      choose_restart();
       for (int lane = 0; lane < 4; lane++) begin
         if (!valid[lane]) begin
           continue;
