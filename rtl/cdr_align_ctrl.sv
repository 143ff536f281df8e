// Deskew alignment control

module cdr_align_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  // settings
  input  logic            enable,
  input  logic            restart,
  input  logic [3:0]      miss_limit,
  input  logic [7:0]      lane_map,
  input  logic [8:0]      fill_limit,

  // strip status
  input  logic [3:0]      lane_lock,
  input  logic [3:0][8:0] write_pointer,
  input  logic [3:0][8:0] fill,
  input  logic [3:0]      overflow,
  input  logic [3:0][1:0] marker_count,
  input  logic [3:0]      new_valid,
  input  logic [3:0][8:0] new_slot,
  input  logic [3:0][9:0] after_marker,
  input  logic [3:0]      new_seq_valid,
  input  logic [3:0][7:0] new_seq,
  input  logic [3:0]      old_valid,
  input  logic [3:0]      old_seq_valid,
  input  logic [3:0][7:0] old_seq,

  // strip commands
  output logic            cmd_record,
  output logic            cmd_load,
  output logic            cmd_read,
  output logic [3:0][8:0] cmd_pointer,
  output logic [3:0][1:0] cmd_count,

  // read data control for the lane-order mux
  output logic [3:0][1:0] out_give,
  output logic [3:0][1:0] out_select,
  output logic            out_enable,
  output logic [7:0]      out_map,

  // status and events
  output logic [1:0]      state,
  output logic [3:0]      locked,
  output logic [3:0][8:0] skew,
  output logic [3:0]      ev_deskew_overflow,
  output logic [3:0]      ev_fill_over,
  output logic [3:0]      ev_missing_marker,
  output logic            ev_dropped,
  output logic            ev_hold_limit,
  output logic            ev_bad_interval,
  output logic            ev_align_start
);

  localparam logic [1:0] IDLE          = 2'd0;
  localparam logic [1:0] SEARCH        = 2'd1;
  localparam logic [1:0] ALIGNED       = 2'd2;
  localparam logic [2:0] HOLD_LIMIT    = 3'd6;
  localparam logic [2:0] IDLE_CYCLES   = 3'd7;
  localparam int         CONTROL_DELAY = 5;

  // status station
  logic [3:0]      lock_q;
  logic [3:0][8:0] write_pointer_q;
  logic [3:0][8:0] fill_q;
  logic [3:0]      overflow_q;
  logic [3:0][1:0] marker_count_q;
  logic [3:0]      new_valid_q;
  logic [3:0][8:0] new_slot_q;
  logic [3:0][9:0] after_marker_q;
  logic [3:0]      new_seq_valid_q;
  logic [3:0][7:0] new_seq_q;
  logic [3:0]      old_valid_q;
  logic [3:0]      old_seq_valid_q;
  logic [3:0][7:0] old_seq_q;
  logic            status_change;

  // Load the slow fields only when one of them differs
  // They move at markers, lock changes and fill steps, so they hold behind clock gates for most of a
  // marker interval. The write pointers and symbol counts move nearly every cycle and load in every cycle.
  assign status_change = {lane_lock, fill, overflow, marker_count, new_valid, new_slot, new_seq_valid, new_seq, old_valid, old_seq_valid, old_seq}
                      != {lock_q, fill_q, overflow_q, marker_count_q, new_valid_q, new_slot_q, new_seq_valid_q, new_seq_q, old_valid_q, old_seq_valid_q, old_seq_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lock_q          <= '0;
      write_pointer_q <= '0;
      fill_q          <= '0;
      overflow_q      <= '0;
      marker_count_q  <= '0;
      new_valid_q     <= '0;
      new_slot_q      <= '0;
      after_marker_q  <= '0;
      new_seq_valid_q <= '0;
      new_seq_q       <= '0;
      old_valid_q     <= '0;
      old_seq_valid_q <= '0;
      old_seq_q       <= '0;
    end else begin
      write_pointer_q <= write_pointer;
      after_marker_q  <= after_marker;
      if (status_change) begin
        lock_q          <= lane_lock;
        fill_q          <= fill;
        overflow_q      <= overflow;
        marker_count_q  <= marker_count;
        new_valid_q     <= new_valid;
        new_slot_q      <= new_slot;
        new_seq_valid_q <= new_seq_valid;
        new_seq_q       <= new_seq;
        old_valid_q     <= old_valid;
        old_seq_valid_q <= old_seq_valid;
        old_seq_q       <= old_seq;
      end
    end
  end

  assign locked = lock_q;

  // registered read state
  logic            aligned;
  logic [3:0][8:0] read_pointer;
  logic [3:0][1:0] next_marker;
  logic [3:0]      at_marker_0;
  logic [3:0]      at_marker_1;
  logic [3:0]      empty_0;
  logic [3:0]      empty_1;
  logic [2:0]      hold_count;

  assign aligned = state == ALIGNED;

  // apply the slot rules to both output slots
  logic       all_0;
  logic       stop_0;
  logic       run_1;
  logic       all_1;
  logic       stop_1;
  logic [3:0] give_0;
  logic [3:0] give_1;
  logic [3:0] held_0;
  logic [3:0] held_1;
  logic [3:0] slot1_at;
  logic [3:0] slot1_empty;

  always_comb begin
    all_0  = &at_marker_0;
    stop_0 = ~all_0 & (|empty_0);
    run_1  = ~stop_0;
    for (int lane = 0; lane < 4; lane++) begin
      give_0[lane]      = all_0 | (~stop_0 & ~at_marker_0[lane]);
      held_0[lane]      = ~all_0 & ~stop_0 & at_marker_0[lane];
      slot1_at[lane]    = give_0[lane] ? at_marker_1[lane] : at_marker_0[lane];
      slot1_empty[lane] = give_0[lane] ? empty_1[lane] : empty_0[lane];
    end
    all_1  = &slot1_at;
    stop_1 = ~all_1 & (|slot1_empty);
    for (int lane = 0; lane < 4; lane++) begin
      give_1[lane] = run_1 & (all_1 | (~stop_1 & ~slot1_at[lane]));
      held_1[lane] = run_1 & ~all_1 & ~stop_1 & slot1_at[lane];
    end
  end

  // Count held slots. A hold of 6 slots is the largest skip difference and is
  // served, so the limit is reached when a lane would be held a seventh slot.
  logic       present_0;
  logic       present_1;
  logic       present;
  logic       hold_0;
  logic       hold_1;
  logic [2:0] hold_middle;
  logic [2:0] next_hold_count;
  logic       limit_0;
  logic       limit_1;
  logic       hold_limit;
  logic [3:0] missing;

  assign present_0       = all_0;
  assign present_1       = run_1 & all_1;
  assign present         = aligned & (present_0 | present_1);
  assign hold_0          = |held_0;
  assign hold_1          = |held_1;
  assign limit_0         = hold_0 & (hold_count == HOLD_LIMIT);
  assign hold_middle     = present_0 ? 3'd0 : hold_count + {2'd0, hold_0};
  assign limit_1         = hold_1 & (hold_middle == HOLD_LIMIT);
  assign next_hold_count = present_1 ? 3'd0 : hold_middle + {2'd0, hold_1};
  assign hold_limit      = aligned & (limit_0 | limit_1);
  assign missing         = limit_0 ? ~at_marker_0 : ~slot1_at;

  // collect the drop conditions
  logic miss_drop;
  logic drop;
  logic go;
  logic abort_search;
  logic presented;

  assign drop         = aligned & (~(&lock_q) | (|overflow_q) | hold_limit | miss_drop | restart | ~enable);
  assign go           = aligned & ~drop;
  assign abort_search = ~(&lock_q) | restart | ~enable;
  assign presented    = present & go;

  // precompute next-cycle lane conditions for every advance
  logic [3:0][1:0] advance;
  logic [3:0][8:0] next_read_pointer;
  logic [3:0]      next_at_marker_0;
  logic [3:0]      next_at_marker_1;
  logic [3:0]      next_empty_0;
  logic [3:0]      next_empty_1;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic [8:0] available;
      logic [8:0] distance;
      logic       known;
      logic [3:0] available_is;
      logic [3:0] distance_is;

      advance[lane]           = go ? {1'b0, give_0[lane]} + {1'b0, give_1[lane]} : 2'd0;
      next_read_pointer[lane] = read_pointer[lane] + {7'd0, advance[lane]};

      available = write_pointer_q[lane] - read_pointer[lane];
      distance  = new_slot_q[lane] - read_pointer[lane];
      known     = new_valid_q[lane] & (marker_count_q[lane] == next_marker[lane]) & ~present;
      for (int step = 0; step < 4; step++) begin
        available_is[step] = available == 9'(step);
        distance_is[step]  = distance == 9'(step);
      end

      case (advance[lane])
        2'd0: begin
          next_empty_0[lane]     = available_is[0];
          next_empty_1[lane]     = available_is[0] | available_is[1];
          next_at_marker_0[lane] = known & distance_is[0];
          next_at_marker_1[lane] = known & distance_is[1];
        end
        2'd1: begin
          next_empty_0[lane]     = available_is[1];
          next_empty_1[lane]     = available_is[1] | available_is[2];
          next_at_marker_0[lane] = known & distance_is[1];
          next_at_marker_1[lane] = known & distance_is[2];
        end
        default: begin
          next_empty_0[lane]     = available_is[2];
          next_empty_1[lane]     = available_is[2] | available_is[3];
          next_at_marker_0[lane] = known & distance_is[2];
          next_at_marker_1[lane] = known & distance_is[3];
        end
      endcase
    end
  end

  // Find the sequence number of lane 0's newest marker in the newest record of
  // every lane. A match on an older record would put that lane's fill past 509
  // slots, so it is not taken.
  logic [3:0]      hit;
  logic            found;
  logic [3:0][8:0] entry_slot;
  logic [3:0][1:0] entry_marker;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      hit[lane] = new_valid_q[lane] & new_seq_valid_q[lane] & (new_seq_q[lane] == new_seq_q[0]);
    end
  end

  // Find lane 0's newest and older sequence numbers in either record of every lane
  logic [3:0] newest_on_newest;
  logic [3:0] older_on_newest;
  logic [3:0] newest_on_older;
  logic [3:0] older_on_older;
  logic       match_newest;
  logic       match_older;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      newest_on_newest[lane] = hit[lane];
      older_on_newest[lane]  = old_valid_q[lane] & old_seq_valid_q[lane] & (old_seq_q[lane] == new_seq_q[0]);
      newest_on_older[lane]  = new_valid_q[lane] & new_seq_valid_q[lane] & (new_seq_q[lane] == old_seq_q[0]);
      older_on_older[lane]   = old_valid_q[lane] & old_seq_valid_q[lane] & (old_seq_q[lane] == old_seq_q[0]);
    end
  end

  assign match_newest = hit[0] & (&(newest_on_newest | older_on_newest));
  assign match_older  = older_on_older[0] & (&(newest_on_older | older_on_older));

  // Measure each lane's lead over the others in symbols written after the marker.
  // A lane that holds the marker only in its older record leads by a whole interval.
  // The limit stands 16 above the accepted skew of 464, because the lanes' elastic buffers fill
  // differently (a buffer restarts at its centre after a loss, and its thresholds are written per
  // lane), so a lead of 464 at the inputs reaches the deskew buffer as up to 480.
  localparam logic [10:0] LEAD_LIMIT = 11'd480;

  logic [3:0] counted;
  logic [3:0] beyond;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      counted[lane] = match_newest ? newest_on_newest[lane] : newest_on_older[lane];
    end
    for (int lane = 0; lane < 4; lane++) begin
      beyond[lane] = ~counted[lane];
      for (int other = 0; other < 4; other++) begin
        if (counted[other] && ({1'b0, after_marker_q[lane]} > {1'b0, after_marker_q[other]} + LEAD_LIMIT)) begin
          beyond[lane] = 1'b1;
        end
      end
    end
  end

  // Check that every lane's two records are one sequence number apart
  // A single corrupted sequence number breaks both pairs that hold it, so a look taken while every lane
  // is paired rests on true sequence numbers only.
  logic [3:0] paired;
  logic [3:0] seq_due;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      paired[lane]  = new_valid_q[lane] & new_seq_valid_q[lane] & old_valid_q[lane] & old_seq_valid_q[lane] & (new_seq_q[lane] == old_seq_q[lane] + 8'd1);
      seq_due[lane] = new_valid_q[lane] & ~new_seq_valid_q[lane];
    end
  end

  // Register the match and the leads
  // The comparisons take most of a cycle, so the decision follows one cycle later. The entry slots
  // are taken then too, which is safe because an accepted lead leaves every lane at least 20 symbols
  // before its next marker.
  logic       look_q;
  logic       newest_q;
  logic       all_hit_q;
  logic [3:0] beyond_q;
  logic [7:0] look_seq_q;
  logic       paired_q;
  logic       seq_due_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      look_q     <= 1'b0;
      newest_q   <= 1'b0;
      all_hit_q  <= 1'b0;
      beyond_q   <= '0;
      look_seq_q <= '0;
      paired_q   <= 1'b0;
      seq_due_q  <= 1'b0;
    end else begin
      look_q     <= match_newest | match_older;
      newest_q   <= match_newest;
      all_hit_q  <= &hit;
      beyond_q   <= beyond;
      look_seq_q <= match_newest ? new_seq_q[0] : old_seq_q[0];
      paired_q   <= &paired;
      seq_due_q  <= |seq_due;
    end
  end

  // Decide once for each marker
  // The decision is taken in the first cycle in which every lane holds the marker, and kept
  // until lane 0's marker changes, because a lead only grows while the match lasts. A look
  // waits while a lane's newest marker still lacks its sequence number, which comes a cycle
  // after most markers, so that a lane that leads by just over a whole interval is still
  // refused. A look taken while some lane is not paired neither aligns nor refuses, and the
  // next marker is decided.
  logic       decided;
  logic [7:0] decided_seq;
  logic       first_look;
  logic       refuse;
  logic [3:0] refused_lanes;

  assign first_look = (state == SEARCH) & look_q & ~seq_due_q & ~(decided & (decided_seq == look_seq_q));
  assign refuse     = first_look & paired_q & (|beyond_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decided       <= 1'b0;
      decided_seq   <= '0;
      refused_lanes <= '0;
    end else begin
      if (state != SEARCH) begin
        decided <= 1'b0;
      end else if (first_look) begin
        decided <= 1'b1;
      end
      if (first_look) begin
        decided_seq <= look_seq_q;
      end
      refused_lanes <= refuse ? beyond_q : 4'd0;
    end
  end

  // Take the entry fields only when the station's differ
  logic entry_change;

  assign entry_change = {new_slot_q, marker_count_q} != {entry_slot, entry_marker};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      found        <= 1'b0;
      entry_slot   <= '0;
      entry_marker <= '0;
    end else begin
      found <= first_look & paired_q & newest_q & all_hit_q & ~(|beyond_q);
      if (entry_change) begin
        entry_slot   <= new_slot_q;
        entry_marker <= marker_count_q;
      end
    end
  end

  // Keep IDLE for 7 cycles, so that the strips have cleared their marker
  // records and the status station shows them cleared before SEARCH.
  logic       entering;
  logic [1:0] next_state;
  logic [2:0] idle_timer;

  assign entering = (state == SEARCH) & found & ~abort_search;

  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if ((idle_timer == IDLE_CYCLES) && enable && (&lock_q) && !restart) begin
          next_state = SEARCH;
        end
      end
      SEARCH: begin
        if (abort_search) begin
          next_state = IDLE;
        end else if (found) begin
          next_state = ALIGNED;
        end
      end
      ALIGNED: begin
        if (drop) begin
          next_state = IDLE;
        end
      end
      default: begin
        next_state = IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state      <= IDLE;
      idle_timer <= '0;
    end else begin
      state <= next_state;
      if (next_state != IDLE) begin
        idle_timer <= '0;
      end else if (idle_timer != IDLE_CYCLES) begin
        idle_timer <= idle_timer + 3'd1;
      end
    end
  end

  // read pointers, marker order and slot conditions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      next_marker  <= '0;
      at_marker_0  <= '0;
      at_marker_1  <= '0;
      empty_0      <= '1;
      empty_1      <= '1;
      hold_count   <= '0;
      out_map      <= 8'hE4;
    end else if (entering) begin
      read_pointer <= entry_slot;
      next_marker  <= entry_marker;
      at_marker_0  <= '1;
      at_marker_1  <= '0;
      empty_0      <= '0;
      empty_1      <= '1;
      hold_count   <= '0;
      out_map      <= lane_map;
    end else if (go) begin
      read_pointer <= next_read_pointer;
      at_marker_0  <= next_at_marker_0;
      at_marker_1  <= next_at_marker_1;
      empty_0      <= next_empty_0;
      empty_1      <= next_empty_1;
      hold_count   <= next_hold_count;
      if (present) begin
        for (int lane = 0; lane < 4; lane++) begin
          next_marker[lane] <= next_marker[lane] + 2'd1;
        end
      end
    end else begin
      at_marker_0 <= '0;
      at_marker_1 <= '0;
      empty_0     <= '1;
      empty_1     <= '1;
      hold_count  <= '0;
    end
  end

  // check the sequence numbers behind each presented marker
  logic            check_pending;
  logic [3:0][1:0] check_marker;
  logic [7:0]      last_seq;
  logic            last_seq_valid;
  logic [3:0]      bad_count;
  logic [3:0]      have_seq;
  logic [3:0][7:0] marker_seq;
  logic            check_ready;
  logic            bad;
  logic [3:0]      bad_limit;
  logic [4:0]      bad_total;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      logic new_hit;
      logic old_hit;

      new_hit          = new_valid_q[lane] & new_seq_valid_q[lane] & (marker_count_q[lane] == check_marker[lane]);
      old_hit          = old_valid_q[lane] & old_seq_valid_q[lane] & (marker_count_q[lane] - 2'd1 == check_marker[lane]);
      have_seq[lane]   = new_hit | old_hit;
      marker_seq[lane] = new_hit ? new_seq_q[lane] : old_seq_q[lane];
    end
    check_ready = aligned & check_pending & (&have_seq);
    bad         = check_ready & ((marker_seq[1] != marker_seq[0]) | (marker_seq[2] != marker_seq[0]) | (marker_seq[3] != marker_seq[0]) | (last_seq_valid & (marker_seq[0] != last_seq + 8'd1)));
    bad_limit   = (miss_limit == 4'd0) ? 4'd1 : miss_limit;
    bad_total   = {1'b0, bad_count} + 5'd1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !aligned) begin
      check_pending  <= 1'b0;
      check_marker   <= '0;
      last_seq       <= '0;
      last_seq_valid <= 1'b0;
      bad_count      <= '0;
      miss_drop      <= 1'b0;
    end else begin
      if (presented) begin
        check_pending <= 1'b1;
        check_marker  <= next_marker;
      end else if (check_ready) begin
        check_pending <= 1'b0;
      end
      if (check_ready) begin
        last_seq       <= marker_seq[0];
        last_seq_valid <= 1'b1;
      end
      if (bad) begin
        bad_count <= (bad_count == 4'hF) ? bad_count : bad_count + 4'd1;
      end else if (check_ready) begin
        bad_count <= '0;
      end
      miss_drop <= bad & (bad_total >= {1'b0, bad_limit});
    end
  end

  // capture each lane's fill at the marker
  cdr_gated_register #(.WIDTH(36)) u_skew (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .enable  (presented),
    .d       (fill_q),
    .q       (skew)
  );

  // strip commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_record  <= 1'b0;
      cmd_load    <= 1'b0;
      cmd_read    <= 1'b0;
      cmd_pointer <= '0;
      cmd_count   <= '0;
    end else begin
      cmd_record <= next_state != IDLE;
      cmd_load   <= entering;
      cmd_read   <= next_state == ALIGNED;
      cmd_count  <= advance;
      for (int lane = 0; lane < 4; lane++) begin
        cmd_pointer[lane] <= entering ? entry_slot[lane] : read_pointer[lane];
      end
    end
  end

  // delay the slot valids and SRAM selects to the band station
  logic [CONTROL_DELAY-1:0][3:0][1:0] give_pipe;
  logic [CONTROL_DELAY-1:0][3:0][1:0] select_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      give_pipe   <= '0;
      select_pipe <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        give_pipe[0][lane]      <= go ? {give_1[lane], give_0[lane]} : 2'b00;
        select_pipe[0][lane][0] <= read_pointer[lane][0];
        select_pipe[0][lane][1] <= read_pointer[lane][0] ^ give_0[lane];
      end
      for (int stage = 1; stage < CONTROL_DELAY; stage++) begin
        give_pipe[stage]   <= give_pipe[stage-1];
        select_pipe[stage] <= select_pipe[stage-1];
      end
    end
  end

  assign out_give   = give_pipe[CONTROL_DELAY-1];
  assign out_select = select_pipe[CONTROL_DELAY-1];
  assign out_enable = aligned;

  // events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_deskew_overflow <= '0;
      ev_fill_over       <= '0;
      ev_missing_marker  <= '0;
      ev_dropped         <= 1'b0;
      ev_hold_limit      <= 1'b0;
      ev_bad_interval    <= 1'b0;
      ev_align_start     <= 1'b0;
    end else begin
      ev_deskew_overflow <= overflow_q | refused_lanes;
      for (int lane = 0; lane < 4; lane++) begin
        ev_fill_over[lane] <= presented & (fill_q[lane] > fill_limit);
      end
      ev_missing_marker <= hold_limit ? missing : 4'd0;
      ev_dropped        <= drop;
      ev_hold_limit     <= hold_limit;
      ev_bad_interval   <= bad;
      ev_align_start    <= entering;
    end
  end

endmodule
