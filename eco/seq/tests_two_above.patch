--- a/tb/README.rst
+++ b/tb/README.rst
@@ -805,25 +805,26 @@
 align a lane one interval off nor set ``deskew_overflow`` for a lane within
 the accepted skew. The search needs two markers of every lane, so the
 acquisition bounds become 3,600 cycles from reset and 2,400 after a loss.
-One changed number can delay the alignment by two marker intervals, which
-takes the bounds to 4,500 and 3,300 cycles. Every run of the bench checks
-the new bounds, and the bit slips of ``lane_loss`` must realign by the
-marker of frame ``n+3``.
+One changed number can delay the alignment by up to three marker
+intervals, which takes the bounds to 4,900 and 3,700 cycles. Every run of
+the bench checks the new bounds, and the bit slips of ``lane_loss`` must
+realign by the marker of frame ``n+3``.
 
 The transmitter can send the sequence number of one frame of one lane as
-another value, one below, one above or 128 away, coded at the right
-disparity, so that the lane receives a valid number without a code error.
+another value, one below, one above, two above or 128 away, coded at the
+right disparity, so that the lane receives a valid number without a code
+error.
 The history keeps the value as sent, and the scoreboard compares every
 valid symbol with it. At a new alignment the scoreboard takes the stream
 position that the numbers of most lanes fit, because a changed number can
-equal the number of the frame before or after it. It counts every valid
-symbol that is not the sent symbol of its lane and position, including
-each symbol of a lane that runs at another stream position than the
-others.
+equal the number of the frame before it, after it or two after it. It
+counts every valid symbol that is not the sent symbol of its lane and
+position, including each symbol of a lane that runs at another stream
+position than the others.
 
 Each run first changes the number of one lane at the first frame that the
 lane sends after a read of ``ALIGN_STATUS`` shows the search after the
-power-up (case 0). It then writes ``ALIGN_CONTROL.restart`` 17 times, each
+power-up (case 0). It then writes ``ALIGN_CONTROL.restart`` 20 times, each
 at the same stream position, so that the restart lands in the middle of the
 widest gap between the lanes' marker writes and more than 100 symbols from
 each of them. The bench takes a marker write to follow its K28.3 on the
@@ -872,20 +873,37 @@
 hold the next marker, which is the case of design review row 26.
 
 Every run changes each lane's first, second and third marker and its marker
-after the one aligned on, one change each. The change rotates so that every
-lane, marker and change occurs once over the three runs, and the rotation
-gives each run a case that release 1.2 aligns one interval off or refuses.
-With ``+every_change`` each case is run with all three changes, 48 changed
+after the one aligned on, one change each. The change rotates over one below,
+one above and far, so that every lane, marker and change occurs once over
+the three runs, and the rotation gives each run a case that release 1.2
+aligns one interval off or refuses. Each run also sends the first, second
+and third marker of the lane that writes its markers last as two above,
+which is the case of the design review at the skews of ``seq_row25``.
+With ``+every_change`` each case is run with all four changes, 64 changed
 numbers in a run.
 
+A number two above is also the number of the marker two frames later. The
+lane that writes its markers after every other lane still holds the changed
+copy in its older record when the other lanes write that marker, so it is
+not paired there and that marker is passed over too. A lane that writes
+earlier holds the true number again before the others have written the
+marker, so it costs at most two markers, as any other value does. The specification
+bounds the delay by three markers for every lane that writes after lane 0,
+and the bench checks that bound, but it expects the third marker only on the
+lane that writes last. Lanes 2 and 3 of ``seq_row25`` and lane 1 of
+``seq_lead464`` write after lane 0 but not last, and align two markers
+later.
+
 Every case requires:
 
-- the first aligned output within 3,300 cycles of the restart, and for
-  case 0 within 4,500 cycles of the release of both resets,
+- the first aligned output within 3,700 cycles of the restart, and for
+  case 0 within 4,900 cycles of the release of both resets,
 - the alignment on the first frame at which every lane has written its
   second marker since the restart, where the frame of a changed number and
