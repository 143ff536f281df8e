// Lane front-end loop test

`timescale 1ns / 1ps

module tb_lane_loop;

  // Read a gain back from its selects
  function automatic int shift_of(input logic [11:0] select);
    for (int high = 0; high < 4; high++) begin
      for (int low = 0; low < 8; low++) begin
        if (select === {4'b0001 << high, 8'b0000_0001 << low}) return 8 * high + low;
      end
    end
    $fatal(1, "gain selects %03h are not one-hot", select);
    return 0;
  endfunction

  import line_coder_pkg::*;

  localparam int SYMBOL_ROOM = 1 << 16;
  localparam real SAMPLES_PER_BIT = 4.0;

  logic        core_clk;
  logic        ring_clk;
  logic        core_rst_n;
  logic        ring_rst_n;
  logic [47:0] sample_in;
  logic [15:0] sym_data;
  logic [1:0]  sym_k;
  logic [1:0]  sym_err;
  logic [1:0]  sym_valid;
  logic [1:0]  sym_marker;
  logic        sym_lock;
  logic [7:0]  ring_data_in;
  logic        ring_frame_in;
  logic [7:0]  ring_data_out;
  logic        ring_frame_out;
  logic [4:0]  scan_out;

  cdr_lane dut (
    .core_clk      (core_clk),
    .ring_clk      (ring_clk),
    .core_rst_n    (core_rst_n),
    .ring_rst_n    (ring_rst_n),
    .sample_in     (sample_in),
    .sym_data      (sym_data),
    .sym_k         (sym_k),
    .sym_err       (sym_err),
    .sym_valid     (sym_valid),
    .sym_marker    (sym_marker),
    .sym_lock      (sym_lock),
    .ring_data_in  (ring_data_in),
    .ring_frame_in (ring_frame_in),
    .ring_data_out (ring_data_out),
    .ring_frame_out(ring_frame_out),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (5'b0),
    .scan_out      (scan_out),
    .lane_id       (2'd0)
  );

  // Line settings
  int  cycles = 14000;
  int  offset_ppm = -300;
  real ssc_khz = 31.5;
  real ssc_depth = 0.005;
  real jitter_ui = 0.30;
  int  settle_cycles = 4000;
  int  prop_shift = -1;
  int  freq_shift = -1;
  int  ramp_shift = -1;

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #3.75 core_clk = !core_clk;
  end

  initial begin
    ring_clk = 1'b0;
    forever #20 ring_clk = !ring_clk;
  end

  // Transmitted stream
  logic [8:0] sent [SYMBOL_ROOM];
  int         sent_count = 0;
  bit         disparity = 1'b0;
  logic [9:0] line_bits;
  int         line_bit = 10;
  logic [7:0] sequence_number = 8'd0;

  function automatic logic [8:0] next_symbol(input int position);
    int choice;
    case (position % 512)
      0: return 9'h1bc;
      1, 2, 3: return 9'h11c;
      4: return 9'h17c;
      5: return {1'b0, sequence_number};
      default: begin
        choice = $urandom_range(0, 63);
        case (choice)
          0: return 9'h1f7;
          1: return 9'h1fb;
          2: return 9'h1fd;
          3: return 9'h1fe;
          default: return 9'($urandom_range(0, 255));
        endcase
      end
    endcase
  endfunction

  function automatic bit next_line_bit();
    logic [10:0] coded;
    logic [8:0]  symbol;
    if (line_bit == 10) begin
      symbol = next_symbol(sent_count);
      if (sent_count % 512 == 5) begin
        sequence_number = sequence_number + 8'd1;
      end
      sent[sent_count % SYMBOL_ROOM] = symbol;
      sent_count++;
      coded = encode(symbol, disparity);
      disparity = coded[10];
      line_bits = coded[9:0];
      line_bit = 0;
    end
    line_bit++;
    return line_bits[line_bit - 1];
  endfunction

  // Sampler model
  // Edges are placed at the ideal bit boundaries of a rate with offset and triangular spread, each
  // moved by its own uniform jitter. Sample k is taken at time k + 0.5 in sample periods.
  real ideal_edge = 0.0;
  real next_edge = 0.0;
  bit  current_bit = 1'b0;
  longint sample_index = 0;

  function automatic real line_rate(input real time_samples);
    real cycle_samples;
    real phase;
    real spread;
    cycle_samples = 6.4e6 / ssc_khz;
    phase = time_samples / cycle_samples;
    phase = phase - $floor(phase);
    spread = (phase < 0.5) ? 2.0 * phase : 2.0 - 2.0 * phase;
    return 1.0 + offset_ppm * 1.0e-6 - ssc_depth * spread;
  endfunction

  function automatic real jitter();
    return (($urandom_range(0, 1000000) / 1000000.0) - 0.5) * jitter_ui * SAMPLES_PER_BIT;
  endfunction

  function automatic bit sample_line();
    real at;
    at = real'(sample_index) + 0.5;
    while (at >= next_edge) begin
      current_bit = next_line_bit();
      ideal_edge = ideal_edge + SAMPLES_PER_BIT / line_rate(ideal_edge);
      next_edge = ideal_edge + jitter();
    end
    sample_index++;
    return current_bit;
  endfunction

  // Drive 48 samples a cycle
  always @(negedge core_clk) begin
    for (int i = 0; i < 48; i++) begin
      sample_in[i] <= sample_line();
    end
  end

  // Check the decoded symbols of stage 5
  // The checker anchors on every comma until the loop has settled, and after a lost lock.
  // Registers are read at the falling edge, where every simulator shows the same values.
  int  received = 0;
  int  expected_index = -1;
  int  mismatches = 0;
  int  flagged_errors = 0;
  int  markers_seen = 0;
  int  markers_misplaced = 0;
  int  lock_losses = 0;
  int  cycle = 0;
  int  first_lock_cycle = -1;
  int  marker_lock_cycle = -1;
  bit  counting = 1'b0;
  int  error_min = 0;
  int  error_max = 0;
  bit  lost_before = 1'b0;

  always @(negedge core_clk) begin
    logic [8:0] symbol;
    cycle++;
    counting = cycle > settle_cycles;
    if (core_rst_n) begin
      // A lost or moved lock reaches the decoded symbols one stage later
      if (lost_before) begin
        expected_index = -1;
      end
      lost_before = dut.comma_lost;
      if (dut.comma_lost && counting) begin
        lock_losses++;
        $display("cycle %0d: comma lock lost", cycle);
      end
      if (dut.marker_lock && marker_lock_cycle < 0) begin
        marker_lock_cycle = cycle;
      end
      if (counting) begin
        if (int'(dut.phase_error) < error_min) begin
          error_min = int'(dut.phase_error);
        end
        if (int'(dut.phase_error) > error_max) begin
          error_max = int'(dut.phase_error);
        end
      end
      for (int k = 0; k < 2; k++) begin
        if (dut.symbol_valid_q[k]) begin
          symbol = {dut.symbol_control_q[k], dut.symbol_data_q[8 * k +: 8]};
          if (symbol == 9'h1bc && (expected_index < 0 || !counting)) begin
            expected_index = find_start();
            if (first_lock_cycle < 0) begin
              first_lock_cycle = cycle;
              $display("cycle %0d: first comma anchored to sent symbol %0d", cycle, expected_index);
            end
          end
          if (expected_index < 0) begin
            continue;
          end
          if (counting) begin
            received++;
            if (symbol !== sent[expected_index % SYMBOL_ROOM]) begin
              mismatches++;
              if (mismatches <= 10) begin
                $display("cycle %0d: symbol %0d is %h, sent %h", cycle, expected_index, symbol,
                         sent[expected_index % SYMBOL_ROOM]);
              end
            end
            if (dut.symbol_error_q[k]) begin
              flagged_errors++;
            end
            if (dut.symbol_marker[k]) begin
              markers_seen++;
              if (expected_index % 512 != 4) begin
                markers_misplaced++;
              end
            end
          end
          expected_index++;
        end
      end
    end
  end

  // Match a comma to the latest one sent
  function automatic int find_start();
    int index;
    index = sent_count - 1;
    while (index > 0 && (index % 512 != 0 || sent_count - index < 4)) begin
      index--;
    end
    return index;
  endfunction

  // Check every loop update against the filter equations
  // Each edge is checked from the register values just before it, so one fault does not hide others.
  longint expect_ramp;
  longint expect_frequency;
  longint expect_phase;
  int     expect_wrap;
  bit     expect_valid = 1'b0;
  int     loop_faults = 0;

  function automatic longint scale(input longint value, input int amount);
    return amount >= 0 ? value <<< amount : value >>> (-amount);
  endfunction

  function automatic longint limit(input longint value);
    if (value > 64'sd8388607) begin
      return 64'sd8388607;
    end
    if (value < -64'sd8388608) begin
      return -64'sd8388608;
    end
    return value;
  endfunction

  always @(negedge core_clk) begin
    longint error;
    longint ramp;
    longint frequency;
    longint phase;
    longint total;
    int     wrap;
    ramp = longint'($signed(dut.u_filter.ramp_q));
    frequency = longint'($signed(dut.u_filter.frequency_q));
    phase = longint'(dut.phase);
    wrap = int'(dut.wrap_up) - int'(dut.wrap_down);
    if (expect_valid && core_rst_n && (ramp != expect_ramp || frequency != expect_frequency
        || phase != expect_phase || wrap != expect_wrap)) begin
      loop_faults++;
      if (loop_faults <= 5) begin
        $display("cycle %0d: loop r %0d f %0d p %0d wrap %0d, expected %0d %0d %0d %0d", cycle, ramp, frequency,
                 phase, wrap, expect_ramp, expect_frequency, expect_phase, expect_wrap);
      end
    end
    error = longint'(dut.phase_error);
    if (dut.loop_freeze) begin
      expect_ramp = ramp;
      expect_frequency = frequency;
      total = phase + frequency;
    end else begin
      expect_ramp = limit(ramp + scale(error, 24 - shift_of(dut.ramp_select)));
      expect_frequency = limit(frequency + scale(error, 16 - shift_of(dut.freq_select)) + (ramp >>> 8));
      total = phase + frequency + scale(error, 16 - shift_of(dut.prop_select));
    end
    expect_phase = total & 64'h3ffff;
    expect_wrap = int'(total >>> 18);
    expect_valid = core_rst_n;
  end

  // Report progress
  always @(posedge core_clk) begin
    if (cycle % 2000 == 0 && cycle > 0) begin
      $display("cycle %0d: comma lock %0b marker lock %0b frequency %0d phase %0d received %0d mismatches %0d",
               cycle, dut.comma_lock, dut.marker_lock, $signed(dut.frequency), dut.phase, received, mismatches);
    end
  end

  // Run
  initial begin
    int expected_markers;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("offset_ppm=%d", offset_ppm));
    void'($value$plusargs("ssc_khz=%f", ssc_khz));
    void'($value$plusargs("jitter_ui=%f", jitter_ui));
    void'($value$plusargs("settle=%d", settle_cycles));
    void'($value$plusargs("prop_shift=%d", prop_shift));
    void'($value$plusargs("freq_shift=%d", freq_shift));
    void'($value$plusargs("ramp_shift=%d", ramp_shift));
    $display("line: %0d ppm, spread %0.1f%% at %0.1f kHz, jitter %0.2f UI, %0d cycles", offset_ppm,
             ssc_depth * 100.0, ssc_khz, jitter_ui, cycles);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    sample_in = '0;
    ring_data_in = '0;
    ring_frame_in = 1'b0;
    repeat (10) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (2) @(posedge core_clk);
    core_rst_n = 1'b1;
    repeat (10) @(posedge ring_clk);
    if (prop_shift >= 0) begin
      ring_write(8'h02, 8'(prop_shift));
    end
    if (freq_shift >= 0) begin
      ring_write(8'h03, 8'(freq_shift));
    end
    if (ramp_shift >= 0) begin
      ring_write(8'h04, 8'(ramp_shift));
    end
    repeat (cycles) @(posedge core_clk);

    expected_markers = received / 512;
    $display("first symbol at cycle %0d, marker lock at cycle %0d", first_lock_cycle, marker_lock_cycle);
    $display("received %0d symbols of %0d sent, %0d mismatches, %0d flagged after cycle %0d", received, sent_count,
             mismatches, flagged_errors, settle_cycles);
    $display("markers %0d (about %0d expected), %0d misplaced, %0d comma lock losses", markers_seen,
             expected_markers, markers_misplaced, lock_losses);
    $display("phase error after settling: %0d to %0d, %0d loop update faults", error_min, error_max, loop_faults);
    $display("gains at the end: PROP_SHIFT %0d FREQ_SHIFT %0d RAMP_SHIFT %0d", shift_of(dut.prop_select),
             shift_of(dut.freq_select), shift_of(dut.ramp_select));
    if (first_lock_cycle < 0 || mismatches != 0 || flagged_errors != 0 || markers_misplaced != 0 || lock_losses != 0
        || markers_seen + 1 < expected_markers || loop_faults != 0) begin
      $error("loop test FAILED");
    end else begin
      $display("loop test PASSED");
    end
    $finish;
  end

  // Write one lane register over the ring
  task automatic ring_write(input logic [7:0] address, input logic [7:0] value);
    logic [7:0] words [4];
    words[0] = 8'h80 | 8'(int'(dut.lane_id) + 1);
    words[1] = address;
    words[2] = value;
    words[3] = 8'h00;
    for (int w = 0; w < 4; w++) begin
      @(negedge ring_clk);
      ring_data_in = words[w];
      ring_frame_in = w == 0;
    end
    @(negedge ring_clk);
    ring_data_in = '0;
    ring_frame_in = 1'b0;
    $display("ring write %h = %0d", address, value);
  endtask

endmodule
