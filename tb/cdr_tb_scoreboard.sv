// Output scoreboard against the transmitted lanes
`timescale 1ns/1ps
module cdr_tb_scoreboard
  import cdr_tb_pkg::*;
(
  input logic        core_clk,
  input logic [71:0] link_sym,
  input logic [7:0]  link_valid,
  input logic [3:0]  link_err
);

  localparam int IDLE = 0;
  localparam int SEQUENCE = 1;
  localparam int RUN = 2;
  localparam int GAP_LIMIT = 16;

  // settings from the test
  bit enabled = 1'b0;
  bit resync_allowed = 1'b0;
  bit rejoin = 1'b0;
  int next_map [4] = '{0, 1, 2, 3};
  int tolerate_lane = -1;
  bit tolerate_any = 1'b0;
  bit short_loss = 1'b0;
  int lost_flagged = 0;
  longint reset_cycle = 0;
  bit verbose = 1'b0;

  // results
  int errors = 0;
  int wrong_valid = 0;
  int restart_wrong = 0;
  int realignments = 0;
  int markers = 0;
  int tolerated = 0;
  int hold_max = 0;
  int flagged = 0;
  longint first_cycle = -1;
  longint aligned_cycle = -1;
  longint symbols = 0;
  longint cycle = 0;
  longint last_valid_cycle = 0;
  longint last_marker_cycle = 0;
  int cover_32 [5][2];
  int last_low = 0;
  int last_high = 0;
  logic [8:0] damaged_output [4];
  int difference_count [8];

  // Skip changes seen at the output, per deskew lane, and the first marker after which every set was seen
  localparam int RECORDS = 1024;
  localparam int NEVER = 1 << 30;
  int added [4] = '{0, 0, 0, 0};
  int removed [4] = '{0, 0, 0, 0};
  int followed_from = 0;

  // Skip sets per deskew lane that kept all of their K28.0, counted while watch_full is set
  bit watch_full = 1'b0;
  int full_sets [4] = '{0, 0, 0, 0};

  // Sums after the skip set of each transmitted frame, per deskew lane
  int added_after [4][RECORDS];
  int removed_after [4][RECORDS];
  longint frame_of [4][RECORDS];

  // Sums after the skip set of the frame that starts a skip count window, per deskew lane
  // They are kept apart from the records, which a window longer than RECORDS frames overwrites.
  longint start_frame [4] = '{-1, -1, -1, -1};
  bit start_seen [4] = '{0, 0, 0, 0};
  int start_added [4];
  int start_removed [4];

  // lane state, indexed by output lane
  int map [4] = '{0, 1, 2, 3};
  int state [4] = '{IDLE, IDLE, IDLE, IDLE};
  longint pointer [4];
  bit in_skip [4];
  bit eligible [4];
  int skip_count [4];
  int skip_final [4];
  int hold_slots [4];
  bit broken [4];
  longint restart_index;
  bit restart_found;
  longint old_pointer;

  // per slot work
  bit valid [4];
  logic [8:0] symbol [4];
  int kind [4];
  longint index [4];
  bit expect_error [4];
  int empty_cycles = 0;

  localparam int NONE = 0;
  localparam int SKIP = 1;
  localparam int OTHER = 2;
  localparam int MARKER = 3;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, text);
    end
  endtask

  // Fail on a valid symbol that is not the sent symbol of its lane and stream position
  task automatic fail_symbol(input string text);
    wrong_valid++;
    fail(text);
  endtask

  function automatic bool_all_run();
    for (int lane = 0; lane < 4; lane++) begin
      if (state[lane] != RUN) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit expects_marker(input int lane);
    return state[lane] == RUN && (in_skip[lane] || pointer[lane] % FRAME == 4);
  endfunction

  // Begin a new alignment at a marker slot
  task automatic restart(input int slot);
    realignments++;
    restart_wrong = wrong_valid;
    rejoin = 1'b0;
    followed_from = markers + 1;
    if (tolerate_any) begin
      tolerate_any = 1'b0;
      tolerate_lane = -1;
    end
    if (first_cycle < 0) begin
      first_cycle = cycle;
    end
    aligned_cycle = cycle;
    old_pointer = pointer[0];
    restart_found = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      map[lane] = next_map[lane];
      state[lane] = SEQUENCE;
      in_skip[lane] = 1'b0;
      hold_slots[lane] = 0;
      broken[lane] = 1'b0;
    end
    $display("scoreboard: alignment %0d at cycle %0d slot %0d, lane map %0d %0d %0d %0d", realignments, cycle, slot, map[0], map[1], map[2], map[3]);
  endtask

  // Keep the sums of a deskew lane's frame once its skip set has been seen
  task automatic keep_start(input int physical, input longint frame);
    start_frame[physical] = frame;
    start_seen[physical] = frame_of[physical][int'(frame % RECORDS)] == frame;
    start_added[physical] = added_after[physical][int'(frame % RECORDS)];
    start_removed[physical] = removed_after[physical][int'(frame % RECORDS)];
  endtask

  // Drop the lane state while the output is not followed, and wait for a new alignment
  task automatic forget();
    followed_from = NEVER;
    for (int lane = 0; lane < 4; lane++) begin
      state[lane] = IDLE;
      in_skip[lane] = 1'b0;
      hold_slots[lane] = 0;
      broken[lane] = 1'b0;
    end
    empty_cycles = 0;
  endtask

  // Positions of each lane's sequence number among its recent symbols as sent, newest first
  // A number sent as another value can equal a neighbour's, so that two positions match.
  longint positions [4][4];
  int position_count [4];

  task automatic find_positions(input int lane);
    longint top;
    int physical;
    physical = map[lane];
    top = cdr_rx_tb.u_line.last_index[physical];
    position_count[lane] = 0;
    for (longint k = top; k > top - 2048 && position_count[lane] < 4; k--) begin
      if (k % FRAME == 5 && cdr_rx_tb.u_line.was_sent(physical, k) && cdr_rx_tb.u_line.expected_symbol(physical, k) == symbol[lane]) begin
        positions[lane][position_count[lane]] = k;
        position_count[lane]++;
      end
    end
  endtask

  function automatic bit holds_position(input int lane, input longint position);
    for (int k = 0; k < position_count[lane]; k++) begin
      if (positions[lane][k] == position) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic set_restart(input longint position);
    restart_found = 1'b1;
    restart_index = position;
    if (realignments > 1 && position <= old_pointer) begin
      fail($sformatf("alignment restarted from symbol %0d, already passed %0d", position, old_pointer));
    end
  endtask

  // Take the restart position that the numbers of most lanes fit, the newest of equals
  task automatic choose_restart();
    int votes;
    int most;
    longint chosen;
    if (restart_found) begin
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      position_count[lane] = 0;
      if (valid[lane] && state[lane] == SEQUENCE) begin
        find_positions(lane);
      end
    end
    most = 0;
    chosen = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < position_count[lane]; k++) begin
        votes = 0;
        for (int other = 0; other < 4; other++) begin
          votes += int'(holds_position(other, positions[lane][k]));
        end
        if (votes > most || votes == most && positions[lane][k] > chosen) begin
          most = votes;
          chosen = positions[lane][k];
        end
      end
    end
    if (most > 0) begin
      set_restart(chosen);
    end
  endtask

  // Take the sequence number after a restart marker
  task automatic take_sequence(input int lane);
    longint found;
    find_positions(lane);
    found = -1;
    if (restart_found && holds_position(lane, restart_index)) begin
      found = restart_index;
    end else if (position_count[lane] > 0) begin
      found = positions[lane][0];
    end
    if (symbol[lane][8] || found < 0) begin
      fail_symbol($sformatf("output lane %0d: %h after the restart marker is no recent sequence number", lane, symbol[lane]));
      found = cdr_rx_tb.u_line.last_index[map[lane]];
    end
    if (!restart_found) begin
      set_restart(found);
    end else if (found != restart_index) begin
      fail_symbol($sformatf("output lane %0d restarted at symbol %0d, the other lanes at %0d", lane, found, restart_index));
    end
    index[lane] = found;
    kind[lane] = OTHER;
    pointer[lane] = found + 1;
    state[lane] = RUN;
  endtask

  // Check one valid symbol of a running lane
  task automatic take_symbol(input int lane, input bit error_flag);
    logic [10:0] record;
    int physical;
    int position;
    physical = map[lane];

    // Pass a lane whose line is not followed until the next alignment
    if (tolerate_any && tolerate_lane == physical) begin
      if (!broken[lane]) begin
        $display("scoreboard: output lane %0d not followed from symbol %0d", lane, pointer[lane]);
        followed_from = NEVER;
      end
      broken[lane] = 1'b1;
      tolerated++;
      return;
    end

    // Count skip symbols, then leave the set at its marker
    if (in_skip[lane]) begin
      if (symbol[lane] == SYM_K28_0 && skip_count[lane] < 8) begin
        skip_count[lane]++;
        kind[lane] = SKIP;
        return;
      end
      if (eligible[lane] && (skip_count[lane] < 1 || skip_count[lane] > 7)) begin
        fail($sformatf("output lane %0d: %0d skip symbols in a set, 1 to 7 allowed", lane, skip_count[lane]));
      end
      if (!eligible[lane] && skip_count[lane] != 3) begin
        fail($sformatf("output lane %0d: %0d K28.0 after a damaged K28.5, 3 sent", lane, skip_count[lane]));
      end
      if (eligible[lane]) begin
        added[physical] += (skip_count[lane] > 3) ? skip_count[lane] - 3 : 0;
        removed[physical] += (skip_count[lane] < 3) ? 3 - skip_count[lane] : 0;
        full_sets[physical] += (watch_full && skip_count[lane] >= 3) ? 1 : 0;
      end
      frame_of[physical][int'(((pointer[lane] - 1) / FRAME) % RECORDS)] = (pointer[lane] - 1) / FRAME;
      added_after[physical][int'(((pointer[lane] - 1) / FRAME) % RECORDS)] = added[physical];
      removed_after[physical][int'(((pointer[lane] - 1) / FRAME) % RECORDS)] = removed[physical];
      if ((pointer[lane] - 1) / FRAME == start_frame[physical]) begin
        start_seen[physical] = 1'b1;
        start_added[physical] = added[physical];
        start_removed[physical] = removed[physical];
      end
      skip_final[lane] = skip_count[lane];
      in_skip[lane] = 1'b0;
      pointer[lane] = pointer[lane] + 3;
    end

    if (pointer[lane] > cdr_rx_tb.u_line.last_index[physical]) begin
      fail_symbol($sformatf("output lane %0d gives symbol %0d before it was sent", lane, pointer[lane]));
    end
    if (pointer[lane] <= cdr_rx_tb.u_line.last_index[physical] - HISTORY + 16) begin
      fail($sformatf("output lane %0d is %0d symbols behind the line", lane, cdr_rx_tb.u_line.last_index[physical] - pointer[lane]));
    end
    record = cdr_rx_tb.u_line.record_of(physical, pointer[lane]);
    position = int'(pointer[lane] % FRAME);
    index[lane] = pointer[lane];
    kind[lane] = (position == 4) ? MARKER : OTHER;

    // Compare, allowing flagged symbols only where the line was damaged or lost
    if (record[9]) begin
      expect_error[lane] = 1'b1;
      flagged++;
      damaged_output[physical] = symbol[lane];
      $display("scoreboard: damaged symbol %0d left on output lane %0d at cycle %0d as %h, sent %h", pointer[lane], lane, cycle, symbol[lane], record[8:0]);
    end else if (short_loss && tolerate_lane == physical && !broken[lane] && (record[10] || error_flag)) begin

      // A short loss that keeps the lock leaves its lost symbols flagged, in place
      if (!error_flag) begin
        fail_symbol($sformatf("output lane %0d gives lost symbol %0d unflagged as %h", lane, pointer[lane], symbol[lane]));
      end else begin
        lost_flagged++;
      end
    end else if (broken[lane] || symbol[lane] != record[8:0]) begin
      if (tolerate_lane == physical && error_flag) begin
        if (!broken[lane]) begin
          $display("scoreboard: output lane %0d lost at symbol %0d", lane, pointer[lane]);
          followed_from = NEVER;
        end
        broken[lane] = 1'b1;
        tolerated++;
      end else if (broken[lane]) begin
        fail_symbol($sformatf("output lane %0d gives an unflagged symbol %h after losing its line", lane, symbol[lane]));
      end else begin
        fail_symbol($sformatf("output lane %0d symbol %0d (position %0d): got %h, sent %h", lane, pointer[lane], position, symbol[lane], record[8:0]));
      end
    end
    pointer[lane] = pointer[lane] + 1;

    // Enter the skip set after K28.5
    if (position == 0) begin
      in_skip[lane] = 1'b1;
      skip_count[lane] = 0;
      eligible[lane] = !record[9];
      for (int k = 1; k < 4; k++) begin
        if (cdr_rx_tb.u_line.record_of(physical, pointer[lane] + k - 1) != {2'b00, SYM_K28_0}) begin
          eligible[lane] = 1'b0;
        end
      end
    end
  endtask

  // Compare lanes within one slot and account for holds and markers
  task automatic check_slot(input int slot);
    bit any_other;
    bit all_marker;
    bit any_marker;
    int count_valid;
    int low;
    int high;
    int phase;
    longint reference;
    int agree;
    int most;

    any_other = 1'b0;
    any_marker = 1'b0;
    all_marker = 1'b1;
    count_valid = 0;
    reference = 0;
    most = 0;

    // Take the stream position that most lanes give, so that each lane off it counts as wrong
    for (int lane = 0; lane < 4; lane++) begin
      if (broken[lane] || !(kind[lane] == OTHER || kind[lane] == MARKER)) begin
        continue;
      end
      agree = 0;
      for (int other = 0; other < 4; other++) begin
        if (!broken[other] && (kind[other] == OTHER || kind[other] == MARKER) && index[other] == index[lane]) begin
          agree++;
        end
      end
      if (agree > most) begin
        most = agree;
        reference = index[lane];
      end
    end

    for (int lane = 0; lane < 4; lane++) begin
      if (valid[lane]) begin
        count_valid++;
      end
      if (broken[lane]) begin
        continue;
      end
      if (kind[lane] == OTHER || kind[lane] == MARKER) begin
        any_other = 1'b1;
        if (index[lane] != reference) begin
          fail_symbol($sformatf("slot %0d: output lane %0d gives symbol %0d, the other lanes %0d", slot, lane, index[lane], reference));
        end
      end
      if (kind[lane] == MARKER) begin
        any_marker = 1'b1;
      end else begin
        all_marker = 1'b0;
      end
    end

    if (any_other) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (broken[lane]) begin
          continue;
        end
        if (!valid[lane]) begin
          fail($sformatf("slot %0d: output lane %0d not valid beside symbol %0d of the others", slot, lane, reference));
        end else if (kind[lane] == SKIP) begin
          fail_symbol($sformatf("slot %0d: output lane %0d gives a skip beside symbol %0d of the others", slot, lane, reference));
        end
      end
    end else if (count_valid > 0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (!valid[lane] && !broken[lane]) begin
          if (expects_marker(lane)) begin
            hold_slots[lane]++;
          end else begin
            fail($sformatf("slot %0d: output lane %0d not valid while others give skip symbols", slot, lane));
          end
        end
      end
    end

    // Check holds and record the skip difference at a marker
    if (any_marker && all_marker) begin
      markers++;
      last_marker_cycle = cycle;
      low = 99;
      high = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (broken[lane]) begin
          continue;
        end
        low = (skip_final[lane] < low) ? skip_final[lane] : low;
        high = (skip_final[lane] > high) ? skip_final[lane] : high;
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (broken[lane]) begin
          continue;
        end
        if (hold_slots[lane] != high - skip_final[lane]) begin
          fail($sformatf("output lane %0d held %0d slots at the marker, skip counts differ by %0d", lane, hold_slots[lane], high - skip_final[lane]));
        end
        hold_max = (hold_slots[lane] > hold_max) ? hold_slots[lane] : hold_max;
        hold_slots[lane] = 0;
      end
      if (low <= high) begin
        last_low = low;
        last_high = high;
        difference_count[high - low]++;
        phase = int'((cycle - reset_cycle) % 5);
        if (high == 3 && low == 2) begin
          cover_32[phase][slot]++;
        end
        if (verbose && high != low) begin
          $display("scoreboard: marker at cycle %0d slot %0d phase %0d, skips %0d %0d %0d %0d", cycle, slot, phase, skip_final[0], skip_final[1], skip_final[2], skip_final[3]);
        end
      end
    end else if (any_marker) begin
      fail($sformatf("slot %0d: marker not presented by every lane in the same slot", slot));
    end
  endtask

  // Check the outputs of one cycle
  task automatic check_cycle();
    int count_valid;
    bit all_k28_3;
    bit continuation;
    bit slot_zero_empty;
    for (int lane = 0; lane < 4; lane++) begin
      expect_error[lane] = 1'b0;
    end
    slot_zero_empty = 1'b0;
    count_valid = 0;

    for (int slot = 0; slot < 2; slot++) begin
      count_valid = 0;
      all_k28_3 = 1'b1;
      continuation = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        valid[lane] = link_valid[2 * lane + slot];
        symbol[lane] = link_sym[9 * (2 * lane + slot) +: 9];
        kind[lane] = NONE;
        count_valid += int'(valid[lane]);
        if (!valid[lane] || symbol[lane] != SYM_K28_3) begin
          all_k28_3 = 1'b0;
        end
        if (!expects_marker(lane)) begin
          continuation = 1'b0;
        end
      end
      if (count_valid > 0) begin
        symbols += count_valid;
      end
      if (slot == 1 && slot_zero_empty && count_valid > 0) begin
        fail("slot 1 valid after an empty slot 0");
      end
      if (slot == 0 && count_valid == 0) begin
        slot_zero_empty = 1'b1;
      end
      if (count_valid == 0) begin
        continue;
      end

      // Start an alignment on a marker in every lane
      if (all_k28_3 && (!bool_all_run() && state[0] == IDLE || resync_allowed && (!continuation || empty_cycles >= GAP_LIMIT))) begin
        restart(slot);
        for (int lane = 0; lane < 4; lane++) begin
          kind[lane] = MARKER;
        end
        continue;
      end

      if (state[0] == IDLE) begin
        if (!rejoin) begin
          fail($sformatf("slot %0d: valid output before any alignment", slot));
        end
        continue;
      end

      choose_restart();
      for (int lane = 0; lane < 4; lane++) begin
        if (!valid[lane]) begin
          continue;
        end
        if (state[lane] == SEQUENCE) begin
          take_sequence(lane);
        end else begin
          take_symbol(lane, link_err[lane]);
        end
      end
      check_slot(slot);
    end

    // Check the error flags of the cycle
    for (int lane = 0; lane < 4; lane++) begin
      if (link_err[lane] != expect_error[lane] && !(broken[lane] || tolerate_lane == map[lane])) begin
        fail($sformatf("link_err[%0d] is %0d, a damaged symbol %s in this cycle", lane, link_err[lane], expect_error[lane] ? "was given" : "was not given"));
      end
    end

    // Watch for gaps in the output
    if (link_valid == 8'h00) begin
      empty_cycles++;
      if (empty_cycles == GAP_LIMIT && state[0] == RUN && !resync_allowed) begin
        fail("output stopped while aligned");
      end
    end else begin
      empty_cycles = 0;
      last_valid_cycle = cycle;
    end
  endtask

  // Read the outputs between the rising edges once reset has acted
  always @(negedge core_clk) begin
    cycle++;
    if (enabled) begin
      check_cycle();
    end
  end

endmodule