-  the frame after it are passed over, and at most two frames after the
-  clean restart's alignment,
+  the frame after it are passed over, and for a number two above on the
+  lane that writes last also the frame two after it,
+- the alignment at most two frames after the clean restart's alignment, or
+  three for a number two above on a lane that writes after lane 0,
 - for a change after the marker aligned on, the changed frame next after the
   frame aligned on,
 - one alignment start, read in ``ALIGN_STARTS`` and seen at the output, and
--- a/tb/cdr_rx_tb.sv
+++ b/tb/cdr_rx_tb.sv
@@ -3260,6 +3260,7 @@
   localparam int CHANGE_BELOW = 0;
   localparam int CHANGE_ABOVE = 1;
   localparam int CHANGE_FAR = 2;
+  localparam int CHANGE_TWO_ABOVE = 3;
 
   longint restart_phase = 0;
   int clean_frames = 0;
@@ -3270,11 +3271,15 @@
     case (change)
       CHANGE_BELOW: return "one below";
       CHANGE_ABOVE: return "one above";
+      CHANGE_TWO_ABOVE: return "two above";
       default: return "far";
     endcase
   endfunction
 
   function automatic logic [7:0] changed_number(input logic [7:0] number, input int change);
+    if (change == CHANGE_TWO_ABOVE) begin
+      return number + 8'd2;
+    end
     case (change)
       CHANGE_BELOW: return number - 8'd1;
       CHANGE_ABOVE: return number + 8'd1;
@@ -3282,6 +3287,33 @@
     endcase
   endfunction
 
+  // Give the lane that writes its markers after every other lane, or -1
+  function automatic int last_writer();
+    int last;
+    last = 0;
+    for (int lane = 1; lane < 4; lane++) begin
+      last = (u_line.skew[lane] > u_line.skew[last]) ? lane : last;
+    end
+    for (int lane = 0; lane < 4; lane++) begin
+      if (lane != last && u_line.skew[lane] == u_line.skew[last]) begin
+        return -1;
+      end
+    end
+    return last;
+  endfunction
+
+  // Tell whether a change also passes over the marker two frames after it
+  // A number two above is also the number of the marker two later. A lane that writes that marker after
+  // every other lane still holds the changed copy when the others have written it, and is not paired.
+  function automatic bit hides_two_later(input int lane, input int change);
+    return change == CHANGE_TWO_ABOVE && lane == last_writer();
+  endfunction
+
+  // Give the specification's bound on the markers that a change passes over
+  function automatic int passed_bound(input int lane, input int change);
+    return (change == CHANGE_TWO_ABOVE && u_line.skew[lane] > u_line.skew[0]) ? 3 : 2;
+  endfunction
+
   // Stream position that each lane sends at its own skew
   function automatic longint stream_position();
     return u_line.symbol_index[0] + longint'(u_line.skew[0]);
@@ -3442,6 +3474,7 @@
     int waited;
     int align_starts;
     int bad_intervals;
+    int passed;
     string what;
     string change_text;
     string firsts;
@@ -3482,6 +3515,10 @@
     end else if (changed == expected - 1) begin
       expected = expected + 1;
     end
+    if (changed >= 0 && hides_two_later(lane, change) && expected == changed + 2) begin
+      expected = changed + 3;
+    end
+    passed = (changed >= 0) ? passed_bound(lane, change) : 2;
     number = 8'h00;
     sent = 8'h00;
     change_text = "";
