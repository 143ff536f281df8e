// Held register set copy test
`timescale 1ns/1ps
module cdr_rx_copy_tb;
  import cdr_tb_pkg::*;

  localparam int RING_RESET_CYCLES = 8;
  localparam int LOCK_WAIT_CYCLES = 6000;
  localparam int FINAL_CYCLES = 200;
  localparam int HISTORY = 4;
  localparam int MIN_RESETS_IN_WINDOW = 3;
  localparam int MIN_WRITTEN_IN_WINDOW = 1;
  localparam int MIN_LOADS = 20;
  localparam real PERIOD_NS = 7.5;
  localparam real RING_PERIOD_NS = 40.0;

  // Sets 0 to 3 are the lanes' held register sets, set 4 the root's
  localparam int SETS = 5;
  localparam int ROOT = 4;

  int resets = 32;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  initial begin
    #11.1;
    forever begin
      ring_clk = ~ring_clk;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // design ports
  logic [47:0] line_word [4];
  bit use_line = 1'b0;
  logic [47:0] sample_l0;
  logic [47:0] sample_l1;
  logic [47:0] sample_l2;
  logic [47:0] sample_l3;
  logic [71:0] link_sym;
  logic [7:0] link_valid;
  logic [3:0] link_err;
  logic [7:0] ring_data_in;
  logic ring_frame_in;
  logic [7:0] ring_data_out;
  logic ring_frame_out;
  logic [4:0] scan_out;

  assign sample_l0 = use_line ? line_word[0] : '0;
  assign sample_l1 = use_line ? line_word[1] : '0;
  assign sample_l2 = use_line ? line_word[2] : '0;
  assign sample_l3 = use_line ? line_word[3] : '0;

  // Ring input from the master, or from a burst of writes
  logic [7:0] master_data;
  logic master_frame;
  logic [7:0] burst_data = 8'h00;
  logic burst_frame = 1'b0;
  bit burst_on = 1'b0;

  assign ring_data_in = burst_on ? burst_data : master_data;
  assign ring_frame_in = burst_on ? burst_frame : master_frame;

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
    .sample_l0(line_word[0]),
    .sample_l1(line_word[1]),
    .sample_l2(line_word[2]),
    .sample_l3(line_word[3])
  );

  cdr_lock_ring u_ring (
    .ring_clk(ring_clk),
    .ring_data_in(master_data),
    .ring_frame_in(master_frame),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out)
  );

  // Probes of the held sets and their handshakes
  // The lane's core copy holds the gains decoded, so the held set is compared with the loads, and the core
  // copy with its own input.
  logic [31:0] held [SETS];
  logic start [SETS];
  logic request [SETS];
  logic take [SETS];
  logic block_reset_n [SETS];
  logic [63:0] copy_in [SETS];
  logic [63:0] copy_out [SETS];
  logic [3:0] sym_lock;

  assign held[0] = 32'(dut.u_lane0.u_ring.config_hold);
  assign held[1] = 32'(dut.u_lane1.u_ring.config_hold);
  assign held[2] = 32'(dut.u_lane2.u_ring.config_hold);
  assign held[3] = 32'(dut.u_lane3.u_ring.config_hold);
  assign held[ROOT] = 32'(dut.u_ring_root.copy_hold);

  assign start[0] = dut.u_lane0.u_ring.config_start;
  assign start[1] = dut.u_lane1.u_ring.config_start;
  assign start[2] = dut.u_lane2.u_ring.config_start;
  assign start[3] = dut.u_lane3.u_ring.config_start;
  assign start[ROOT] = dut.u_ring_root.copy_start;
  assign request[0] = dut.u_lane0.u_ring.config_request;
  assign request[1] = dut.u_lane1.u_ring.config_request;
  assign request[2] = dut.u_lane2.u_ring.config_request;
  assign request[3] = dut.u_lane3.u_ring.config_request;
  assign request[ROOT] = dut.u_ring_root.copy_req;
  assign take[0] = dut.u_lane0.u_ring.config_land;
  assign take[1] = dut.u_lane1.u_ring.config_land;
  assign take[2] = dut.u_lane2.u_ring.config_land;
  assign take[3] = dut.u_lane3.u_ring.config_land;
  assign take[ROOT] = dut.u_ring_root.copy_capture;
  assign block_reset_n[0] = dut.u_lane0.u_ring.ring_rst_n;
  assign block_reset_n[1] = dut.u_lane1.u_ring.ring_rst_n;
  assign block_reset_n[2] = dut.u_lane2.u_ring.ring_rst_n;
  assign block_reset_n[3] = dut.u_lane3.u_ring.ring_rst_n;
  assign block_reset_n[ROOT] = dut.u_ring_root.ring_rst_n;

  assign copy_in[0] = 64'(dut.u_lane0.u_ring.u_core_config.d);
  assign copy_in[1] = 64'(dut.u_lane1.u_ring.u_core_config.d);
  assign copy_in[2] = 64'(dut.u_lane2.u_ring.u_core_config.d);
  assign copy_in[3] = 64'(dut.u_lane3.u_ring.u_core_config.d);
  assign copy_in[ROOT] = 64'(dut.u_ring_root.u_core_settings.d);
  assign copy_out[0] = 64'(dut.u_lane0.u_ring.core_config);
  assign copy_out[1] = 64'(dut.u_lane1.u_ring.core_config);
  assign copy_out[2] = 64'(dut.u_lane2.u_ring.core_config);
  assign copy_out[3] = 64'(dut.u_lane3.u_ring.core_config);
  assign copy_out[ROOT] = 64'(dut.u_ring_root.core_settings);
  assign sym_lock = {dut.u_lane3.sym_lock, dut.u_lane2.sym_lock, dut.u_lane1.sym_lock, dut.u_lane0.sym_lock};

  string set_name [SETS] = '{"lane 0", "lane 1", "lane 2", "lane 3", "root"};
  longint edge_count = 0;
  longint ring_edges = 0;
  int errors = 0;
  int errors_shown [SETS + 1] = '{0, 0, 0, 0, 0, 0};

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  // Show the first errors of every set, so that each set that fails is named
  task automatic fail(input int set, input string text);
    errors++;
    errors_shown[set]++;
    if (errors_shown[set] <= 8) begin
      $display("ERROR ring edge %0d: %s", ring_edges, text);
    end
  endtask

  // Every change of a held set comes at a ring_clk edge where its start was high outside the ring reset
  // The start and the reset are sampled at the falling edge before the rising edge that they act at, the set
  // at the falling edge after it. The check starts at each set's first load, since the sets are unknown until
  // then. Each load is kept for the takes, and the first one holds the defaults.
  logic [31:0] held_before [SETS];
  logic start_before [SETS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic reset_before [SETS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  bit started [SETS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic [31:0] defaults [SETS];
  logic [31:0] loaded [SETS][HISTORY];
  int loads [SETS] = '{0, 0, 0, 0, 0};
  int changes_outside [SETS] = '{0, 0, 0, 0, 0};

  // Takes, checked once the loads before them are kept
  bit take_pending [SETS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic [31:0] held_at_take [SETS];
  int takes [SETS] = '{0, 0, 0, 0, 0};
  int takes_torn [SETS] = '{0, 0, 0, 0, 0};

  always @(negedge ring_clk) begin
    bit loading;
    bit whole;
    for (int set = 0; set < SETS; set++) begin
      loading = start_before[set] === 1'b1 && reset_before[set] === 1'b1;
      if (started[set] && held[set] !== held_before[set] && !loading) begin
        changes_outside[set]++;
        fail(set, $sformatf("%s held set changed from %h to %h without a start outside reset, start %b, ring_rst_n %b",
          set_name[set], held_before[set], held[set], start_before[set], reset_before[set]));
      end
      if (loading) begin
        for (int k = HISTORY - 1; k > 0; k--) begin
          loaded[set][k] = loaded[set][k - 1];
        end
        loaded[set][0] = held[set];
        if (!started[set]) begin
          defaults[set] = held[set];
        end
        loads[set]++;
        started[set] = 1'b1;
      end

      // Every take is of a set as it was held whole at a load
      if (take_pending[set]) begin
        whole = 1'b0;
        for (int k = 0; k < HISTORY && k < loads[set]; k++) begin
          whole |= loaded[set][k] === held_at_take[set];
        end
        if (!whole) begin
          takes_torn[set]++;
          fail(set, $sformatf("%s core side takes %h, which was held at none of the last loads (the last %h)", set_name[set],
            held_at_take[set], loaded[set][0]));
        end
        take_pending[set] = 1'b0;
      end
      held_before[set] = held[set];
      start_before[set] = start[set];
      reset_before[set] = block_reset_n[set];
    end
  end

  // Windows from the request to the take, and the takes
  // The take enable is sampled at the falling edge of core_clk before the rising edge that it acts at, the held
  // set and the core copy's input at that rising edge, and the core copy at the falling edge after it. A window
  // opens when the request rises and closes at the take; a ring reset that reaches the block while it is open
  // falls inside it.
  logic take_armed [SETS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic request_before [SETS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  bit take_done [SETS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic [63:0] copy_at_take [SETS];
  int requests [SETS] = '{0, 0, 0, 0, 0};
  int copies_wrong [SETS] = '{0, 0, 0, 0, 0};
  bit window_open [SETS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  bit window_hit [SETS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  bit hit_written [SETS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  int resets_in_window [SETS] = '{0, 0, 0, 0, 0};
  int written_in_window [SETS] = '{0, 0, 0, 0, 0};

  always @(posedge core_clk) begin
    edge_count++;
    for (int set = 0; set < SETS; set++) begin
      if (take_armed[set] === 1'b1) begin
        held_at_take[set] = held[set];
        copy_at_take[set] = copy_in[set];
        take_pending[set] = 1'b1;
        take_done[set] = 1'b1;
        takes[set]++;
        window_open[set] = 1'b0;
        window_hit[set] = 1'b0;
      end
    end
  end

  always @(negedge core_clk) begin
    for (int set = 0; set < SETS; set++) begin
      if (take_done[set] && copy_out[set] !== copy_at_take[set]) begin
        copies_wrong[set]++;
        fail(set, $sformatf("%s core copy holds %h after the take of %h", set_name[set], copy_out[set], copy_at_take[set]));
      end
      take_done[set] = 1'b0;

      // Open a window at a rising request
      if (request[set] === 1'b1 && request_before[set] !== 1'b1) begin
        requests[set]++;
        window_open[set] = 1'b1;
        window_hit[set] = 1'b0;
      end

      // Count a ring reset that reaches the block inside the window, and whether the set was written
      if (window_open[set] && block_reset_n[set] === 1'b0 && !window_hit[set]) begin
        resets_in_window[set]++;
        hit_written[set] = held[set] !== defaults[set];
        written_in_window[set] += int'(hit_written[set]);
        window_hit[set] = 1'b1;
      end
      request_before[set] = request[set];
      take_armed[set] = take[set];
    end
  end

  // Registers that the writes change in turn, each with two values other than its reset value
  int lane_addresses [5] = '{PROP_SHIFT, FREQ_SHIFT, RAMP_SHIFT, EB_LOW, EB_HIGH};
  int lane_values [5][2] = '{'{5, 7}, '{11, 13}, '{19, 21}, '{19, 21}, '{27, 29}};
  int root_addresses [3] = '{ALIGN_CONTROL, LANE_MAP, FILL_LIMIT};
  int root_values [3][2] = '{'{8'h21, 8'h43}, '{8'h1B, 8'h4E}, '{8'hE8, 8'hF8}};
  int write_count = 0;
  int burst_writes = 0;

  // Pick the next write to a set
  task automatic next_write(input int set, output int node, output int address, output int data);
    int choice;
    choice = write_count++;
    if (set == ROOT) begin
      node = 0;
      address = root_addresses[choice % 3];
      data = root_values[choice % 3][(choice / 3) % 2];
    end else begin
      node = set + 1;
      address = lane_addresses[choice % 5];
      data = lane_values[choice % 5][(choice / 5) % 2];
    end
  endtask

  // Write one register of every set through the master
  task automatic write_every_set();
    int node;
    int address;
    int data;
    for (int set = 0; set < SETS; set++) begin
      next_write(set, node, address, data);
      u_ring.write(node, address, data);
    end
  endtask

  // Send three writes to one set back to back, without waiting for their replies
  // The copies of the second and third write wait for the handshake before them, so the third request rises
  // after the packets have left the ring input. A reset then drops the packets still on the ring, as it does
  // every packet during a ring reset.
  task automatic send_burst(input int set);
    logic [31:0] packet;
    int node;
    int address;
    int data;
    wait (!u_ring.busy);
    burst_on = 1'b1;
    for (int write = 0; write < 3; write++) begin
      next_write(set, node, address, data);
      packet = {1'b1, 4'b0000, 3'(node), 8'(address), 8'(data), 8'h00};
      for (int word = 0; word < 4; word++) begin
        @(negedge ring_clk);
        burst_data = packet[31 - 8 * word -: 8];
        burst_frame = (word == 0);
      end
      burst_writes++;
    end
    @(negedge ring_clk);
    burst_data = 8'h00;
    burst_frame = 1'b0;
    burst_on = 1'b0;
  endtask

  // Both resets as at power-up
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES + 1) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // Count of ring_clk cycles in words
  function automatic string cycles(input int count);
    return $sformatf("%0d ring_clk cycle%s", count, (count == 1) ? "" : "s");
  endfunction

  // One ring reset alone, from now for its length, released at a falling edge
  int packets_in_reset = 0;

  task automatic ring_reset(input int number, input string place);
    int length;
    int hits_before [SETS];
    realtime fall;
    string sets_hit;

    hits_before = resets_in_window;
    length = RING_RESET_CYCLES + number % 5;
    packets_in_reset += int'(u_ring.busy || burst_on);

    // Assert the pin alone
    ring_rst_n = 1'b0;
    fall = $realtime;
    $display("reset %0d: ring reset alone at ring edge %0d, %s, sym_lock %b", number, ring_edges, place, sym_lock);

    // Report the windows it fell in once it has reached every block
    repeat (6) @(negedge ring_clk);
    sets_hit = "";
    for (int set = 0; set < SETS; set++) begin
      if (resets_in_window[set] != hits_before[set]) begin
        sets_hit = {sets_hit, " ", set_name[set], hit_written[set] ? " (written)" : " (defaults)"};
      end
    end
    $display("reset %0d: inside the request-to-take window of:%s", number, (sets_hit == "") ? " none" : sets_hit);

    // Release it after its length
    #(fall + real'(length) * RING_PERIOD_NS - $realtime);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    $display("reset %0d: released after %0.1f ns", number, $realtime - fall);
  endtask

  // Release lengths before a reset aimed at the copy of the defaults, in ring_clk cycles
  // The blocks leave reset only for a release of two cycles or more, the lanes request their copy as a
  // release of two cycles ends at them, the root as a release of four ends.
  int release_cycles [8] = '{2, 4, 1, 2, 4, 3, 2, 4};

  // Ring cycles from the end of a burst to the reset, for each set, and the steps around them
  // With no step the reset reaches the block as the third request of the burst rises.
  int burst_aims [SETS] = '{1, 2, 3, 4, 1};
  int burst_steps [8] = '{0, -1, 0, 1, 0, 2, 0, -2};

  initial begin
    int waited;
    int aim;
    int round;
    int set;
    int delay;

    void'($value$plusargs("resets=%d", resets));
    $display("copy: legal line, %0d ring resets alone, held register sets watched at every edge", resets);
    u_line.skew = '{0, 40, 80, 120};
    u_line.offset_ppm = -200.0;
    u_line.jitter_on = 1'b1;
    u_line.start(64'd8192);
    use_line = 1'b1;
    power_up();

    // Lock on the live line
    waited = 0;
    while (sym_lock !== 4'b1111 && waited < LOCK_WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
    end
    if (sym_lock !== 4'b1111) begin
      fail(SETS, $sformatf("sym_lock %b within %0d cycles of the reset, 1111 expected", sym_lock, LOCK_WAIT_CYCLES));
    end
    $display("copy: every lane locked at edge %0d", edge_count);

    // Ring resets in rounds of four: after a burst, after another burst, at a free point, and a few cycles
    // after the release of that one, at the copy of the defaults
    for (int number = 0; number < resets; number++) begin
      aim = (number + 1) % 4;
      round = number / 4;
      if (aim == 0) begin
        // Vary the phase of the pin within the cycle
        repeat (release_cycles[round % 8]) @(negedge ring_clk);
        #(1.0 + real'(number % 5) * 3.0);
        ring_reset(number, $sformatf("%s after the release of reset %0d, aimed at the copy of the defaults",
          cycles(release_cycles[round % 8]), number - 1));
        continue;
      end

      // Wait until packets are taken again, then change every set
      repeat (10) @(negedge ring_clk);
      write_every_set();
      repeat (20 + (number * 7) % 30) @(negedge ring_clk);
      if (aim == 3) begin
        #(real'((number * 173) % 400) / 10.0);
        ring_reset(number, "at a free point");
        continue;
      end

      // Aim at the third copy of a burst, the root and every lane in turn
      set = (aim == 1) ? round % SETS : (round + 2) % SETS;
      delay = burst_aims[set] + burst_steps[(round + aim) % 8];
      delay = (delay < 0) ? 0 : delay;
      // Assert the pin after the burst has left the ring input
      send_burst(set);
      repeat (delay) @(negedge ring_clk);
      #(1.0 + real'(number % 7) * 2.0);
      ring_reset(number, $sformatf("%s after a burst of three writes to %s", cycles(delay), set_name[set]));
    end

    // Let the packets be taken again, change every set and let the last copies land
    repeat (10) @(negedge ring_clk);
    write_every_set();
    repeat (FINAL_CYCLES) @(negedge ring_clk);
    $display("copy: sym_lock %b at the end", sym_lock);

    // Report and judge
    for (int set = 0; set < SETS; set++) begin
      $display("COPY %s: %0d loads, %0d requests, %0d takes, %0d changes without a start outside reset, %0d takes not held whole at a load, %0d core copies unlike their input, %0d resets inside the request-to-take window (%0d of them with a written set)",
        set_name[set], loads[set], requests[set], takes[set], changes_outside[set], takes_torn[set], copies_wrong[set],
        resets_in_window[set], written_in_window[set]);
      if (loads[set] < MIN_LOADS) begin
        fail(set, $sformatf("%s: %0d loads, at least %0d expected", set_name[set], loads[set], MIN_LOADS));
      end
      if (resets_in_window[set] < MIN_RESETS_IN_WINDOW) begin
        fail(set, $sformatf("%s: %0d resets inside the request-to-take window, at least %0d needed", set_name[set],
          resets_in_window[set], MIN_RESETS_IN_WINDOW));
      end
      if (written_in_window[set] < MIN_WRITTEN_IN_WINDOW) begin
        fail(set, $sformatf("%s: %0d resets inside the request-to-take window with a written set, at least %0d needed",
          set_name[set], written_in_window[set], MIN_WRITTEN_IN_WINDOW));
      end
    end
    $display("COPY ring %0d packets through the master, %0d failed, %0d burst writes, %0d resets with a packet being sent",
      u_ring.packets, u_ring.failures, burst_writes, packets_in_reset);
    if (u_ring.failures != 0) begin
      fail(SETS, $sformatf("%0d ring packets failed, the master sends none during a reset", u_ring.failures));
    end
    if (packets_in_reset != 0) begin
      fail(SETS, $sformatf("%0d resets asserted while a packet was being sent", packets_in_reset));
    end
    if (errors == 0) begin
      $display("COPY PASS");
    end else begin
      $display("COPY FAIL (%0d errors)", errors);
      $error("held register set copy test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 150000.0);
    $display("ERROR watchdog: 150000 cycles");
    $display("COPY FAIL (watchdog)");
    $error("held register set copy test did not finish");
    $finish;
  end

endmodule
