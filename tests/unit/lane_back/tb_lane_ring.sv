// Lane ring and ring node unit test

module tb_lane_ring;

  localparam int EB_DEPTH = 48;
  localparam int CONFIG_WIDTH = 28;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = {6'(EB_DEPTH / 2 + 4), 6'(EB_DEPTH / 2 - 4), 5'd20, 5'd12, 5'd6, 1'b0};

  logic        ring_clk;
  logic        core_clk;
  logic        ring_rst_n;
  logic        core_rst_n;
  logic [1:0]  lane_id;
  logic [7:0]  ring_data_in;
  logic        ring_frame_in;
  logic [7:0]  ring_data_out;
  logic        ring_frame_out;
  logic        loop_freeze;
  logic [11:0] prop_select;
  logic [11:0] freq_select;
  logic [11:0] ramp_select;
  logic [4:0]  prop_shift;
  logic [4:0]  freq_shift;
  logic [4:0]  ramp_shift;
  logic [5:0]  eb_low;
  logic [5:0]  eb_high;
  logic        reload_done;
  logic        comma_lock;
  logic        marker_lock;
  logic        eb_reading;
  logic        ev_eb_overflow;
  logic        ev_eb_underflow;
  logic        ev_lock_lost;
  logic [1:0]  ev_symbol_errors;
  logic        ev_skip_added;
  logic        ev_skip_removed;
  logic        ev_marker_miss;
  logic [6:0]  eb_fill;
  logic [17:0] phase;
  logic [23:0] frequency;

  cdr_lane_ring #(
    .EB_DEPTH(EB_DEPTH)
  ) dut (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .scan_en(1'b0),
    .lane_id(lane_id),
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .loop_freeze(loop_freeze),
    .prop_select(prop_select),
    .freq_select(freq_select),
    .ramp_select(ramp_select),
    .eb_low(eb_low),
    .eb_high(eb_high),
    .reload_done(reload_done),
    .comma_lock(comma_lock),
    .marker_lock(marker_lock),
    .eb_reading(eb_reading),
    .ev_eb_overflow(ev_eb_overflow),
    .ev_eb_underflow(ev_eb_underflow),
    .ev_lock_lost(ev_lock_lost),
    .ev_symbol_errors(ev_symbol_errors),
    .ev_skip_added(ev_skip_added),
    .ev_skip_removed(ev_skip_removed),
    .ev_marker_miss(ev_marker_miss),
    .ev_idle_restart(1'b0),
    .eb_fill(eb_fill),
    .phase(phase),
    .frequency(frequency)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  // Clocks with a wandering phase between the domains
  /* verilator lint_off ZERODLY */
  initial begin
    ring_clk = 1'b0;
    forever begin
      #(19.9 + 0.002 * $urandom_range(100));
      ring_clk = ~ring_clk;
    end
  end
  /* verilator lint_on ZERODLY */

  initial begin
    core_clk = 1'b0;
    forever #3.75 core_clk = ~core_clk;
  end

  // Ring registers as the ring side must hold them
  logic [7:0] ring_model [256];
  logic [7:0] write_mask [256];
  logic [2:0] node;

  assign node = {1'b0, lane_id} + 3'd1;

  function automatic logic [CONFIG_WIDTH-1:0] model_config();
    return {ring_model[6][5:0], ring_model[5][5:0], ring_model[4][4:0], ring_model[3][4:0], ring_model[2][4:0], ring_model[1][0]};
  endfunction

  task automatic reset_model();
    for (int address = 0; address < 256; address++) begin
      ring_model[address] = 8'd0;
      write_mask[address] = 8'd0;
    end
    ring_model[1] = {7'd0, CONFIG_DEFAULT[0]};
    ring_model[2] = {3'd0, CONFIG_DEFAULT[5:1]};
    ring_model[3] = {3'd0, CONFIG_DEFAULT[10:6]};
    ring_model[4] = {3'd0, CONFIG_DEFAULT[15:11]};
    ring_model[5] = {2'd0, CONFIG_DEFAULT[21:16]};
    ring_model[6] = {2'd0, CONFIG_DEFAULT[27:22]};
    write_mask[1] = 8'h01;
    write_mask[2] = 8'h1F;
    write_mask[3] = 8'h1F;
    write_mask[4] = 8'h1F;
    write_mask[5] = 8'h3F;
    write_mask[6] = 8'h3F;
  endtask

  // Register sets the core may take, in order
  logic [CONFIG_WIDTH-1:0] history[$];

  task automatic note_set();
    history.push_back(model_config());
  endtask

  // Ring monitor: every word passes unchanged but word 3 of a packet to this node
  logic [7:0] last_data;
  logic       last_frame;
  bit         last_valid = 0;
  bit         last_in_reset;
  int         position = -1;
  int         last_position = -1;
  bit         packet_hit;
  bit         last_hit;
  logic [7:0] word3_seen[$];

  initial forever begin
    @(posedge ring_clk);
    if (last_valid) begin
      if (last_in_reset) begin
        if (ring_data_out !== 8'd0 || ring_frame_out !== 1'b0) fail("ring output not 0 during ring reset");
      end else begin
        if (ring_frame_out !== last_frame) fail("frame bit changed by the node");
        if (last_position == 3 && last_hit) begin
          word3_seen.push_back(ring_data_out);
        end else if (ring_data_out !== last_data) begin
          fail($sformatf("word %02h passed as %02h", last_data, ring_data_out));
        end
      end
    end

    if (!ring_rst_n) begin
      position = -1;
      packet_hit = 0;
    end else if (ring_frame_in) begin
      position = 0;
      packet_hit = (ring_data_in[6:3] == 4'd0) && (ring_data_in[2:0] == node);
    end else if (position >= 0 && position < 3) begin
      position++;
    end else begin
      position = -1;
    end
    last_valid = 1;
    last_in_reset = !ring_rst_n;
    last_data = ring_data_in;
    last_frame = ring_frame_in;
    last_position = position;
    last_hit = packet_hit;
  end

  task automatic drive_word(input logic frame, input logic [7:0] data);
    @(negedge ring_clk);
    ring_frame_in = frame;
    ring_data_in = data;
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) drive_word(1'b0, 8'd0);
  endtask

  // One packet, answered by the node
  task automatic access(input bit write, input logic [7:0] address, input logic [7:0] write_data, output logic [7:0] answer);
    word3_seen.delete();
    drive_word(1'b1, {write, 4'd0, node});
    drive_word(1'b0, address);
    drive_word(1'b0, write_data);
    if (write) begin
      ring_model[address] = (ring_model[address] & ~write_mask[address]) | (write_data & write_mask[address]);
      if (address >= 8'd1 && address <= 8'd6) note_set();
    end
    drive_word(1'b0, 8'h5A);
    ring_idle(2);
    if (word3_seen.size() != 1) begin
      fail($sformatf("%0d answers to one packet", word3_seen.size()));
      answer = 8'hXX;
    end else begin
      answer = word3_seen.pop_front();
    end
  endtask

  task automatic read_register(input logic [7:0] address, output logic [7:0] value);
    access(1'b0, address, 8'hC3, value);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] answer;
    access(1'b1, address, value, answer);
    if (address >= 8'h01 && address <= 8'h06 && answer !== ring_model[address]) begin
      fail($sformatf("write to %02h answered %02h, expected %02h", address, answer, ring_model[address]));
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] answer;
    read_register(address, answer);
    if (answer !== value) fail($sformatf("register %02h reads %02h, expected %02h", address, answer, value));
  endtask

  // Core side events, counted as the lane ring registers them
  bit          random_events = 0;
  int          expected_symbol_errors;
  int          expected_skip_added;
  int          expected_skip_removed;
  int          expected_marker_misses;
  bit          core_reset_seen;

  task automatic clear_core_counts();
    expected_symbol_errors = 0;
    expected_skip_added = 0;
    expected_skip_removed = 0;
    expected_marker_misses = 0;
  endtask

  initial forever begin
    @(negedge core_clk);
    if (random_events) begin
      ev_symbol_errors = 2'($urandom_range(2));
      ev_skip_added = ($urandom_range(7) == 0);
      ev_skip_removed = ($urandom_range(5) == 0);
      ev_marker_miss = ($urandom_range(11) == 0);
    end
  end

  initial forever begin
    @(posedge core_clk);
    if (core_rst_n) begin
      expected_symbol_errors += int'(ev_symbol_errors);
      expected_skip_added += int'(ev_skip_added);
      expected_skip_removed += int'(ev_skip_removed);
      expected_marker_misses += int'(ev_marker_miss);
    end
  end

  task automatic stop_events();
    random_events = 0;
    @(negedge core_clk);
    ev_symbol_errors = 2'd0;
    ev_skip_added = 1'b0;
    ev_skip_removed = 1'b0;
    ev_marker_miss = 1'b0;
  endtask

  function automatic int saturate(input int value, input int limit);
    return (value > limit) ? limit : value;
  endfunction

  task automatic check_counters();
    logic [7:0] low_byte;
    logic [7:0] high_byte;
    ring_idle(40);
    expect_register(8'h0B, 8'(saturate(expected_skip_added, 255)));
    expect_register(8'h0C, 8'(saturate(expected_skip_removed, 255)));
    expect_register(8'h0D, 8'(saturate(expected_marker_misses, 255)));
    read_register(8'h09, low_byte);
    read_register(8'h0A, high_byte);
    if ({high_byte, low_byte} !== 16'(saturate(expected_symbol_errors, 65535))) begin
      fail($sformatf("symbol errors read %0d, expected %0d", {high_byte, low_byte}, expected_symbol_errors));
    end
  endtask

  task automatic pulse_event(input int which);
    @(negedge core_clk);
    case (which)
      0: ev_eb_overflow = 1'b1;
      1: ev_eb_underflow = 1'b1;
      default: ev_lock_lost = 1'b1;
    endcase
    @(negedge core_clk);
    ev_eb_overflow = 1'b0;
    ev_eb_underflow = 1'b0;
    ev_lock_lost = 1'b0;
  endtask

  // Core copies: one set at a time, in the order of the ring writes
  logic [CONFIG_WIDTH-1:0] core_set;
  logic [CONFIG_WIDTH-1:0] last_core_set;
  int                      history_index;
  bit                      awaiting_reload;
  int                      set_changes;

  // Read the gains back from their selects
  // A select that is not one-hot in both of its groups reads as unknown.
  function automatic logic [4:0] shift_of(input logic [11:0] select);
    logic [4:0] shift;
    shift = 'x;
    for (int high = 0; high < 4; high++) begin
      for (int low = 0; low < 8; low++) begin
        if (select === {4'b0001 << high, 8'b0000_0001 << low}) shift = 5'(8 * high + low);
      end
    end
    return shift;
  endfunction

  assign prop_shift = shift_of(prop_select);
  assign freq_shift = shift_of(freq_select);
  assign ramp_shift = shift_of(ramp_select);
  assign core_set = {eb_high, eb_low, ramp_shift, freq_shift, prop_shift, loop_freeze};

  initial forever begin
    @(posedge core_clk);
    if (!core_rst_n) begin
      awaiting_reload = 1;
      core_reset_seen = 1;
    end else if (awaiting_reload) begin
      if (reload_done === 1'b1) begin
        awaiting_reload = 0;
      end else begin
        if (loop_freeze !== 1'b1) fail("loop not frozen before the reload");
        if (core_set[CONFIG_WIDTH-1:1] !== CONFIG_DEFAULT[CONFIG_WIDTH-1:1]) fail("copies left their defaults before the reload");
      end
    end
    if (core_rst_n && reload_done === 1'b1 && core_set !== last_core_set) begin
      int found;
      found = -1;
      for (int index = 0; index < history.size(); index++) begin
        if (history[index] == core_set && found < 0 && (index >= history_index || core_reset_seen)) found = index;
      end
      if (found < 0) begin
        fail($sformatf("core took a register set %07h that the ring never held", core_set));
      end else begin
        history_index = found;
      end
      core_reset_seen = 0;
      set_changes++;
    end
    if ($isunknown({core_set, reload_done}) && core_rst_n) fail("unknown core output");
    last_core_set = core_set;
  end

  task automatic wait_for_copy();
    int waited;
    waited = 0;
    while ((reload_done !== 1'b1 || core_set !== model_config()) && waited < 400) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= 400) begin
      fail($sformatf("core copies %07h never reached the ring set %07h", core_set, model_config()));
    end
  endtask

  // Sticky rule: an arriving event wins over a clear in the same cycle
  int coincidences = 0;

  logic [2:0] sticky_clear_seen;
  logic [2:0] sticky_set_seen;
  bit         sticky_check;

  initial forever begin
    @(posedge ring_clk);
    sticky_check = ring_rst_n;
    sticky_clear_seen = (dut.reg_write && dut.reg_addr == 8'h08) ? dut.reg_wdata[2:0] : 3'd0;
    sticky_set_seen = dut.snapshot_load ? dut.held[95:93] : 3'd0;
    if (ring_rst_n && (sticky_clear_seen & sticky_set_seen) != 3'd0) coincidences++;
    @(negedge ring_clk);
    if (sticky_check) begin
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        if (sticky_set_seen[bit_index] && dut.sticky[bit_index] !== 1'b1) fail("event lost to a clear");
        if (sticky_clear_seen[bit_index] && !sticky_set_seen[bit_index] && dut.sticky[bit_index] !== 1'b0) fail("clear without effect");
      end
    end
  end

  // Reset tasks at the minimum length and more
  task automatic core_reset(input int cycles);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset(input int cycles);
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_frame_in = 1'b0;
    ring_data_in = 8'd0;
    reset_model();
    note_set();
    repeat (cycles) @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Tests
  bit [1:0]   lane_number;
  logic [7:0] value;
  logic [7:0] low_byte;
  logic [7:0] middle_byte;
  logic [7:0] high_byte;

  initial begin
    ring_rst_n = 1'b0;
    core_rst_n = 1'b0;
    ring_data_in = 8'd0;
    ring_frame_in = 1'b0;
    comma_lock = 1'b1;
    marker_lock = 1'b0;
    eb_reading = 1'b1;
    ev_eb_overflow = 1'b0;
    ev_eb_underflow = 1'b0;
    ev_lock_lost = 1'b0;
    ev_symbol_errors = 2'd0;
    ev_skip_added = 1'b0;
    ev_skip_removed = 1'b0;
    ev_marker_miss = 1'b0;
    eb_fill = 7'd24;
    phase = 18'h2A5C3;
    frequency = 24'hF0E1D2;
    if (!$value$plusargs("lane=%d", lane_number)) lane_number = 2'($urandom_range(3));
    lane_id = lane_number;
    history_index = 0;
    set_changes = 0;
    last_core_set = '0;
    reset_model();
    note_set();
    clear_core_counts();
    $display("lane ring test, lane %0d", lane_id);

    // Both resets at their minimum length
    repeat (8) @(negedge ring_clk);
    fork
      ring_reset(8);
      core_reset(8);
    join
    reset_model();

    $display("reset values and every register");
    wait_for_copy();
    ring_idle(40);
    expect_register(8'h00, {5'd0, node});
    for (int address = 1; address <= 6; address++) expect_register(8'(address), ring_model[address]);
    expect_register(8'h07, 8'h0D);
    expect_register(8'h08, 8'h00);
    expect_register(8'h09, 8'h00);
    expect_register(8'h0A, 8'h00);
    expect_register(8'h0B, 8'h00);
    expect_register(8'h0C, 8'h00);
    expect_register(8'h0D, 8'h00);
    expect_register(8'h0E, 8'd24);
    expect_register(8'h0F, 8'h00);
    expect_register(8'h10, 8'hC3);
    expect_register(8'h11, 8'hA5);
    expect_register(8'h12, 8'h02);
    expect_register(8'h13, 8'hD2);
    expect_register(8'h14, 8'hE1);
    expect_register(8'h15, 8'hF0);
    for (int address = 22; address < 32; address++) expect_register(8'(address), 8'h00);
    expect_register(8'hFF, 8'h00);

    $display("writes to every register");
    for (int round = 0; round < 4; round++) begin
      for (int address = 0; address < 8'h18; address++) begin
        write_register(8'(address), 8'($urandom));
      end
      write_register(8'h80, 8'hFF);
      for (int address = 1; address <= 6; address++) expect_register(8'(address), ring_model[address]);
      expect_register(8'h00, {5'd0, node});
      expect_register(8'h80, 8'h00);
      wait_for_copy();
    end

    $display("back-to-back packets and packets for other nodes");
    word3_seen.delete();
    ring_model[2] = 8'h11;
    note_set();
    drive_word(1'b1, {1'b1, 4'd0, node});
    drive_word(1'b0, 8'h02);
    drive_word(1'b0, 8'h11);
    drive_word(1'b0, 8'h00);
    drive_word(1'b1, {1'b0, 4'd0, node});
    drive_word(1'b0, 8'h02);
    drive_word(1'b0, 8'h00);
    drive_word(1'b0, 8'h00);
    drive_word(1'b1, {1'b1, 4'd0, node + 3'd1});
    drive_word(1'b0, 8'h03);
    drive_word(1'b0, 8'h07);
    drive_word(1'b0, 8'h77);
    drive_word(1'b1, {1'b1, 4'd5, node});
    drive_word(1'b0, 8'h03);
    drive_word(1'b0, 8'h07);
    drive_word(1'b0, 8'h66);
    drive_word(1'b1, {1'b0, 4'd0, node});
    drive_word(1'b0, 8'h03);
    drive_word(1'b0, 8'h00);
    drive_word(1'b0, 8'h00);
    ring_idle(2);
    if (word3_seen.size() != 3) begin
      fail($sformatf("%0d answers to three packets for this node", word3_seen.size()));
    end else begin
      if (word3_seen[0] !== 8'h11) fail("write answer in a burst");
      if (word3_seen[1] !== 8'h11) fail("read answer in a burst");
      if (word3_seen[2] !== ring_model[3]) fail("register changed by a packet for another node");
    end
    wait_for_copy();

    $display("packets cut short by a new frame");
    word3_seen.delete();
    drive_word(1'b1, {1'b1, 4'd0, node});
    drive_word(1'b0, 8'h02);
    drive_word(1'b1, {1'b0, 4'd0, node + 3'd2});
    drive_word(1'b0, 8'h02);
    drive_word(1'b0, 8'h00);
    drive_word(1'b0, 8'h3C);
    drive_word(1'b1, {1'b0, 4'd0, node});
    drive_word(1'b0, 8'h02);
    drive_word(1'b0, 8'h00);
    drive_word(1'b1, {1'b0, 4'd0, node + 3'd1});
    drive_word(1'b0, 8'h00);
    drive_word(1'b0, 8'h00);
    drive_word(1'b0, 8'h00);
    ring_idle(2);
    if (word3_seen.size() != 0) fail("a cut packet was answered");
    expect_register(8'h02, ring_model[2]);

    $display("counters and saturation");
    clear_core_counts();
    random_events = 1;
    repeat (3000) @(negedge core_clk);
    stop_events();
    check_counters();
    ev_skip_added = 1'b1;
    ev_skip_removed = 1'b1;
    ev_marker_miss = 1'b1;
    ev_symbol_errors = 2'd2;
    repeat (33000) @(negedge core_clk);
    stop_events();
    check_counters();

    $display("wide readbacks captured at their lowest byte");
    phase = 18'h1B2C3;
    frequency = 24'h123456;
    ring_idle(40);
    read_register(8'h10, low_byte);
    read_register(8'h13, value);
    if (value !== 8'h56) fail("frequency low byte");
    phase = 18'h35F0E;
    frequency = 24'hABCDEF;
    ring_idle(40);
    read_register(8'h11, middle_byte);
    read_register(8'h12, high_byte);
    if ({high_byte, middle_byte, low_byte} !== 24'h01B2C3) fail("phase bytes from two snapshots");
    expect_register(8'h14, 8'h34);
    expect_register(8'h15, 8'h12);
    expect_register(8'h10, 8'h0E);
    expect_register(8'h11, 8'h5F);
    expect_register(8'h12, 8'h03);
    expect_register(8'h13, 8'hEF);
    expect_register(8'h15, 8'hAB);

    $display("sticky bits");
    for (int round = 0; round < 12; round++) begin
      int which;
      which = round % 3;
      repeat ($urandom_range(40)) @(negedge core_clk);
      pulse_event(which);
      ring_idle(30);
      expect_register(8'h08, 8'(1 << which));
      write_register(8'h08, 8'(~(1 << which)));
      expect_register(8'h08, 8'(1 << which));
      write_register(8'h08, 8'(1 << which));
      expect_register(8'h08, 8'h00);
    end
    pulse_event(0);
    pulse_event(1);
    pulse_event(2);
    ring_idle(30);
    expect_register(8'h08, 8'h07);
    write_register(8'h08, 8'h07);

    // Clear while events keep arriving until a clear meets an event
    for (int round = 0; round < 400 && coincidences < 3; round++) begin
      fork
        pulse_event($urandom_range(2));
        begin
          ring_idle($urandom_range(3));
          write_register(8'h08, 8'h07);
        end
      join
    end
    if (coincidences < 3) fail("no clear met an arriving event");
    ring_idle(30);
    write_register(8'h08, 8'h07);
    ring_idle(30);
    expect_register(8'h08, 8'h00);

    $display("core reset alone during copies and snapshots");
    for (int round = 0; round < 60; round++) begin
      random_events = 1;
      fork
        begin
          write_register(8'($urandom_range(1, 6)), 8'($urandom));
          write_register(8'($urandom_range(1, 6)), 8'($urandom));
        end
        begin
          repeat ($urandom_range(10, 80)) @(negedge core_clk);
          stop_events();
          repeat (2) @(negedge core_clk);
          core_reset(8 + $urandom_range(4));
          clear_core_counts();
        end
      join
      wait_for_copy();
      if (round % 10 == 0) begin
        check_counters();
        for (int address = 1; address <= 6; address++) expect_register(8'(address), ring_model[address]);
      end
    end

    $display("ring reset alone during copies and snapshots");
    for (int round = 0; round < 60; round++) begin
      fork
        begin
          write_register(8'($urandom_range(1, 6)), 8'($urandom));
          write_register(8'($urandom_range(1, 6)), 8'($urandom));
        end
      join_none
      repeat ($urandom_range(2, 9)) @(negedge ring_clk);
      disable fork;
      ring_reset(8 + $urandom_range(4));
      if (round % 2 == 0) begin
        // Access in the first cycle after the reset
        expect_register(8'h00, {5'd0, node});
      end
      wait_for_copy();
      if (reload_done !== 1'b1) fail("reload lost by a ring reset");
      if (round % 10 == 0) begin
        for (int address = 1; address <= 6; address++) expect_register(8'(address), ring_model[address]);
        check_counters();
      end
    end

    $display("both resets, in either order");
    for (int round = 0; round < 30; round++) begin
      write_register(8'h02, 8'($urandom));
      fork
        begin
          repeat ($urandom_range(20)) @(negedge core_clk);
          core_reset(8 + $urandom_range(30));
        end
        begin
          repeat ($urandom_range(3)) @(negedge ring_clk);
          ring_reset(8 + $urandom_range(4));
        end
      join
      clear_core_counts();
      wait_for_copy();
    end
    check_counters();
    expect_register(8'h07, 8'h0D);

    $display("%0d core register set changes checked, %0d clears met an event", set_changes, coincidences);
    if (errors != 0) begin
      $fatal(1, "lane ring test FAILED with %0d errors", errors);
    end
    $display("lane ring test PASSED");
    $finish;
  end

endmodule