@@ -3493,7 +3530,7 @@
     issued = u_board.cycle;
     ring_set(0, ALIGN_CONTROL, 8'h33);
 
-    // Wait for the alignment, which may pass over two of lane 0's markers
+    // Wait for the alignment, which may pass over three of lane 0's markers
     wait_alignment(starts + 1, ACQUIRE_AFTER_LOSS + ACQUIRE_CORRUPTED + 1000);
     check_acquisition("the restart", issued, ACQUIRE_AFTER_LOSS + ACQUIRE_CORRUPTED);
     if (u_board.realignments == starts) begin
@@ -3546,12 +3583,12 @@
       check_changed(lane, changed, aligned, sent);
     end
 
-    // The frame that the rules give, within two frames of the clean one and before the change after it
+    // The frame that the rules give, within the bound of the clean one and before the change after it
     if (aligned != expected) begin
       note_error($sformatf("case %0d: aligned on frame %0d, frame %0d expected from the first markers after the restart,%s", sequence_cases, aligned, expected, firsts));
     end
-    if (frames > clean_frames + 2) begin
-      note_error($sformatf("case %0d: aligned %0d frames after the restart, %0d without the change, so more than two markers passed over", sequence_cases, frames, clean_frames));
+    if (frames > clean_frames + passed) begin
+      note_error($sformatf("case %0d: aligned %0d frames after the restart, %0d without the change, so more than %s markers passed over", sequence_cases, frames, clean_frames, (passed > 2) ? "three" : "two"));
     end
     if (marker < 0 && changed != aligned + 1) begin
       note_error($sformatf("case %0d: aligned on frame %0d, %0d frames after the restart (%0d without the change), so frame %0d is not in the first aligned interval", sequence_cases, aligned, frames, clean_frames, changed));
@@ -3583,7 +3620,8 @@
   endtask
 
   // Change one number of each lane at its first, second and third marker after a restart, and after the
-  // marker aligned on, one change each, or every change with +every_change
+  // marker aligned on, one change each and two above on the lane that writes last, or every change with
+  // +every_change
   task automatic run_sequence(input int s0, input int s1, input int s2, input int s3, input int rotation, input int reset_lane);
     int first_change;
     int last_change;
@@ -3605,13 +3643,16 @@
     for (int lane = 0; lane < 4; lane++) begin
       for (int marker = 1; marker <= 3; marker++) begin
         first_change = every_change ? 0 : (lane + marker + rotation) % 3;
-        last_change = every_change ? 2 : first_change;
+        last_change = every_change ? CHANGE_TWO_ABOVE : first_change;
         for (int change = first_change; change <= last_change; change++) begin
           sequence_case(lane, marker, change);
         end
+        if (!every_change && lane == last_writer()) begin
+          sequence_case(lane, marker, CHANGE_TWO_ABOVE);
+        end
       end
       first_change = every_change ? 0 : (lane + rotation) % 3;
-      last_change = every_change ? 2 : first_change;
+      last_change = every_change ? CHANGE_TWO_ABOVE : first_change;
       for (int change = first_change; change <= last_change; change++) begin
         sequence_case(lane, -1, change);
       end
@@ -4017,7 +4058,7 @@
     case (name)
       "lane_loss", "comma_offsets": return 120000;
       "loss_slow", "loss_fast": return 200000;
-      "seq_row25", "seq_lead464", "seq_lag464": return $test$plusargs("every_change") ? 200000 : 80000;
+      "seq_row25", "seq_lead464", "seq_lag464": return $test$plusargs("every_change") ? 250000 : 80000;
       "seq_interval": return 100000;
       default: return 60000;
     endcase
--- a/tb/cdr_tb_pkg.sv
+++ b/tb/cdr_tb_pkg.sv
@@ -9,8 +9,8 @@
   localparam int ACQUIRE_FROM_RESET = 3600;
   localparam int ACQUIRE_AFTER_LOSS = 2400;
 
-  // Two marker intervals that one corrupted sequence number can add, taking the bounds to 4,500 and 3,300
-  localparam int ACQUIRE_CORRUPTED = 900;
+  // Three marker intervals that one corrupted sequence number can add, taking the bounds to 4,900 and 3,700
+  localparam int ACQUIRE_CORRUPTED = 1300;
 
   // symbols as {K, data}
   localparam logic [8:0] SYM_K28_0 = 9'h11C;
