// Code line with invalid runs
`timescale 1ns/1ps
module cdr_lock_code_line
  import cdr_tb_pkg::*;
(
  input  logic        core_clk,
  output logic [47:0] sample_l0,
  output logic [47:0] sample_l1,
  output logic [47:0] sample_l2,
  output logic [47:0] sample_l3
);

  // Time is counted in 2^-16 of a sample period.
  localparam longint SAMPLE = 64'd1 << 16;
  localparam int DEPTH = 1024;
  localparam int AHEAD = 40;
  localparam int LONGEST_RUN = 32;

  // line settings
  real offset_ppm = -100.0;
  int control_rate = 32;
  logic [31:0] seed = 32'h2468_ACE1;
  bit running = 1'b0;

  // Codes as sent, their symbols and whether they were made invalid
  logic [9:0] sent_code [4][DEPTH];
  logic [8:0] sent_symbol [4][DEPTH];
  bit invalid_code [4][DEPTH];
  longint encoded [4];
  longint on_line [4];

  // A run requested and not yet encoded
  longint run_first [4] = '{-1, -1, -1, -1};
  int run_length [4] = '{0, 0, 0, 0};
  int runs_refused = 0;

  // lane state
  longint cycle = 0;
  longint period_units;
  longint next_edge [4];
  int bit_count [4];
  logic level [4];
  logic disparity [4];
  logic [31:0] lane_random [4];
  logic [47:0] word [4];

  // Valid codes at either disparity
  bit valid_code [1024];

  initial begin
    logic unused_rd;
    for (int value = 0; value < 1024; value++) begin
      valid_code[value] = 1'b0;
    end
    for (int value = 0; value < 512; value++) begin
      if (value[8] && !is_control(value[7:0])) begin
        continue;
      end
      valid_code[encode(value[8:0], 1'b0, unused_rd)] = 1'b1;
      valid_code[encode(value[8:0], 1'b1, unused_rd)] = 1'b1;
    end
  end

  function automatic int slot_of(input longint index);
    return int'(index % DEPTH);
  endfunction

  // Pick the next symbol of a lane's stream
  function automatic logic [8:0] choose_symbol(input int lane, input longint index);
    logic [31:0] value;
    case (int'(index % FRAME))
      0: return SYM_K28_5;
      1, 2, 3: return SYM_K28_0;
      4: return SYM_K28_3;
      5: return {1'b0, 8'((index / FRAME) % 256)};
      default: begin
        lane_random[lane] = next_random(lane_random[lane]);
        value = lane_random[lane];
        if (control_rate > 0 && value[31:24] < 8'(256 / control_rate)) begin
          case (value[1:0])
            2'd0: return SYM_K23_7;
            2'd1: return SYM_K27_7;
            2'd2: return SYM_K29_7;
            default: return SYM_K30_7;
          endcase
        end
        return {1'b0, value[7:0]};
      end
    endcase
  endfunction

  // Encode the next symbol of a lane
  task automatic encode_next(input int lane);
    logic [8:0] symbol;
    logic rd_next;
    int slot;
    symbol = choose_symbol(lane, encoded[lane]);
    slot = slot_of(encoded[lane]);
    sent_symbol[lane][slot] = symbol;
    sent_code[lane][slot] = encode(symbol, disparity[lane], rd_next);
    invalid_code[lane][slot] = 1'b0;
    disparity[lane] = rd_next;
    encoded[lane]++;
  endtask

  // Tell whether a stretch of codes holds a comma anywhere, bit a of each code first
  function automatic bit comma_in(input int lane, input longint first, input longint last);
    logic [6:0] window;
    logic [9:0] code;
    int seen;
    window = '0;
    seen = 0;
    for (longint index = first; index <= last; index++) begin
      code = sent_code[lane][slot_of(index)];
      for (int b = 9; b >= 0; b--) begin
        window = {window[5:0], code[b]};
        seen++;
        if (seen >= 7 && (window == 7'b0011111 || window == 7'b1100000)) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Damage each code of a run by one or two bit flips into an invalid code with no comma
  // The flips are tried from a varying start, and each choice is checked with the neighbours already
  // chosen; the last code is checked with the valid code that follows it.
  function automatic bit damage_run(input int lane, input longint first, input int length);
    logic [9:0] original;
    logic [9:0] candidate;
    logic [31:0] value;
    int tries;
    int start;
    bit found;
    bit valid;
    bit wrong_rd;
    logic rd_out;
    logic [8:0] unused;

    for (longint index = first; index < first + length; index++) begin
      original = sent_code[lane][slot_of(index)];
      lane_random[lane] = next_random(lane_random[lane]);
      value = lane_random[lane];
      start = int'(value % 55);
      found = 1'b0;
      for (tries = 0; tries < 55 && !found; tries++) begin
        candidate = original ^ flip_pattern((start + tries) % 55);
        if (valid_code[candidate]) begin
          continue;
        end
        sent_code[lane][slot_of(index)] = candidate;
        if (comma_in(lane, index - 1, (index == first + length - 1) ? index + 1 : index)) begin
          sent_code[lane][slot_of(index)] = original;
          continue;
        end
        found = 1'b1;
      end
      if (!found) begin
        return 1'b0;
      end

      // Confirm with the search decoder that no disparity takes the code
      unused = decode(candidate, 1'b0, valid, wrong_rd, rd_out);
      if (valid) begin
        return 1'b0;
      end
      invalid_code[lane][slot_of(index)] = 1'b1;
    end
    return 1'b1;
  endfunction

  // One of the 10 single and 45 double bit flips
  function automatic logic [9:0] flip_pattern(input int number);
    int count;
    if (number < 10) begin
      return 10'(1) << number;
    end
    count = 10;
    for (int low = 0; low < 10; low++) begin
      for (int high = low + 1; high < 10; high++) begin
        if (count == number) begin
          return (10'(1) << low) | (10'(1) << high);
        end
        count++;
      end
    end
    return '0;
  endfunction

  // Keep every lane encoded ahead of its line, a requested run with the code after it in one go
  task automatic encode_ahead(input int lane);
    longint first;
    while (encoded[lane] < on_line[lane] + AHEAD) begin
      if (encoded[lane] == run_first[lane]) begin
        first = run_first[lane];
        for (int k = 0; k <= run_length[lane]; k++) begin
          encode_next(lane);
        end
        if (!damage_run(lane, first, run_length[lane])) begin
          for (longint index = first; index < first + run_length[lane]; index++) begin
            invalid_code[lane][slot_of(index)] = 1'b0;
          end
          runs_refused++;
          $display("ERROR line: lane %0d found no comma-free invalid codes for symbols %0d to %0d", lane, first, first + run_length[lane] - 1);
        end
        run_first[lane] = -1;
      end else begin
        encode_next(lane);
      end
    end
  endtask

  // Place a run of invalid payload codes at the first fitting symbol from earliest on
  // Its neighbours are payload codes, so it never touches the alignment block.
  function automatic longint place_run(input int lane, input longint earliest, input int length);
    longint first;
    first = (earliest > encoded[lane]) ? earliest : encoded[lane];
    while (first % FRAME < 7 || first % FRAME + length > FRAME - 1) begin
      first++;
    end
    run_first[lane] = first;
    run_length[lane] = (length > LONGEST_RUN) ? LONGEST_RUN : length;
    return first;
  endfunction

  // Move a lane to its next bit
  task automatic advance_bit(input int lane);
    if (bit_count[lane] == 10) begin
      on_line[lane]++;
      encode_ahead(lane);
      bit_count[lane] = 0;
    end
    level[lane] = sent_code[lane][slot_of(on_line[lane])][9 - bit_count[lane]];
    bit_count[lane]++;
    next_edge[lane] += period_units;
  endtask

  // Start every lane at one transmitter position, each with its own bit phase
  task automatic start(input longint first_index);
    logic [31:0] value;
    period_units = longint'(4.0 * real'(SAMPLE) / (1.0 + offset_ppm * 1.0e-6));
    value = seed;
    for (int lane = 0; lane < 4; lane++) begin
      value = next_random(value ^ 32'(lane * 7919 + 1));
      lane_random[lane] = value | 32'h1;
      disparity[lane] = 1'b0;
      encoded[lane] = first_index;
      on_line[lane] = first_index - 1;
      bit_count[lane] = 10;
      level[lane] = 1'b0;
      next_edge[lane] = cycle * 48 * SAMPLE + longint'(value % 32'(period_units));
    end
    running = 1'b1;
  endtask

  // Sample every lane once a cycle
  always @(negedge core_clk) begin
    longint instant;
    for (int lane = 0; lane < 4; lane++) begin
      for (int k = 0; k < 48; k++) begin
        instant = cycle * 48 * SAMPLE + longint'(k) * SAMPLE;
        while (running && next_edge[lane] <= instant) begin
          advance_bit(lane);
        end
        word[lane][k] = running ? level[lane] : 1'b0;
      end
    end
    sample_l0 <= word[0];
    sample_l1 <= word[1];
    sample_l2 <= word[2];
    sample_l3 <= word[3];
    cycle <= cycle + 1;
  end

endmodule
