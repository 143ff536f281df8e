// Receive core testbench
`timescale 1ns/1ps
module cdr_rx_tb;
  import cdr_tb_pkg::*;

  // clocks and resets
  real period_ns = 7.5;
  real ring_half_ns = 20.0;
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // design ports
  logic [47:0] sample_l0;
  logic [47:0] sample_l1;
  logic [47:0] sample_l2;
  logic [47:0] sample_l3;
  logic [71:0] link_sym;
  logic [7:0] link_valid;
  logic [3:0] link_err;
  logic [7:0] ring_data_in = 8'h00;
  logic ring_frame_in = 1'b0;
  logic [7:0] ring_data_out;
  logic ring_frame_out;
  logic [4:0] scan_out;

  cdr_rx dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .sample_l0(sample_l0),
    .sample_l1(sample_l1),
    .sample_l2(sample_l2),
    .sample_l3(sample_l3),
    .link_sym(link_sym),
    .link_valid(link_valid),
    .link_err(link_err),
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'b00000),
    .scan_out(scan_out)
  );

  cdr_tb_line u_line (
    .core_clk(core_clk),
    .sample_l0(sample_l0),
    .sample_l1(sample_l1),
    .sample_l2(sample_l2),
    .sample_l3(sample_l3)
  );

  cdr_tb_scoreboard u_board (
    .core_clk(core_clk),
    .link_sym(link_sym),
    .link_valid(link_valid),
    .link_err(link_err)
  );

  // run state
  string test_name = "workload";
  logic [31:0] seed = 32'd1;
  logic [31:0] bench_random = 32'h9E37_79B9;
  int bench_errors = 0;
  int eb_depth = 48;
  int lead [4];
  int lead_max = 0;
  longint watchdog_cycles = 60000;
  int base_errors [4];
  int base_misses [4];
  int base_missing [4];
  int base_bad = 0;
  int base_added [4];
  int base_removed [4];
  int base_marker = 0;
  longint base_frame [4];
  int expected_starts = 1;
  int run_alignments = 0;

  // Lanes of the bit slips in lane_loss
  int slip_order [14] = '{2, 0, 2, 1, 2, 3, 2, 0, 2, 1, 2, 3, 2, 2};

  // Read-only and unused lane addresses, written with sticky bits set
  int ignored_addresses [6] = '{LANE_ID, LANE_STATUS, SYMBOL_ERRORS, EB_FILL, 8'h0F, 8'h16};

  // Both resets together last the ring reset's minimum
  localparam int RING_RESET_CYCLES = 8;

  task automatic note_error(input string text);
    bench_errors++;
    if (bench_errors <= 40) begin
      $display("ERROR cycle %0d: %s", u_board.cycle, text);
    end
  endtask

  function automatic int random_below(input int limit);
    bench_random = next_random(bench_random);
    return int'(bench_random % 32'(limit));
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Last cycle with a valid output symbol, followed without the scoreboard
  longint last_output_cycle = 0;

  always @(negedge core_clk) begin
    if (link_valid != 8'h00) begin
      last_output_cycle = u_board.cycle;
    end
  end

  // Runs of K28.0 on output lane 0
  bit skip_run_watch = 1'b0;
  int skip_run = 0;
  int skip_run_sets = 0;
  int skip_runs [8];

  always @(negedge core_clk) begin
    for (int slot = 0; slot < 2; slot++) begin
      if (skip_run_watch && link_valid[slot]) begin
        if (link_sym[9 * slot +: 9] == SYM_K28_0) begin
          skip_run_sets += (skip_run == 0 && skip_run_sets < 8) ? 1 : 0;
          skip_run++;
          skip_runs[skip_run_sets - 1] = skip_run;
        end else begin
          skip_run = 0;
        end
      end
    end
  end

  // Follow each output lane as the line with symbols left out, while the scoreboard is paused
  bit follow_watch = 1'b0;
  longint follow_pointer [4];
  int follow_dropped [4];

  always @(negedge core_clk) begin
    logic [8:0] given;
    logic [10:0] record;
    int physical;
    int distance;
    for (int lane = 0; lane < 4; lane++) begin
      physical = u_board.map[lane];
      for (int slot = 0; slot < 2; slot++) begin
        given = link_sym[9 * (2 * lane + slot) +: 9];
        if (follow_watch && link_valid[2 * lane + slot] && given != SYM_K28_0) begin
          distance = -1;
          for (int step = 0; step < 16; step++) begin
            record = u_line.record_of(physical, follow_pointer[lane] + step);
            if (record[8:0] == given) begin
              distance = step;
              break;
            end
          end
          if (distance < 0) begin
            note_error($sformatf("output lane %0d gave %h, not among symbols %0d to %0d of its line", lane, given, follow_pointer[lane], follow_pointer[lane] + 15));
            follow_watch = 1'b0;
          end else begin
            for (int step = 0; step < distance; step++) begin
              record = u_line.record_of(physical, follow_pointer[lane] + step);
              follow_dropped[lane] += (record[8:0] != SYM_K28_0) ? 1 : 0;
            end
            follow_pointer[lane] += distance + 1;
          end
        end
      end
    end
  end

  // Register ring driver and monitor

  logic [31:0] ring_queue [$];
  logic [31:0] ring_request [1024];
  logic [31:0] ring_reply [1024];
  longint ring_sent_tick [1024];
  int ring_issued = 0;
  int ring_sent = 0;
  int ring_replied = 0;
  int ring_word = 0;
  logic [31:0] ring_current;
  longint ring_tick = 0;
  int receive_word = 0;
  logic [31:0] receive_packet;
  bit ring_quiet = 1'b0;
  realtime ring_word0_time = 0;

  always @(posedge ring_clk) begin
    ring_tick++;
  end

  // Drive one word a cycle, packets back to back
  always @(negedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_word = 0;
      ring_data_in <= 8'h00;
      ring_frame_in <= 1'b0;
    end else if (ring_word == 0 && ring_queue.size() > 0) begin
      ring_current = ring_queue.pop_front();
      ring_sent_tick[ring_sent % 1024] = ring_tick;
      ring_sent++;
      ring_word0_time = $realtime;
      ring_data_in <= ring_current[31:24];
      ring_frame_in <= 1'b1;
      ring_word = 1;
    end else if (ring_word > 0) begin
      ring_data_in <= ring_current[31 - 8 * ring_word -: 8];
      ring_frame_in <= 1'b0;
      ring_word = (ring_word == 3) ? 0 : ring_word + 1;
    end else begin
      ring_data_in <= 8'h00;
      ring_frame_in <= 1'b0;
    end
  end

  // Collect returning packets and check their delay
  always @(negedge ring_clk) begin
    if (ring_quiet && (ring_data_out != 8'h00 || ring_frame_out)) begin
      note_error($sformatf("ring output %h, frame %0d during ring reset", ring_data_out, ring_frame_out));
    end
    if (ring_frame_out && ring_rst_n) begin
      if (receive_word != 0) begin
        note_error("ring frame bit inside a packet");
      end
      receive_packet[31:24] = ring_data_out;
      receive_word = 1;
      if (ring_replied < ring_sent && ring_tick - ring_sent_tick[ring_replied % 1024] != 6) begin
        note_error($sformatf("ring packet returned after %0d cycles, 6 expected", ring_tick - ring_sent_tick[ring_replied % 1024]));
      end
    end else if (receive_word > 0) begin
      receive_packet[31 - 8 * receive_word -: 8] = ring_data_out;
      receive_word = (receive_word == 3) ? 0 : receive_word + 1;
      if (receive_word == 0) begin
        if (ring_replied >= ring_issued) begin
          note_error($sformatf("ring packet %h returned, none outstanding", receive_packet));
        end else begin
          ring_reply[ring_replied % 1024] = receive_packet;
          ring_replied++;
        end
      end
    end
  end

  function automatic logic [31:0] make_packet(input bit write, input int node, input int address, input int data);
    return {write, 4'b0000, 3'(node), 8'(address), 8'(data), 8'h00};
  endfunction

  task automatic ring_issue(input logic [31:0] packet, output int ticket);
    ticket = ring_issued;
    ring_request[ticket % 1024] = packet;
    ring_issued++;
    ring_queue.push_back(packet);
  endtask

  // Wait for a packet to return and check its header
  task automatic ring_result(input int ticket, input bit whole, output logic [7:0] value);
    int idle;
    logic [31:0] request;
    logic [31:0] reply;
    idle = 0;
    value = 8'h00;
    while (ring_replied <= ticket) begin
      @(negedge ring_clk);
      idle++;
      if (idle > 24 + 4 * (ticket - ring_replied)) begin
        note_error($sformatf("ring packet %h did not return", ring_request[ticket % 1024]));
        ring_queue.delete();
        ring_replied = ring_issued;
        ring_sent = ring_issued;
        return;
      end
    end
    request = ring_request[ticket % 1024];
    reply = ring_reply[ticket % 1024];
    if (whole ? (reply != request) : (reply[31:8] != request[31:8])) begin
      note_error($sformatf("ring packet %h came back as %h", request, reply));
    end
    value = reply[7:0];
  endtask

  task automatic ring_read(input int node, input int address, output logic [7:0] value);
    int ticket;
    ring_issue(make_packet(1'b0, node, address, 0), ticket);
    ring_result(ticket, 1'b0, value);
  endtask

  task automatic ring_write(input int node, input int address, input int data, output logic [7:0] value);
    int ticket;
    ring_issue(make_packet(1'b1, node, address, data), ticket);
    ring_result(ticket, 1'b0, value);
  endtask

  task automatic ring_set(input int node, input int address, input int data);
    logic [7:0] value;
    ring_write(node, address, data, value);
  endtask

  task automatic expect_read(input int node, input int address, input int expected, input string name);
    logic [7:0] value;
    ring_read(node, address, value);
    if (value != 8'(expected)) begin
      note_error($sformatf("node %0d %s reads %h, expected %h", node, name, value, 8'(expected)));
    end
  endtask

  // Read a register of several bytes, lowest first
  task automatic read_wide(input int node, input int address, input int bytes, output longint value);
    logic [7:0] part;
    value = 0;
    for (int k = 0; k < bytes; k++) begin
      ring_read(node, address + k, part);
      value = value | (longint'(part) << (8 * k));
    end
  endtask

  // Lists of reads sent back to back
  int list_node [128];
  int list_address [128];
  logic [7:0] list_value [128];
  int list_size = 0;

  task automatic list_add(input int node, input int address);
    list_node[list_size] = node;
    list_address[list_size] = address;
    list_size++;
  endtask

  task automatic list_run();
    int first;
    int ticket;
    first = ring_issued;
    for (int k = 0; k < list_size; k++) begin
      ring_issue(make_packet(1'b0, list_node[k], list_address[k], 0), ticket);
    end
    for (int k = 0; k < list_size; k++) begin
      ring_result(first + k, 1'b0, list_value[k]);
    end
  endtask

  function automatic logic [7:0] list_find(input int node, input int address);
    for (int k = 0; k < list_size; k++) begin
      if (list_node[k] == node && list_address[k] == address) begin
        return list_value[k];
      end
    end
    return 8'hxx;
  endfunction

  // Forget packets that a ring reset dropped
  task automatic ring_flush();
    ring_queue.delete();
    ring_replied = ring_issued;
    ring_sent = ring_issued;
    receive_word = 0;
  endtask

  // Resets

  task automatic core_reset(input int cycles);
    #(period_ns * real'(random_below(97)) / 100.0 + 0.11);
    core_rst_n = 1'b0;
    u_board.resync_allowed = 1'b1;
    #(period_ns * real'(cycles));
    core_rst_n = 1'b1;
    u_board.reset_cycle = u_board.cycle;
    $display("core reset of %0d cycles released at cycle %0d", cycles, u_board.cycle);
  endtask

  task automatic ring_reset(input int cycles);
    #(2.0 * ring_half_ns * real'(random_below(97)) / 100.0 + 0.13);
    ring_rst_n = 1'b0;
    fork
      begin
        repeat (4) @(posedge ring_clk);
        ring_quiet = ring_rst_n ? 1'b0 : 1'b1;
      end
    join_none
    #(2.0 * ring_half_ns * real'(cycles));
    ring_quiet = 1'b0;
    ring_rst_n = 1'b1;
    ring_flush();
    $display("ring reset of %0d cycles released at cycle %0d", cycles, u_board.cycle);
  endtask

  // Both resets fall together and rise together once the ring reset has lasted its minimum
  task automatic both_resets();
    #(period_ns * real'(random_below(97)) / 100.0 + 0.17);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    u_board.resync_allowed = 1'b1;
    fork
      begin
        repeat (4) @(posedge ring_clk);
        ring_quiet = 1'b1;
      end
    join_none
    #(2.0 * ring_half_ns * real'(RING_RESET_CYCLES));
    ring_quiet = 1'b0;
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    u_board.reset_cycle = u_board.cycle;
    ring_flush();
    $display("both resets released after %0d ring cycles at cycle %0d", RING_RESET_CYCLES, u_board.cycle);
  endtask

  // Present the next packet's first word in the 8th ring cycle after release
  task automatic first_ring_cycle();
    repeat (7) @(posedge ring_clk);
  endtask

  // The root drops a packet presented before the 7th ring cycle after a ring reset and takes one from it
  localparam int RING_FIRST_TAKEN = 7;

  // Write lane 3's EB_HIGH in a packet presented in the given ring cycle after a ring reset
  task automatic ring_reset_edge(input int cycle, input bit taken);
    logic [7:0] value;
    longint released;
    int ticket;
    int written;
    int kept;
    bit returned;
    string outcome;
    written = eb_depth / 2 + 3;
    kept = eb_depth / 2 + 4;
    ring_reset(8);
    released = ring_tick;
    repeat (cycle - 1) @(posedge ring_clk);
    ring_issue(make_packet(1'b1, 4, EB_HIGH, written), ticket);
    repeat (2) @(negedge ring_clk);
    if (ring_sent_tick[ticket % 1024] + 1 - released != longint'(cycle)) begin
      note_error($sformatf("packet presented in ring cycle %0d after the ring reset, %0d intended", ring_sent_tick[ticket % 1024] + 1 - released, cycle));
    end

    // Taken packets return, dropped ones never show their frame bit
    repeat (24) @(negedge ring_clk);
    returned = ring_replied > ticket;
    if (returned && !taken) begin
      note_error($sformatf("packet presented in ring cycle %0d after the ring reset returned, dropped expected", cycle));
    end
    if (!returned && taken) begin
      note_error($sformatf("packet presented in ring cycle %0d after the ring reset did not return, taken expected", cycle));
    end
    ring_flush();
    ring_read(4, EB_HIGH, value);
    if (value != 8'(taken ? written : kept)) begin
      note_error($sformatf("lane 3 EB_HIGH %h after a write in ring cycle %0d after the ring reset, %h expected", value, cycle, 8'(taken ? written : kept)));
    end
    outcome = returned ? "returned" : "dropped";
    $display("write in ring cycle %0d after the ring reset %s, lane 3 EB_HIGH %h", cycle, outcome, value);
    ring_set(4, EB_HIGH, kept);
  endtask

  // Common steps

  task automatic set_skew(input int s0, input int s1, input int s2, input int s3);
    u_line.skew = '{s0, s1, s2, s3};
    lead_max = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lead_max = (u_line.skew[lane] > lead_max) ? u_line.skew[lane] : lead_max;
    end
    for (int lane = 0; lane < 4; lane++) begin
      lead[lane] = lead_max - u_line.skew[lane];
    end
    lead_max = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lead_max = (lead[lane] > lead_max) ? lead[lane] : lead_max;
    end
  endtask

  task automatic set_line(input real offset_ppm, input real ssc_khz, input bit spread, input real start_phase = -1.0);
    u_line.offset_ppm = offset_ppm;
    u_line.ssc_khz = ssc_khz;
    u_line.ssc_depth = spread ? 0.005 : 0.0;
    u_line.ssc_phase = (start_phase < 0.0) ? real'(random_below(1000)) / 1000.0 : start_phase;
    $display("line: offset %0.0f ppm, spread %0.1f%% at %0.0f kHz, skew %0d %0d %0d %0d symbols, jitter %0d", offset_ppm, spread ? 0.5 : 0.0, ssc_khz, u_line.skew[0], u_line.skew[1], u_line.skew[2], u_line.skew[3], u_line.jitter_on);
  endtask

  task automatic write_fill_limit(input int limit);
    ring_set(0, FILL_LIMIT, limit & 8'hFF);
    ring_set(0, FILL_LIMIT + 1, (limit >> 8) & 1);
  endtask

  // Release both resets from power-up and program the fill bound
  task automatic bring_up(input bit set_limit = 1'b1);
    logic [7:0] value;
    int withheld;
    longint first;
    u_line.seed = seed;

    // A chained run starts the line past the stream positions of the run before it
    first = 64'd8192 + longint'(random_below(FRAME));
    if (u_line.running) begin
      first += (u_line.next_frame() + 16) * FRAME;
    end
    u_line.start(first);
    run_alignments = u_board.realignments;

    // Withhold the markers of the first frames, which puts the line outside its format
    if ($value$plusargs("withhold_markers=%d", withheld)) begin
      u_line.withhold_until = u_line.start_index / FRAME + longint'(withheld);
      $display("line: markers withheld up to frame %0d", u_line.withhold_until);
    end

    // Hold the core reset until the ring reset has lasted its minimum
    #(2.0 * ring_half_ns * real'(RING_RESET_CYCLES));
    $asserton(0, dut);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    u_board.reset_cycle = u_board.cycle;
    u_board.enabled = 1'b1;
    $display("power-up: both resets released after %0d ring cycles at cycle %0d", RING_RESET_CYCLES, u_board.cycle);

    // Take the buffer depth from a reset value, then set the fill bound
    first_ring_cycle();
    ring_read(4, EB_LOW, value);
    eb_depth = 2 * (int'(value) + 4);
    $display("resets released, elastic buffer depth %0d from EB_LOW", eb_depth);
    if (eb_depth < 32 || eb_depth > 64) begin
      note_error($sformatf("EB_LOW reset value %0d gives no depth from 32 to 64", value));
    end
    if (set_limit) begin
      write_fill_limit(lead_max + 32);
      $display("FILL_LIMIT set to %0d", lead_max + 32);
    end
  endtask

  task automatic wait_alignment(input int count, input int limit);
    int waited;
    waited = 0;
    while (u_board.realignments < count && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_board.realignments < count) begin
      note_error($sformatf("no alignment %0d within %0d cycles", count, limit));
    end
  endtask

  // Check the cycles from a reset or a lane's return to the first aligned output
  task automatic check_acquisition(input string from, input longint start, input int bound);
    longint taken;
    if (u_board.aligned_cycle < start) begin
      note_error($sformatf("no aligned output after %s", from));
      return;
    end
    taken = u_board.aligned_cycle - start;
    $display("acquisition: %0d cycles from %s to the first aligned output, bound %0d", taken, from, bound);
    if (taken > longint'(bound)) begin
      note_error($sformatf("acquisition took %0d cycles from %s, above the bound of %0d", taken, from, bound));
    end
  endtask

  task automatic wait_first_alignment();
    wait_alignment(run_alignments + 1, 6000);
    check_acquisition("the release of both resets", u_board.reset_cycle, ACQUIRE_FROM_RESET);
  endtask

  task automatic wait_markers(input int count);
    int target;
    int waited;
    target = u_board.markers + count;
    waited = 0;
    while (u_board.markers < target && waited < count * 600 + 600) begin
      @(negedge core_clk);
      waited++;
    end
    if (u_board.markers < target) begin
      note_error($sformatf("%0d markers expected at the output, %0d seen", count, u_board.markers - target + count));
    end
  endtask

  task automatic clear_status();
    ring_set(0, TOP_STICKY, 8'hFF);
    ring_set(0, FILL_OVER, 8'h0F);
    for (int lane = 0; lane < 4; lane++) begin
      ring_set(lane + 1, LANE_STICKY, 8'h0F);
    end
  endtask

  // Read status after alignment, then clear it and take counter baselines
  task automatic settle_status(input bit strict);
    list_size = 0;
    list_add(0, TOP_STICKY);
    for (int lane = 0; lane < 4; lane++) begin
      list_add(lane + 1, LANE_STICKY);
    end
    list_run();
    $display("status at alignment: top sticky %h, lane sticky %h %h %h %h", list_value[0], list_value[1], list_value[2], list_value[3], list_value[4]);
    if (strict && list_value[0][3:0] != 4'h0) begin
      note_error($sformatf("deskew overflow %h before the first aligned output", list_value[0][3:0]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (strict && list_value[lane + 1][0]) begin
        note_error($sformatf("lane %0d elastic buffer overflow during acquisition", lane));
      end
    end
    clear_status();
    take_baseline();
  endtask

  // Read a lane's skip counters while its elastic buffer is between skip sets, and give the
  // last frame whose set they hold. The window allows for the buffer's fill and the snapshot's age.
  task automatic read_skips(input int lane, output int added, output int removed, output longint frame);
    int output_lane;
    int position;
    int tries;
    bit done;
    done = 1'b0;
    tries = 0;
    while (!done && tries < 8) begin
      tries++;
      output_lane = 0;
      for (int k = 0; k < 4; k++) begin
        if (u_board.map[k] == lane) begin
          output_lane = k;
        end
      end
      position = int'((u_board.pointer[output_lane] + lead[lane]) % FRAME);
      while (position < 100 || position > 300) begin
        wait_cycles(4);
        position = int'((u_board.pointer[output_lane] + lead[lane]) % FRAME);
      end
      frame = (u_board.pointer[output_lane] + lead[lane]) / FRAME;
      list_size = 0;
      list_add(lane + 1, SKIP_ADDED);
      list_add(lane + 1, SKIP_REMOVED);
      list_run();
      added = int'(list_value[0]);
      removed = int'(list_value[1]);
      done = (u_board.pointer[output_lane] + lead[lane]) / FRAME == frame && (u_board.pointer[output_lane] + lead[lane]) % FRAME <= 390;
    end
    if (!done) begin
      note_error($sformatf("lane %0d skip counters not read between skip sets", lane));
    end
  endtask

  // Start the window a marker after the scoreboard began to follow every skip set
  task automatic take_baseline();
    if (u_board.markers - 1 < u_board.followed_from) begin
      wait_markers(u_board.followed_from + 1 - u_board.markers);
    end
    base_marker = u_board.markers;
    for (int lane = 0; lane < 4; lane++) begin
      read_skips(lane, base_added[lane], base_removed[lane], base_frame[lane]);
      u_board.keep_start(lane, base_frame[lane]);
    end
    list_size = 0;
    for (int lane = 0; lane < 4; lane++) begin
      list_add(lane + 1, SYMBOL_ERRORS);
      list_add(lane + 1, SYMBOL_ERRORS + 1);
      list_add(lane + 1, MARKER_MISSES);
      list_add(0, MISSING_MARKERS_L0 + lane);
    end
    list_add(0, BAD_INTERVALS);
    list_run();
    for (int lane = 0; lane < 4; lane++) begin
      base_errors[lane] = int'({list_value[4 * lane + 1], list_value[4 * lane]});
      base_misses[lane] = int'(list_value[4 * lane + 2]);
      base_missing[lane] = int'(list_value[4 * lane + 3]);
    end
    base_bad = int'(list_value[16]);
  endtask

  // Compare the skip counters with the changes seen at the output
  task automatic check_skips();
    int added;
    int removed;
    longint frame;
    int index;
    int seen_added;
    int seen_removed;
    int waited;
    if (u_board.followed_from > base_marker - 1) begin
      note_error("the output was not followed over the whole skip count window");
      return;
    end
    for (int lane = 0; lane < 4; lane++) begin
      read_skips(lane, added, removed, frame);
      waited = 0;
      while (u_board.frame_of[lane][int'(frame % u_board.RECORDS)] != frame && waited < 4 * FRAME) begin
        wait_cycles(8);
        waited += 8;
      end
      if (u_board.frame_of[lane][int'(frame % u_board.RECORDS)] != frame) begin
        note_error($sformatf("lane %0d skip set of frame %0d not seen at the output", lane, frame));
        continue;
      end
      index = int'(frame % u_board.RECORDS);
      seen_added = u_board.added_after[lane][index] - u_board.start_added[lane];
      seen_removed = u_board.removed_after[lane][index] - u_board.start_removed[lane];
      added = added - base_added[lane];
      removed = removed - base_removed[lane];
      $display("lane %0d, frames %0d to %0d: SKIP_ADDED up by %0d and SKIP_REMOVED by %0d, %0d and %0d seen at the output", lane, base_frame[lane], frame, added, removed, seen_added, seen_removed);

      // The counters hold at 255
      seen_added = (base_added[lane] + seen_added > 255) ? 255 - base_added[lane] : seen_added;
      seen_removed = (base_removed[lane] + seen_removed > 255) ? 255 - base_removed[lane] : seen_removed;
      if (!u_board.start_seen[lane] || u_board.start_frame[lane] != base_frame[lane]) begin
        note_error($sformatf("lane %0d skip set of frame %0d not seen at the output", lane, base_frame[lane]));
      end else if (added != seen_added || removed != seen_removed) begin
        note_error($sformatf("lane %0d SKIP_ADDED up by %0d and SKIP_REMOVED by %0d, the output showed %0d and %0d", lane, added, removed, seen_added, seen_removed));
      end
    end
  endtask

  // Check that traffic left every status clean and the skew readback right
  task automatic check_clean(input bit check_skew);
    int value;
    list_size = 0;
    list_add(0, TOP_STICKY);
    list_add(0, FILL_OVER);
    list_add(0, ALIGN_STARTS);
    list_add(0, ALIGN_STATUS);
    list_add(0, BAD_INTERVALS);
    for (int lane = 0; lane < 4; lane++) begin
      list_add(lane + 1, LANE_STICKY);
      list_add(lane + 1, LANE_STATUS);
      list_add(lane + 1, SYMBOL_ERRORS);
      list_add(lane + 1, SYMBOL_ERRORS + 1);
      list_add(lane + 1, MARKER_MISSES);
      list_add(lane + 1, SKIP_ADDED);
      list_add(lane + 1, SKIP_REMOVED);
      list_add(0, MISSING_MARKERS_L0 + lane);
      list_add(0, SKEW_L0 + 2 * lane);
      list_add(0, SKEW_L0 + 2 * lane + 1);
    end
    list_run();
    $display("final status: top sticky %h, fill over %h, alignment starts %0d, align status %h, bad intervals %0d", list_value[0], list_value[1], list_value[2], list_value[3], list_value[4]);
    if (list_value[0] != 8'h00) begin
      note_error($sformatf("TOP_STICKY is %h", list_value[0]));
    end
    if (list_value[1] != 8'h00) begin
      note_error($sformatf("FILL_OVER is %h, fill above %0d at a marker", list_value[1], lead_max + 32));
    end
    if (int'(list_value[2]) != expected_starts) begin
      note_error($sformatf("ALIGN_STARTS is %0d, expected %0d", list_value[2], expected_starts));
    end
    if (list_value[3] != 8'hF2) begin
      note_error($sformatf("ALIGN_STATUS is %h, expected f2", list_value[3]));
    end
    if (int'(list_value[4]) != base_bad) begin
      note_error($sformatf("BAD_INTERVALS went from %0d to %0d", base_bad, list_value[4]));
    end
    for (int lane = 0; lane < 4; lane++) begin
      int at;
      at = 5 + 10 * lane;
      value = int'({list_value[at + 3], list_value[at + 2]});
      $display("lane %0d: sticky %h, status %h, symbol errors %0d, marker misses %0d, skips added %0d removed %0d, missing markers %0d, skew %0d (lead %0d)", lane, list_value[at], list_value[at + 1], value, list_value[at + 4], list_value[at + 5], list_value[at + 6], list_value[at + 7], int'({list_value[at + 9][0], list_value[at + 8]}), lead[lane]);
      if (list_value[at] != 8'h00) begin
        note_error($sformatf("lane %0d LANE_STICKY is %h", lane, list_value[at]));
      end
      if (list_value[at + 1] != 8'h0F) begin
        note_error($sformatf("lane %0d LANE_STATUS is %h, expected 0f", lane, list_value[at + 1]));
      end
      if (value != base_errors[lane]) begin
        note_error($sformatf("lane %0d SYMBOL_ERRORS went from %0d to %0d", lane, base_errors[lane], value));
      end
      if (int'(list_value[at + 4]) != base_misses[lane]) begin
        note_error($sformatf("lane %0d MARKER_MISSES went from %0d to %0d", lane, base_misses[lane], list_value[at + 4]));
      end
      if (int'(list_value[at + 7]) != base_missing[lane]) begin
        note_error($sformatf("lane %0d MISSING_MARKERS went from %0d to %0d", lane, base_missing[lane], list_value[at + 7]));
      end
      value = int'({list_value[at + 9][0], list_value[at + 8]});
      if (check_skew && (value < lead[lane] - 32 || value > lead[lane] + 32)) begin
        note_error($sformatf("lane %0d SKEW reads %0d, injected lead %0d", lane, value, lead[lane]));
      end
    end

    check_skips();
  endtask

  task automatic run_for(input int cycles);
    int done;
    done = 0;
    while (done < cycles) begin
      wait_cycles(cycles - done > 2000 ? 2000 : cycles - done);
      done += (cycles - done > 2000) ? 2000 : cycles - done;
      $display("cycle %0d: %0d symbols, %0d markers, %0d errors", u_board.cycle, u_board.symbols, u_board.markers, u_board.errors + bench_errors);
    end
  endtask

  // Runs

  // Long traffic with spread, offset, jitter and skew
  task automatic run_workload();
    longint start;
    real figure;
    set_skew(37, 250, 0, 131);
    set_line(-200.0, 30.0, 1'b1);
    bring_up();
    wait_first_alignment();
    start = u_board.first_cycle;
    settle_status(1'b1);
    run_for(int'(start + 13600 - u_board.cycle));
    check_clean(1'b1);
    figure = real'(u_board.symbols) / real'(u_board.cycle - start + 1);
    $display("%0d symbols in %0d cycles from the first aligned output", u_board.symbols, u_board.cycle - start + 1);
    $display("FIGURE symbols_per_cycle %0.3f", figure);
    $display("FIGURE cycles %0d", u_board.cycle - start + 1);
    if (u_board.cycle - start < 13500) begin
      note_error("workload shorter than 13,500 cycles");
    end
  endtask

  // The largest skew, starting at the fast end of the range
  task automatic run_skew_max();
    set_skew(464, 0, 233, 97);
    set_line(300.0, 30.0, 1'b1, 0.0);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);

    // A high byte read before its low byte returns the snapshot of the ring reset
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(0, SKEW_L0 + 2 * lane + 1, 0, $sformatf("SKEW_L%0d high byte before its low byte", lane));
    end
    run_for(3000);
    check_clean(1'b1);
  endtask

  // Start at the slow end of the range, the bottom of the spread
  task automatic run_rate_slow();
    set_skew(12, 300, 5, 77);
    set_line(-300.0, 33.0, 1'b1, 0.5);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    run_for(3000);
    check_clean(1'b1);
    run_underflow();
  endtask

  // Remove skips from every set on a slow line until every elastic buffer runs empty
  task automatic run_underflow();
    logic [7:0] value;
    longint restored;
    int waited;
    bit [3:0] empty;
    set_thresholds(4'b1111, 0, 0);
    u_board.resync_allowed = 1'b1;
    wait_markers(2);
    u_board.watch_full = 1'b1;
    $display("every lane removes skips from every set");

    // Watch the sets until every lane has reported an underflow
    empty = 4'b0000;
    waited = 0;
    while (empty != 4'b1111 && waited < 40) begin
      wait_cycles(FRAME * 5 / 6);
      waited++;
      for (int lane = 0; lane < 4; lane++) begin
        ring_read(lane + 1, LANE_STICKY, value);
        if (value[1] && !empty[lane]) begin
          empty[lane] = 1'b1;
          $display("lane %0d elastic buffer ran empty within %0d intervals, LANE_STICKY %h", lane, waited, value);
          u_board.watch_full = 1'b0;
        end
      end
    end
    u_board.watch_full = 1'b0;
    $display("skip sets that kept all their K28.0 with EB_HIGH at 0: %0d %0d %0d %0d", u_board.full_sets[0], u_board.full_sets[1], u_board.full_sets[2], u_board.full_sets[3]);
    for (int lane = 0; lane < 4; lane++) begin
      if (!empty[lane]) begin
        note_error($sformatf("lane %0d reported no elastic buffer underflow within 40 intervals of removals on a slow line", lane));
      end
      if (u_board.full_sets[lane] != 0) begin
        note_error($sformatf("lane %0d gave %0d skip sets without a removal while EB_HIGH was 0", lane, u_board.full_sets[lane]));
      end
    end

    // Restore the thresholds and restart, because the lanes refill at once and may have aligned again
    set_thresholds(4'b1111, eb_depth / 2 - 4, eb_depth / 2 + 4);
    restored = u_board.cycle;
    ring_set(0, ALIGN_CONTROL, 8'h33);
    wait_alignment(u_board.realignments + 1, 6000);
    check_acquisition("the restart after the underflows", restored, ACQUIRE_AFTER_LOSS);
    u_board.resync_allowed = 1'b0;
    run_for(1000);
  endtask

  // Register access

  function automatic int lane_default(input int address);
    case (address)
      LOOP_CONTROL: return 0;
      PROP_SHIFT: return 6;
      FREQ_SHIFT: return 12;
      RAMP_SHIFT: return 20;
      EB_LOW: return eb_depth / 2 - 4;
      EB_HIGH: return eb_depth / 2 + 4;
      default: return 0;
    endcase
  endfunction

  function automatic int lane_mask(input int address);
    case (address)
      LOOP_CONTROL: return 8'h01;
      PROP_SHIFT, FREQ_SHIFT, RAMP_SHIFT: return 8'h1F;
      EB_LOW, EB_HIGH: return 8'h3F;
      default: return 0;
    endcase
  endfunction

  // Check the ring registers against their reset values
  task automatic check_defaults(input logic [7:0] align_control);
    list_size = 0;
    list_add(0, TOP_ID);
    list_add(0, ALIGN_CONTROL);
    list_add(0, LANE_MAP);
    list_add(0, FILL_LIMIT);
    list_add(0, FILL_LIMIT + 1);
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address <= EB_HIGH; address++) begin
        list_add(lane + 1, address);
      end
    end
    list_run();
    if (list_value[0] != 8'h00 || list_value[1] != align_control || list_value[2] != 8'hE4 || list_value[3] != 8'hF0 || list_value[4] != 8'h01) begin
      note_error($sformatf("top registers read %h %h %h %h %h, expected 00 %h e4 f0 01", list_value[0], list_value[1], list_value[2], list_value[3], list_value[4], align_control));
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int address = 0; address <= EB_HIGH; address++) begin
        int expected;
        expected = (address == 0) ? lane + 1 : lane_default(address);
        if (list_value[5 + 7 * lane + address] != 8'(expected)) begin
          note_error($sformatf("lane %0d register %h reads %h, reset value %h", lane, address, list_value[5 + 7 * lane + address], 8'(expected)));
        end
      end
    end
  endtask

  task automatic write_check(input int node, input int address, input int data, input int mask, input int expected);
    logic [7:0] value;
    ring_write(node, address, data, value);
    if ((value & 8'(mask)) != 8'(expected & mask)) begin
      note_error($sformatf("write %h to node %0d register %h returned %h, expected %h", 8'(data), node, address, value, 8'(expected)));
    end
    ring_read(node, address, value);
    if ((value & 8'(mask)) != 8'(expected & mask)) begin
      note_error($sformatf("node %0d register %h reads %h after writing %h, expected %h", node, address, value, 8'(data), 8'(expected)));
    end
  endtask

  // Pass a packet that no node may change
  task automatic pass_through(input logic [31:0] packet);
    int ticket;
    logic [7:0] value;
    ring_issue(packet, ticket);
    ring_result(ticket, 1'b1, value);
  endtask

  task automatic run_registers();
    logic [7:0] value;
    longint enabled;
    longint wide;
    longint again;
    longint frequency;
    real expected;
    real average;
    set_skew(0, 40, 80, 120);
    set_line(300.0, 30.0, 1'b0);
    bring_up(1'b0);

    // Hold the alignment off while registers are disturbed
    u_board.resync_allowed = 1'b1;
    write_check(0, ALIGN_CONTROL, 8'h30, 8'hF3, 8'h30);
    check_defaults(8'h30);
    $display("reset values checked");

    // Unused addresses, foreign nodes and reserved commands
    for (int node = 0; node < 5; node++) begin
      expect_read(node, 8'h16, 0, "unused 16");
      expect_read(node, 8'hFF, 0, "unused ff");
      write_check(node, 8'h80, 8'hA5, 8'hFF, 8'h00);
    end
    expect_read(1, 8'h0F, 0, "unused 0f");
    for (int node = 5; node < 8; node++) begin
      pass_through({1'b0, 4'b0000, 3'(node), 8'h01, 8'h00, 8'h5A});
      pass_through({1'b1, 4'b0000, 3'(node), 8'h05, 8'h3C, 8'hC3});
    end
    pass_through({1'b1, 4'b0100, 3'd1, 8'(EB_LOW), 8'h11, 8'h77});
    pass_through({1'b1, 4'b0001, 3'd0, 8'(LANE_MAP), 8'h00, 8'h66});
    expect_read(1, EB_LOW, eb_depth / 2 - 4, "EB_LOW after a reserved command");
    expect_read(0, LANE_MAP, 8'hE4, "LANE_MAP after a reserved command");
    $display("unused addresses and pass-through packets checked");

    // Write and read back every writable register, with the loop frozen for the gains
    for (int lane = 0; lane < 4; lane++) begin
      write_check(lane + 1, LOOP_CONTROL, 8'hFE, 8'h01, 8'h00);
      write_check(lane + 1, LOOP_CONTROL, 8'h01, 8'h01, 8'h01);
      for (int address = PROP_SHIFT; address <= EB_HIGH; address++) begin
        write_check(lane + 1, address, 8'hFF, lane_mask(address), 8'hFF);
        write_check(lane + 1, address, 8'h00, lane_mask(address), 8'h00);
        write_check(lane + 1, address, 8'h5A ^ (address * 8'h11), lane_mask(address), 8'h5A ^ (address * 8'h11));
        write_check(lane + 1, address, lane_default(address), 8'hFF, lane_default(address));
      end
      write_check(lane + 1, LOOP_CONTROL, 8'h00, 8'hFF, 8'h00);
      for (int address = LANE_ID; address <= FREQUENCY + 2; address++) begin
        if (address < LOOP_CONTROL || address > EB_HIGH && address != LANE_STICKY && address != 8'h0F) begin
          ring_write(lane + 1, address, 8'hFF, value);
          if (address == LANE_ID && value != 8'(lane + 1)) begin
            note_error($sformatf("LANE_ID of node %0d returned %h after a write", lane + 1, value));
          end
        end
      end
    end
    write_check(0, ALIGN_CONTROL, 8'hF1, 8'hF3, 8'hF1);
    write_check(0, ALIGN_CONTROL, 8'h32, 8'hF3, 8'h30);
    write_check(0, LANE_MAP, 8'h1B, 8'hFF, 8'h1B);
    write_check(0, LANE_MAP, 8'hE4, 8'hFF, 8'hE4);
    write_check(0, FILL_LIMIT, 8'h5A, 8'hFF, 8'h5A);
    write_check(0, FILL_LIMIT + 1, 8'hFF, 8'h01, 8'h01);
    write_check(0, FILL_LIMIT + 1, 8'h00, 8'h01, 8'h00);
    write_check(0, TOP_ID, 8'hFF, 8'hFF, 8'h00);
    write_check(0, ALIGN_STARTS, 8'hFF, 8'hFF, 8'h00);
    write_check(0, BAD_INTERVALS, 8'hFF, 8'hFF, 8'h00);
    write_fill_limit(lead_max + 32);
    $display("writable registers checked");

    // Enable the alignment and check the running status
    enabled = u_board.cycle;
    ring_set(0, ALIGN_CONTROL, 8'h31);
    wait_alignment(u_board.realignments + 1, 6000);
    check_acquisition("the alignment enable", enabled, ACQUIRE_FROM_RESET);
    u_board.resync_allowed = 1'b0;
    settle_status(1'b0);
    expected_starts = u_board.realignments;
    wait_markers(2);
    for (int lane = 0; lane < 4; lane++) begin
      expect_read(lane + 1, LANE_STATUS, 8'h0F, "LANE_STATUS");
      expect_read(lane + 1, LANE_ID, lane + 1, "LANE_ID");
    end
    expect_read(0, ALIGN_STATUS, 8'hF2, "ALIGN_STATUS");

    // Frequency readback against the line offset
    // Single reads scatter by up to 60% around the offset with the loop's dither, so the average of 16
    // reads is held to 25%. Four reads within 40% passed a lane whose proportional path was offset.
    expected = -300.0e-6 / (1.0 + 300.0e-6) * 48.0 * 65536.0;
    for (int lane = 0; lane < 4; lane++) begin
      average = 0.0;
      for (int k = 0; k < 16; k++) begin
        read_wide(lane + 1, FREQUENCY, 3, frequency);
        frequency = (frequency ^ 64'h80_0000) - 64'h80_0000;
        average += real'(frequency) / 16.0;
      end
      $display("lane %0d FREQUENCY %0.0f on average, %0.0f expected for the line offset", lane, average, expected);
      if (average > expected * 0.75 || average < expected * 1.25) begin
        note_error($sformatf("lane %0d FREQUENCY %0.0f on average, expected about %0.0f", lane, average, expected));
      end
    end

    // The phase runs through its whole range at this offset
    for (int lane = 0; lane < 4; lane++) begin
      int seen;
      seen = 0;
      for (int k = 0; k < 6; k++) begin
        read_wide(lane + 1, PHASE, 3, wide);
        seen |= 1 << int'(wide[17:16]);
        wait_cycles(23);
      end
      $display("lane %0d PHASE sample offsets seen: %b", lane, 4'(seen));
      if (seen == (1 << 0) || seen == (1 << 1) || seen == (1 << 2) || seen == (1 << 3)) begin
        note_error($sformatf("lane %0d PHASE stayed at sample offset %b while the line is 300 ppm fast", lane, 4'(seen)));
      end
    end

    // Higher bytes return the snapshot of the lowest byte's read
    read_wide(2, PHASE, 3, wide);
    wait_cycles(300);
    read_wide(2, PHASE + 1, 2, again);
    if (again != (wide >> 8)) begin
      note_error($sformatf("PHASE high bytes changed from %h to %h without a read of the low byte", wide >> 8, again));
    end
    read_wide(2, PHASE, 3, again);
    $display("PHASE snapshot %h, later %h", wide, again);
    if (again == wide) begin
      note_error("PHASE did not move, so the snapshot check proves nothing");
    end

    // Fill bound and its sticky flag
    write_fill_limit(0);
    wait_markers(2);
    ring_read(0, FILL_OVER, value);
    $display("FILL_OVER with a limit of 0: %h", value);
    if (value[2:0] != 3'b111) begin
      note_error($sformatf("FILL_OVER is %h with a limit of 0, lanes 0 to 2 lead by 40 or more", value));
    end
    write_fill_limit(lead_max + 32);
    wait_cycles(20);
    ring_set(0, FILL_OVER, 8'h0F);
    wait_markers(2);
    expect_read(0, FILL_OVER, 8'h00, "FILL_OVER after clearing");
    check_clean(1'b1);
  endtask

  // Resets in traffic

  // Read the counters that a core reset clears
  task automatic list_counters();
    list_size = 0;
    list_add(0, ALIGN_STARTS);
    list_add(0, BAD_INTERVALS);
    for (int lane = 0; lane < 4; lane++) begin
      list_add(0, SKEW_L0 + 2 * lane);
      list_add(0, MISSING_MARKERS_L0 + lane);
      list_add(lane + 1, SKIP_ADDED);
      list_add(lane + 1, SKIP_REMOVED);
      list_add(lane + 1, MARKER_MISSES);
    end
  endtask

  task automatic phase_of(input int node, output longint value);
    read_wide(node, PHASE, 3, value);
  endtask

  task automatic run_reset_core();
    logic [7:0] earlier [128];
    logic [7:0] value;
    longint first;
    longint second;
    int node;
    int moved;
    int ticket;
    bit pulse_done;
    set_skew(20, 0, 110, 55);
    set_line(-100.0, 33.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    run_for(1500);

    // Counters before the reset, and a new lane map for the reload
    list_counters();
    list_run();
    for (int k = 0; k < list_size; k++) begin
      earlier[k] = list_value[k];
    end
    $display("before the core reset: alignment starts %0d, lane 0 skips added %0d removed %0d", earlier[0], earlier[4], earlier[5]);
    ring_set(0, LANE_MAP, 8'h4E);
    u_board.next_map = '{2, 3, 0, 1};
    wait_cycles(200);

    // Core reset alone in mid-traffic
    core_reset(8);
    first_ring_cycle();
    list_counters();
    list_run();
    for (int k = 0; k < list_size; k++) begin
      if (list_value[k] != earlier[k] && list_value[k] != 8'h00 && !(list_node[k] == 0 && list_address[k] >= SKEW_L0 && list_address[k] < MISSING_MARKERS_L0)) begin
        note_error($sformatf("first read after core reset: node %0d register %h reads %h, neither %h nor 0", list_node[k], list_address[k], list_value[k], earlier[k]));
      end
    end
    // The loop stays frozen until the reload, so the reacquisition can slip bits and count a
    // marker miss or skip change of its own before these reads return.
    list_counters();
    list_run();
    for (int k = 0; k < list_size; k++) begin
      if (list_value[k] > (list_node[k] == 0 ? 8'h00 : 8'h02)) begin
        note_error($sformatf("after core reset: node %0d register %h reads %h, reset value 0", list_node[k], list_address[k], list_value[k]));
      end
    end
    $display("counters read back as cleared after the core reset");
    wait_alignment(2, 6000);
    check_acquisition("the release of an 8-cycle core reset", u_board.reset_cycle, ACQUIRE_FROM_RESET);
    u_board.resync_allowed = 1'b0;
    run_for(800);

    // A long core reset leaves each lane's last snapshot whole until the next one arrives
    for (int k = 0; k < 2; k++) begin
      fork
        core_reset(400);
      join_none
      wait (!core_rst_n);
      repeat (12) @(posedge ring_clk);
      list_size = 0;
      for (int lane = 0; lane < 4; lane++) begin
        list_add(lane + 1, LANE_STATUS);
        list_add(lane + 1, EB_FILL);
      end
      list_run();
      for (int lane = 0; lane < 4; lane++) begin
        $display("lane %0d during a core reset: LANE_STATUS %h, EB_FILL %0d", lane, list_value[2 * lane], list_value[2 * lane + 1]);
        if ((list_value[2 * lane] == 8'h00) != (list_value[2 * lane + 1] == 8'h00)) begin
          note_error($sformatf("lane %0d reads LANE_STATUS %h and EB_FILL %0d during a core reset, not from one snapshot", lane, list_value[2 * lane], list_value[2 * lane + 1]));
        end
      end
      wait (core_rst_n);
      wait_alignment(u_board.realignments + 1, 6000);
      check_acquisition("the release of a 400-cycle core reset", u_board.reset_cycle, ACQUIRE_FROM_RESET);
    end
    u_board.resync_allowed = 1'b0;
    run_for(400);

    // Core reset in each cycle of a register write's crossing
    u_board.resync_allowed = 1'b1;
    moved = 0;
    for (int step = 0; step < 34; step++) begin
      node = 1 + step % 4;
      ring_set(node, LOOP_CONTROL, 0);
      if (step == 0) begin
        phase_of(node, first);
        wait_cycles(40);
        phase_of(node, second);
        moved = (first != second) ? 1 : 0;
        if (!moved) begin
          note_error("PHASE does not move with the loop running");
        end
      end
      @(posedge ring_clk);
      ring_issue(make_packet(1'b1, node, LOOP_CONTROL, 1), ticket);
      @(negedge ring_clk);
      pulse_done = 1'b0;
      fork
        begin
          #(2.0 * ring_half_ns * real'(node + 2) + period_ns * real'(step) - 1.0);
          core_rst_n = 1'b0;
          #(period_ns * 8.0);
          core_rst_n = 1'b1;
          pulse_done = 1'b1;
        end
      join_none
      ring_result(ticket, 1'b0, value);
      wait (pulse_done);

      // Wait for the reload, then the loop must be frozen
      value = 8'h00;
      for (int poll = 0; poll < 20 && !value[3]; poll++) begin
        ring_read(node, LANE_STATUS, value);
      end
      if (!value[3]) begin
        note_error($sformatf("lane %0d reload not done after core reset", node - 1));
      end
      phase_of(node, first);
      wait_cycles(40);
      phase_of(node, second);
      if (first != second) begin
        note_error($sformatf("core reset %0d cycles into the crossing: lane %0d loop not frozen after the reload (PHASE %h then %h)", step, node - 1, first, second));
      end
    end
    $display("core reset swept over 34 cycles of a LOOP_CONTROL crossing");
    for (int lane = 0; lane < 4; lane++) begin
      ring_set(lane + 1, LOOP_CONTROL, 0);
    end
    u_board.reset_cycle = u_board.cycle;
    expected_starts = 1;
    wait_alignment(u_board.realignments + 1, 6000);
    check_acquisition("the loop's release from freeze", u_board.reset_cycle, ACQUIRE_FROM_RESET);
    u_board.resync_allowed = 1'b0;
    clear_status();
    take_baseline();
    run_for(1000);
    check_clean(1'b1);
  endtask

  task automatic run_reset_ring();
    logic [7:0] earlier [128];
    logic [7:0] value;
    int ticket;
    set_skew(0, 60, 15, 140);
    set_line(-250.0, 30.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    run_for(1500);

    // Registers the reset must return to their defaults
    list_counters();
    list_run();
    for (int k = 0; k < list_size; k++) begin
      earlier[k] = list_value[k];
    end
    write_fill_limit(0);
    ring_set(0, LANE_MAP, 8'h93);
    ring_set(3, EB_LOW, eb_depth / 2 - 5);
    wait_markers(1);

    // Ring reset alone with a packet on the ring
    ring_issue(make_packet(1'b0, 4, EB_HIGH, 0), ticket);
    repeat (3) @(posedge ring_clk);
    ring_reset(8);
    first_ring_cycle();
    ring_read(4, EB_HIGH, value);
    if (value != 8'(eb_depth / 2 + 4)) begin
      note_error($sformatf("first read after ring reset: lane 3 EB_HIGH %h, reset value %h", value, 8'(eb_depth / 2 + 4)));
    end
    check_defaults(8'h31);
    list_counters();
    list_run();
    for (int k = 0; k < list_size; k++) begin
      if (list_value[k] < earlier[k] && !(list_node[k] == 0 && list_address[k] >= SKEW_L0 && list_address[k] < MISSING_MARKERS_L0)) begin
        note_error($sformatf("after ring reset: node %0d register %h reads %h, was %h before", list_node[k], list_address[k], list_value[k], earlier[k]));
      end
    end
    $display("defaults and kept counters checked after the ring reset");

    // Packets at the end of a ring reset
    ring_reset_edge(RING_FIRST_TAKEN - 1, 1'b0);
    ring_reset_edge(RING_FIRST_TAKEN, 1'b1);

    // The core took the default fill bound
    wait_cycles(20);
    ring_set(0, FILL_OVER, 8'h0F);
    wait_markers(2);
    expect_read(0, FILL_OVER, 8'h00, "FILL_OVER with the default bound");
    write_fill_limit(lead_max + 32);

    // Restart to take the default lane map
    u_board.resync_allowed = 1'b1;
    ring_set(0, ALIGN_CONTROL, 8'h33);
    wait_alignment(2, 6000);
    u_board.resync_allowed = 1'b0;
    clear_status();
    take_baseline();
    expected_starts = 2;
    run_for(1000);
    check_clean(1'b1);
  endtask

  task automatic run_reset_both();
    set_skew(90, 0, 45, 10);
    set_line(150.0, 33.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    ring_set(0, LANE_MAP, 8'hB1);
    run_for(1000);

    // Both resets right after a marker, so no new alignment can come early
    wait_markers(1);
    both_resets();
    first_ring_cycle();
    list_counters();
    list_add(0, TOP_STICKY);
    list_add(0, FILL_OVER);
    list_run();
    for (int k = 0; k < list_size; k++) begin
      if (list_value[k] != 8'h00) begin
        note_error($sformatf("first read after both resets: node %0d register %h reads %h, reset value 0", list_node[k], list_address[k], list_value[k]));
      end
    end
    check_defaults(8'h31);
    $display("registers and counters at reset values after both resets");
    write_fill_limit(lead_max + 32);
    wait_alignment(2, 6000);
    check_acquisition("the release of both resets in traffic", u_board.reset_cycle, ACQUIRE_FROM_RESET);
    u_board.resync_allowed = 1'b0;
    clear_status();
    take_baseline();
    run_for(1200);
    check_clean(1'b1);
  endtask

  // Skip differences at every slot and cadence phase

  // Thresholds of each lane as last written
  int low_set [4];
  int high_set [4];

  // Lowest fill read back from each lane, less its own skip changes so far
  int fill_floor [4] = '{64, 64, 64, 64};
  int net [4] = '{0, 0, 0, 0};

  // Write both thresholds of the chosen lanes, packets back to back
  task automatic set_thresholds(input bit [3:0] lanes, input int low, input int high);
    int first;
    int ticket;
    logic [7:0] value;
    first = ring_issued;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane]) begin
        ring_issue(make_packet(1'b1, lane + 1, EB_LOW, low), ticket);
        ring_issue(make_packet(1'b1, lane + 1, EB_HIGH, high), ticket);
        low_set[lane] = low;
        high_set[lane] = high;
      end
    end
    for (int k = first; k < ring_issued; k++) begin
      ring_result(k, 1'b0, value);
    end
  endtask

  // Read the fills, turn off the last forced lanes, and force one removal or four additions in the chosen lanes
  task automatic nudge(input bit [3:0] lanes, input bit remove, input bit [3:0] deeper, output int lowest);
    int first;
    int ticket;
    int fill [4];
    logic [7:0] value;
    first = ring_issued;
    for (int lane = 0; lane < 4; lane++) begin
      ring_issue(make_packet(1'b0, lane + 1, EB_FILL, 0), ticket);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (low_set[lane] != 0) begin
        ring_issue(make_packet(1'b1, lane + 1, EB_LOW, 0), ticket);
        low_set[lane] = 0;
      end
      if (high_set[lane] != 63) begin
        ring_issue(make_packet(1'b1, lane + 1, EB_HIGH, 63), ticket);
        high_set[lane] = 63;
      end
    end
    lowest = 64;
    for (int k = first; k < ring_issued; k++) begin
      ring_result(k, 1'b0, value);
      if (k < first + 4) begin
        fill[k - first] = int'(value);
        lowest = (fill[k - first] < lowest) ? fill[k - first] : lowest;
        if (fill[k - first] - net[k - first] < fill_floor[k - first]) begin
          fill_floor[k - first] = fill[k - first] - net[k - first];
        end
      end
    end

    // Remove a skip only if it arrives while the fill is above its floor, so that at most one is removed. Where
    // that removed none before, remove whenever the fill is at its floor or above, which may remove two.
    first = ring_issued;
    for (int lane = 0; lane < 4; lane++) begin
      if (lanes[lane] && remove) begin
        high_set[lane] = fill_floor[lane] + net[lane] - int'(deeper[lane]);
        ring_issue(make_packet(1'b1, lane + 1, EB_HIGH, high_set[lane]), ticket);
      end else if (lanes[lane]) begin
        ring_issue(make_packet(1'b1, lane + 1, EB_LOW, 63), ticket);
        low_set[lane] = 63;
      end
    end
    for (int k = first; k < ring_issued; k++) begin
      ring_result(k, 1'b0, value);
    end
  endtask

  function automatic int covered_32();
    int count;
    count = 0;
    for (int phase = 0; phase < 5; phase++) begin
      for (int slot = 0; slot < 2; slot++) begin
        count += (u_board.cover_32[phase][slot] > 0) ? 1 : 0;
      end
    end
    return count;
  endfunction

  task automatic run_skip_diff();
    int step;
    int lowest;
    int position;
    int spare;
    int group;
    int last_group;
    int removed;
    int choice [4][3];
    bit [3:0] deeper;
    bit [3:0] forced;
    bit [3:0] added;
    bit [11:0] tried;

    // Without jitter a lane's fill follows the same pattern every third interval, so one removal can be aimed for
    set_skew(20, 0, 36, 16);
    u_line.jitter_on = 1'b0;
    set_line(0.0, 30.0, 1'b0);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    u_board.verbose = 1'b1;
    set_thresholds(4'b1111, 0, 63);

    // Lane 2 is the latest and paces the reads. A removal in lane 2 alone holds it at the marker, and a removal in
    // one other lane holds that lane instead. Each interval moves lane 2 by 2 symbols against the 6-symbol cadence,
    // and each skip that it gains or loses by one more, so both kinds are tried at every position.
    step = 0;
    position = 0;
    last_group = 0;
    forced = 4'b0000;
    added = 4'b0000;
    lowest = eb_depth / 2;
    tried = '0;
    foreach (choice[lane, k]) begin
      choice[lane][k] = 0;
    end
    while (step < 48 && covered_32() < 10) begin
      wait_markers(1);
      if (step > 0) begin
        if (u_board.last_high == 3 && u_board.last_low == 2 && forced != 4'b0000) begin
          tried[2 * position + (forced[2] ? 0 : 1)] = 1'b1;
        end
        position = (position + 2 + u_board.skip_final[2] - 3 + 12) % 6;

        // Learn which EB_HIGH gives one removal in each lane, for each of the three positions of its skip set
        for (int lane = 0; lane < 4; lane++) begin
          removed = 3 - u_board.skip_final[lane];
          if (forced[lane] && removed != 1) begin
            choice[lane][last_group] = (removed == 0 && choice[lane][last_group] == 0) ? 1 : 2;
          end
          net[lane] += u_board.skip_final[lane] - 3;
        end
      end
      if (tried == 12'hFFF) begin
        tried = '0;
      end

      // Pick the other lane that has lost the fewest skips and can remove one here
      group = u_board.markers % 3;
      spare = -1;
      for (int lane = 0; lane < 4; lane++) begin
        if (lane != 2 && choice[lane][group] < 2 && (spare < 0 || net[lane] > net[spare])) begin
          spare = lane;
        end
      end

      // Refill every lane when one runs low, and delay lane 2 when it has lost too many skips against the others
      forced = 4'b0000;
      added = 4'b0000;
      if (lowest < eb_depth / 2 - 12) begin
        added = 4'b1111;
      end else if (net[2] < net[0] - 8 || net[2] < net[1] - 8 || net[2] < net[3] - 8) begin
        added = 4'b0100;
      end else if (!tried[2 * position] && choice[2][group] < 2) begin
        forced = 4'b0100;
      end else if (!tried[2 * position + 1] && spare >= 0) begin
        forced = 4'b0001 << spare;
      end else if (choice[2][group] < 2) begin
        forced = 4'b0100;
      end
      for (int lane = 0; lane < 4; lane++) begin
        deeper[lane] = choice[lane][group] == 1;
      end
      last_group = group;
      nudge(forced | added, added == 4'b0000, deeper, lowest);
      step++;
    end
    wait_markers(1);
    nudge(4'b0000, 1'b0, 4'b0000, lowest);
    wait_markers(1);

    // Report where the 3 against 2 holds fell
    for (int phase = 0; phase < 5; phase++) begin
      $display("cadence phase %0d: 3 against 2 at the marker in slot 0 %0d and slot 1 %0d times", phase, u_board.cover_32[phase][0], u_board.cover_32[phase][1]);
    end
    for (int difference = 0; difference < 8; difference++) begin
      if (u_board.difference_count[difference] > 0) begin
        $display("markers with a skip difference of %0d: %0d", difference, u_board.difference_count[difference]);
      end
    end
    $display("largest hold %0d slots, %0d intervals of skip changes", u_board.hold_max, step);
    for (int phase = 0; phase < 5; phase++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (u_board.cover_32[phase][slot] == 0) begin
          note_error($sformatf("no marker with skips of 3 against 2 in cadence phase %0d slot %0d", phase, slot));
        end
      end
    end
    set_thresholds(4'b1111, eb_depth / 2 - 4, eb_depth / 2 + 4);
    wait_markers(4);
    check_clean(1'b1);
  endtask

  // Damaged symbols on one lane

  task automatic damage_next(input int lane, input int kind, input int position, input string name);
    u_line.damage_index[lane] = -1;
    u_line.damage_position[lane] = position;
    u_line.damage_kind[lane] = kind;
    while (u_line.damage_index[lane] < 0) begin
      wait_cycles(1);
    end
    $display("%s on lane %0d, symbol %0d", name, lane, u_line.damage_index[lane]);
    wait_markers(2);
  endtask

  // Check the value that a damaged symbol left with
  task automatic expect_damaged(input int lane, input logic [8:0] expected, input string name);
    $display("%s left lane %0d as %h, %h expected", name, lane, u_board.damaged_output[lane], expected);
    if (u_board.damaged_output[lane] != expected) begin
      note_error($sformatf("%s left lane %0d as %h, %h expected", name, lane, u_board.damaged_output[lane], expected));
    end
  endtask

  task automatic run_corrupt();
    longint first;
    longint unlocked;
    int errors_expected [4];
    int bad_expected;
    int errors;
    int misses;
    set_skew(10, 60, 0, 200);
    set_line(-100.0, 33.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    wait_markers(1);

    // Damage one symbol an interval
    damage_next(1, 1, 4, "damaged K28.3");
    damage_next(2, 1, 5, "damaged sequence number");
    bad_expected = (u_board.damaged_output[2] != u_line.expected_symbol(2, u_line.damage_index[2])) ? 1 : 0;
    damage_next(2, 4, 5, "sequence number sent as another value at the wrong disparity");
    expect_damaged(2, u_line.damage_value[2], "sequence number at the wrong disparity");
    bad_expected++;
    damage_next(3, 1, 0, "damaged K28.5");
    damage_next(0, 2, 200, "data symbol replaced by K28.3");
    damage_next(0, 1, 300, "damaged data symbol");
    damage_next(3, 3, 100, "data symbol corrupted into K28.3");
    expect_damaged(3, SYM_K28_3, "data symbol corrupted into K28.3");
    damage_next(1, 2, 511, "data symbol before K28.5 replaced by K28.3");
    errors_expected = '{1, 1, 2, 2};
    if (u_board.flagged != 6) begin
      note_error($sformatf("%0d damaged symbols reached the output, 6 sent", u_board.flagged));
    end

    // Counters of the damage
    list_size = 0;
    for (int lane = 0; lane < 4; lane++) begin
      list_add(lane + 1, SYMBOL_ERRORS);
      list_add(lane + 1, SYMBOL_ERRORS + 1);
      list_add(lane + 1, MARKER_MISSES);
      list_add(lane + 1, LANE_STICKY);
    end
    list_add(0, BAD_INTERVALS);
    list_add(0, TOP_STICKY);
    list_run();
    for (int lane = 0; lane < 4; lane++) begin
      errors = int'({list_value[4 * lane + 1], list_value[4 * lane]}) - base_errors[lane];
      misses = int'(list_value[4 * lane + 2]) - base_misses[lane];
      $display("lane %0d: symbol errors %0d, marker misses %0d, sticky %h", lane, errors, misses, list_value[4 * lane + 3]);
      if (errors != errors_expected[lane]) begin
        note_error($sformatf("lane %0d counted %0d symbol errors, %0d damaged", lane, errors, errors_expected[lane]));
      end
      if (misses != (lane == 1 ? 1 : 0)) begin
        note_error($sformatf("lane %0d counted %0d marker misses", lane, misses));
      end
      if (list_value[4 * lane + 3] != 8'h00) begin
        note_error($sformatf("lane %0d LANE_STICKY %h after damaged symbols", lane, list_value[4 * lane + 3]));
      end
    end
    $display("bad intervals %0d of %0d expected, top sticky %h", int'(list_value[16]) - base_bad, bad_expected, list_value[17]);
    if (int'(list_value[16]) - base_bad != bad_expected) begin
      note_error($sformatf("%0d bad intervals counted, %0d wrong sequence numbers sent", int'(list_value[16]) - base_bad, bad_expected));
    end
    if (list_value[17] != 8'h40) begin
      note_error($sformatf("TOP_STICKY %h, a bad interval and no drop expected (40)", list_value[17]));
    end
    clear_status();
    take_baseline();
    run_for(500);

    // Two markers missed in a row unlock lane 0's tracker and drop the alignment
    u_board.resync_allowed = 1'b1;
    for (int k = 0; k < 2; k++) begin
      u_line.damage_index[0] = -1;
      u_line.damage_position[0] = 4;
      u_line.damage_kind[0] = 1;
      while (u_line.damage_index[0] < 0) begin
        wait_cycles(1);
      end
      $display("damaged K28.3 on lane 0, symbol %0d", u_line.damage_index[0]);
    end
    unlocked = u_board.cycle;
    wait_alignment(2, 6000);
    check_acquisition("the second missed marker on lane 0", unlocked, ACQUIRE_AFTER_LOSS);
    u_board.resync_allowed = 1'b0;
    wait_markers(1);
    list_size = 0;
    list_add(1, MARKER_MISSES);
    list_add(1, LANE_STICKY);
    list_add(0, TOP_STICKY);
    list_run();
    misses = int'(list_value[0]) - base_misses[0];
    $display("after two missed markers: lane 0 marker misses %0d, sticky %h, top sticky %h", misses, list_value[1], list_value[2]);
    if (misses != 2) begin
      note_error($sformatf("lane 0 counted %0d marker misses, 2 damaged markers in a row", misses));
    end
    if (list_value[1] != 8'h00 || list_value[2] != 8'h10) begin
      note_error($sformatf("LANE_STICKY %h and TOP_STICKY %h after two missed markers, 00 and 10 expected", list_value[1], list_value[2]));
    end
    clear_status();
    take_baseline();

    // Send every fifth data symbol of one frame at the wrong disparity on all lanes
    first = u_line.next_frame() + 1;
    for (int lane = 0; lane < 4; lane++) begin
      u_line.flipped[lane] = 0;
      u_line.flip_first[lane] = first * FRAME;
      u_line.flip_last[lane] = first * FRAME + FRAME - 1;
      u_line.flip_every[lane] = 5;
    end
    $display("data symbols of frame %0d sent at the wrong disparity", first);
    wait_position((first + 1) * FRAME + 8);
    list_size = 0;
    for (int lane = 0; lane < 4; lane++) begin
      list_add(lane + 1, SYMBOL_ERRORS);
      list_add(lane + 1, SYMBOL_ERRORS + 1);
    end
    list_run();
    for (int lane = 0; lane < 4; lane++) begin
      u_line.flip_every[lane] = 0;
      errors = int'({list_value[2 * lane + 1], list_value[2 * lane]}) - base_errors[lane];
      $display("lane %0d: %0d codes at the wrong disparity, %0d symbol errors", lane, u_line.flipped[lane], errors);
      if (errors != u_line.flipped[lane]) begin
        note_error($sformatf("lane %0d counted %0d symbol errors, %0d codes sent at the wrong disparity", lane, errors, u_line.flipped[lane]));
      end
    end
    take_baseline();
    expected_starts = 2;
    run_for(500);
    check_clean(1'b1);
  endtask

  // A lane without transitions

  // Shift one lane's line by a bit before a comma and follow the aligner to the new offset
  task automatic slip_lane(input int lane, input int starts);
    logic [7:0] value;
    longint slipped;
    longint frame;
    int misses;
    u_board.tolerate_lane = lane;
    u_board.tolerate_any = 1'b1;
    u_board.resync_allowed = 1'b1;
    frame = u_line.symbol_index[lane] / FRAME + 1;
    u_line.slip_at[lane] = frame * FRAME;
    $display("lane %0d slips by one bit before the comma of frame %0d", lane, frame);
    while (u_line.slip_at[lane] >= 0) begin
      wait_cycles(1);
    end
    slipped = u_board.cycle;
    wait_alignment(starts, 6000);
    check_acquisition($sformatf("the bit slip on lane %0d", lane), slipped, ACQUIRE_AFTER_LOSS);
    wait (u_board.restart_found);
    u_board.tolerate_lane = -1;
    u_board.tolerate_any = 1'b0;
    u_board.resync_allowed = 1'b0;

    // The move takes the second comma at the new offset, and the two markers after it start the alignment
    $display("alignment %0d restarted at symbol %0d, %0d frames after the slip", starts, u_board.restart_index, u_board.restart_index / FRAME - frame);
    if (u_board.restart_index > (frame + 4) * FRAME) begin
      note_error($sformatf("lane %0d slipped before frame %0d, the alignment restarted only at symbol %0d", lane, frame, u_board.restart_index));
    end
    wait_markers(1);
    list_size = 0;
    list_add(lane + 1, LANE_STICKY);
    list_add(lane + 1, MARKER_MISSES);
    list_add(0, TOP_STICKY);
    list_run();
    misses = int'(list_value[1]) - base_misses[lane];
    $display("after the slip: lane %0d sticky %h, marker misses %0d, top sticky %h", lane, list_value[0], misses, list_value[2]);
    if (list_value[0] != 8'h04) begin
      note_error($sformatf("lane %0d LANE_STICKY %h after a bit slip, lock_lost alone expected", lane, list_value[0]));
    end
    if (misses != 1) begin
      note_error($sformatf("lane %0d counted %0d marker misses over a bit slip, 1 expected", lane, misses));
    end
    if (!list_value[2][4] || list_value[2][3:0] != 4'h0) begin
      note_error($sformatf("TOP_STICKY %h after a bit slip, a drop without deskew overflow expected", list_value[2]));
    end
    clear_status();
    take_baseline();
  endtask

  // Wait until every lane has sent a stream position
  task automatic wait_sent(input longint index);
    for (int lane = 0; lane < 4; lane++) begin
      while (u_line.symbol_index[lane] <= index) begin
        wait_cycles(1);
      end
    end
  endtask

  // Slip all lanes together every second frame, so that each lane's comma offset passes through
  // all ten values, and check that each lane has moved and relocked by the second comma
  task automatic sweep_offsets(input int rounds, input bit enable_after = 1'b1);
    longint frame;
    int late;
    int ticket;
    logic [7:0] value;
    u_board.resync_allowed = 1'b1;
    ring_set(0, ALIGN_CONTROL, 8'h30);
    u_line.comma_positive = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      ring_set(lane + 1, LANE_STICKY, 8'h07);
    end
    late = 0;
    frame = u_line.next_frame();
    for (int lane = 0; lane < 4; lane++) begin
      u_line.slip_at[lane] = frame * FRAME;
    end
    for (int round = 0; round < rounds; round++) begin
      wait_sent((frame + 1) * FRAME + 150);

      // Set the next slips now, because no lane has reached that frame yet
      if (round + 1 < rounds) begin
        for (int lane = 0; lane < 4; lane++) begin
          u_line.slip_at[lane] = (frame + 2) * FRAME;
        end
      end

      list_size = 0;
      for (int lane = 0; lane < 4; lane++) begin
        list_add(lane + 1, LANE_STATUS);
        list_add(lane + 1, LANE_STICKY);
      end
      list_run();
      $display("offset round %0d, slip before frame %0d: status %h %h %h %h, sticky %h %h %h %h", round, frame, list_value[0], list_value[2], list_value[4], list_value[6], list_value[1], list_value[3], list_value[5], list_value[7]);
      for (int lane = 0; lane < 4; lane++) begin
        if (list_value[2 * lane] != 8'h0F || list_value[2 * lane + 1] != 8'h04) begin
          late++;
          note_error($sformatf("lane %0d slipped before frame %0d and reads LANE_STATUS %h and LANE_STICKY %h 150 symbols after the next comma, 0f and 04 expected", lane, frame, list_value[2 * lane], list_value[2 * lane + 1]));
        end
      end

      // Clear lock_lost before the next move, which comes with the comma after the next slip
      for (int lane = 0; lane < 4; lane++) begin
        ring_issue(make_packet(1'b1, lane + 1, LANE_STICKY, 8'h07), ticket);
      end
      for (int lane = 0; lane < 4; lane++) begin
        ring_result(ticket - 3 + lane, 1'b0, value);
      end
      frame += 2;
    end
    u_line.comma_positive = 1'b0;
    $display("%0d slips of all lanes, %0d lanes late", rounds, late);
    if (enable_after) begin
      ring_set(0, ALIGN_CONTROL, 8'h31);
    end
  endtask

  // Send on all lanes a comma at a new offset, one at the locked offset and one at the new offset
  // again, each shifted comma with the code boundary restored after it. The comma at the locked
  // offset clears the first, so the third must not move the aligner.
  task automatic comma_returns(input int trials);
    longint frame;
    int ticket;
    logic [7:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      ring_set(lane + 1, LANE_STICKY, 8'h07);
    end
    for (int trial = 0; trial < trials; trial++) begin
      frame = u_line.next_frame();
      for (int lane = 0; lane < 4; lane++) begin
        u_line.slip_at[lane] = frame * FRAME;
        u_line.return_at[lane] = frame * FRAME + 1;
      end
      wait_sent(frame * FRAME + 8);
      for (int lane = 0; lane < 4; lane++) begin
        u_line.slip_at[lane] = (frame + 2) * FRAME;
        u_line.return_at[lane] = (frame + 2) * FRAME + 1;
      end
      wait_sent((frame + 3) * FRAME + 150);
      list_size = 0;
      for (int lane = 0; lane < 4; lane++) begin
        list_add(lane + 1, LANE_STATUS);
        list_add(lane + 1, LANE_STICKY);
      end
      list_run();
      $display("comma return %0d, shifted commas in frames %0d and %0d: status %h %h %h %h, sticky %h %h %h %h", trial, frame, frame + 2, list_value[0], list_value[2], list_value[4], list_value[6], list_value[1], list_value[3], list_value[5], list_value[7]);
      for (int lane = 0; lane < 4; lane++) begin
        if (list_value[2 * lane] != 8'h0F || list_value[2 * lane + 1] != 8'h00) begin
          note_error($sformatf("lane %0d reads LANE_STATUS %h and LANE_STICKY %h after commas at a new, the locked and the new offset, 0f and 00 expected", lane, list_value[2 * lane], list_value[2 * lane + 1]));
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        ring_issue(make_packet(1'b1, lane + 1, LANE_STICKY, 8'h07), ticket);
      end
      for (int lane = 0; lane < 4; lane++) begin
        ring_result(ticket - 3 + lane, 1'b0, value);
      end
    end
  endtask

  task automatic run_lane_loss();
    logic [7:0] value;
    longint stall_cycle;
    longint returned;
    longint enabled;
    int loss = 600;
    set_skew(0, 100, 50, 20);
    set_line(50.0, 30.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    run_for(600);

    u_board.tolerate_lane = 3;
    u_board.resync_allowed = 1'b1;
    void'($value$plusargs("loss_cycles=%d", loss));
    u_line.stall_request[3] = loss;
    while (!u_line.stalled[3]) begin
      wait_cycles(1);
    end
    stall_cycle = u_board.cycle;
    $display("lane 3 stops at cycle %0d for %0d cycles", stall_cycle, loss);
    wait_cycles(200);
    $display("last valid output %0d cycles after the stall, %0d flagged symbols passed", u_board.last_valid_cycle - stall_cycle, u_board.tolerated);
    if (u_board.tolerated > 32) begin
      note_error($sformatf("%0d flagged symbols of the stopped lane left as valid", u_board.tolerated));
    end
    while (u_line.stalled[3]) begin
      wait_cycles(1);
    end
    returned = u_board.cycle;
    wait_alignment(2, 6000);
    check_acquisition("the return of lane 3", returned, ACQUIRE_AFTER_LOSS);
    u_board.tolerate_lane = -1;
    u_board.resync_allowed = 1'b0;
    run_for(400);

    // The loss leaves its sticky flags, which writes to other addresses keep
    ring_read(4, LANE_STICKY, value);
    $display("lane 3 sticky after the loss: %h", value);
    if (!value[2] || value[0]) begin
      note_error($sformatf("lane 3 LANE_STICKY %h, lock_lost set and no overflow expected", value));
    end
    foreach (ignored_addresses[k]) begin
      ring_set(4, ignored_addresses[k], 8'h07);
    end
    expect_read(4, LANE_STICKY, value & 8'h0F, "LANE_STICKY after writes to other addresses");
    ring_write(4, LANE_STICKY, 8'h04, value);
    ring_read(0, TOP_STICKY, value);
    $display("top sticky after the loss: %h", value);
    if (!value[4] || value[3:0] != 4'h0) begin
      note_error($sformatf("TOP_STICKY %h, alignment dropped without deskew overflow expected", value));
    end
    clear_status();
    take_baseline();

    // Bit slips. A comma is the second code of its cycle about one time in six, so there are
    // enough slips for the commas to meet both code slots on lane 2 and on the lanes together.
    foreach (slip_order[k]) begin
      slip_lane(slip_order[k], k + 3);
    end
    expected_starts = $size(slip_order) + 2;
    run_for(800);
    check_clean(1'b1);

    // Comma offsets with the alignment disabled, then one more alignment. The skip counters
    // saturate over the sweep, so they are not compared again.
    sweep_offsets(40);
    enabled = u_board.cycle;
    wait_alignment($size(slip_order) + 3, 6000);
    check_acquisition("the enable after the slips", enabled, ACQUIRE_AFTER_LOSS);
    u_board.resync_allowed = 1'b0;
    run_for(800);
  endtask

  // Long losses of transitions

  // Read a lane's FREQUENCY with its three bytes sent back to back, and give the cycles in which the
  // read started and the low byte, which takes the snapshot, came back
  task automatic read_frequency(input int lane, output longint value, output longint started, output longint ended);
    int ticket [3];
    logic [7:0] part [3];
    started = u_board.cycle;
    for (int k = 0; k < 3; k++) begin
      ring_issue(make_packet(1'b0, lane + 1, FREQUENCY + k, 0), ticket[k]);
    end
    ring_result(ticket[0], 1'b0, part[0]);
    ended = u_board.cycle;
    ring_result(ticket[1], 1'b0, part[1]);
    ring_result(ticket[2], 1'b0, part[2]);
    value = longint'({part[2], part[1], part[0]});
    value = (value ^ 64'h80_0000) - 64'h80_0000;
  endtask

  // The loop holds its frequency through the first words without transitions, and holds the centre
  // of the range from the 256th on
  // A snapshot can be some 60 cycles older than the read that returns it, so the first read starts
  // 80 cycles into the loss, and the low byte of the second must be back before the 256th word.
  localparam int RESTART_WORDS = 256;
  localparam longint FREQUENCY_CENTRE = 7884;

  task automatic check_idle_frequency(input int lane, input longint stopped);
    longint held [2];
    longint restarted;
    longint started;
    longint ended;
    longint read_at [2];
    while (u_board.cycle < stopped + 80) begin
      wait_cycles(1);
    end
    read_frequency(lane, held[0], started, ended);
    read_at[0] = started - stopped;
    while (u_board.cycle < stopped + RESTART_WORDS - (ended - started) - 20) begin
      wait_cycles(1);
    end
    read_frequency(lane, held[1], started, ended);
    read_at[1] = started - stopped;
    if (ended > stopped + RESTART_WORDS - 8) begin
      note_error($sformatf("the low byte of the second FREQUENCY read of lane %0d came back %0d cycles into the loss, too late to see the hold", lane, ended - stopped));
    end
    while (u_board.cycle < stopped + RESTART_WORDS + 100) begin
      wait_cycles(1);
    end
    read_frequency(lane, restarted, started, ended);
    $display("lane %0d FREQUENCY %0d and %0d read %0d and %0d cycles into the loss, %0d after %0d cycles", lane, held[0], held[1], read_at[0], read_at[1], restarted, started - stopped);
    if (held[1] != held[0]) begin
      note_error($sformatf("lane %0d FREQUENCY moved from %0d to %0d in the first %0d cycles without transitions, held expected", lane, held[0], held[1], RESTART_WORDS));
    end
    if (restarted != FREQUENCY_CENTRE) begin
      note_error($sformatf("lane %0d FREQUENCY %0d after %0d cycles without transitions, the centre %0d expected", lane, restarted, started - stopped, FREQUENCY_CENTRE));
    end
  endtask

  // Stop one lane's transitions so that they return at the deepest point of the spread, bound the
  // realignment from their return and check that no other lane noticed the loss
  task automatic lose_lane(input int lane, input int length, output bit realigned, input real returns_at = 0.5);
    longint stopped;
    longint returned;
    int starts;
    int errors;
    logic [7:0] sticky;

    // Wait for the start that ends the loss at the chosen spread position
    while (u_line.spread_position(u_line.cycle + longint'(length) + 1) < returns_at || u_line.spread_position(u_line.cycle + longint'(length) + 1) > returns_at + 0.002) begin
      wait_cycles(1);
    end
    starts = u_board.realignments;
    u_board.tolerated = 0;
    u_board.tolerate_lane = lane;
    u_board.resync_allowed = 1'b1;
    u_line.stall_request[lane] = length;
    while (!u_line.stalled[lane]) begin
      wait_cycles(1);
    end
    stopped = u_board.cycle;
    $display("lane %0d stops at cycle %0d for %0d cycles", lane, stopped, length);
    check_idle_frequency(lane, stopped);
    while (u_board.cycle < stopped + 200) begin
      wait_cycles(1);
    end
    $display("last valid output %0d cycles after the stop, %0d flagged symbols passed", u_board.last_valid_cycle - stopped, u_board.tolerated);
    if (u_board.tolerated > 32) begin
      note_error($sformatf("%0d flagged symbols of the stopped lane left as valid", u_board.tolerated));
    end
    while (u_line.stalled[lane]) begin
      wait_cycles(1);
      if ((u_board.cycle - stopped) % 20000 == 0) begin
        $display("cycle %0d: lane %0d without transitions for %0d cycles", u_board.cycle, lane, u_board.cycle - stopped);
      end
    end
    returned = u_board.cycle;
    $display("lane %0d transitions back at cycle %0d, spread position %0.3f", lane, returned, u_line.spread_position(u_line.cycle));

    // Realign within the bound after a loss
    wait_alignment(starts + 1, ACQUIRE_AFTER_LOSS + 1000);
    check_acquisition($sformatf("the return of lane %0d after %0d cycles without transitions", lane, length), returned, ACQUIRE_AFTER_LOSS);
    u_board.tolerate_lane = -1;
    u_board.resync_allowed = 1'b0;
    realigned = u_board.aligned_cycle >= returned;
    if (!realigned) begin
      return;
    end

    // Only the stopped lane and the dropped alignment show the loss
    wait_markers(1);
    list_size = 0;
    list_add(0, TOP_STICKY);
    for (int other = 0; other < 4; other++) begin
      list_add(other + 1, LANE_STICKY);
      list_add(other + 1, SYMBOL_ERRORS);
      list_add(other + 1, SYMBOL_ERRORS + 1);
      list_add(other + 1, MARKER_MISSES);
    end
    list_run();
    $display("after the loss: top sticky %h, lane sticky %h %h %h %h", list_value[0], list_value[1], list_value[5], list_value[9], list_value[13]);
    if (!list_value[0][4] || list_value[0][3:0] != 4'h0) begin
      note_error($sformatf("TOP_STICKY %h after the loss, alignment dropped without deskew overflow expected", list_value[0]));
    end
    for (int other = 0; other < 4; other++) begin
      sticky = list_value[1 + 4 * other];
      errors = int'({list_value[3 + 4 * other], list_value[2 + 4 * other]}) - base_errors[other];
      if (other == lane) begin
        if (!sticky[2] || sticky[0]) begin
          note_error($sformatf("lane %0d LANE_STICKY %h after its loss, lock_lost set and no overflow expected", lane, sticky));
        end
      end else if (sticky != 8'h00 || errors != 0 || int'(list_value[4 + 4 * other]) != base_misses[other]) begin
        note_error($sformatf("lane %0d read LANE_STICKY %h, %0d symbol errors and %0d marker misses over the loss of lane %0d", other, sticky, errors, int'(list_value[4 + 4 * other]) - base_misses[other], lane));
      end
    end

    // Traffic on every lane after the realignment
    clear_status();
    take_baseline();
    expected_starts = u_board.realignments - run_alignments;
    run_for(1000);
    check_clean(1'b1);
  endtask

  // Losses of 1,000, 10,000 and 100,000 cycles on the leading lane at either end of the line range
  task automatic run_losses(input bit fast);
    int lengths [3] = '{1000, 10000, 100000};
    int lane;
    bit realigned;
    if (fast) begin
      set_skew(0, 97, 464, 233);
      set_line(300.0, 33.0, 1'b1);
      lane = 0;
    end else begin
      set_skew(233, 0, 464, 97);
      set_line(-300.0, 30.0, 1'b1);
      lane = 1;
    end
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    run_for(600);
    foreach (lengths[k]) begin
      lose_lane(lane, lengths[k], realigned);
      if (!realigned) begin
        $display("lane %0d did not realign, so the longer losses are not run", lane);
        break;
      end
    end
  endtask

  // A loss from the slowest point of the spread to just before the fastest, on the fast line
  task automatic run_loss_spread();
    bit realigned;
    set_skew(0, 97, 464, 233);
    set_line(300.0, 33.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    run_for(600);
    lose_lane(0, 9898, realigned, 0.949);
  endtask

  // A loss that starts while the loop still pulls in after the power-up
  task automatic run_loss_acquire();
    longint stopped;
    longint returned;
    int lane = 2;
    set_skew(0, 100, 50, 20);
    set_line(300.0, 30.0, 1'b1, 0.0);
    bring_up();
    while (u_board.cycle < u_board.reset_cycle + 458) begin
      wait_cycles(1);
    end
    u_line.stall_request[lane] = 2222;
    while (!u_line.stalled[lane]) begin
      wait_cycles(1);
    end
    stopped = u_board.cycle;
    $display("lane %0d stops %0d cycles after the resets for 2222 cycles", lane, stopped - u_board.reset_cycle);
    if (u_board.realignments != run_alignments) begin
      note_error("the alignment started before the loss, so the loss is not during acquisition");
    end
    check_idle_frequency(lane, stopped);
    while (u_line.stalled[lane]) begin
      wait_cycles(1);
    end
    returned = u_board.cycle;
    $display("lane %0d transitions back at cycle %0d, %0d after the resets", lane, returned, returned - u_board.reset_cycle);

    // Align within the bound after a loss, counted from the return
    wait_alignment(run_alignments + 1, ACQUIRE_AFTER_LOSS + 1000);
    check_acquisition($sformatf("the return of lane %0d after its loss during acquisition", lane), returned, ACQUIRE_AFTER_LOSS);
    settle_status(1'b1);
    run_for(1000);
    check_clean(1'b1);
  endtask

  // A loss of the lane that lags by 464, whose elastic buffer restarts at its centre
  task automatic run_loss_lagging();
    bit realigned;
    set_skew(233, 0, 464, 97);
    set_line(-300.0, 30.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    run_for(600);
    lose_lane(2, 1500, realigned);
  endtask

  // Raised thresholds on the lane that lags by 464, then a new search
  task automatic run_thresholds_lagging();
    longint restarted;
    int starts;
    set_skew(233, 0, 464, 97);
    set_line(-300.0, 30.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    set_thresholds(4'b0100, 40, 48);
    $display("lane 2 EB_LOW 40 and EB_HIGH 48 written at cycle %0d", u_board.cycle);
    expect_read(3, EB_LOW, 40, "EB_LOW of lane 2");
    expect_read(3, EB_HIGH, 48, "EB_HIGH of lane 2");

    // Let the fill settle between the new thresholds, at most 4 additions a skip set
    wait_markers(6);
    starts = u_board.realignments;
    u_board.resync_allowed = 1'b1;
    restarted = u_board.cycle;
    ring_set(0, ALIGN_CONTROL, 8'h33);
    $display("alignment restarted at cycle %0d", restarted);
    wait_alignment(starts + 1, ACQUIRE_AFTER_LOSS + 1000);
    check_acquisition("the restart with raised thresholds on lane 2", restarted, ACQUIRE_AFTER_LOSS);
    u_board.resync_allowed = 1'b0;

    // No refusal, and clean traffic after the new alignment
    wait_markers(1);
    list_size = 0;
    list_add(0, TOP_STICKY);
    list_add(0, SKEW_L0 + 4);
    list_add(0, SKEW_L0 + 5);
    list_run();
    $display("after the restart: top sticky %h, lane 2 skew %0d", list_value[0], int'({list_value[2][0], list_value[1]}));
    if (list_value[0][3:0] != 4'h0) begin
      note_error($sformatf("TOP_STICKY %h after the restart, deskew_overflow at a lead of 464", list_value[0]));
    end
    clear_status();
    take_baseline();
    expected_starts = u_board.realignments - run_alignments;
    run_for(1000);
    check_clean(1'b1);
  endtask

  // Losses of 2 to 13 cycles, which can keep the lock and must flag every lost symbol given as valid
  task automatic run_loss_short();
    int lane = 3;
    int kept = 0;
    int flagged;
    int starts;
    longint stopped;
    longint returned;
    logic [7:0] sticky;
    set_skew(0, 100, 50, 20);
    set_line(50.0, 30.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    run_for(600);
    for (int length = 2; length <= 13; length++) begin

      // Start inside the payload, clear of the skip set and the marker
      while (u_line.last_index[lane] % FRAME < 40 || u_line.last_index[lane] % FRAME > 440) begin
        wait_cycles(1);
      end
      starts = u_board.realignments;
      flagged = u_board.lost_flagged;
      u_board.tolerate_lane = lane;
      u_board.short_loss = 1'b1;
      u_board.resync_allowed = 1'b1;
      u_line.stall_request[lane] = length;
      while (!u_line.stalled[lane]) begin
        wait_cycles(1);
      end
      stopped = u_board.cycle;
      while (u_line.stalled[lane]) begin
        wait_cycles(1);
      end
      returned = u_board.cycle;
      wait_cycles(300);
      ring_read(lane + 1, LANE_STICKY, sticky);

      // A lost lock must realign within the bound after a loss
      if (u_board.realignments == starts && !sticky[2]) begin
        kept++;
        $display("loss of %0d cycles at cycle %0d: lock kept, %0d flagged symbols given", returned - stopped, stopped, u_board.lost_flagged - flagged);
        if (u_board.lost_flagged == flagged) begin
          note_error($sformatf("no flagged symbol given over a loss of %0d cycles that kept the lock", length));
        end
      end else begin
        $display("loss of %0d cycles at cycle %0d: lock lost, sticky %h", returned - stopped, stopped, sticky);
        wait_alignment(starts + 1, ACQUIRE_AFTER_LOSS + 1000);
        check_acquisition($sformatf("the return of lane %0d after %0d cycles", lane, length), returned, ACQUIRE_AFTER_LOSS);
      end
      u_board.tolerate_lane = -1;
      u_board.short_loss = 1'b0;
      u_board.resync_allowed = 1'b0;
      ring_set(lane + 1, LANE_STICKY, 8'h07);
      run_for(200);
    end
    $display("%0d of 12 short losses kept the lock", kept);
    if (kept == 0) begin
      note_error("no loss of 2 to 13 cycles kept the lock, so no flag was checked");
    end

    // Traffic on every lane after the losses
    clear_status();
    take_baseline();
    expected_starts = u_board.realignments - run_alignments;
    run_for(1000);
    check_clean(1'b1);
  endtask

  // Losses that restart the loop

  // LANE_STICKY bit 3, idle_restart, and the loss length that restarts the loop
  localparam logic [7:0] STICKY_IDLE_RESTART = 8'h08;
  localparam int IDLE_WORDS = 256;

  // A loss of 16 cycles or more unlocks the comma aligner and sets lock_lost
  localparam int LOCK_LOSS_CYCLES = 16;

  // Bring up the line of the idle runs and leave every status clear
  task automatic idle_bring_up(input bit spread = 1'b1);
    set_skew(0, 100, 50, 20);
    set_line(50.0, 30.0, spread);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    run_for(600);
  endtask

  // A lane is quiet from a stall or a hold request until its transitions return
  function automatic bit line_quiet(input int lane);
    return u_line.stalled[lane] || u_line.holding[lane];
  endfunction

  // Note the cycle in which each lane's transitions come back
  longint returned_at [4] = '{-1, -1, -1, -1};
  bit stalled_before [4] = '{0, 0, 0, 0};

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      if (stalled_before[lane] && !line_quiet(lane)) begin
        returned_at[lane] = u_board.cycle;
      end
      stalled_before[lane] = line_quiet(lane);
    end
  end

  // Stop one lane's transitions in mid-traffic
  int idle_starts;

  task automatic idle_tolerate(input int lane);
    idle_starts = u_board.realignments;
    u_board.tolerated = 0;
    u_board.tolerate_lane = lane;
    u_board.resync_allowed = 1'b1;
  endtask

  task automatic idle_stop(input int lane, input int length, output longint stopped);
    idle_tolerate(lane);
    u_line.stall_request[lane] = length;
    while (!u_line.stalled[lane]) begin
      wait_cycles(1);
    end
    stopped = u_board.cycle;
    $display("lane %0d stops at cycle %0d for %0d cycles", lane, stopped, length);
  endtask

  // Hold one lane at 0 for exactly the given words, after a word that ends at the given level (-1 for either)
  task automatic idle_hold(input int lane, input int words, input int entry, output longint stopped);
    idle_tolerate(lane);
    u_line.hold_entry[lane] = entry;
    u_line.hold_request[lane] = words;
    while (u_line.hold_request[lane] > 0) begin
      wait_cycles(1);
    end
    stopped = u_board.cycle;
    $display("lane %0d held at 0 from line cycle %0d for %0d words after a last sample of %0d", lane, u_line.hold_first[lane], words, entry);
  endtask

  // Read the lane's LANE_STICKY back to back until the given cycle, and give the first cycle after the
  // stop that read bit 3 set, or -1
  task automatic idle_poll(input int lane, input longint stopped, input longint last, inout longint first_set);
    logic [7:0] value;
    while (u_board.cycle < last) begin
      ring_read(lane + 1, LANE_STICKY, value);
      if (value[3] && first_set < 0) begin
        first_set = u_board.cycle - stopped;
        $display("lane %0d LANE_STICKY %h, idle_restart read at cycle %0d, %0d cycles after cycle %0d", lane, value, u_board.cycle, first_set, stopped);
      end
    end
  endtask

  // Clear bit 3 alone and give the value that the write returns, the register after the write's own edge
  task automatic idle_clear_bit(input int lane, output logic [7:0] value);
    ring_write(lane + 1, LANE_STICKY, STICKY_IDLE_RESTART, value);
  endtask

  // Wait for the lane's return and realignment, then check every lane's status and counters
  task automatic idle_after(input int lane, input int length, input longint stopped, input bit restarted, input bit lock_checked = 1'b1);
    longint returned;
    int errors;
    bit lock_lost;
    logic [7:0] sticky;
    while (line_quiet(lane)) begin
      wait_cycles(1);
    end
    wait_cycles(1);
    returned = returned_at[lane];
    $display("lane %0d transitions back at cycle %0d after %0d cycles, %0d flagged symbols passed", lane, returned, returned - stopped, u_board.tolerated);
    if (u_board.tolerated > 32) begin
      note_error($sformatf("%0d flagged symbols of the stopped lane left as valid", u_board.tolerated));
    end

    // A lost lock realigns within the bound after a loss
    wait_cycles(300);
    if (length >= LOCK_LOSS_CYCLES || u_board.realignments != idle_starts) begin
      wait_alignment(idle_starts + 1, ACQUIRE_AFTER_LOSS + 1000);
      check_acquisition($sformatf("the return of lane %0d after %0d cycles without transitions", lane, length), returned, ACQUIRE_AFTER_LOSS);
    end
    u_board.tolerate_lane = -1;
    u_board.resync_allowed = 1'b0;
    wait_markers(1);

    // Bit 3 and lock_lost on the stopped lane alone
    list_size = 0;
    list_add(0, TOP_STICKY);
    for (int other = 0; other < 4; other++) begin
      list_add(other + 1, LANE_STICKY);
      list_add(other + 1, SYMBOL_ERRORS);
      list_add(other + 1, SYMBOL_ERRORS + 1);
      list_add(other + 1, MARKER_MISSES);
    end
    list_run();
    $display("after the loss of %0d cycles: top sticky %h, lane sticky %h %h %h %h", length, list_value[0], list_value[1], list_value[5], list_value[9], list_value[13]);
    for (int other = 0; other < 4; other++) begin
      sticky = list_value[1 + 4 * other];
      errors = int'({list_value[3 + 4 * other], list_value[2 + 4 * other]}) - base_errors[other];
      lock_lost = other == lane && length >= LOCK_LOSS_CYCLES;
      if (sticky[2] != lock_lost && (lock_checked || other != lane)) begin
        note_error($sformatf("lane %0d LANE_STICKY %h after a loss of %0d cycles on lane %0d, lock_lost %0d expected", other, sticky, length, lane, lock_lost));
      end
      if (other == lane) begin
        if (sticky[3] != restarted || sticky[0]) begin
          note_error($sformatf("lane %0d LANE_STICKY %h after its loss of %0d cycles, idle_restart %0d and no overflow expected", lane, sticky, length, restarted));
        end
      end else if (sticky != 8'h00 || errors != 0 || int'(list_value[4 + 4 * other]) != base_misses[other]) begin
        note_error($sformatf("lane %0d LANE_STICKY %h, %0d symbol errors and %0d marker misses over the idle loss of lane %0d", other, sticky, errors, int'(list_value[4 + 4 * other]) - base_misses[other], lane));
      end
    end
  endtask

  // Clear bit 3 after the loss, require it to stay clear, then check clean traffic on every lane
  task automatic idle_finish(input int lane);
    logic [7:0] value;
    idle_clear_bit(lane, value);
    $display("lane %0d bit 3 cleared after the loss, the write returned %h", lane, value);
    if (value[3]) begin
      note_error($sformatf("lane %0d LANE_STICKY %h after a clear of bit 3 that followed the loss, bit 3 clear expected", lane, value));
    end
    wait_cycles(400);
    ring_read(lane + 1, LANE_STICKY, value);
    if (value[3]) begin
      note_error($sformatf("lane %0d LANE_STICKY %h 400 cycles after a clear that followed the loss, bit 3 set again", lane, value));
    end
    clear_status();
    take_baseline();
    expected_starts = u_board.realignments - run_alignments;
    run_for(1000);
    check_clean(1'b1);
  endtask

  // Clear every status between the losses of one run
  task automatic idle_between(input int lane, input int cycles);
    logic [7:0] value;
    idle_clear_bit(lane, value);
    ring_set(lane + 1, LANE_STICKY, 8'h0F);
    clear_status();
    take_baseline();
    run_for(cycles);
  endtask

  // A loss of the given length, with bit 3 read back to back over it
  task automatic run_idle_loss(input int lane, input int length);
    longint stopped;
    longint first_set = -1;
    bit restarted;
    restarted = length >= IDLE_WORDS;
    idle_bring_up();
    idle_stop(lane, length, stopped);
    idle_poll(lane, stopped, stopped + longint'(length) + 400, first_set);
    if (restarted && first_set < 0) begin
      note_error($sformatf("lane %0d never read idle_restart over a loss of %0d cycles and the 400 after it", lane, length));
    end
    if (!restarted && first_set >= 0) begin
      note_error($sformatf("lane %0d read idle_restart %0d cycles after the stop of a loss of %0d cycles, shorter than %0d", lane, first_set, length, IDLE_WORDS));
    end
    if (first_set >= 0 && first_set < IDLE_WORDS) begin
      note_error($sformatf("lane %0d read idle_restart %0d cycles after the stop, before %0d words without transitions", lane, first_set, IDLE_WORDS));
    end
    idle_after(lane, length, stopped, restarted);

    // A ring reset clears the bit
    if (length >= 10000) begin
      ring_reset(RING_RESET_CYCLES);
      first_ring_cycle();
      expect_read(lane + 1, LANE_STICKY, 0, "LANE_STICKY after a ring reset with idle_restart set");
      write_fill_limit(lead_max + 32);
      wait_cycles(400);
    end
    idle_finish(lane);
  endtask

  // Losses just past the restart, whose few restarting words must each set the bit
  // The restart lasts well under a snapshot period here, so each loss meets the snapshots at another phase.
  task automatic run_idle_short_restarts(input int lane, input int length, input int losses);
    longint stopped;
    longint first_set;
    idle_bring_up();
    for (int loss = 0; loss < losses; loss++) begin
      first_set = -1;
      idle_stop(lane, length, stopped);
      idle_poll(lane, stopped, stopped + longint'(length) + 400, first_set);
      if (first_set < 0) begin
        note_error($sformatf("lane %0d never read idle_restart over loss %0d of %0d cycles and the 400 after it", lane, loss + 1, length));
      end
      idle_after(lane, length, stopped, 1'b1);
      idle_between(lane, 300 + 97 * loss);
    end
    idle_finish(lane);
  endtask

  // Holds of 255, 256 and 257 words, each entered after a last sample of 0 and of 1
  // The first held word has a transition against a last sample of 1, so 256 words held at 0 restart
  // the loop only after a 0.
  task automatic run_idle_exact();
    int lane = 1;
    int words [6] = '{255, 255, 256, 256, 257, 257};
    int entry [6] = '{0, 1, 0, 1, 0, 1};
    longint stopped;
    longint first_set;
    bit restarted;
    idle_bring_up();
    for (int loss = 0; loss < 6; loss++) begin
      first_set = -1;
      restarted = words[loss] > IDLE_WORDS || (words[loss] == IDLE_WORDS && entry[loss] == 0);
      idle_hold(lane, words[loss], entry[loss], stopped);
      idle_poll(lane, stopped, stopped + longint'(words[loss]) + 400, first_set);
      $display("lane %0d hold of %0d words after a last sample of %0d: idle_restart %s, %s expected", lane, words[loss], entry[loss], first_set >= 0 ? "read" : "never read", restarted ? "read" : "never read");
      if (restarted && first_set < 0) begin
        note_error($sformatf("lane %0d never read idle_restart over a hold of %0d words at 0 after a last sample of %0d, set expected", lane, words[loss], entry[loss]));
      end
      if (!restarted && first_set >= 0) begin
        note_error($sformatf("lane %0d read idle_restart over a hold of %0d words at 0 after a last sample of %0d, never expected", lane, words[loss], entry[loss]));
      end
      idle_after(lane, words[loss], stopped, restarted);
      idle_between(lane, 300 + 97 * loss);
    end
    idle_finish(lane);
  endtask

  // Clear bit 3 during a loss, which must set it again, and after the loss, which must leave it clear
  task automatic run_idle_clear();
    int lane = 0;
    int length = 3000;
    longint stopped;
    longint first_set = -1;
    longint cleared;
    longint set_again = -1;
    logic [7:0] value;
    idle_bring_up();
    idle_stop(lane, length, stopped);
    idle_poll(lane, stopped, stopped + 1200, first_set);
    if (first_set < 0) begin
      note_error($sformatf("lane %0d never read idle_restart in the first 1200 cycles of a loss", lane));
    end

    // Clear in mid-loss, and read until the next snapshot sets the bit again
    idle_clear_bit(lane, value);
    cleared = u_board.cycle;
    $display("lane %0d bit 3 cleared %0d cycles into the loss, the write returned %h", lane, cleared - stopped, value);
    idle_poll(lane, cleared, cleared + 400, set_again);
    if (set_again < 0) begin
      note_error($sformatf("lane %0d idle_restart not set again within 400 cycles of a clear during the loss", lane));
    end
    if (u_board.cycle > stopped + longint'(length)) begin
      note_error("the loss ended before the clear during it was followed");
    end
    idle_after(lane, length, stopped, 1'b1);
    idle_finish(lane);
  endtask

  // Ring timing from the port side
  // The root and every lane before it delay a packet by one ring cycle, and a node acts on a write at
  // the edge that ends word 2, so a write to lane L lands at ring edge L + 4 counted from the cycle in
  // which its first word is sent. The node returns the register after that edge, so a clear that lands
  // with a snapshot load returns the set.
  localparam int SNAPSHOT_PERIOD = 6;

  function automatic longint write_landing(input int lane, input longint sent);
    return sent + longint'(lane) + 4;
  endfunction

  // Send a clear of bit 3 with its first word in the given ring cycle, and give the value it returns
  task automatic idle_clear_at(input int lane, input longint tick, output logic [7:0] value);
    int ticket;
    while (ring_tick < tick) begin
      @(posedge ring_clk);
      #(ring_half_ns / 2.0);
    end
    ring_issue(make_packet(1'b1, lane + 1, LANE_STICKY, STICKY_IDLE_RESTART), ticket);
    ring_result(ticket, 1'b0, value);
    if (ring_sent_tick[ticket % 1024] != tick) begin
      note_error($sformatf("lane %0d clear sent in ring cycle %0d, %0d intended", lane, ring_sent_tick[ticket % 1024], tick));
    end
  endtask

  // Clears sent at every ring phase of two snapshot periods during a loss
  // Snapshots load every 6 ring cycles, so the clears of one phase must all return bit 3 set, those
  // that land with a load, or all return it clear. Exactly one phase of the six lands with the loads.
  localparam int PHASE_SPACING = 2 * SNAPSHOT_PERIOD - 1;

  task automatic run_idle_clear_same_cycle();
    int lane = 2;
    int length = 6000;
    longint stopped;
    longint first_set = -1;
    longint base;
    logic [7:0] value;
    int phase;
    int set_count [SNAPSHOT_PERIOD];
    int sent_count [SNAPSHOT_PERIOD];
    int set_phases;
    int covered;
    idle_bring_up();
    idle_stop(lane, length, stopped);
    idle_poll(lane, stopped, stopped + 600, first_set);
    if (first_set < 0) begin
      note_error($sformatf("lane %0d never read idle_restart in the first 600 cycles of a loss", lane));
    end

    // Send clears at ring phases 0 to 11 from the first, in turn
    set_count = '{default: 0};
    sent_count = '{default: 0};
    base = ring_tick + 4;
    for (int k = 0; k < 2 * SNAPSHOT_PERIOD; k++) begin
      idle_clear_at(lane, base + longint'(k * PHASE_SPACING), value);
      phase = int'((longint'(k * PHASE_SPACING)) % SNAPSHOT_PERIOD);
      sent_count[phase]++;
      set_count[phase] += int'(value[3]);
      $display("lane %0d clear at ring phase %0d of the snapshot period, landing in ring cycle %0d, returned %h", lane, phase, write_landing(lane, base + longint'(k * PHASE_SPACING)), value);
    end
    if (u_board.cycle > stopped + longint'(length) - 400) begin
      note_error("the loss ended before the clears during it were followed");
    end

    // One phase returns the set every time, the others never
    set_phases = 0;
    covered = 0;
    for (int p = 0; p < SNAPSHOT_PERIOD; p++) begin
      covered += int'(sent_count[p] >= 2);
      if (set_count[p] != 0 && set_count[p] != sent_count[p]) begin
        note_error($sformatf("lane %0d clears at ring phase %0d returned bit 3 set %0d times in %0d, alike expected with a snapshot every %0d ring cycles", lane, p, set_count[p], sent_count[p], SNAPSHOT_PERIOD));
      end
      set_phases += int'(set_count[p] == sent_count[p] && sent_count[p] > 0);
    end
    $display("lane %0d clears at %0d of %0d snapshot phases returned bit 3 set", lane, set_phases, SNAPSHOT_PERIOD);
    if (covered != SNAPSHOT_PERIOD) begin
      note_error($sformatf("lane %0d clears covered %0d of %0d phases of the snapshot period twice", lane, covered, SNAPSHOT_PERIOD));
    end
    if (set_phases != 1) begin
      note_error($sformatf("lane %0d clears at %0d of %0d snapshot phases returned bit 3 set, exactly 1 expected, where the set wins over a clear that lands with a load", lane, set_phases, SNAPSHOT_PERIOD));
    end
    idle_after(lane, length, stopped, 1'b1);
    idle_finish(lane);
  endtask

  // Ring edge times, for aiming writes at a time on the line side
  realtime ring_edge_time = 0;

  always @(posedge ring_clk) begin
    ring_edge_time = $realtime;
  end

  // Give the first ring cycle whose closing edge comes after the given time, read between edges
  function automatic longint ring_cycle_after(input realtime at);
    return ring_tick + longint'($ceil((at - ring_edge_time) / (2.0 * ring_half_ns)));
  endfunction

  // Hold a lane for the given words, with the ring cycle after its return plus the given delay in a
  // chosen phase of the ring cycle count, and give the time at which the first word with transitions
  // leaves the line
  // The line takes the request at its next falling core_clk edge and starts the hold at the one after.
  task automatic idle_hold_phase(input int lane, input int words, input realtime delay, input int phase, output longint stopped, output realtime returning);
    @(posedge core_clk);
    while (ring_cycle_after($realtime + (real'(words) + 1.5) * period_ns + delay) % SNAPSHOT_PERIOD != longint'(phase)) begin
      @(posedge core_clk);
    end
    idle_hold(lane, words, -1, stopped);
    returning = u_line.hold_time[lane] + real'(words) * period_ns;
  endtask

  // A clear that lands just after the return can read set again, at some phases of the snapshot period
  // The loop takes 5 cycles from the sample pin to its update, so a clear that lands 6 cycles after the
  // return meets no restarting word, but the snapshot that carries the last ones can load after it. A
  // clear that lands two snapshot periods after the return must leave the bit clear.
  localparam int LOOP_LATENCY_CYCLES = 5;

  task automatic run_idle_clear_return();
    int lane = 0;
    int words = 400;
    longint stopped;
    longint first_set;
    realtime returning;
    realtime aim;
    realtime landed;
    longint landing;
    logic [7:0] cleared;
    logic [7:0] value;
    int set_again = 0;
    int covered [SNAPSHOT_PERIOD] = '{default: 0};
    int phases = 0;
    aim = real'(LOOP_LATENCY_CYCLES + 1) * period_ns;
    idle_bring_up();
    for (int loss = 0; loss < SNAPSHOT_PERIOD + 1; loss++) begin
      first_set = -1;
      idle_hold_phase(lane, words, aim, loss % SNAPSHOT_PERIOD, stopped, returning);
      idle_poll(lane, stopped, stopped + longint'(words) - 40, first_set);
      if (first_set < 0) begin
        note_error($sformatf("lane %0d never read idle_restart over a hold of %0d words", lane, words));
      end

      // Land the clear in the first ring cycle after the last restarting word, or two periods later
      landing = ring_cycle_after(returning + aim);
      if (loss == SNAPSHOT_PERIOD) begin
        landing += 2 * SNAPSHOT_PERIOD;
      end
      idle_clear_at(lane, landing - longint'(lane) - 4, cleared);
      repeat (3 * SNAPSHOT_PERIOD) @(posedge ring_clk);
      ring_read(lane + 1, LANE_STICKY, value);
      landed = ring_edge_time + 2.0 * ring_half_ns * real'(landing - ring_tick);
      $display("lane %0d clear landing %0.0f ns after the return, ring phase %0d, returned %h, LANE_STICKY %h %0d ring cycles later", lane,
        landed - returning, landing % SNAPSHOT_PERIOD, cleared, value, 3 * SNAPSHOT_PERIOD);
      if (landed < returning + aim) begin
        note_error($sformatf("lane %0d clear aimed after the return landed %0.0f ns after it, %0.0f ns or more intended", lane, landed - returning, aim));
      end
      if (loss < SNAPSHOT_PERIOD) begin
        phases += int'(covered[landing % SNAPSHOT_PERIOD] == 0);
        covered[landing % SNAPSHOT_PERIOD]++;
        set_again += int'(!cleared[3] && value[3]);
      end else if (value[3]) begin
        note_error($sformatf("lane %0d LANE_STICKY %h from a clear that landed two snapshot periods after the return, bit 3 clear expected", lane, value));
      end
      idle_after(lane, words, stopped, value[3]);
      idle_between(lane, 300 + 97 * loss);
    end
    $display("lane %0d: %0d of %0d clears just after the return read bit 3 set again, %0d phases of the snapshot period", lane, set_again, SNAPSHOT_PERIOD, phases);
    if (phases != SNAPSHOT_PERIOD) begin
      note_error($sformatf("lane %0d clears just after the return covered %0d of %0d phases of the snapshot period", lane, phases, SNAPSHOT_PERIOD));
    end
    if (set_again == 0) begin
      note_error($sformatf("lane %0d never read idle_restart set again after a clear just after the return, in %0d phases of the snapshot period", lane, SNAPSHOT_PERIOD));
    end
    idle_finish(lane);
  endtask

  // A ring reset at each ring cycle around the end of a loss, and one well inside it
  // LANE_STICKY is read 30 ring cycles after the release, after the first snapshot. A reset inside the
  // loss clears lock_lost, and the snapshots set idle_restart again. Bit 3 stays set from a loss that
  // ended within the last snapshot period before the reset reached the lane, never from one that ended
  // earlier. The relock after the return can set lock_lost again, so that bit is not checked.
  localparam int RESET_OFFSETS = 8;

  task automatic run_idle_ring_reset();
    int lane = 3;
    int words = 1000;
    int offset [RESET_OFFSETS] = '{-100, -3, -2, -1, 0, 1, 2, 16};
    int kept = 0;
    longint stopped;
    realtime returning;
    longint reset_at;
    logic [7:0] value;
    bit cleared_before = 1'b0;
    idle_bring_up();
    for (int loss = 0; loss < RESET_OFFSETS; loss++) begin
      idle_hold_phase(lane, words, 0.0, 0, stopped, returning);
      reset_at = ring_cycle_after(returning) + longint'(offset[loss]);
      while (ring_tick < reset_at) begin
        @(posedge ring_clk);
        #(ring_half_ns / 2.0);
      end
      ring_reset(RING_RESET_CYCLES);
      first_ring_cycle();
      write_fill_limit(lead_max + 32);
      repeat (30 - 7) @(posedge ring_clk);
      ring_read(lane + 1, LANE_STICKY, value);
      $display("lane %0d ring reset %0d ring cycles from the return, LANE_STICKY %h after it, %s", lane, offset[loss], value, line_quiet(lane) ? "during the loss" : "after the loss");
      if (offset[loss] < -2 * SNAPSHOT_PERIOD) begin
        if (value != STICKY_IDLE_RESTART || !line_quiet(lane)) begin
          note_error($sformatf("lane %0d LANE_STICKY %h after a ring reset during the loss, 08 expected", lane, value));
        end
      end else if (value[3] && (offset[loss] > 2 * SNAPSHOT_PERIOD || cleared_before)) begin
        note_error($sformatf("lane %0d LANE_STICKY %h after a ring reset %0d ring cycles after the return, bit 3 clear expected", lane, value, offset[loss]));
      end
      kept += int'(value[3] && offset[loss] >= -SNAPSHOT_PERIOD && offset[loss] <= SNAPSHOT_PERIOD);
      cleared_before = cleared_before || (offset[loss] >= 0 && !value[3]);
      idle_after(lane, words, stopped, value[3], 1'b0);
      idle_between(lane, 300 + 97 * loss);
    end
    $display("lane %0d: %0d ring resets around the return left idle_restart set", lane, kept);
    if (kept == 0) begin
      note_error($sformatf("lane %0d LANE_STICKY bit 3 clear after every ring reset around the return, set after one within a snapshot period of it expected", lane));
    end
    idle_finish(lane);
  endtask

  // A 300-cycle loss with the loop frozen, which still restarts
  task automatic run_idle_frozen();
    int lane = 2;
    int length = 300;
    longint stopped;
    longint frequency;
    longint started;
    longint ended;
    logic [7:0] value;
    idle_bring_up(1'b0);
    ring_set(lane + 1, LOOP_CONTROL, 8'h01);
    wait_cycles(100);
    read_frequency(lane, frequency, started, ended);
    $display("lane %0d frozen, FREQUENCY %0d", lane, frequency);
    idle_stop(lane, length, stopped);
    check_idle_frequency(lane, stopped);
    while (line_quiet(lane)) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    read_frequency(lane, frequency, started, ended);
    ring_read(lane + 1, LANE_STICKY, value);
    $display("lane %0d FREQUENCY %0d and LANE_STICKY %h after the return, still frozen", lane, frequency, value);
    if (frequency != FREQUENCY_CENTRE || !value[3]) begin
      note_error($sformatf("lane %0d FREQUENCY %0d and LANE_STICKY %h after a loss of %0d cycles with the loop frozen, the centre %0d and idle_restart expected", lane, frequency, value, length, FREQUENCY_CENTRE));
    end
    ring_set(lane + 1, LOOP_CONTROL, 8'h00);
    idle_after(lane, length, stopped, 1'b1);
    idle_finish(lane);
  endtask

  // A core reset alone during a loss keeps bit 3, and the loop restarts 256 words after it
  task automatic run_idle_core_reset();
    int lane = 1;
    int length = 2500;
    longint stopped;
    longint first_set = -1;
    longint set_again = -1;
    longint returned;
    logic [7:0] value;
    idle_bring_up();
    idle_stop(lane, length, stopped);
    idle_poll(lane, stopped, stopped + 600, first_set);
    if (first_set < 0) begin
      note_error($sformatf("lane %0d never read idle_restart in the first 600 cycles of a loss", lane));
    end
    // The core reset clears ALIGN_STARTS, so the run counts its alignments from here
    run_alignments = u_board.realignments;
    core_reset(8);
    ring_read(lane + 1, LANE_STICKY, value);
    $display("lane %0d LANE_STICKY %h after a core reset during the loss", lane, value);
    if (!value[3]) begin
      note_error($sformatf("lane %0d LANE_STICKY %h after a core reset alone during the loss, idle_restart kept expected", lane, value));
    end
    idle_clear_bit(lane, value);
    idle_poll(lane, u_board.reset_cycle, u_board.reset_cycle + IDLE_WORDS + 300, set_again);
    if (set_again < IDLE_WORDS) begin
      note_error($sformatf("lane %0d idle_restart read %0d cycles after the core reset, %0d to %0d expected", lane, set_again, IDLE_WORDS, IDLE_WORDS + 300));
    end
    if (u_board.cycle > stopped + longint'(length)) begin
      note_error("the loss ended before the restart after the core reset was followed");
    end

    // The link realigns once the lane returns
    while (line_quiet(lane)) begin
      wait_cycles(1);
    end
    returned = u_board.cycle;
    wait_alignment(idle_starts + 1, ACQUIRE_AFTER_LOSS + 3000);
    check_acquisition($sformatf("the return of lane %0d after a core reset during its loss", lane), returned, ACQUIRE_AFTER_LOSS);
    u_board.tolerate_lane = -1;
    u_board.resync_allowed = 1'b0;
    wait_markers(1);
    idle_finish(lane);
  endtask

  // Comma offsets on a nominal line without jitter

  // Read each lane's pick offset a few times. A pick that moves between offsets 3 and 0 makes the
  // loop wrap, and the code slot of a comma would then follow the loop instead of its bit position.
  task automatic check_picks();
    longint value;
    int seen;
    for (int lane = 0; lane < 4; lane++) begin
      seen = 0;
      for (int k = 0; k < 8; k++) begin
        read_wide(lane + 1, PHASE, 3, value);
        seen |= 1 << int'(value[17:16]);
        wait_cycles(17);
      end
      $display("lane %0d PHASE sample offsets seen: %b", lane, 4'(seen));
      if (seen[3] && seen[0]) begin
        note_error($sformatf("lane %0d picks at sample offsets 3 and 0, so its loop wraps", lane));
      end
    end
  endtask

  // Read a lane's pick offset many times while its edges all fall in class 0, where the loop moves
  // the pick between offsets 1 and 2. Every edge votes with the same weight on both sides, so the
  // pick must spend about as long at each. Data D7.7 has 0.3 edges a bit, which makes a vote
  // miscounted by one a word move the share by about 14 points.
  task automatic pick_balance(input int lane, input int reads);
    int count [4];
    int share;
    u_line.fixed_payload = 8'hE7;
    wait_markers(2);
    count = '{0, 0, 0, 0};
    for (int k = 0; k < reads; k += 10) begin
      list_size = 0;
      for (int pair = 0; pair < 10; pair++) begin
        list_add(lane + 1, PHASE);
        list_add(lane + 1, PHASE + 2);
      end
      list_run();
      for (int pair = 0; pair < 10; pair++) begin
        count[int'(list_value[2 * pair + 1][1:0])]++;
      end
    end
    u_line.fixed_payload = -1;
    share = 100 * count[1] / reads;
    $display("lane %0d PHASE reads at sample offsets 0 to 3: %0d %0d %0d %0d of %0d, %0d%% at offset 1", lane, count[0], count[1], count[2], count[3], reads, share);
    if (count[1] + count[2] != reads || share < 42 || share > 58) begin
      note_error($sformatf("lane %0d pick at offsets 0 to 3 in %0d %0d %0d %0d of %0d reads, offsets 1 and 2 about equally expected", lane, count[0], count[1], count[2], count[3], reads));
    end
  endtask

  // Slip all lanes through every comma offset and code slot, try commas that return to the locked
  // offset, then align again
  task automatic comma_offsets();
    longint enabled;
    if (u_line.jitter_on || u_line.ssc_depth != 0.0 || u_line.offset_ppm != 0.0) begin
      note_error("comma_offsets needs a nominal line without jitter or spread");
    end
    check_picks();
    pick_balance(2, 600);
    sweep_offsets(40, 1'b0);
    comma_returns(2);
    ring_set(0, ALIGN_CONTROL, 8'h31);
    enabled = u_board.cycle;
    wait_alignment(u_board.realignments + 1, 6000);
    check_acquisition("the enable after the slips", enabled, ACQUIRE_AFTER_LOSS);
    u_board.resync_allowed = 1'b0;
    run_for(800);
  endtask

  // Edge phases keep every pick clear of the wrap, which an edge between samples 1 and 2 would need.
  // The edges of lane 2 fall between samples 3 and 4, in class 0.
  task automatic run_comma_offsets();
    set_skew(20, 0, 36, 16);
    u_line.jitter_on = 1'b0;
    u_line.edge_phase = '{0.5, 2.5, 3.5, 0.25};
    set_line(0.0, 30.0, 1'b0);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    comma_offsets();
  endtask

  // Lane map, restart and enable

  task automatic run_lane_map();
    logic [7:0] value;
    longint quiet;
    set_skew(80, 0, 30, 160);
    set_line(100.0, 33.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);

    // A new map waits for the next alignment
    ring_set(0, LANE_MAP, 8'h39);
    run_for(900);
    u_board.next_map = '{1, 2, 3, 0};
    u_board.resync_allowed = 1'b1;
    ring_write(0, ALIGN_CONTROL, 8'h33, value);
    if (value != 8'h31) begin
      note_error($sformatf("ALIGN_CONTROL returned %h after a restart, 31 expected", value));
    end
    wait_alignment(2, 6000);
    u_board.resync_allowed = 1'b0;
    run_for(1200);
    ring_read(0, TOP_STICKY, value);
    if (value != 8'h10) begin
      note_error($sformatf("TOP_STICKY %h after a restart, 10 expected", value));
    end
    ring_write(0, TOP_STICKY, 8'h10, value);
    expect_read(0, TOP_STICKY, 8'h00, "TOP_STICKY after clearing");

    // Disable, check the output stays quiet, then enable again
    u_board.resync_allowed = 1'b1;
    ring_set(0, ALIGN_CONTROL, 8'h30);
    wait_cycles(30);
    quiet = u_board.last_valid_cycle;
    wait_cycles(1200);
    if (u_board.last_valid_cycle != quiet) begin
      note_error($sformatf("output valid at cycle %0d with the alignment disabled", u_board.last_valid_cycle));
    end
    expect_read(0, ALIGN_STATUS, 8'hF0, "ALIGN_STATUS while disabled");
    ring_set(0, ALIGN_CONTROL, 8'h31);
    wait_alignment(3, 6000);
    u_board.resync_allowed = 1'b0;
    clear_status();
    take_baseline();
    expected_starts = 3;
    run_for(1000);
    check_clean(1'b1);

    // Fill every elastic buffer with additions until writes into it are dropped
    @(posedge core_clk);
    u_board.enabled = 1'b0;
    for (int lane = 0; lane < 4; lane++) begin
      follow_pointer[lane] = u_board.pointer[lane];
      follow_dropped[lane] = 0;
    end
    follow_watch = 1'b1;
    set_thresholds(4'b1111, 63, 63);
    $display("every lane adds 4 skips a set");
    run_for(80 * FRAME * 5 / 6);
    follow_watch = 1'b0;
    $display("symbols left out on output lanes 0 to 3: %0d %0d %0d %0d", follow_dropped[0], follow_dropped[1], follow_dropped[2], follow_dropped[3]);
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane + 1, LANE_STICKY, value);
      $display("lane %0d LANE_STICKY %h", lane, value);
      if (value[0] != 1'b1) begin
        note_error($sformatf("lane %0d LANE_STICKY %h without eb_overflow after the buffer filled", lane, value));
      end
      if (follow_dropped[lane] == 0) begin
        note_error($sformatf("output lane %0d left out no symbol with a full buffer", lane));
      end
    end
  endtask

  // Consecutive bad intervals and the hold limit

  // Wait until output lane 0 has passed a stream position
  task automatic wait_position(input longint index);
    int waited;
    waited = 0;
    while (u_board.pointer[0] <= index && waited < 4000) begin
      wait_cycles(1);
      waited++;
    end
    if (u_board.pointer[0] <= index) begin
      note_error($sformatf("output did not reach symbol %0d", index));
    end
  endtask

  // Read the counters of the alignment and compare them with their baselines
  task automatic expect_alignment(input int bad, input logic [7:0] sticky, input int starts, input int missing [4]);
    list_size = 0;
    list_add(0, BAD_INTERVALS);
    list_add(0, TOP_STICKY);
    list_add(0, ALIGN_STARTS);
    for (int lane = 0; lane < 4; lane++) begin
      list_add(0, MISSING_MARKERS_L0 + lane);
    end
    list_run();
    $display("bad intervals %0d, top sticky %h, alignment starts %0d, missing markers %0d %0d %0d %0d", int'(list_value[0]) - base_bad, list_value[1], list_value[2], int'(list_value[3]) - base_missing[0], int'(list_value[4]) - base_missing[1], int'(list_value[5]) - base_missing[2], int'(list_value[6]) - base_missing[3]);
    if (int'(list_value[0]) - base_bad != bad) begin
      note_error($sformatf("%0d bad intervals counted, %0d expected", int'(list_value[0]) - base_bad, bad));
    end
    if (list_value[1] != sticky) begin
      note_error($sformatf("TOP_STICKY %h, %h expected", list_value[1], sticky));
    end
    if (int'(list_value[2]) != starts) begin
      note_error($sformatf("ALIGN_STARTS %0d, %0d expected", list_value[2], starts));
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (int'(list_value[3 + lane]) - base_missing[lane] != missing[lane]) begin
        note_error($sformatf("lane %0d MISSING_MARKERS went up by %0d, %0d expected", lane, int'(list_value[3 + lane]) - base_missing[lane], missing[lane]));
      end
    end
  endtask

  task automatic run_drops();
    longint first;
    longint marker;
    longint reached;
    longint stopped;
    int added_before;
    int removed_before;
    int added_after;
    int removed_after;
    longint frame_before;
    longint frame_after;
    logic [7:0] value;
    set_skew(30, 0, 12, 50);
    set_line(120.0, 30.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);

    // Two bad intervals in a row stay below the default miss_limit of 3
    first = u_line.next_frame() + 1;
    u_line.add_jump(first, 2);
    $display("sequence numbers step by 2 at the markers of frames %0d and %0d", first, first + 1);
    wait_position((first + 2) * FRAME + 16);
    wait_markers(1);
    expect_alignment(2, 8'h40, 1, '{0, 0, 0, 0});
    clear_status();
    take_baseline();

    // Three in a row drop the alignment at the third
    u_board.resync_allowed = 1'b1;
    first = u_line.next_frame() + 1;
    u_line.add_jump(first, 3);
    marker = (first + 2) * FRAME + 4;
    $display("sequence numbers step by 2 at the markers of frames %0d to %0d", first, first + 2);
    wait_alignment(2, 6000);
    stopped = u_board.old_pointer;
    $display("output stopped before symbol %0d, the third bad marker is symbol %0d", stopped, marker);
    if (stopped > marker + 2 || stopped < marker - FRAME + 8) begin
      note_error($sformatf("output stopped before symbol %0d, the third bad marker is symbol %0d", stopped, marker));
    end
    u_board.resync_allowed = 1'b0;
    wait_markers(1);
    expect_alignment(3, 8'h50, 2, '{0, 0, 0, 0});
    clear_status();
    take_baseline();

    // A hold of 6 slots is served: lane 1 adds 4 skips and the others remove 2
    wait_markers(1);
    set_thresholds(4'b0010, 63, 63);
    set_thresholds(4'b1101, 0, 0);
    wait_markers(1);
    set_thresholds(4'b1111, eb_depth / 2 - 4, eb_depth / 2 + 4);
    $display("largest hold %0d slots", u_board.hold_max);
    if (u_board.hold_max != 6) begin
      note_error($sformatf("largest hold %0d slots, lane 1 had 6 more skips than the others", u_board.hold_max));
    end
    wait_markers(1);
    expect_alignment(0, 8'h00, 2, '{0, 0, 0, 0});

    // Lane 1 sends an extra skip set before the block and adds 4 skips to each set, so that the others wait 10 slots
    first = u_line.next_frame();
    u_line.extra_frame[1] = first;
    set_thresholds(4'b0010, 63, 63);
    set_thresholds(4'b1101, 0, 0);
    $display("lane 1 sends an extra skip set in frame %0d", first);
    wait_position(first * FRAME + FRAME - 40);
    u_board.enabled = 1'b0;
    reached = u_board.cycle;
    wait_cycles(240);
    stopped = last_output_cycle;
    $display("output stopped %0d cycles after it reached symbol %0d of frame %0d", stopped - reached, FRAME - 40, first);
    if (stopped - reached < 20 || stopped - reached > 80) begin
      note_error($sformatf("output stopped %0d cycles after symbol %0d of frame %0d, the held marker is about 40 later", stopped - reached, FRAME - 40, first));
    end
    u_board.forget();
    u_board.enabled = 1'b1;
    set_thresholds(4'b1111, eb_depth / 2 - 4, eb_depth / 2 + 4);
    wait_alignment(3, 6000);
    u_board.resync_allowed = 1'b0;
    wait_markers(1);
    expect_alignment(0, 8'h30, 3, '{0, 1, 0, 0});
    clear_status();
    take_baseline();
    expected_starts = 3;

    // Lane 0 removes skips from every set, and from an extra set of 5 K28.0 just before the block
    // The extra set always loses 2 skips, and the set after it must still lose at least one at the output, because
    // its second K28.0 is removable. The scoreboard is paused over the extra set, so the runs are counted here.
    set_thresholds(4'b0001, 0, 0);
    wait_markers(1);
    read_skips(0, added_before, removed_before, frame_before);
    first = frame_before + 1;
    u_line.extra_length[0] = 6;
    u_line.extra_frame[0] = first;
    $display("lane 0 removes skips and sends an extra skip set in frame %0d", first);
    wait_position(first * FRAME - 100);
    skip_run_sets = 0;
    skip_run_watch = 1'b1;
    wait_position(first * FRAME + FRAME - 40);
    u_board.enabled = 1'b0;
    wait_cycles(160);
    skip_run_watch = 1'b0;
    u_board.forget();
    u_board.rejoin = 1'b1;
    u_board.enabled = 1'b1;
    wait_alignment(u_board.realignments + 1, 6000);
    wait_markers(1);
    read_skips(0, added_after, removed_after, frame_after);
    set_thresholds(4'b0001, eb_depth / 2 - 4, eb_depth / 2 + 4);
    removed_after = (removed_after - removed_before + 256) % 256;
    $display("lane 0, frames %0d to %0d with an extra set: SKIP_REMOVED up by %0d, K28.0 runs %0d %0d %0d of 3 5 3 sent", frame_before, frame_after, removed_after, skip_runs[0], skip_runs[1], skip_runs[2]);
    if (skip_run_sets != 3) begin
      note_error($sformatf("%0d skip sets seen on output lane 0 around the extra set, 3 sent", skip_run_sets));
    end else if (skip_runs[0] > 2 || skip_runs[1] != 3 || skip_runs[2] > 2) begin
      note_error($sformatf("output lane 0 gave K28.0 runs of %0d %0d %0d with EB_HIGH at 0, sets of 3 5 3 sent", skip_runs[0], skip_runs[1], skip_runs[2]));
    end
    if (removed_after < int'(frame_after - frame_before) + 2 || removed_after > 2 * int'(frame_after - frame_before) + 2) begin
      note_error($sformatf("lane 0 SKIP_REMOVED up by %0d over frames %0d to %0d and an extra set, 1 or 2 a set and 2 in the extra set expected", removed_after, frame_before, frame_after));
    end
    if ((added_after - added_before + 256) % 256 != 0) begin
      note_error("lane 0 added skips with EB_LOW at 0");
    end

    // Take the alignment as it stands, because an extra skip set is outside the line format
    wait_markers(2);
    ring_read(0, ALIGN_STARTS, value);
    expected_starts = int'(value);
    $display("alignment starts %0d after the extra set", expected_starts);
    clear_status();
    take_baseline();
    run_for(1000);
    check_clean(1'b1);
  endtask

  // Fill bound over a long run

  // Read the skew readbacks and the fill flags, and check them against the injected leads
  task automatic check_skew(input int interval);
    int value [4];
    list_size = 0;
    for (int lane = 0; lane < 4; lane++) begin
      list_add(0, SKEW_L0 + 2 * lane);
      list_add(0, SKEW_L0 + 2 * lane + 1);
    end
    list_add(0, FILL_OVER);
    list_add(0, TOP_STICKY);
    list_run();
    for (int lane = 0; lane < 4; lane++) begin
      value[lane] = int'({list_value[2 * lane + 1][0], list_value[2 * lane]});
      if (value[lane] < lead[lane] - 32 || value[lane] > lead[lane] + 32) begin
        note_error($sformatf("interval %0d: lane %0d SKEW reads %0d, injected lead %0d", interval, lane, value[lane], lead[lane]));
      end
    end
    $display("interval %0d: skew %0d %0d %0d %0d (leads %0d %0d %0d %0d), fill over %h, top sticky %h, %0d symbols, %0d errors", interval, value[0], value[1], value[2], value[3], lead[0], lead[1], lead[2], lead[3], list_value[8], list_value[9], u_board.symbols, u_board.errors + bench_errors);
    if (list_value[8] != 8'h00) begin
      note_error($sformatf("interval %0d: FILL_OVER is %h, a fill above %0d at a marker", interval, list_value[8], lead_max + 32));
    end
    $fflush();
  endtask

  task automatic run_long_fill();
    int intervals;
    int done;
    int step;
    intervals = 2000;
    void'($value$plusargs("intervals=%d", intervals));
    set_skew(464, 0, 233, 97);
    set_line(-300.0, 33.0, 1'b1);
    bring_up();
    wait_first_alignment();
    settle_status(1'b1);
    done = 0;
    while (done < intervals) begin
      step = (intervals - done > 243) ? 243 : intervals - done;
      wait_markers(step);
      done += step;
      check_skew(done);
    end
    check_clean(1'b1);
  endtask

  // Sequence numbers sent as another value in the alignment search

  // A marker reaches its deskew strip about 40 symbols after the line sends it, and a write of
  // ALIGN_CONTROL acts about 48 symbols after it is issued. Restarts aim at the middle of a window
  // over 100 symbols wide on either side, so neither figure needs to be exact.
  localparam int MARKER_WRITE_SYMBOLS = 40;
  localparam int RESTART_SYMBOLS = 48;

  // Changes of a sequence number
  localparam int CHANGE_BELOW = 0;
  localparam int CHANGE_ABOVE = 1;
  localparam int CHANGE_FAR = 2;
  localparam int CHANGE_TWO_ABOVE = 3;

  longint restart_phase = 0;
  int clean_frames = 0;
  int sequence_cases = 0;
  bit every_change = 1'b0;

  function automatic string change_name(input int change);
    case (change)
      CHANGE_BELOW: return "one below";
      CHANGE_ABOVE: return "one above";
      CHANGE_TWO_ABOVE: return "two above";
      default: return "far";
    endcase
  endfunction

  function automatic logic [7:0] changed_number(input logic [7:0] number, input int change);
    if (change == CHANGE_TWO_ABOVE) begin
      return number + 8'd2;
    end
    case (change)
      CHANGE_BELOW: return number - 8'd1;
      CHANGE_ABOVE: return number + 8'd1;
      default: return number + 8'd128;
    endcase
  endfunction

  // Give the lane that writes its markers after every other lane, or -1
  function automatic int last_writer();
    int last;
    last = 0;
    for (int lane = 1; lane < 4; lane++) begin
      last = (u_line.skew[lane] > u_line.skew[last]) ? lane : last;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane != last && u_line.skew[lane] == u_line.skew[last]) begin
        return -1;
      end
    end
    return last;
  endfunction

  // Tell whether a change also passes over the marker two frames after it
  // A number two above is also the number of the marker two later. A lane that writes that marker after
  // every other lane still holds the changed copy when the others have written it, and is not paired.
  function automatic bit hides_two_later(input int lane, input int change);
    return change == CHANGE_TWO_ABOVE && lane == last_writer();
  endfunction

  // Give the specification's bound on the markers that a change passes over
  function automatic int passed_bound(input int lane, input int change);
    return (change == CHANGE_TWO_ABOVE && u_line.skew[lane] > u_line.skew[0]) ? 3 : 2;
  endfunction

  // Stream position that each lane sends at its own skew
  function automatic longint stream_position();
    return u_line.symbol_index[0] + longint'(u_line.skew[0]);
  endfunction

  // Give the stream phase that lands a restart in the middle of the widest gap between marker writes
  function automatic longint quiet_phase();
    int written [4];
    int distance;
    int width;
    int widest;
    int start;
    for (int lane = 0; lane < 4; lane++) begin
      written[lane] = (4 + u_line.skew[lane] + MARKER_WRITE_SYMBOLS) % FRAME;
    end
    widest = 0;
    start = 0;
    for (int lane = 0; lane < 4; lane++) begin
      width = FRAME;
      for (int other = 0; other < 4; other++) begin
        distance = (written[other] - written[lane] + FRAME) % FRAME;
        if (distance > 0 && distance < width) begin
          width = distance;
        end
      end
      if (width > widest) begin
        widest = width;
        start = written[lane];
      end
    end
    $display("marker writes at stream phases %0d %0d %0d %0d, widest gap %0d symbols from %0d", written[0], written[1], written[2], written[3], widest, start);
    return longint'((start + widest / 2 - RESTART_SYMBOLS + 2 * FRAME) % FRAME);
  endfunction

  task automatic wait_phase(input longint phase);
    int waited;
    waited = 0;
    while ((stream_position() - phase) % FRAME >= 4 && waited < 2 * FRAME) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  // Send the sequence number of a lane's frame as another value
  task automatic change_sequence(input int lane, input longint frame, input int change, output logic [7:0] number, output logic [7:0] sent);
    number = u_line.sequence_of(frame * FRAME + 5);
    sent = changed_number(number, change);
    u_line.sequence_sent[lane] = -1;
    u_line.sequence_value[lane] = sent;
    u_line.sequence_frame[lane] = frame;
  endtask

  // Describe where a changed number fell against the frame that the alignment was entered on
  function automatic string placed(input longint changed, input longint aligned);
    if (changed < aligned) begin
      return "in the search";
    end else if (changed == aligned) begin
      return "on the marker aligned on";
    end else if (changed == aligned + 1) begin
      return "in the first aligned interval";
    end
    return "after the first aligned interval";
  endfunction

  // Check that the line sent the changed number and that the alignment did not rest on it
  task automatic check_changed(input int lane, input longint changed, input longint aligned, input logic [7:0] sent);
    if (u_line.sequence_sent[lane] < 0 || u_line.sequence_sent[lane] / FRAME != changed) begin
      note_error($sformatf("lane %0d did not send the sequence number of frame %0d as %h", lane, changed, sent));
    end
    if (changed == aligned) begin
      note_error($sformatf("case %0d: the alignment was entered on frame %0d, whose sequence number lane %0d sent as %h", sequence_cases, aligned, lane, sent));
    end
  endtask

  // Check the first alignment after both resets with a lane's marker in the search sent with another number
  task automatic sequence_from_reset(input int lane, input int change);
    logic [7:0] value;
    logic [7:0] number;
    logic [7:0] sent;
    longint changed;
    longint aligned;
    int wrong;
    bring_up();
    wrong = u_board.wrong_valid;

    // Read ALIGN_STATUS until it shows the search
    value = 8'h00;
    while (value[1:0] == 2'd0 && u_board.cycle - u_board.reset_cycle < ACQUIRE_FROM_RESET) begin
      ring_read(0, ALIGN_STATUS, value);
    end
    if (value[1:0] != 2'd1) begin
      note_error($sformatf("ALIGN_STATUS %h, the search not seen before the alignment", value));
    end
    changed = u_line.symbol_index[lane] / FRAME + 1;
    change_sequence(lane, changed, change, number, sent);
    $display("case 0, lane %0d: search read at cycle %0d, frame %0d to be sent as %h for %h (%s)", lane, u_board.cycle, changed, sent, number, change_name(change));
    wait_alignment(run_alignments + 1, ACQUIRE_FROM_RESET + ACQUIRE_CORRUPTED + 1000);
    check_acquisition("the release of both resets with a changed sequence number", u_board.reset_cycle, ACQUIRE_FROM_RESET + ACQUIRE_CORRUPTED);
    if (u_board.realignments > run_alignments) begin
      wait (u_board.restart_found);
      aligned = u_board.restart_index / FRAME;
      $display("case 0: aligned on frame %0d, changed %s", aligned, placed(changed, aligned));
      check_changed(lane, changed, aligned, sent);
    end

    // No deskew_overflow within the accepted skew and no elastic buffer overflow
    list_size = 0;
    list_add(0, TOP_STICKY);
    for (int other = 0; other < 4; other++) begin
      list_add(other + 1, LANE_STICKY);
    end
    list_run();
    $display("case 0: top sticky %h, lane sticky %h %h %h %h", list_value[0], list_value[1], list_value[2], list_value[3], list_value[4]);
    if (list_value[0][3:0] != 4'h0) begin
      note_error($sformatf("case 0: deskew_overflow %b on lanes within the accepted skew, leads %0d %0d %0d %0d", list_value[0][3:0], lead[0], lead[1], lead[2], lead[3]));
    end
    for (int other = 0; other < 4; other++) begin
      if (list_value[other + 1][0]) begin
        note_error($sformatf("lane %0d elastic buffer overflow during acquisition", other));
      end
    end
    if (u_board.wrong_valid != wrong) begin
      note_error($sformatf("case 0: %0d symbols given as valid that are not the sent symbols of their lane and position", u_board.wrong_valid - wrong));
    end
    checked_wrong = u_board.wrong_valid;
  endtask

  // Count the wrong symbols that an alignment gave after its case was checked, up to the next alignment
  int checked_wrong = 0;

  task automatic check_wrong_tail(input int wrong);
    if (wrong > checked_wrong) begin
      note_error($sformatf("case %0d: %0d symbols given as valid that are not the sent symbols of their lane and position, after its checks", sequence_cases - 1, wrong - checked_wrong));
    end
    checked_wrong = wrong;
  endtask

  // Restart the alignment in the quiet window with one sequence number of a lane sent as another value
  // A marker of 1 to 3 is the lane's n-th marker written after the restart, 0 changes none for the clean
  // reference, and -1 is the marker after the one that the alignment is entered on.
  task automatic sequence_case(input int lane, input int marker, input int change);
    longint issued;
    longint position;
    longint frame;
    longint first;
    longint latest;
    longint expected;
    longint changed;
    longint aligned;
    longint target;
    logic [7:0] number;
    logic [7:0] sent;
    logic [7:0] sticky;
    int starts;
    int wrong;
    int frames;
    int bad;
    int waited;
    int align_starts;
    int bad_intervals;
    int passed;
    string what;
    string change_text;
    string firsts;

    // Clear the status and take the count of alignment starts
    ring_set(0, TOP_STICKY, 8'hFF);
    ring_read(0, ALIGN_STARTS, sticky);
    align_starts = int'(sticky);
    starts = u_board.realignments;
    sequence_cases++;
    u_board.resync_allowed = 1'b1;

    // Take every lane's first marker written after the restart from the stream position
    wait_phase(restart_phase);
    position = stream_position();
    frame = position / FRAME;
    first = 0;
    latest = 0;
    firsts = "";
    for (int other = 0; other < 4; other++) begin
      target = (position + RESTART_SYMBOLS - MARKER_WRITE_SYMBOLS - 4 - longint'(u_line.skew[other])) / FRAME + 1;
      first = (other == lane) ? target : first;
      latest = (target > latest) ? target : latest;
      firsts = $sformatf("%s %0d", firsts, target);
    end

    // Every lane holds two records first at the marker after the latest first one. A changed number
    // breaks the pairs of its own frame and of the next, and those decisions are passed over.
    expected = latest + 1;
    changed = -1;
    if (marker > 0) begin
      changed = first + marker - 1;
    end else if (marker < 0) begin
      changed = expected + 1;
    end
    if (changed == expected) begin
      expected = expected + 2;
    end else if (changed == expected - 1) begin
      expected = expected + 1;
    end
    if (changed >= 0 && hides_two_later(lane, change) && expected == changed + 2) begin
      expected = changed + 3;
    end
    passed = (changed >= 0) ? passed_bound(lane, change) : 2;
    number = 8'h00;
    sent = 8'h00;
    change_text = "";
    if (changed >= 0) begin
      change_sequence(lane, changed, change, number, sent);
      change_text = $sformatf(" (frame %0d sent as %h for %h, %s)", changed, sent, number, change_name(change));
    end
    what = (marker > 0) ? $sformatf("lane %0d marker %0d after the restart", lane, marker) : (marker < 0) ? $sformatf("lane %0d marker after the one aligned on", lane) : "no change";
    issued = u_board.cycle;
    ring_set(0, ALIGN_CONTROL, 8'h33);

    // Wait for the alignment, which may pass over three of lane 0's markers
    wait_alignment(starts + 1, ACQUIRE_AFTER_LOSS + ACQUIRE_CORRUPTED + 1000);
    check_acquisition("the restart", issued, ACQUIRE_AFTER_LOSS + ACQUIRE_CORRUPTED);
    if (u_board.realignments == starts) begin
      ring_read(0, TOP_STICKY, sticky);
      if (sticky[3:0] != 4'h0) begin
        note_error($sformatf("case %0d: deskew_overflow %b on lanes within the accepted skew, leads %0d %0d %0d %0d", sequence_cases, sticky[3:0], lead[0], lead[1], lead[2], lead[3]));
      end
      u_board.resync_allowed = 1'b0;
      return;
    end
    wait (u_board.restart_found);
    check_wrong_tail(u_board.restart_wrong);
    wrong = u_board.restart_wrong;
    aligned = u_board.restart_index / FRAME;
    frames = int'(aligned - frame);

    // Refusals in the search show at once, and bad intervals count from here
    list_size = 0;
    list_add(0, TOP_STICKY);
    list_add(0, BAD_INTERVALS);
    list_run();
    sticky = list_value[0];
    bad_intervals = int'(list_value[1]);

    // Follow the output past a number changed after the alignment and the marker after it
    target = ((changed > aligned) ? changed + 1 : aligned) * FRAME + 100;
    waited = 0;
    while (u_board.pointer[0] < target && waited < 6 * FRAME) begin
      wait_cycles(4);
      waited += 4;
    end
    if (u_board.pointer[0] < target) begin
      note_error($sformatf("case %0d: output did not reach symbol %0d", sequence_cases, target));
    end
    list_size = 0;
    list_add(0, TOP_STICKY);
    list_add(0, ALIGN_STARTS);
    list_add(0, BAD_INTERVALS);
    list_add(0, ALIGN_STATUS);
    list_run();
    sticky = sticky | list_value[0];
    bad = int'(list_value[2]) - bad_intervals;
    if (marker == 0) begin
      clean_frames = frames;
    end
    $display("case %0d, %s%s: aligned on frame %0d, %0d frames after the restart (%0d without a change), bad intervals %0d, top sticky %h, %0d wrong symbols",
      sequence_cases, what, change_text, aligned, frames, clean_frames, bad, sticky, u_board.wrong_valid - wrong);
    if (changed >= 0) begin
      $display("case %0d: changed %s", sequence_cases, placed(changed, aligned));
      check_changed(lane, changed, aligned, sent);
    end

    // The frame that the rules give, within the bound of the clean one and before the change after it
    if (aligned != expected) begin
      note_error($sformatf("case %0d: aligned on frame %0d, frame %0d expected from the first markers after the restart,%s", sequence_cases, aligned, expected, firsts));
    end
    if (frames > clean_frames + passed) begin
      note_error($sformatf("case %0d: aligned %0d frames after the restart, %0d without the change, so more than %s markers passed over", sequence_cases, frames, clean_frames, (passed > 2) ? "three" : "two"));
    end
    if (marker < 0 && changed != aligned + 1) begin
      note_error($sformatf("case %0d: aligned on frame %0d, %0d frames after the restart (%0d without the change), so frame %0d is not in the first aligned interval", sequence_cases, aligned, frames, clean_frames, changed));
    end
    if (int'(list_value[1]) - align_starts != 1 || u_board.realignments - starts != 1) begin
      note_error($sformatf("case %0d: ALIGN_STARTS up by %0d and %0d alignments at the output, one expected", sequence_cases, int'(list_value[1]) - align_starts, u_board.realignments - starts));
    end
    if (list_value[3] != 8'hF2) begin
      note_error($sformatf("case %0d: ALIGN_STATUS %h, expected f2", sequence_cases, list_value[3]));
    end

    // No deskew_overflow within the accepted skew, and bad intervals from a number changed after the alignment
    if (sticky[3:0] != 4'h0) begin
      note_error($sformatf("case %0d: deskew_overflow %b on lanes within the accepted skew, leads %0d %0d %0d %0d", sequence_cases, sticky[3:0], lead[0], lead[1], lead[2], lead[3]));
    end
    if (sticky[5]) begin
      note_error($sformatf("case %0d: TOP_STICKY %h, hold limit reached", sequence_cases, sticky));
    end
    if (changed > aligned && (bad < 1 || bad > 2)) begin
      note_error($sformatf("case %0d: %0d bad intervals for the number changed after the alignment, 1 or 2 expected", sequence_cases, bad));
    end

    // Every valid symbol as sent
    if (u_board.wrong_valid != wrong) begin
      note_error($sformatf("case %0d: %0d symbols given as valid that are not the sent symbols of their lane and position", sequence_cases, u_board.wrong_valid - wrong));
    end
    checked_wrong = u_board.wrong_valid;
    u_board.resync_allowed = 1'b0;
  endtask

  // Change one number of each lane at its first, second and third marker after a restart, and after the
  // marker aligned on, one change each and two above on the lane that writes last, or every change with
  // +every_change
  task automatic run_sequence(input int s0, input int s1, input int s2, input int s3, input int rotation, input int reset_lane);
    int first_change;
    int last_change;
    set_skew(s0, s1, s2, s3);
    case (rotation)
      0: set_line(-300.0, 33.0, 1'b1);
      1: set_line(300.0, 30.0, 1'b1);
      default: set_line(50.0, 30.0, 1'b1);
    endcase
    every_change = $test$plusargs("every_change");
    sequence_cases = 0;
    checked_wrong = u_board.wrong_valid;
    sequence_from_reset(reset_lane, rotation);

    // Take the clean alignment's frame from a restart without a change
    restart_phase = quiet_phase();
    $display("restarts issued at stream phase %0d", restart_phase);
    sequence_case(0, 0, 0);
    for (int lane = 0; lane < 4; lane++) begin
      for (int marker = 1; marker <= 3; marker++) begin
        first_change = every_change ? 0 : (lane + marker + rotation) % 3;
        last_change = every_change ? CHANGE_TWO_ABOVE : first_change;
        for (int change = first_change; change <= last_change; change++) begin
          sequence_case(lane, marker, change);
        end
        if (!every_change && lane == last_writer()) begin
          sequence_case(lane, marker, CHANGE_TWO_ABOVE);
        end
      end
      first_change = every_change ? 0 : (lane + rotation) % 3;
      last_change = every_change ? CHANGE_TWO_ABOVE : first_change;
      for (int change = first_change; change <= last_change; change++) begin
        sequence_case(lane, -1, change);
      end
    end
    sequence_cases++;
    check_wrong_tail(u_board.wrong_valid);
    $display("%0d restarts, %0d symbols given as valid that are not the sent symbols", sequence_cases - 1, u_board.wrong_valid);

    // End with the checks of every run
    expected_starts = u_board.realignments - run_alignments;
    settle_status(1'b0);
    check_clean(1'b1);
  endtask

  // Leads of 506 to 516 on lane 1, which the alignment must refuse at every marker
  task automatic run_interval_leads();
    logic [7:0] value;
    int quiet;
    longint searched;
    for (int step = 0; step < 6; step++) begin
      if (step > 0) begin
        chain_reset();
      end
      set_skew(506 + 2 * step, 0, 506 + 2 * step, 506 + 2 * step);
      set_line(50.0, 30.0, 1'b1);
      bring_up();

      // Watch from the third marker interval of the search, once every lane holds two markers
      value = 8'h00;
      while (value[1:0] != 2'd1 && u_board.cycle - u_board.reset_cycle < ACQUIRE_FROM_RESET) begin
        ring_read(0, ALIGN_STATUS, value);
      end
      if (value[1:0] != 2'd1) begin
        note_error($sformatf("lead of %0d: ALIGN_STATUS %h, the search not seen", lead[1], value));
      end
      searched = u_board.cycle;
      wait_cycles(3 * 429);
      ring_set(0, TOP_STICKY, 8'hFF);

      // Read and clear TOP_STICKY once an interval at the slowest line
      quiet = 0;
      for (int interval = 0; interval < 20; interval++) begin
        wait_cycles(429);
        ring_read(0, TOP_STICKY, value);
        ring_set(0, TOP_STICKY, 8'hFF);
        quiet += (value[3:0] != 4'b0010) ? 1 : 0;
      end
      list_size = 0;
      list_add(0, ALIGN_STARTS);
      list_add(0, ALIGN_STATUS);
      list_run();
      $display("lead of %0d: %0d of 20 marker intervals without deskew_overflow on lane 1 alone, %0d alignment starts, ALIGN_STATUS %h, search from cycle %0d", lead[1], quiet, list_value[0], list_value[1], searched);
      if (quiet > 0) begin
        note_error($sformatf("lead of %0d: %0d of 20 marker intervals without deskew_overflow on lane 1 alone", lead[1], quiet));
      end
      if (list_value[0] != 8'h00 || list_value[1][1:0] != 2'd1) begin
        note_error($sformatf("lead of %0d: ALIGN_STARTS %0d and ALIGN_STATUS %h, no alignment expected", lead[1], list_value[0], list_value[1]));
      end
    end
  endtask

  // Put both resets on before the next run of a chained entry
  task automatic chain_reset();
    u_board.enabled = 1'b0;
    u_board.resync_allowed = 1'b1;
    u_board.forget();
    #(period_ns * real'(random_below(97)) / 100.0 + 0.19);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(2);
    ring_flush();
    expected_starts = 1;

    // Forget the last run's lane map and tolerated lane
    u_board.next_map = '{0, 1, 2, 3};
    u_board.tolerate_lane = -1;
    u_board.tolerate_any = 1'b0;
    $display("both resets on for the next run");
  endtask

  // Start each run in a process of its own
  // The simulator compiles a process as one function. With every run called from one process, that
  // function took most of the bench's build time, so each run waits here for its number instead.
  localparam int RUNS = 36;
  string run_table [RUNS] = '{
    "workload",
    "skew_max",
    "rate_slow",
    "registers",
    "reset_core",
    "reset_ring",
    "reset_both",
    "skip_diff",
    "corrupt",
    "lane_loss",
    "lane_map",
    "drops",
    "long_fill",
    "comma_offsets",
    "loss_slow",
    "loss_fast",
    "loss_spread",
    "loss_acquire",
    "loss_lagging",
    "thresholds_lagging",
    "loss_short",
    "idle_300",
    "idle_10000",
    "idle_200",
    "idle_264",
    "idle_clear",
    "idle_clear_same_cycle",
    "idle_exact",
    "idle_clear_return",
    "idle_ring_reset",
    "idle_frozen",
    "idle_core_reset",
    "seq_row25",
    "seq_lead464",
    "seq_lag464",
    "seq_interval"
  };
  int current_run = -1;
  bit run_over = 1'b0;

  initial forever begin
    wait (current_run == 0);
    run_workload();
    run_over = 1'b1;
    wait (current_run != 0);
  end

  initial forever begin
    wait (current_run == 1);
    run_skew_max();
    run_over = 1'b1;
    wait (current_run != 1);
  end

  initial forever begin
    wait (current_run == 2);
    run_rate_slow();
    run_over = 1'b1;
    wait (current_run != 2);
  end

  initial forever begin
    wait (current_run == 3);
    run_registers();
    run_over = 1'b1;
    wait (current_run != 3);
  end

  initial forever begin
    wait (current_run == 4);
    run_reset_core();
    run_over = 1'b1;
    wait (current_run != 4);
  end

  initial forever begin
    wait (current_run == 5);
    run_reset_ring();
    run_over = 1'b1;
    wait (current_run != 5);
  end

  initial forever begin
    wait (current_run == 6);
    run_reset_both();
    run_over = 1'b1;
    wait (current_run != 6);
  end

  initial forever begin
    wait (current_run == 7);
    run_skip_diff();
    run_over = 1'b1;
    wait (current_run != 7);
  end

  initial forever begin
    wait (current_run == 8);
    run_corrupt();
    run_over = 1'b1;
    wait (current_run != 8);
  end

  initial forever begin
    wait (current_run == 9);
    run_lane_loss();
    run_over = 1'b1;
    wait (current_run != 9);
  end

  initial forever begin
    wait (current_run == 10);
    run_lane_map();
    run_over = 1'b1;
    wait (current_run != 10);
  end

  initial forever begin
    wait (current_run == 11);
    run_drops();
    run_over = 1'b1;
    wait (current_run != 11);
  end

  initial forever begin
    wait (current_run == 12);
    run_long_fill();
    run_over = 1'b1;
    wait (current_run != 12);
  end

  initial forever begin
    wait (current_run == 13);
    run_comma_offsets();
    run_over = 1'b1;
    wait (current_run != 13);
  end

  initial forever begin
    wait (current_run == 14);
    run_losses(1'b0);
    run_over = 1'b1;
    wait (current_run != 14);
  end

  initial forever begin
    wait (current_run == 15);
    run_losses(1'b1);
    run_over = 1'b1;
    wait (current_run != 15);
  end

  initial forever begin
    wait (current_run == 16);
    run_loss_spread();
    run_over = 1'b1;
    wait (current_run != 16);
  end

  initial forever begin
    wait (current_run == 17);
    run_loss_acquire();
    run_over = 1'b1;
    wait (current_run != 17);
  end

  initial forever begin
    wait (current_run == 18);
    run_loss_lagging();
    run_over = 1'b1;
    wait (current_run != 18);
  end

  initial forever begin
    wait (current_run == 19);
    run_thresholds_lagging();
    run_over = 1'b1;
    wait (current_run != 19);
  end

  initial forever begin
    wait (current_run == 20);
    run_loss_short();
    run_over = 1'b1;
    wait (current_run != 20);
  end

  initial forever begin
    wait (current_run == 21);
    run_idle_loss(1, 300);
    run_over = 1'b1;
    wait (current_run != 21);
  end

  initial forever begin
    wait (current_run == 22);
    run_idle_loss(3, 10000);
    run_over = 1'b1;
    wait (current_run != 22);
  end

  initial forever begin
    wait (current_run == 23);
    run_idle_loss(2, 200);
    run_over = 1'b1;
    wait (current_run != 23);
  end

  initial forever begin
    wait (current_run == 24);
    run_idle_short_restarts(3, 264, 4);
    run_over = 1'b1;
    wait (current_run != 24);
  end

  initial forever begin
    wait (current_run == 25);
    run_idle_clear();
    run_over = 1'b1;
    wait (current_run != 25);
  end

  initial forever begin
    wait (current_run == 26);
    run_idle_clear_same_cycle();
    run_over = 1'b1;
    wait (current_run != 26);
  end

  initial forever begin
    wait (current_run == 27);
    run_idle_exact();
    run_over = 1'b1;
    wait (current_run != 27);
  end

  initial forever begin
    wait (current_run == 28);
    run_idle_clear_return();
    run_over = 1'b1;
    wait (current_run != 28);
  end

  initial forever begin
    wait (current_run == 29);
    run_idle_ring_reset();
    run_over = 1'b1;
    wait (current_run != 29);
  end

  initial forever begin
    wait (current_run == 30);
    run_idle_frozen();
    run_over = 1'b1;
    wait (current_run != 30);
  end

  initial forever begin
    wait (current_run == 31);
    run_idle_core_reset();
    run_over = 1'b1;
    wait (current_run != 31);
  end

  initial forever begin
    wait (current_run == 32);
    run_sequence(0, 100, 50, 20, 2, 0);
    run_over = 1'b1;
    wait (current_run != 32);
  end

  initial forever begin
    wait (current_run == 33);
    run_sequence(456, 460, 0, 464, 0, 2);
    run_over = 1'b1;
    wait (current_run != 33);
  end

  initial forever begin
    wait (current_run == 34);
    run_sequence(0, 464, 0, 0, 1, 1);
    run_over = 1'b1;
    wait (current_run != 34);
  end

  initial forever begin
    wait (current_run == 35);
    run_interval_leads();
    run_over = 1'b1;
    wait (current_run != 35);
  end

  // Run one named run
  task automatic run_named(input string name, input bit chained);
    if (chained && !(name inside {"comma_offsets", "loss_slow", "loss_fast", "loss_spread", "loss_acquire", "loss_lagging", "thresholds_lagging", "loss_short", "idle_300", "idle_10000", "idle_200", "idle_264", "idle_clear", "idle_clear_same_cycle", "idle_exact", "idle_clear_return", "idle_ring_reset", "idle_frozen", "idle_core_reset", "seq_row25", "seq_lead464", "seq_lag464"})) begin
      note_error($sformatf("run %s cannot follow another run", name));
      return;
    end
    current_run = -1;
    foreach (run_table[k]) begin
      if (run_table[k] == name) begin
        current_run = k;
      end
    end
    if (current_run < 0) begin
      note_error($sformatf("unknown test %s", name));
      return;
    end
    wait (run_over);
    run_over = 1'b0;
    current_run = -1;
  endtask

  // Start, watchdog and verdict

  // Cycles that a run may take before the watchdog ends it
  function automatic longint run_budget(input string name);
    case (name)
      "lane_loss", "comma_offsets": return 120000;
      "loss_slow", "loss_fast": return 200000;
      "seq_row25", "seq_lead464", "seq_lag464": return $test$plusargs("every_change") ? 250000 : 80000;
      "seq_interval": return 100000;
      default: return 60000;
    endcase
  endfunction

  string run_names [$];

  initial begin
    void'($value$plusargs("test=%s", test_name));

    // Split a chained entry such as skip_diff,comma_offsets
    begin
      int first;
      first = 0;
      for (int k = 0; k <= test_name.len(); k++) begin
        if (k == test_name.len() || test_name[k] == ",") begin
          run_names.push_back(test_name.substr(first, k - 1));
          first = k + 1;
        end
      end
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    bench_random = next_random(seed * 32'd2654435761 + 32'd12345);

    // Hold off the design's assertions until the power-up reset has acted
    // A start state of all ones shows the deskew checks stale pointers and fills before the reset
    // synchronizer passes the reset on.
    $assertoff(0, dut);
    ring_half_ns = 20.0 + real'(random_below(16)) * 0.001;
    $display("test %s, seed %0d, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, seed, period_ns, 2.0 * ring_half_ns);
    watchdog_cycles = 0;
    foreach (run_names[k]) begin
      watchdog_cycles += run_budget(run_names[k]);
    end
    if (test_name == "long_fill") begin
      watchdog_cycles = 2000;
      void'($value$plusargs("intervals=%d", watchdog_cycles));
      watchdog_cycles = watchdog_cycles * 450 + 20000;
    end

    fork
      forever begin
        #(period_ns / 2.0);
        core_clk = ~core_clk;
      end
      begin
        #(11.1);
        forever begin
          ring_clk = ~ring_clk;
          #(ring_half_ns);
        end
      end
      begin
        #(period_ns * real'(watchdog_cycles));
        $display("ERROR watchdog: the run passed %0d cycles", watchdog_cycles);
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    foreach (run_names[k]) begin
      if (k > 0) begin
        chain_reset();
      end
      $display("run %s", run_names[k]);
      run_named(run_names[k], k > 0);
    end

    $display("%s: %0d cycles, %0d alignments, %0d markers, %0d output symbols, largest hold %0d slots", test_name, u_board.cycle, u_board.realignments, u_board.markers, u_board.symbols, u_board.hold_max);
    if (u_board.errors + bench_errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d scoreboard errors, %0d bench errors", u_board.errors, bench_errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
