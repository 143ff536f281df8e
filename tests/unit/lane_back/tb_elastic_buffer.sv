// Elastic buffer unit test

module tb_elastic_buffer;

  parameter int EB_DEPTH = 48;
  localparam int CENTRE = EB_DEPTH / 2;
  localparam int INTERVAL = 64;
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_3 = 8'h7C;
  localparam logic [7:0] K28_5 = 8'hBC;

  logic        clk;
  logic        rst_n = 1'b0;
  logic        lock = 1'b0;
  logic [1:0]  in_valid = '0;
  logic [15:0] in_data = '0;
  logic [1:0]  in_k = '0;
  logic [1:0]  in_err = '0;
  logic [1:0]  in_marker = '0;
  logic [5:0]  low_threshold = 6'(CENTRE - 4);
  logic [5:0]  high_threshold = 6'(CENTRE + 4);
  logic [1:0]  out_valid;
  logic [15:0] out_data;
  logic [1:0]  out_k;
  logic [1:0]  out_err;
  logic [1:0]  out_marker;
  logic        reading;
  logic [6:0]  fill;
  logic        ev_overflow;
  logic        ev_underflow;
  logic        ev_added;
  logic        ev_removed;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  cdr_elastic_buffer #(
    .EB_DEPTH(EB_DEPTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .lock(lock),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_k(in_k),
    .in_err(in_err),
    .in_marker(in_marker),
    .low_threshold(low_threshold),
    .high_threshold(high_threshold),
    .out_valid(out_valid),
    .out_data(out_data),
    .out_k(out_k),
    .out_err(out_err),
    .out_marker(out_marker),
    .reading(reading),
    .fill(fill),
    .ev_overflow(ev_overflow),
    .ev_underflow(ev_underflow),
    .ev_added(ev_added),
    .ev_removed(ev_removed)
  );

  // Symbol as {marker, err, k, data}
  typedef logic [10:0] symbol_t;

  typedef struct {
    bit      is_run;
    int      count;
    symbol_t symbol;
  } token_t;

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endtask

  function automatic bit is_comma(input symbol_t symbol);
    return symbol[8] && !symbol[9] && symbol[7:0] == K28_5 && !symbol[10];
  endfunction

  function automatic bit is_k28_0(input symbol_t symbol);
    return symbol[8] && !symbol[9] && symbol[7:0] == K28_0 && !symbol[10];
  endfunction

  // Input side tokens
  token_t  expected[$];
  bit      in_after_comma;
  bit      in_after_skip;
  int      in_run;

  task automatic push_input(input symbol_t symbol);
    bit skip;
    skip = is_k28_0(symbol) && (in_after_comma || in_after_skip);
    if (skip) begin
      in_run++;
    end else begin
      if (in_run > 0) begin
        expected.push_back('{is_run: 1'b1, count: in_run, symbol: '0});
      end
      in_run = 0;
      expected.push_back('{is_run: 1'b0, count: 0, symbol: symbol});
    end
    in_after_comma = is_comma(symbol);
    in_after_skip = skip;
  endtask

  // Output side tokens
  bit      out_after_comma;
  bit      out_after_skip;
  int      out_run;
  int      max_added_in_run;
  int      max_removed_in_run;
  int      min_run;
  int      run_added_total;
  int      run_removed_total;
  int      symbols_out;
  bit      check_data;

  task automatic pop_output(input symbol_t symbol);
    bit     skip;
    token_t head;
    int     difference;
    skip = is_k28_0(symbol) && (out_after_comma || out_after_skip);
    if (skip) begin
      out_run++;
    end else begin
      if (out_run > 0 && check_data) begin
        if (expected.size() == 0 || !expected[0].is_run) begin
          fail($sformatf("skip run of %0d where none was sent", out_run));
        end else begin
          head = expected.pop_front();
          difference = out_run - head.count;
          if (difference > 4) fail($sformatf("%0d skips added in one set", difference));
          if (difference < -2) fail($sformatf("%0d skips removed in one set", -difference));
          if (difference > 0) run_added_total += difference;
          if (difference < 0) run_removed_total -= difference;
          if (difference > max_added_in_run) max_added_in_run = difference;
          if (-difference > max_removed_in_run) max_removed_in_run = -difference;
          if (out_run < min_run) min_run = out_run;
        end
      end
      out_run = 0;
      if (check_data) begin
        if (expected.size() == 0 || expected[0].is_run) begin
          fail($sformatf("symbol %03h where %s was expected", symbol,
                         expected.size() == 0 ? "nothing" : "a skip run"));
          if (expected.size() != 0) void'(expected.pop_front());
        end else begin
          head = expected.pop_front();
          if (head.symbol !== symbol) fail($sformatf("symbol %03h, expected %03h", symbol, head.symbol));
        end
      end
    end
    symbols_out++;
    out_after_comma = is_comma(symbol);
    out_after_skip = skip;
  endtask

  task automatic clear_scoreboard();
    expected.delete();
    in_after_comma = 0;
    in_after_skip = 0;
    in_run = 0;
    out_after_comma = 0;
    out_after_skip = 0;
    out_run = 0;
  endtask

  // Line generator
  int  position = 0;
  int  sequence_number = 0;
  int  rate_accumulator = 0;
  int  error_set_percent = 0;
  bit  error_in_set = 0;
  bit  data_only = 0;
  bit  odd_sets = 0;
  int  set_skips = 3;

  function automatic symbol_t line_symbol();
    symbol_t symbol;
    if (data_only) begin
      return {3'b000, 8'($urandom)};
    end
    if (position == 0) begin
      symbol = {1'b0, error_in_set, 1'b1, K28_5};
    end else if (position <= set_skips) begin
      symbol = {2'b00, 1'b1, K28_0};
    end else if (position == set_skips + 1) begin
      symbol = {2'b10, 1'b1, K28_3};
    end else if (position == set_skips + 2) begin
      symbol = {3'b000, 8'(sequence_number)};
    end else begin
      symbol = {3'b000, 8'($urandom)};
    end
    return symbol;
  endfunction

  // Sets of 1 to 5 skips test the limits that 3 skips never reach
  function automatic void advance_line();
    position++;
    if (position == INTERVAL) begin
      position = 0;
      sequence_number++;
      error_in_set = ($urandom_range(99) < error_set_percent);
      set_skips = odd_sets ? $urandom_range(1, 5) : 3;
    end
  endfunction

  // Observed counts
  int  cycle_after_reset;
  int  count_added;
  int  count_removed;
  int  count_overflow;
  int  count_underflow;
  int  count_starts;
  bit  previous_reading = 0;
  int  previous_fill = 0;
  bit  previous_lock;
  int  high_at_decision;
  int  low_at_decision;

  // Record what the buffer sees at each edge
  always @(posedge clk) begin
    previous_lock <= lock;
    high_at_decision <= int'(high_threshold);
    low_at_decision <= int'(low_threshold);
  end

  task automatic clear_counts();
    count_added = 0;
    count_removed = 0;
    count_overflow = 0;
    count_underflow = 0;
    count_starts = 0;
    max_added_in_run = 0;
    max_removed_in_run = 0;
    min_run = 99;
    run_added_total = 0;
    run_removed_total = 0;
    symbols_out = 0;
  endtask

  // Check the registered outputs of the last edge
  task automatic check_outputs();
    int phase;
    phase = (cycle_after_reset - 1) % 5;

    if (int'(fill) > EB_DEPTH) fail($sformatf("fill %0d above the depth", fill));

    if (ev_removed) begin
      count_removed++;
      if (previous_fill <= high_at_decision) fail($sformatf("removal at fill %0d", previous_fill));
    end
    if (ev_added) begin
      count_added++;
      if (previous_fill >= low_at_decision) fail($sformatf("addition at fill %0d", previous_fill));
    end
    if (ev_overflow) begin
      count_overflow++;
      if (previous_fill < EB_DEPTH - 1) fail($sformatf("overflow at fill %0d", previous_fill));
    end
    if (ev_underflow) begin
      count_underflow++;
      if (reading) fail("still reading after an underflow");
    end

    // Cadence and start rule while locked
    if (previous_lock) begin
      if (previous_reading && !ev_underflow) begin
        if (out_valid !== ((phase == 0) ? 2'b11 : 2'b01)) begin
          fail($sformatf("valid %b in cadence phase %0d", out_valid, phase));
        end
      end
      if (!previous_reading) begin
        if (out_valid !== 2'b00) fail("valid output while not reading");
        if (reading !== (previous_fill >= CENTRE)) begin
          fail($sformatf("reading %0b after fill %0d", reading, previous_fill));
        end
        if (reading) count_starts++;
      end
    end else begin
      if (out_valid !== 2'b00 || reading || fill != 0) fail("buffer not flushed while unlocked");
    end

    // Output stream
    if (out_valid[0]) pop_output({out_marker[0], out_err[0], out_k[0], out_data[7:0]});
    if (out_valid[1]) pop_output({out_marker[1], out_err[1], out_k[1], out_data[15:8]});

    previous_reading = reading;
    previous_fill = int'(fill);
  endtask

  // One cycle: check, then drive the next inputs
  task automatic cycle(input int rate_permille, input bit enable_input);
    symbol_t symbol;
    int      count;

    @(negedge clk);
    check_outputs();

    count = 0;
    if (enable_input) begin
      rate_accumulator += rate_permille;
      count = rate_accumulator / 1000;
      rate_accumulator -= count * 1000;
      if (count > 2) count = 2;
    end

    in_valid = '0;
    in_marker = '0;
    in_err = '0;
    in_k = '0;
    for (int slot = 0; slot < count; slot++) begin
      symbol = line_symbol();
      advance_line();
      in_valid[slot] = 1'b1;
      {in_marker[slot], in_err[slot], in_k[slot], in_data[8*slot +: 8]} = symbol;
      if (lock) push_input(symbol);
    end
  endtask

  // A run of traffic at one rate, then a drain of the buffer
  task automatic run_phase(input string name, input int rate_permille, input int cycles, input bit data_checked);
    $display("phase %s: rate %0d per mille, %0d cycles, thresholds %0d and %0d",
             name, rate_permille, cycles, low_threshold, high_threshold);
    @(negedge clk);
    lock = 1'b0;
    in_valid = '0;
    cycle(0, 0);
    cycle(0, 0);
    clear_scoreboard();
    clear_counts();
    check_data = data_checked;
    position = 0;
    lock = 1'b1;
    for (int index = 0; index < cycles; index++) begin
      cycle(rate_permille, 1);
    end

    // Close the last set with data symbols, then let the buffer run empty
    // Data at the nominal rate first brings a stopped buffer back to its
    // centre, so that every symbol written comes out.
    while (position < set_skips + 3 || position > INTERVAL - 4) begin
      cycle(1000, 1);
    end
    data_only = 1;
    for (int index = 0; index < 3 * EB_DEPTH; index++) begin
      cycle(1200, 1);
    end
    data_only = 0;
    for (int index = 0; index < 3 * EB_DEPTH; index++) begin
      cycle(0, 0);
    end

    if (check_data) begin
      if (expected.size() != 0) fail($sformatf("%0d tokens never came out", expected.size()));
      if (run_added_total != count_added) fail($sformatf("%0d additions seen, %0d pulses", run_added_total, count_added));
      if (run_removed_total != count_removed) fail($sformatf("%0d removals seen, %0d pulses", run_removed_total, count_removed));
      if (min_run < 1) fail("a skip set lost every skip");
    end
    $display("phase %s: %0d symbols out, %0d added (most in one set %0d), %0d removed (most %0d), %0d overflows, %0d underflows, %0d starts",
             name, symbols_out, count_added, max_added_in_run, count_removed, max_removed_in_run,
             count_overflow, count_underflow, count_starts);
  endtask

  // Cycle count for the cadence
  always @(posedge clk) begin
    if (!rst_n) begin
      cycle_after_reset <= 0;
    end else begin
      cycle_after_reset <= cycle_after_reset + 1;
    end
  end

  initial begin
    $display("elastic buffer test, depth %0d", EB_DEPTH);
    clear_scoreboard();
    clear_counts();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Nominal rate
    run_phase("nominal", 1200, 2000, 1);
    if (count_added + count_removed + count_overflow > 0) fail("skip changes or overflow at the nominal rate");
    if (count_starts != 1) fail("reading did not start exactly once");
    if (count_underflow != 1) fail("the final drain did not end in one underflow");

    // Slow line, additions up to the limit
    low_threshold = 6'(CENTRE - 2);
    run_phase("slow", 1104, 4000, 1);
    if (max_added_in_run != 4) fail("no set reached four additions");
    if (count_removed != 0) fail("removal on a slow line");

    // Fast line, removals up to the limit
    low_threshold = 6'(CENTRE - 4);
    high_threshold = 6'(CENTRE + 2);
    run_phase("fast", 1230, 4000, 1);
    if (max_removed_in_run != 2) fail("no set reached two removals");
    if (count_added != 0) fail("addition on a fast line");
    if (count_overflow != 0) fail("overflow on a fast line within the removal range");

    // Sets with a code error are left alone
    error_set_percent = 50;
    low_threshold = 6'(CENTRE - 1);
    high_threshold = 6'(CENTRE + 1);
    run_phase("errored sets", 1150, 3000, 1);
    error_set_percent = 0;

    // Sets of other lengths
    odd_sets = 1;
    low_threshold = 6'(CENTRE - 12);
    high_threshold = 6'(CENTRE - 10);
    run_phase("odd sets fast", 1215, 4000, 1);
    if (max_removed_in_run != 2) fail("no odd set reached two removals");
    low_threshold = 6'(CENTRE + 2);
    high_threshold = 6'(CENTRE + 4);
    run_phase("odd sets slow", 1120, 4000, 1);
    if (max_added_in_run != 4) fail("no odd set reached four additions");
    odd_sets = 0;

    // Overflow
    low_threshold = 6'd0;
    high_threshold = 6'd63;
    run_phase("overflow", 2000, 300, 0);
    if (count_overflow == 0) fail("no overflow at two symbols a cycle");

    // Underflow and restart at the centre
    run_phase("underflow", 1000, 1500, 1);
    if (count_underflow < 3) fail("too few underflows at one symbol a cycle");
    if (count_starts != count_underflow) fail("reading did not restart after each underflow");

    // Loss of lock in mid-traffic
    low_threshold = 6'(CENTRE - 4);
    high_threshold = 6'(CENTRE + 4);
    run_phase("relock", 1200, 200, 1);
    lock = 1'b0;
    in_valid = '0;
    cycle(1200, 1);
    cycle(1200, 1);
    clear_scoreboard();
    in_valid = '0;
    lock = 1'b1;
    for (int index = 0; index < 400; index++) cycle(1200, 1);
    if (!reading) fail("reading did not start again after the lock returned");

    if (errors != 0) begin
      $fatal(1, "elastic buffer test FAILED with %0d errors", errors);
    end
    $display("elastic buffer test PASSED");
    $finish;
  end

endmodule
