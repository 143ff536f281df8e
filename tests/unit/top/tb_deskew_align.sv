// Deskew and alignment unit test

module tb_deskew_align;

  localparam int INTERVALS   = 96;
  localparam int TAG_COMMA   = 0;
  localparam int TAG_MARKER  = 20;
  localparam int TAG_SEQ     = 21;
  localparam int TAG_PAYLOAD = 22;
  localparam int PAYLOAD     = 506;

  logic clk;
  logic rst_n;

  initial begin
    clk = 1'b0;
    forever #3.75 clk = ~clk;
  end

  // lane outputs driven by the generator
  logic [3:0][15:0] sym_data;
  logic [3:0][1:0]  sym_k;
  logic [3:0][1:0]  sym_err;
  logic [3:0][1:0]  sym_valid;
  logic [3:0][1:0]  sym_marker;
  logic [3:0]       sym_lock;

  // settings
  logic       enable;
  logic       restart;
  logic [3:0] miss_limit;
  logic [7:0] lane_map;
  logic [8:0] fill_limit;

  // device under test: four strips, the alignment control and the lane order
  logic            cmd_record;
  logic            cmd_load;
  logic            cmd_read;
  logic [3:0][8:0] cmd_pointer;
  logic [3:0][1:0] cmd_count;
  logic [3:0]      strip_lock;
  logic [3:0][8:0] write_pointer;
  logic [3:0][8:0] fill;
  logic [3:0]      overflow;
  logic [3:0][1:0] marker_count;
  logic [3:0]      new_valid;
  logic [3:0][8:0] new_slot;
  logic [3:0]      new_seq_valid;
  logic [3:0][7:0] new_seq;
  logic [3:0]      old_valid;
  logic [3:0]      old_seq_valid;
  logic [3:0][7:0] old_seq;
  logic [3:0][9:0] read_even;
  logic [3:0][9:0] read_odd;
  logic [3:0][1:0] out_give;
  logic [3:0][1:0] out_select;
  logic            out_enable;
  logic [7:0]      out_map;
  logic [1:0]      state;
  logic [3:0]      locked;
  logic [3:0][8:0] skew;
  logic [3:0]      ev_deskew_overflow;
  logic [3:0]      ev_fill_over;
  logic [3:0]      ev_missing_marker;
  logic            ev_dropped;
  logic            ev_hold_limit;
  logic            ev_bad_interval;
  logic            ev_align_start;
  logic [71:0]     link_sym;
  logic [7:0]      link_valid;
  logic [3:0]      link_err;

  for (genvar lane = 0; lane < 4; lane++) begin : g_strip
    cdr_deskew_lane u_strip (
      .clk           (clk),
      .rst_n         (rst_n),
      .sym_data      (sym_data[lane]),
      .sym_k         (sym_k[lane]),
      .sym_err       (sym_err[lane]),
      .sym_valid     (sym_valid[lane]),
      .sym_marker    (sym_marker[lane]),
      .sym_lock      (sym_lock[lane]),
      .cmd_record    (cmd_record),
      .cmd_load      (cmd_load),
      .cmd_read      (cmd_read),
      .cmd_pointer   (cmd_pointer[lane]),
      .cmd_count     (cmd_count[lane]),
      .lock          (strip_lock[lane]),
      .write_pointer (write_pointer[lane]),
      .fill          (fill[lane]),
      .overflow      (overflow[lane]),
      .marker_count  (marker_count[lane]),
      .new_valid     (new_valid[lane]),
      .new_slot      (new_slot[lane]),
      .new_seq_valid (new_seq_valid[lane]),
      .new_seq       (new_seq[lane]),
      .old_valid     (old_valid[lane]),
      .old_seq_valid (old_seq_valid[lane]),
      .old_seq       (old_seq[lane]),
      .read_even     (read_even[lane]),
      .read_odd      (read_odd[lane])
    );
  end

  cdr_align_ctrl u_align (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_en            (1'b0),
    .enable             (enable),
    .restart            (restart),
    .miss_limit         (miss_limit),
    .lane_map           (lane_map),
    .fill_limit         (fill_limit),
    .lane_lock          (strip_lock),
    .write_pointer      (write_pointer),
    .fill               (fill),
    .overflow           (overflow),
    .marker_count       (marker_count),
    .new_valid          (new_valid),
    .new_slot           (new_slot),
    .new_seq_valid      (new_seq_valid),
    .new_seq            (new_seq),
    .old_valid          (old_valid),
    .old_seq_valid      (old_seq_valid),
    .old_seq            (old_seq),
    .cmd_record         (cmd_record),
    .cmd_load           (cmd_load),
    .cmd_read           (cmd_read),
    .cmd_pointer        (cmd_pointer),
    .cmd_count          (cmd_count),
    .out_give           (out_give),
    .out_select         (out_select),
    .out_enable         (out_enable),
    .out_map            (out_map),
    .state              (state),
    .locked             (locked),
    .skew               (skew),
    .ev_deskew_overflow (ev_deskew_overflow),
    .ev_fill_over       (ev_fill_over),
    .ev_missing_marker  (ev_missing_marker),
    .ev_dropped         (ev_dropped),
    .ev_hold_limit      (ev_hold_limit),
    .ev_bad_interval    (ev_bad_interval),
    .ev_align_start     (ev_align_start)
  );

  cdr_lane_order u_order (
    .clk        (clk),
    .rst_n      (rst_n),
    .read_even  (read_even),
    .read_odd   (read_odd),
    .give       (out_give),
    .select     (out_select),
    .enable     (out_enable),
    .lane_map   (out_map),
    .link_sym   (link_sym),
    .link_valid (link_valid),
    .link_err   (link_err)
  );

  int errors = 0;
  int cycle;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR at cycle %0d: %s", cycle, message);
    end
  endtask

  // symbols as the transmitter sends them, with each lane's own skip count
  typedef struct packed {
    logic [7:0]  data;
    logic        k;
    logic        err;
    logic        marker;
    logic [15:0] interval;
    logic [9:0]  tag;
  } symbol_t;

  int unsigned skips [INTERVALS][4];
  int unsigned bad_seq_interval [4];
  int unsigned interval [4];
  int unsigned position [4];
  int          start_cycle [4];
  bit          stopped [4];
  bit          paused [4];
  bit          locked_in [4];
  symbol_t     expected [4][$];

  function automatic symbol_t next_symbol(input int lane);
    symbol_t     symbol;
    int unsigned count;

    count           = skips[interval[lane] % INTERVALS][lane];
    symbol.interval = 16'(interval[lane]);
    symbol.marker   = 1'b0;
    symbol.err      = 1'b0;
    symbol.k        = 1'b1;
    if (position[lane] == 0) begin
      symbol.data = 8'hBC;
      symbol.tag  = 10'(TAG_COMMA);
    end else if (position[lane] <= count) begin
      symbol.data = 8'h1C;
      symbol.tag  = 10'(position[lane]);
    end else if (position[lane] == count + 1) begin
      symbol.data   = 8'h7C;
      symbol.tag    = 10'(TAG_MARKER);
      symbol.marker = 1'b1;
    end else if (position[lane] == count + 2) begin
      symbol.data = 8'(interval[lane]);
      symbol.k    = 1'b0;
      symbol.tag  = 10'(TAG_SEQ);
      if (bad_seq_interval[lane] == interval[lane]) begin
        symbol.data = symbol.data + 8'd77;
      end
    end else begin
      symbol.data = 8'($urandom);
      symbol.k    = 1'b0;
      symbol.err  = ($urandom_range(99) == 0);
      symbol.tag  = 10'(TAG_PAYLOAD + position[lane] - count - 3);
    end

    position[lane]++;
    if (position[lane] == count + 3 + PAYLOAD) begin
      position[lane] = 0;
      interval[lane]++;
    end
    return symbol;
  endfunction

  // drive the lane outputs at the 2,1,1,1,1 cadence
  int cadence;

  always @(posedge clk) begin
    if (!rst_n) begin
      cadence <= 0;
      for (int lane = 0; lane < 4; lane++) begin
        sym_valid[lane]  <= 2'b00;
        sym_marker[lane] <= 2'b00;
        sym_k[lane]      <= 2'b00;
        sym_err[lane]    <= 2'b00;
        sym_data[lane]   <= 16'd0;
        sym_lock[lane]   <= 1'b0;
      end
    end else begin
      cadence <= (cadence == 4) ? 0 : cadence + 1;
      for (int lane = 0; lane < 4; lane++) begin
        logic [1:0]  valid;
        logic [1:0]  marker;
        logic [1:0]  k;
        logic [1:0]  err;
        logic [15:0] data;

        valid  = 2'b00;
        marker = 2'b00;
        k      = 2'b00;
        err    = 2'b00;
        data   = 16'd0;
        if (cycle >= start_cycle[lane] && !paused[lane]) begin
          for (int slot = 0; slot < ((cadence == 0) ? 2 : 1); slot++) begin
            symbol_t symbol;

            symbol = next_symbol(lane);
            if (!stopped[lane]) begin
              valid[slot]           = 1'b1;
              marker[slot]          = symbol.marker;
              k[slot]               = symbol.k;
              err[slot]             = symbol.err;
              data[8*slot +: 8]     = symbol.data;
              expected[lane].push_back(symbol);
            end
          end
        end
        sym_valid[lane]  <= valid;
        sym_marker[lane] <= marker;
        sym_k[lane]      <= k;
        sym_err[lane]    <= err;
        sym_data[lane]   <= data;
        sym_lock[lane]   <= locked_in[lane] && cycle >= start_cycle[lane];
      end
    end
  end

  // check every output symbol against its lane's stream
  logic [3:0]  synced;
  logic [3:0]  wait_seq;
  int          valid_symbols;
  int          aligned_cycles;
  int          drops;
  int          holds;
  int          bad_intervals;
  int          starts;
  int          overflows;
  int          fill_overs;
  int          missing [4];
  logic [1:0]  last_state;

  function automatic bit is_marker(input logic [8:0] word);
    return word == {1'b1, 8'h7C};
  endfunction

  always @(negedge clk) begin
    if (rst_n) begin
      logic [3:0] slot_valid;
      int         slot_tag [4];
      logic [3:0] slot_err;

      // link_valid only in the cycle after an aligned state
      if (link_valid != 8'd0 && last_state != 2'd2) begin
        fail($sformatf("link_valid %b after state %0d", link_valid, last_state));
      end

      slot_err = 4'd0;
      for (int slot = 0; slot < 2; slot++) begin
        for (int output_lane = 0; output_lane < 4; output_lane++) begin
          int          source;
          logic [8:0]  word;
          symbol_t     symbol;

          source                = int'(out_map[2*output_lane +: 2]);
          word                  = link_sym[9*(2*output_lane+slot) +: 9];
          slot_valid[output_lane] = link_valid[2*output_lane+slot];
          slot_tag[output_lane] = -1;
          if (slot_valid[output_lane]) begin
            valid_symbols++;
            if (!synced[output_lane] && !wait_seq[output_lane]) begin
              if (!is_marker(word)) begin
                fail($sformatf("output lane %0d starts with %h, not a marker", output_lane, word));
              end
              wait_seq[output_lane] = 1'b1;
              slot_tag[output_lane] = TAG_MARKER;
            end else if (wait_seq[output_lane]) begin
              // find the marker of this sequence number in the lane's stream
              bit found;

              found = 1'b0;
              while (expected[source].size() > 1 && !found) begin
                symbol = expected[source].pop_front();
                if (symbol.tag == 10'(TAG_MARKER) && expected[source][0].data == word[7:0] && word[8] == 1'b0) begin
                  found = 1'b1;
                end
              end
              if (!found) begin
                fail($sformatf("output lane %0d: no marker with sequence %h in lane %0d", output_lane, word[7:0], source));
              end else begin
                symbol = expected[source].pop_front();
                slot_tag[output_lane] = TAG_SEQ;
                slot_err[output_lane] |= symbol.err;
              end
              wait_seq[output_lane] = 1'b0;
              synced[output_lane]   = 1'b1;
            end else if (expected[source].size() == 0) begin
              fail($sformatf("output lane %0d: symbol %h with nothing sent", output_lane, word));
            end else begin
              symbol = expected[source].pop_front();
              if ({symbol.k, symbol.data} != word) begin
                fail($sformatf("output lane %0d slot %0d: got %h, sent %h (interval %0d tag %0d)", output_lane, slot, word, {symbol.k, symbol.data}, symbol.interval, symbol.tag));
              end
              slot_tag[output_lane] = int'(symbol.tag);
              slot_err[output_lane] |= symbol.err;
            end
          end
        end

        // lanes in step: equal tags, and only skips may stand alone
        for (int output_lane = 0; output_lane < 4; output_lane++) begin
          for (int other = 0; other < 4; other++) begin
            if (slot_valid[output_lane] && slot_valid[other] && synced[output_lane] && synced[other] && slot_tag[output_lane] != slot_tag[other]) begin
              fail($sformatf("slot %0d: output lanes %0d and %0d carry tags %0d and %0d", slot, output_lane, other, slot_tag[output_lane], slot_tag[other]));
            end
          end
          if (slot_valid[output_lane] && slot_valid != 4'hF && (slot_tag[output_lane] == TAG_COMMA || slot_tag[output_lane] >= TAG_SEQ)) begin
            fail($sformatf("slot %0d: valid %b with tag %0d", slot, slot_valid, slot_tag[output_lane]));
          end
        end
      end
      if (slot_err != link_err && (&synced)) begin
        fail($sformatf("link_err %b, expected %b", link_err, slot_err));
      end

      // resynchronize after a drop, once the last valid cycle is checked
      if (last_state == 2'd2 && state != 2'd2) begin
        synced   = 4'd0;
        wait_seq = 4'd0;
      end
      last_state = state;
      if (state == 2'd2) begin
        aligned_cycles++;
      end

      // count events
      drops         += int'(ev_dropped);
      holds         += int'(ev_hold_limit);
      bad_intervals += int'(ev_bad_interval);
      starts        += int'(ev_align_start);
      overflows     += $countones(ev_deskew_overflow);
      fill_overs    += $countones(ev_fill_over);
      for (int lane = 0; lane < 4; lane++) begin
        missing[lane] += int'(ev_missing_marker[lane]);
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // longest hold seen, from the alignment control
  int longest_hold;

  always @(negedge clk) begin
    if (rst_n && int'(u_align.hold_count) > longest_hold) begin
      longest_hold = int'(u_align.hold_count);
    end
  end

  // run the phases
  task automatic run(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic expect_count(input string name, input int seen, input int low, input int high);
    if (seen < low || seen > high) begin
      fail($sformatf("%s: %0d, expected %0d to %0d", name, seen, low, high));
    end
  endtask

  task automatic report_phase(input string name);
    $display("phase %s: cycle %0d, state %0d, %0d starts, %0d drops, %0d hold limits, %0d bad intervals, %0d overflows, skew %0d %0d %0d %0d",
             name, cycle, state, starts, drops, holds, bad_intervals, overflows, skew[0], skew[1], skew[2], skew[3]);
  endtask

  int first_valid;
  int measured_symbols;
  int measured_cycles;

  initial begin
    cycle        = 0;
    longest_hold = 0;
    rst_n      = 1'b0;
    enable     = 1'b1;
    restart    = 1'b0;
    miss_limit = 4'd3;
    lane_map   = 8'hE4;
    fill_limit = 9'd496;
    last_state = 2'd0;
    synced     = 4'd0;
    wait_seq   = 4'd0;
    for (int lane = 0; lane < 4; lane++) begin
      interval[lane]         = 0;
      position[lane]         = 0;
      stopped[lane]          = 1'b0;
      paused[lane]           = 1'b0;
      locked_in[lane]        = 1'b1;
      bad_seq_interval[lane] = 32'hFFFF_FFFF;
      missing[lane]          = 0;
    end

    // The first intervals alternate 3 and 2 skips on every other lane. Later
    // each lane's elastic buffer offset wanders between 0 and 4 symbols, which
    // gives 1 to 7 skips and differences of up to 6 between lanes without drift.
    for (int lane = 0; lane < 4; lane++) begin
      int unsigned offset;

      offset = 2;
      for (int index = 0; index < INTERVALS; index++) begin
        int unsigned next_offset;

        next_offset = (offset < 2) ? $urandom_range(4) : offset - 2 + $urandom_range(6 - offset);
        if (index < 8) begin
          skips[index][lane] = 3 - ((lane + index) % 2);
        end else begin
          skips[index][lane] = 3 + next_offset - offset;
          offset             = next_offset;
        end
      end
    end

    // lanes 464 symbols apart at most
    start_cycle[0] = 20;
    start_cycle[1] = 140;
    start_cycle[2] = 270;
    start_cycle[3] = 406;

    $display("deskew and alignment test");
    run(10);
    rst_n = 1'b1;

    // nominal traffic with skew and skip differences
    run(9000);
    report_phase("skew");
    expect_count("starts", starts, 1, 1);
    expect_count("drops", drops, 0, 0);
    expect_count("fill over", fill_overs, 0, 0);
    if (skew[0] < 9'd455 || skew[0] > 9'd496 || skew[3] > 9'd16) begin
      fail($sformatf("skew readback %0d %0d %0d %0d", skew[0], skew[1], skew[2], skew[3]));
    end

    // throughput over whole intervals
    measured_symbols = valid_symbols;
    measured_cycles  = cycle;
    run(4300);
    measured_symbols = valid_symbols - measured_symbols;
    measured_cycles  = cycle - measured_cycles;
    $display("throughput: %0d symbols in %0d cycles, %0d.%02d a cycle", measured_symbols, measured_cycles,
             measured_symbols / measured_cycles, (100 * measured_symbols / measured_cycles) % 100);
    if (100 * measured_symbols < 470 * measured_cycles) begin
      fail("throughput below 4.7 symbols a cycle");
    end

    // a wrong sequence number on one lane costs one bad interval
    bad_seq_interval[1] = interval[1] + 2;
    run(1500);
    report_phase("bad sequence");
    expect_count("bad intervals", bad_intervals, 1, 1);
    expect_count("drops", drops, 0, 0);

    // a fill limit below the skew flags the early lane at each marker
    fill_limit = 9'd300;
    run(900);
    fill_limit = 9'd496;
    report_phase("fill limit");
    expect_count("fill over", fill_overs, 1, 6);

    // the latest lane stops writing: the output stops, then the fill drops the alignment
    stopped[3] = 1'b1;
    run(30);
    begin
      int symbols_before;

      symbols_before = valid_symbols;
      run(300);
      expect_count("symbols after the stop", valid_symbols - symbols_before, 0, 0);
    end
    run(400);
    report_phase("lane stop");
    expect_count("drops", drops, 1, 1);
    if (overflows == 0) begin
      fail("no deskew overflow after the lane stopped");
    end
    stopped[3] = 1'b0;
    run(3000);
    report_phase("lane back");
    expect_count("starts", starts, 2, 2);
    if (state != 2'd2) begin
      fail("not aligned again after the lane came back");
    end

    // lane map change takes effect at the next start
    lane_map = 8'h1B;
    restart  = 1'b1;
    run(1);
    restart = 1'b0;
    run(3000);
    report_phase("lane map");
    if (out_map != 8'h1B) begin
      fail($sformatf("lane map %h in use", out_map));
    end
    expect_count("drops", drops, 2, 2);
    expect_count("starts", starts, 3, 3);

    // a skip difference of 7 reaches the hold limit
    skips[(interval[0] + 2) % INTERVALS][3] = 8;
    skips[(interval[0] + 2) % INTERVALS][0] = 1;
    skips[(interval[0] + 2) % INTERVALS][1] = 1;
    skips[(interval[0] + 2) % INTERVALS][2] = 1;
    run(1400);
    report_phase("hold limit");
    expect_count("hold limits", holds, 1, 1);
    expect_count("drops", drops, 3, 3);
    expect_count("missing markers lane 3", missing[3], 1, 1);
    expect_count("missing markers lane 0", missing[0], 0, 0);
    run(3000);
    expect_count("starts", starts, 4, 4);

    // a falling lock drops at once
    locked_in[0] = 1'b0;
    run(50);
    report_phase("lock lost");
    expect_count("drops", drops, 4, 4);
    if (state != 2'd0) begin
      fail("still aligned without lock");
    end
    locked_in[0] = 1'b1;
    run(3000);
    expect_count("starts", starts, 5, 5);

    // a skew past the deskew depth never aligns
    paused[3] = 1'b1;
    run(60);
    paused[3] = 1'b0;
    run(3000);
    report_phase("skew too large");
    expect_count("drops", drops, 5, 5);
    expect_count("starts", starts, 5, 5);
    if (state != 2'd1) begin
      fail("not searching with too much skew");
    end
    paused[0] = 1'b1;
    run(60);
    paused[0] = 1'b0;
    run(3000);
    report_phase("skew back");
    expect_count("starts", starts, 6, 6);

    // enable cleared
    enable = 1'b0;
    run(50);
    expect_count("drops", drops, 6, 6);
    report_phase("disabled");

    $display("%0d output symbols checked, %0d aligned cycles, longest hold %0d slots", valid_symbols, aligned_cycles, longest_hold);
    expect_count("longest hold", longest_hold, 1, 6);
    if (errors == 0) begin
      $display("deskew and alignment test PASSED");
      $display("1 passed, 0 failed");
    end else begin
      $display("deskew and alignment test FAILED with %0d errors", errors);
      $display("0 passed, 1 failed");
      $error("deskew and alignment test failed");
    end
    $finish;
  end

endmodule
