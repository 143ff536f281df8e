// Held status snapshot test
`timescale 1ns/1ps
module cdr_rx_snapshot_tb;
  import cdr_tb_pkg::*;

  localparam int RING_RESET_CYCLES = 8;
  localparam int LOCK_WAIT_CYCLES = 6000;
  localparam int FINAL_CYCLES = 4000;
  localparam int HISTORY = 4;
  localparam int MIN_RESETS_IN_WINDOW = 3;
  localparam int MIN_LOADS = 100;
  localparam real PERIOD_NS = 7.5;

  // Words 0 to 3 are the lanes' held status, word 4 the root's snapshot
  localparam int WORDS = 5;
  localparam int ROOT = 4;

  int resets = 30;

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
      #20.0;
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
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out)
  );

  // Probes of the held words and their handshakes
  // A lane holds its status with the events on top and idle_restart beside it, and the ring side loads the
  // status into its snapshot registers. The root holds its status and its sticky events, and the ring side
  // loads the status.
  logic [127:0] held [WORDS];
  logic [127:0] loaded [WORDS];
  logic [127:0] loaded_mask [WORDS];
  logic capture [WORDS];
  logic ack [WORDS];
  logic load [WORDS];
  logic block_reset_n [WORDS];
  logic [3:0] sym_lock;

  assign held[0] = 128'({dut.u_lane0.u_ring.held_idle_restart, dut.u_lane0.u_ring.held});
  assign held[1] = 128'({dut.u_lane1.u_ring.held_idle_restart, dut.u_lane1.u_ring.held});
  assign held[2] = 128'({dut.u_lane2.u_ring.held_idle_restart, dut.u_lane2.u_ring.held});
  assign held[3] = 128'({dut.u_lane3.u_ring.held_idle_restart, dut.u_lane3.u_ring.held});
  assign held[ROOT] = 128'({dut.u_ring_root.sticky_snapshot, dut.u_ring_root.core_snapshot});

  assign loaded[0] = 128'({dut.u_lane0.u_ring.snapshot_frequency, dut.u_lane0.u_ring.snapshot_phase, dut.u_lane0.u_ring.snapshot_fill,
    dut.u_lane0.u_ring.snapshot_marker_misses, dut.u_lane0.u_ring.snapshot_skip_removed, dut.u_lane0.u_ring.snapshot_skip_added,
    dut.u_lane0.u_ring.snapshot_symbol_errors, dut.u_lane0.u_ring.snapshot_status});
  assign loaded[1] = 128'({dut.u_lane1.u_ring.snapshot_frequency, dut.u_lane1.u_ring.snapshot_phase, dut.u_lane1.u_ring.snapshot_fill,
    dut.u_lane1.u_ring.snapshot_marker_misses, dut.u_lane1.u_ring.snapshot_skip_removed, dut.u_lane1.u_ring.snapshot_skip_added,
    dut.u_lane1.u_ring.snapshot_symbol_errors, dut.u_lane1.u_ring.snapshot_status});
  assign loaded[2] = 128'({dut.u_lane2.u_ring.snapshot_frequency, dut.u_lane2.u_ring.snapshot_phase, dut.u_lane2.u_ring.snapshot_fill,
    dut.u_lane2.u_ring.snapshot_marker_misses, dut.u_lane2.u_ring.snapshot_skip_removed, dut.u_lane2.u_ring.snapshot_skip_added,
    dut.u_lane2.u_ring.snapshot_symbol_errors, dut.u_lane2.u_ring.snapshot_status});
  assign loaded[3] = 128'({dut.u_lane3.u_ring.snapshot_frequency, dut.u_lane3.u_ring.snapshot_phase, dut.u_lane3.u_ring.snapshot_fill,
    dut.u_lane3.u_ring.snapshot_marker_misses, dut.u_lane3.u_ring.snapshot_skip_removed, dut.u_lane3.u_ring.snapshot_skip_added,
    dut.u_lane3.u_ring.snapshot_symbol_errors, dut.u_lane3.u_ring.snapshot_status});
  assign loaded[ROOT] = 128'(dut.u_ring_root.ring_status);

  // The lane's snapshot registers take the status below the events, the root's its 90 status bits
  assign loaded_mask[0] = (128'(1) << 93) - 128'(1);
  assign loaded_mask[1] = (128'(1) << 93) - 128'(1);
  assign loaded_mask[2] = (128'(1) << 93) - 128'(1);
  assign loaded_mask[3] = (128'(1) << 93) - 128'(1);
  assign loaded_mask[ROOT] = (128'(1) << 90) - 128'(1);

  assign capture[0] = dut.u_lane0.u_ring.status_capture;
  assign capture[1] = dut.u_lane1.u_ring.status_capture;
  assign capture[2] = dut.u_lane2.u_ring.status_capture;
  assign capture[3] = dut.u_lane3.u_ring.status_capture;
  assign capture[ROOT] = dut.u_ring_root.snap_capture;
  assign ack[0] = dut.u_lane0.u_ring.status_ack;
  assign ack[1] = dut.u_lane1.u_ring.status_ack;
  assign ack[2] = dut.u_lane2.u_ring.status_ack;
  assign ack[3] = dut.u_lane3.u_ring.status_ack;
  assign ack[ROOT] = dut.u_ring_root.snap_ack;
  assign load[0] = dut.u_lane0.u_ring.snapshot_load;
  assign load[1] = dut.u_lane1.u_ring.snapshot_load;
  assign load[2] = dut.u_lane2.u_ring.snapshot_load;
  assign load[3] = dut.u_lane3.u_ring.snapshot_load;
  assign load[ROOT] = dut.u_ring_root.snap_take;
  assign block_reset_n[0] = dut.u_lane0.u_ring.core_rst_n;
  assign block_reset_n[1] = dut.u_lane1.u_ring.core_rst_n;
  assign block_reset_n[2] = dut.u_lane2.u_ring.core_rst_n;
  assign block_reset_n[3] = dut.u_lane3.u_ring.core_rst_n;
  assign block_reset_n[ROOT] = dut.u_ring_root.core_rst_n;
  assign sym_lock = {dut.u_lane3.sym_lock, dut.u_lane2.sym_lock, dut.u_lane1.sym_lock, dut.u_lane0.sym_lock};

  string word_name [WORDS] = '{"lane 0", "lane 1", "lane 2", "lane 3", "root"};
  longint edge_count = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    edge_count++;
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 30) begin
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endtask

  // Every change of a held word comes at an edge where its capture enable was high
  // The enable is sampled at the falling edge before the rising edge that it acts at. The check starts at
  // each word's first capture, since the words are unknown until then. Each capture is kept for the loads.
  logic [127:0] held_before [WORDS];
  logic capture_before [WORDS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  bit started [WORDS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic [127:0] captured [WORDS][HISTORY];
  int captures [WORDS] = '{0, 0, 0, 0, 0};
  int changes_outside [WORDS] = '{0, 0, 0, 0, 0};
  bit window_open [WORDS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  bit window_hit [WORDS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  int resets_in_window [WORDS] = '{0, 0, 0, 0, 0};

  always @(negedge core_clk) begin
    for (int word = 0; word < WORDS; word++) begin
      if (started[word] && held[word] !== held_before[word] && capture_before[word] !== 1'b1) begin
        changes_outside[word]++;
        fail($sformatf("%s held word changed from %h to %h without a capture, block reset %b", word_name[word],
          held_before[word], held[word], block_reset_n[word]));
      end
      if (capture_before[word] === 1'b1) begin
        for (int k = HISTORY - 1; k > 0; k--) begin
          captured[word][k] = captured[word][k - 1];
        end
        captured[word][0] = held[word];
        captures[word]++;
        started[word] = 1'b1;
        window_open[word] = 1'b1;
      end

      // Count a reset that reaches the block between its acknowledge and the ring side's load
      if (window_open[word] && block_reset_n[word] === 1'b0 && !window_hit[word]) begin
        resets_in_window[word]++;
        window_hit[word] = 1'b1;
      end
      held_before[word] = held[word];
      capture_before[word] = capture[word];
    end
  end

  // Every load takes a word as it was held whole at a capture
  // The load enable is sampled at the falling edge of ring_clk before the rising edge that it acts at, the
  // core-side word at that rising edge, and the loaded registers at the falling edge after it.
  logic load_armed [WORDS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  bit load_done [WORDS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic [127:0] held_at_load [WORDS];
  int loads [WORDS] = '{0, 0, 0, 0, 0};
  int loads_torn [WORDS] = '{0, 0, 0, 0, 0};

  always @(posedge ring_clk) begin
    bit whole;
    for (int word = 0; word < WORDS; word++) begin
      if (load_armed[word] === 1'b1) begin
        held_at_load[word] = held[word];
        load_done[word] = 1'b1;
        whole = 1'b0;
        for (int k = 0; k < HISTORY && k < captures[word]; k++) begin
          whole |= captured[word][k] === held[word];
        end
        if (!whole) begin
          loads_torn[word]++;
          fail($sformatf("%s ring side loads %h, which was held at none of the last captures (the last %h)", word_name[word],
            held[word], captured[word][0]));
        end
        loads[word]++;
        window_open[word] = 1'b0;
        window_hit[word] = 1'b0;
      end
    end
  end

  always @(negedge ring_clk) begin
    for (int word = 0; word < WORDS; word++) begin
      if (load_done[word] && ((loaded[word] ^ held_at_load[word]) & loaded_mask[word]) !== 128'd0) begin
        loads_torn[word]++;
        fail($sformatf("%s ring side registers hold %h after the load of %h", word_name[word],
          loaded[word] & loaded_mask[word], held_at_load[word] & loaded_mask[word]));
      end
      load_done[word] = 1'b0;
      load_armed[word] = load[word];
    end
  end

  // Ring-side registers change only at a load or a ring reset
  // The held status crosses without a synchronizer of its own, so the ring side may take it only on the
  // synchronized acknowledge. The load enable and the ring reset are sampled at the falling edge of ring_clk
  // before the rising edge that they act at, the registers at the falling edges on either side of it. The
  // check starts at the ring reset of power-up, since the registers are unknown until then. The root's
  // sticky bits may rise only at a load, a write or the ring reset clears them.
  logic ring_reset_n [WORDS];
  logic [10:0] root_sticky;

  assign ring_reset_n[0] = dut.u_lane0.u_ring.ring_rst_n;
  assign ring_reset_n[1] = dut.u_lane1.u_ring.ring_rst_n;
  assign ring_reset_n[2] = dut.u_lane2.u_ring.ring_rst_n;
  assign ring_reset_n[3] = dut.u_lane3.u_ring.ring_rst_n;
  assign ring_reset_n[ROOT] = dut.u_ring_root.ring_rst_n;
  assign root_sticky = {dut.u_ring_root.fill_over, dut.u_ring_root.top_sticky};

  logic [127:0] loaded_before [WORDS];
  logic [10:0] root_sticky_before;
  logic load_before [WORDS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  logic ring_reset_before_n [WORDS] = '{1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
  bit ring_started [WORDS] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  int ring_loads [WORDS] = '{0, 0, 0, 0, 0};
  int ring_changes_at_load [WORDS] = '{0, 0, 0, 0, 0};
  int ring_changes_in_reset [WORDS] = '{0, 0, 0, 0, 0};
  int ring_changes_outside [WORDS] = '{0, 0, 0, 0, 0};
  int sticky_rises_at_load = 0;
  int sticky_rises_outside = 0;

  always @(negedge ring_clk) begin
    logic [10:0] rose;
    for (int word = 0; word < WORDS; word++) begin
      if (ring_started[word]) begin
        ring_loads[word] += int'(load_before[word] === 1'b1);

        // Judge a change by the enables of the edge that made it
        if (loaded[word] !== loaded_before[word]) begin
          if (load_before[word] === 1'b1) begin
            ring_changes_at_load[word]++;
          end else if (ring_reset_before_n[word] === 1'b0) begin
            ring_changes_in_reset[word]++;
          end else begin
            ring_changes_outside[word]++;
            fail($sformatf("%s ring side registers changed from %h to %h without a load or a ring reset", word_name[word],
              loaded_before[word] & loaded_mask[word], loaded[word] & loaded_mask[word]));
          end
        end
      end
      if (ring_reset_before_n[word] === 1'b0) begin
        ring_started[word] = 1'b1;
      end
    end

    // Judge the sticky bits that rose
    rose = root_sticky & ~root_sticky_before;
    if (ring_started[ROOT] && rose !== 11'd0) begin
      if (load_before[ROOT] === 1'b1) begin
        sticky_rises_at_load++;
      end else begin
        sticky_rises_outside++;
        fail($sformatf("root sticky bits %h rose to %h without a load", root_sticky_before, root_sticky));
      end
    end

    // Sample for the next edge
    for (int word = 0; word < WORDS; word++) begin
      loaded_before[word] = loaded[word];
      load_before[word] = load[word];
      ring_reset_before_n[word] = ring_reset_n[word];
    end
    root_sticky_before = root_sticky;
  end

  // Poll the status over the ring throughout, core resets included
  bit polling = 1'b0;
  bit poll_busy = 1'b0;
  int polls = 0;
  int polls_in_reset = 0;

  task automatic poll_loop();
    logic [7:0] value;
    bit in_reset;
    poll_busy = 1'b1;
    while (polling) begin
      for (int node = 0; node <= 4 && polling; node++) begin
        in_reset = !core_rst_n;
        u_ring.read(node, (node == 0) ? ALIGN_STATUS : LANE_STATUS, value);
        in_reset |= !core_rst_n;
        polls++;
        polls_in_reset += int'(in_reset);
      end
    end
    poll_busy = 1'b0;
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

  // Wait for the rising edge of a word's acknowledge
  task automatic wait_ack(input int word);
    logic previous;
    previous = 1'b1;
    forever begin
      @(negedge core_clk);
      if (ack[word] === 1'b1 && previous === 1'b0) begin
        break;
      end
      previous = ack[word];
    end
  endtask

  // One core reset alone, aimed at a handshake or at a free point
  task automatic core_reset(input int number);
    int aim;
    int delay;
    int length;
    int word;
    int hits_before [WORDS];
    string place;

    hits_before = resets_in_window;
    aim = number % 3;
    delay = (number * 5) % 13;
    length = 8 + number % 6;
    word = (aim == 0) ? (number / 3) % 4 : ROOT;
    if (aim < 2) begin
      wait_ack(word);
      repeat (delay) @(negedge core_clk);
      place = $sformatf("%0d cycles after the acknowledge of %s", delay, word_name[word]);
    end else begin
      #(real'((number * 73) % 400) / 10.0);
      place = "at a free point";
    end

    // Assert the pin alone
    core_rst_n = 1'b0;
    $display("reset %0d: core reset alone at edge %0d, %s, sym_lock %b", number, edge_count, place, sym_lock);
    repeat (length) @(negedge core_clk);
    core_rst_n = 1'b1;

    // Report the windows it fell in once the blocks have left the reset
    repeat (20) @(negedge core_clk);
    place = "";
    for (int other = 0; other < WORDS; other++) begin
      if (resets_in_window[other] != hits_before[other]) begin
        place = {place, " ", word_name[other]};
      end
    end
    $display("reset %0d: released after %0d cycles, inside the acknowledge-to-load window of:%s", number, length,
      (place == "") ? " none" : place);
  endtask

  initial begin
    int waited;
    int gap;

    void'($value$plusargs("resets=%d", resets));
    $display("snapshot: legal line, %0d core resets alone, held words watched at every edge, ring-side registers at every ring edge",
      resets);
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
      fail($sformatf("sym_lock %b within %0d cycles of the reset, 1111 expected", sym_lock, LOCK_WAIT_CYCLES));
    end
    $display("snapshot: every lane locked at edge %0d", edge_count);
    polling = 1'b1;
    fork
      poll_loop();
    join_none

    // Core resets at varied gaps, some before the lanes lock again and some after the alignment
    for (int number = 0; number < resets; number++) begin
      gap = 300 + (number * 397) % 3000;
      repeat (gap) @(negedge core_clk);
      core_reset(number);
    end

    // Let the lanes lock again and the last snapshots land
    repeat (FINAL_CYCLES) @(negedge core_clk);
    polling = 1'b0;
    wait (!poll_busy);
    $display("snapshot: ALIGN_STATUS state %0d and sym_lock %b at the end", dut.u_align.state, sym_lock);

    // Report and judge
    for (int word = 0; word < WORDS; word++) begin
      $display("SNAPSHOT %s: %0d captures, %0d loads, %0d changes without a capture, %0d loads not held whole at a capture, %0d resets inside the acknowledge-to-load window",
        word_name[word], captures[word], loads[word], changes_outside[word], loads_torn[word], resets_in_window[word]);
      if (loads[word] < MIN_LOADS) begin
        fail($sformatf("%s: %0d loads, at least %0d expected", word_name[word], loads[word], MIN_LOADS));
      end
      $display("SNAPSHOT %s ring side: %0d loads checked, %0d changes at a load, %0d at a ring reset, %0d without a load or a ring reset",
        word_name[word], ring_loads[word], ring_changes_at_load[word], ring_changes_in_reset[word], ring_changes_outside[word]);
      if (ring_loads[word] < MIN_LOADS || ring_changes_at_load[word] == 0) begin
        fail($sformatf("%s ring side: %0d loads checked with %0d changes, at least %0d loads and one change expected",
          word_name[word], ring_loads[word], ring_changes_at_load[word], MIN_LOADS));
      end
      if (resets_in_window[word] < MIN_RESETS_IN_WINDOW) begin
        fail($sformatf("%s: %0d resets inside the acknowledge-to-load window, at least %0d needed", word_name[word],
          resets_in_window[word], MIN_RESETS_IN_WINDOW));
      end
    end
    $display("SNAPSHOT root sticky bits: %0d rises at a load, %0d without a load", sticky_rises_at_load, sticky_rises_outside);
    $display("SNAPSHOT ring %0d reads, %0d of them during a core reset, %0d failed", polls, polls_in_reset, u_ring.failures);
    if (u_ring.failures != 0) begin
      fail($sformatf("%0d ring packets failed, reads during a core reset alone are served", u_ring.failures));
    end
    if (polls_in_reset == 0) begin
      fail("no ring read during a core reset");
    end
    if (errors == 0) begin
      $display("SNAPSHOT PASS");
    end else begin
      $display("SNAPSHOT FAIL (%0d errors)", errors);
      $error("held status snapshot test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 150000.0);
    $display("ERROR watchdog: 150000 cycles");
    $display("SNAPSHOT FAIL (watchdog)");
    $error("held status snapshot test did not finish");
    $finish;
  end

endmodule
