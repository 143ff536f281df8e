// Code error run test
`timescale 1ns/1ps
module cdr_rx_error_run_tb;
  import cdr_tb_pkg::*;

  localparam int RING_RESET_CYCLES = 8;
  localparam int LOCK_WAIT_CYCLES = 6000;
  localparam int RELOCK_CYCLES = 2000;
  localparam int RUN_WAIT_CYCLES = 1500;
  localparam int SNAPSHOT_CYCLES = 160;
  localparam int ERROR_LIMIT = 16;
  localparam int MIN_SLOT0_PAIRS = 6;
  localparam real PERIOD_NS = 7.5;

  // Runs of 16, with a run of 15 every seventh, until enough runs of 16 ended in slot 0 of a pair
  int runs = 48;
  int max_runs = 160;

  // Invalid codes added to the runs of 15 on the line, which the checks must refuse
  int control_extra = 0;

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

  cdr_lock_code_line u_line (
    .core_clk(core_clk),
    .sample_l0(sample_l0),
    .sample_l1(sample_l1),
    .sample_l2(sample_l2),
    .sample_l3(sample_l3)
  );

  cdr_lock_ring u_ring (
    .ring_clk(ring_clk),
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out)
  );

  // Lock probes and the decoded codes of stage 5
  logic [3:0] sym_lock;
  logic [3:0] comma_lock;
  logic [1:0] decoded_valid [4];
  logic [1:0] decoded_code_error [4];

  assign sym_lock = {dut.u_lane3.sym_lock, dut.u_lane2.sym_lock, dut.u_lane1.sym_lock, dut.u_lane0.sym_lock};
  assign comma_lock = {dut.u_lane3.comma_lock, dut.u_lane2.comma_lock, dut.u_lane1.comma_lock, dut.u_lane0.comma_lock};
  assign decoded_valid[0] = dut.u_lane0.symbol_valid_q;
  assign decoded_valid[1] = dut.u_lane1.symbol_valid_q;
  assign decoded_valid[2] = dut.u_lane2.symbol_valid_q;
  assign decoded_valid[3] = dut.u_lane3.symbol_valid_q;
  assign decoded_code_error[0] = dut.u_lane0.symbol_code_error_q;
  assign decoded_code_error[1] = dut.u_lane1.symbol_code_error_q;
  assign decoded_code_error[2] = dut.u_lane2.symbol_code_error_q;
  assign decoded_code_error[3] = dut.u_lane3.symbol_code_error_q;

  longint edge_count = 0;
  int errors = 0;

  always @(posedge core_clk) begin
    edge_count++;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, text);
  endtask

  // Follow the runs of code errors at stage 5
  // A run ends at the next decoded code without a code error. Its last error is classed by its slot,
  // and in slot 0 by whether slot 1 of that cycle holds a code.
  localparam int SLOT0_PAIR = 0;
  localparam int SLOT0_ALONE = 1;
  localparam int SLOT1 = 2;

  int error_run [4] = '{0, 0, 0, 0};
  int last_class [4];
  longint last_error_edge [4];
  int ended_length [4] = '{0, 0, 0, 0};
  int ended_class [4];
  longint ended_edge [4];
  bit ended [4] = '{0, 0, 0, 0};
  bit sym_lock_fell [4] = '{0, 0, 0, 0};
  bit comma_lock_fell [4] = '{0, 0, 0, 0};
  logic [3:0] sym_lock_before = 4'b0000;
  logic [3:0] comma_lock_before = 4'b0000;

  always @(negedge core_clk) begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (decoded_valid[lane][slot] !== 1'b1) begin
          continue;
        end
        if (decoded_code_error[lane][slot] === 1'b1) begin
          error_run[lane]++;
          last_error_edge[lane] = edge_count;
          last_class[lane] = (slot == 1) ? SLOT1 : (decoded_valid[lane][1] === 1'b1) ? SLOT0_PAIR : SLOT0_ALONE;
        end else if (error_run[lane] > 0) begin
          ended_length[lane] = error_run[lane];
          ended_class[lane] = last_class[lane];
          ended_edge[lane] = last_error_edge[lane];
          ended[lane] = 1'b1;
          error_run[lane] = 0;
        end
      end
      sym_lock_fell[lane] |= sym_lock_before[lane] && sym_lock[lane] !== 1'b1;
      comma_lock_fell[lane] |= comma_lock_before[lane] && comma_lock[lane] !== 1'b1;
    end
    sym_lock_before = sym_lock;
    comma_lock_before = comma_lock;
  end

  // Both resets as at power-up
  task automatic power_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (RING_RESET_CYCLES + 1) @(posedge ring_clk);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // Wait for a lane's sym_lock, false after the limit
  task automatic wait_lock(input int lane, input int limit, output bit locked);
    int waited;
    waited = 0;
    while (sym_lock[lane] !== 1'b1 && waited < limit) begin
      @(negedge core_clk);
      waited++;
    end
    locked = sym_lock[lane] === 1'b1;
  endtask

  // Results by run length and class of the last error
  string class_name [3] = '{"slot 0 with a code in slot 1", "slot 0 alone", "slot 1"};
  int runs_by_class [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};
  int dropped_by_class [2][3] = '{'{0, 0, 0}, '{0, 0, 0}};

  // Send one run of invalid codes on a lane and judge the lock and LANE_STICKY
  task automatic one_run(input int number, input int lane, input int length);
    longint first;
    longint earliest;
    int waited;
    bit locked;
    bit dropped;
    bit must_drop;
    logic [7:0] sticky;
    int index;

    // Start from a locked lane with LANE_STICKY clear
    wait_lock(lane, RELOCK_CYCLES, locked);
    if (!locked) begin
      fail($sformatf("run %0d: lane %0d not locked again within %0d cycles", number, lane, RELOCK_CYCLES));
      return;
    end
    repeat (20) @(negedge core_clk);

    // Place the run at a position that varies from run to run
    earliest = u_line.encoded[lane] + 2 + longint'((number * 37) % 311);
    must_drop = length >= ERROR_LIMIT;
    first = u_line.place_run(lane, earliest, must_drop ? length : length + control_extra);
    ended[lane] = 1'b0;
    error_run[lane] = 0;
    waited = 0;
    while (!ended[lane] && waited < RUN_WAIT_CYCLES) begin
      @(negedge core_clk);
      waited++;
      if (waited == 1) begin
        sym_lock_fell[lane] = 1'b0;
        comma_lock_fell[lane] = 1'b0;
      end
    end
    if (!ended[lane]) begin
      fail($sformatf("run %0d: lane %0d decoded no end of the run of symbols %0d to %0d within %0d cycles",
        number, lane, first, first + length - 1, RUN_WAIT_CYCLES));
      return;
    end

    // Read and clear lock_lost once the snapshot has carried it
    repeat (SNAPSHOT_CYCLES) @(negedge core_clk);
    u_ring.read(lane + 1, LANE_STICKY, sticky);
    if ($isunknown(sticky) || sticky != 8'h00) begin
      u_ring.write(lane + 1, LANE_STICKY, 8'h0F);
    end

    // Judge
    dropped = sym_lock_fell[lane] || comma_lock_fell[lane];
    index = must_drop ? 0 : 1;
    runs_by_class[index][ended_class[lane]]++;
    dropped_by_class[index][ended_class[lane]] += int'(dropped);
    $display("run %0d: lane %0d symbols %0d to %0d (frame positions %0d to %0d), %0d code errors decoded, the last in %s at edge %0d; sym_lock %s, comma lock %s, LANE_STICKY %h",
      number, lane, first, first + length - 1, first % FRAME, (first + length - 1) % FRAME, ended_length[lane],
      class_name[ended_class[lane]], ended_edge[lane], sym_lock_fell[lane] ? "fell" : "held", comma_lock_fell[lane] ? "fell" : "held", sticky);
    if (ended_length[lane] != length) begin
      fail($sformatf("run %0d: lane %0d decoded %0d code errors in a row for a run of %0d invalid codes", number, lane, ended_length[lane], length));
    end
    if (must_drop && !dropped) begin
      fail($sformatf("run %0d: lane %0d kept its lock through %0d consecutive code errors, the last in %s",
        number, lane, length, class_name[ended_class[lane]]));
    end
    if (must_drop && ($isunknown(sticky) || !sticky[2])) begin
      fail($sformatf("run %0d: lane %0d LANE_STICKY %h after %0d consecutive code errors, lock_lost expected", number, lane, sticky, length));
    end
    if (!must_drop && dropped) begin
      fail($sformatf("run %0d: lane %0d lost its lock in a run of %0d invalid codes, fewer than %0d", number, lane, length, ERROR_LIMIT));
    end
    if (!must_drop && ($isunknown(sticky) || sticky[2])) begin
      fail($sformatf("run %0d: lane %0d LANE_STICKY %h after a run of %0d invalid codes, lock_lost clear expected", number, lane, sticky, length));
    end
  endtask

  initial begin
    bit locked;
    logic [7:0] sticky;
    int length;
    int sent;

    void'($value$plusargs("runs=%d", runs));
    void'($value$plusargs("max_runs=%d", max_runs));
    void'($value$plusargs("control_extra=%d", control_extra));
    $display("error run: at least %0d runs of invalid codes, 16 long and every seventh 15 long, on a line at %0.0f ppm", runs, u_line.offset_ppm);
    u_line.start(64'd8192);
    power_up();

    // Lock every lane and clear what acquisition left
    for (int lane = 0; lane < 4; lane++) begin
      wait_lock(lane, LOCK_WAIT_CYCLES, locked);
      if (!locked) begin
        fail($sformatf("lane %0d not locked within %0d cycles of the reset", lane, LOCK_WAIT_CYCLES));
      end
    end
    $display("error run: every lane locked at edge %0d", edge_count);
    repeat (200) @(negedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      u_ring.write(lane + 1, LANE_STICKY, 8'h0F);
    end
    repeat (120) @(negedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      u_ring.read(lane + 1, LANE_STICKY, sticky);
      if ($isunknown(sticky) || sticky != 8'h00) begin
        fail($sformatf("lane %0d LANE_STICKY %h on the clean line after a clear, 00 expected", lane, sticky));
      end
    end

    // Runs on each lane in turn
    sent = 0;
    while ((sent < runs || runs_by_class[0][SLOT0_PAIR] < MIN_SLOT0_PAIRS) && sent < max_runs && errors < 20) begin
      length = (sent % 7 == 3) ? ERROR_LIMIT - 1 : ERROR_LIMIT;
      one_run(sent, sent % 4, length);
      sent++;
    end
    $display("error run: %0d runs sent by edge %0d", sent, edge_count);

    // Report and judge the runs
    for (int index = 0; index < 2; index++) begin
      for (int kind = 0; kind < 3; kind++) begin
        $display("ERROR_RUN runs of %0d ending in %s: %0d, lock lost in %0d", (index == 0) ? ERROR_LIMIT : ERROR_LIMIT - 1,
          class_name[kind], runs_by_class[index][kind], dropped_by_class[index][kind]);
      end
    end
    if (runs_by_class[0][SLOT0_PAIR] < MIN_SLOT0_PAIRS) begin
      fail($sformatf("%0d runs of 16 ended in slot 0 with a code in slot 1, at least %0d needed", runs_by_class[0][SLOT0_PAIR], MIN_SLOT0_PAIRS));
    end
    if (runs_by_class[1][0] + runs_by_class[1][1] + runs_by_class[1][2] == 0) begin
      fail("no run of 15 sent");
    end
    if (u_line.runs_refused != 0) begin
      fail($sformatf("%0d runs could not be made invalid without a comma", u_line.runs_refused));
    end
    if (u_ring.failures != 0) begin
      fail($sformatf("%0d ring packets failed", u_ring.failures));
    end
    if (errors == 0) begin
      $display("ERROR_RUN PASS");
    end else begin
      $display("ERROR_RUN FAIL (%0d errors)", errors);
      $error("code error run test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(PERIOD_NS * 120000.0);
    $display("ERROR watchdog: 120000 cycles");
    $display("ERROR_RUN FAIL (watchdog)");
    $error("code error run test did not finish");
    $finish;
  end

endmodule
