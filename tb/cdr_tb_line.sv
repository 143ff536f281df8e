// Line generator and front-end sampler
`timescale 1ns/1ps
module cdr_tb_line
  import cdr_tb_pkg::*;
(
  input  logic        core_clk,
  output logic [47:0] sample_l0,
  output logic [47:0] sample_l1,
  output logic [47:0] sample_l2,
  output logic [47:0] sample_l3
);

  // Time is counted in 2^-20 of a sample period.
  localparam int UNIT_BITS = 20;
  localparam longint SAMPLE = 64'd1 << UNIT_BITS;

  // line settings
  real offset_ppm = 0.0;
  real ssc_depth = 0.0;
  real ssc_khz = 30.0;
  real ssc_phase = 0.0;
  bit jitter_on = 1'b1;
  int skew [4] = '{0, 0, 0, 0};
  int control_rate = 32;
  logic [31:0] seed = 32'h1234_5678;
  bit running = 1'b0;

  // Edge phases in samples, random where negative, the first frame that carries its marker, and
  // one data value for all payload, random where negative
  real edge_phase [4] = '{-1.0, -1.0, -1.0, -1.0};
  longint withhold_until = -1;
  int fixed_payload = -1;

  // stalls and damaged symbols
  int stall_request [4] = '{0, 0, 0, 0};
  int stall_left [4] = '{0, 0, 0, 0};
  bit stalled [4] = '{0, 0, 0, 0};

  // whole words held at level 0, entered after a word whose last sample is hold_entry
  int hold_request [4] = '{0, 0, 0, 0};
  int hold_entry [4] = '{0, 0, 0, 0};
  int hold_left [4] = '{0, 0, 0, 0};
  bit holding [4] = '{0, 0, 0, 0};
  longint hold_first [4] = '{-1, -1, -1, -1};
  realtime hold_time [4];
  int damage_kind [4] = '{0, 0, 0, 0};
  int damage_position [4] = '{0, 0, 0, 0};
  longint damage_index [4] = '{-1, -1, -1, -1};
  logic [8:0] damage_value [4];

  // bit slips, and payload codes sent at the wrong disparity
  longint slip_at [4] = '{-1, -1, -1, -1};
  longint return_at [4] = '{-1, -1, -1, -1};
  int extra_bits [4] = '{0, 0, 0, 0};
  bit comma_positive = 1'b0;
  int flip_every [4] = '{0, 0, 0, 0};
  longint flip_first [4] = '{0, 0, 0, 0};
  longint flip_last [4] = '{-1, -1, -1, -1};
  int flipped [4] = '{0, 0, 0, 0};
  logic [9:0] last_code [4];

  // sequence numbers stepping by 2, and an extra skip set in the payload
  longint jump_first [4];
  int jump_count [4];
  int jumps = 0;
  longint extra_frame [4] = '{-1, -1, -1, -1};
  int extra_length [4] = '{4, 4, 4, 4};

  // one sequence number sent as another value, a valid code at the right disparity
  longint sequence_frame [4] = '{-1, -1, -1, -1};
  logic [7:0] sequence_value [4];
  longint sequence_sent [4] = '{-1, -1, -1, -1};

  // Every transmitted symbol is kept as {lost, damaged, K, data}.
  logic [10:0] history [4][HISTORY];
  longint last_index [4];
  longint first_index [4];

  // Word that holds the centre of each symbol's last bit
  longint pin_word [4][HISTORY];

  // lane state
  longint cycle = 0;
  longint ideal_edge [4];
  longint next_edge [4];
  longint symbol_index [4];
  logic [9:0] code [4];
  int bit_count [4];
  logic level [4];
  logic disparity [4];
  logic [31:0] lane_random [4];
  longint period_units;
  longint jitter_span;
  logic [47:0] word [4];
  longint start_index;

  function automatic logic [7:0] sequence_of(input longint index);
    longint frame;
    longint value;
    frame = index / FRAME;
    value = frame;
    for (int k = 0; k < jumps; k++) begin
      if (frame >= jump_first[k]) begin
        value += (frame - jump_first[k] + 1 < jump_count[k]) ? frame - jump_first[k] + 1 : jump_count[k];
      end
    end
    return 8'(value % 256);
  endfunction

  // Step the sequence number by 2 at the markers of frames first to first + count - 1
  function automatic void add_jump(input longint first, input int count);
    jump_first[jumps] = first;
    jump_count[jumps] = count;
    jumps++;
  endfunction

  // First frame that no lane has started to send
  function automatic longint next_frame();
    longint newest;
    newest = 0;
    for (int lane = 0; lane < 4; lane++) begin
      newest = (symbol_index[lane] > newest) ? symbol_index[lane] : newest;
    end
    return newest / FRAME + 1;
  endfunction

  function automatic logic [8:0] expected_symbol(input int lane, input longint index);
    return history[lane][int'(index % HISTORY)][8:0];
  endfunction

  function automatic logic [10:0] record_of(input int lane, input longint index);
    return history[lane][int'(index % HISTORY)];
  endfunction

  // Tell whether a lane has sent a symbol that its history still holds
  function automatic bit was_sent(input int lane, input longint index);
    return index >= first_index[lane] && index <= last_index[lane] && index > last_index[lane] - HISTORY;
  endfunction

  // Pick the next symbol of a lane's stream
  function automatic logic [8:0] choose_symbol(input int lane, input longint index);
    int position;
    logic [31:0] value;
    position = int'(index % FRAME);
    case (position)
      0: return SYM_K28_5;
      1, 2, 3: return SYM_K28_0;
      4: return (index / FRAME < withhold_until) ? 9'h04A : SYM_K28_3;
      5: return {1'b0, (index / FRAME == sequence_frame[lane]) ? sequence_value[lane] : sequence_of(index)};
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
        return (fixed_payload >= 0) ? {1'b0, 8'(fixed_payload)} : {1'b0, value[7:0]};
      end
    endcase
  endfunction

  // Encode the next symbol of a lane and record it
  task automatic load_symbol(input int lane);
    logic [8:0] symbol;
    logic rd_next;
    bit lost;
    bit damaged;
    longint index;
    int position;
    logic [9:0] damaged_code;
    logic unused_rd;
    logic flip_rd;

    index = symbol_index[lane];
    position = int'(index % FRAME);
    symbol = choose_symbol(lane, index);
    damaged = 1'b0;

    // Report the sequence number sent as another value
    if (position == 5 && index / FRAME == sequence_frame[lane]) begin
      $display("line: lane %0d sends the sequence number of frame %0d as %h, %h in order", lane, index / FRAME, symbol[7:0], sequence_of(index));
      sequence_frame[lane] = -1;
      sequence_sent[lane] = index;
    end

    // Pick the last payload symbol so that the comma after it is sent at positive disparity
    if (comma_positive && position == FRAME - 1) begin
      symbol[8] = 1'b0;
      for (int step = 0; step < 256; step++) begin
        void'(encode(symbol, disparity[lane], rd_next));
        if (rd_next) begin
          break;
        end
        symbol[7:0] = symbol[7:0] + 8'd1;
      end
    end

    // Start or end a stall on a symbol boundary
    if (!stalled[lane] && stall_request[lane] > 0) begin
      stalled[lane] = 1'b1;
      stall_left[lane] = stall_request[lane];
      stall_request[lane] = 0;
    end else if (stalled[lane] && stall_left[lane] <= 0) begin
      stalled[lane] = 1'b0;
    end
    lost = stalled[lane];

    // Send an extra skip set in place of the last payload symbols
    if (index / FRAME == extra_frame[lane] && position >= FRAME - extra_length[lane]) begin
      symbol = (position == FRAME - extra_length[lane]) ? SYM_K28_5 : SYM_K28_0;
    end

    // Replace a data symbol by K28.3, which the encoder sends correctly
    if (damage_kind[lane] == 2 && position == damage_position[lane]) begin
      symbol = SYM_K28_3;
      damage_kind[lane] = 0;
      damage_index[lane] = index;
    end

    code[lane] = encode(symbol, disparity[lane], rd_next);

    // Send the sequence number as a valid code of another value at the wrong disparity
    if (damage_kind[lane] == 4 && position == 5) begin
      damaged_code = misread(code[lane], disparity[lane], symbol, damage_value[lane]);
      if (damaged_code != code[lane]) begin
        $display("line: lane %0d symbol %0d code %b sent as %b, read as %h", lane, index, code[lane], damaged_code, damage_value[lane]);
        code[lane] = damaged_code;
        damaged = 1'b1;
        damage_kind[lane] = 0;
        damage_index[lane] = index;
      end
    end

    // Corrupt a data symbol into K28.3 of the other disparity where the disparity stays as sent
    if (damage_kind[lane] == 3 && position >= damage_position[lane] && position < FRAME - 4 && !symbol[8]) begin
      damaged_code = encode(SYM_K28_3, !disparity[lane], unused_rd);
      if (same_disparity(code[lane], damaged_code, disparity[lane])) begin
        $display("line: lane %0d symbol %0d code %b sent as K28.3 %b", lane, index, code[lane], damaged_code);
        code[lane] = damaged_code;
        damage_value[lane] = SYM_K28_3;
        damaged = 1'b1;
        damage_kind[lane] = 0;
        damage_index[lane] = index;
      end
    end

    // Send a data symbol as its code of the other disparity, where no false comma can form
    if (flip_every[lane] > 0 && index >= flip_first[lane] && index <= flip_last[lane] && position >= 6 && position < FRAME - 4 && !symbol[8] && index % flip_every[lane] == 0) begin
      damaged_code = encode(symbol, !disparity[lane], flip_rd);
      if (damaged_code != code[lane] && comma_free(last_code[lane], damaged_code) && safe_tail(damaged_code)) begin
        code[lane] = damaged_code;
        rd_next = flip_rd;
        damaged = 1'b1;
        flipped[lane]++;
      end
    end

    // Damage the code on the line without changing its disparity
    if (damage_kind[lane] == 1 && position == damage_position[lane]) begin
      damaged_code = damage(code[lane], disparity[lane]);
      $display("line: lane %0d symbol %0d code %b sent as %b", lane, index, code[lane], damaged_code);
      code[lane] = damaged_code;
      damaged = 1'b1;
      damage_kind[lane] = 0;
      damage_index[lane] = index;
    end

    disparity[lane] = rd_next;
    if (lost) begin
      code[lane] = 10'b0;
    end
    lost = lost || holding[lane];
    last_code[lane] = code[lane];
    history[lane][int'(index % HISTORY)] = {lost, damaged, symbol};
    last_index[lane] = index;
    symbol_index[lane] = index + 1;
    bit_count[lane] = 0;
  endtask

  // Tell whether two codes in a row hold a comma anywhere but at the start of a code
  function automatic bit comma_free(input logic [9:0] first, input logic [9:0] second);
    logic [19:0] bits;
    bits = {first, second};
    for (int offset = 1; offset < 10; offset++) begin
      if (bits[19 - offset -: 7] == 7'b0011111 || bits[19 - offset -: 7] == 7'b1100000) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // A tail of 4 to 6 bits that starts a comma could finish one with the next legal code
  function automatic bit safe_tail(input logic [9:0] code);
    for (int length = 4; length <= 6; length++) begin
      if ((code & 10'((1 << length) - 1)) == 10'(7'b0011111 >> (7 - length)) || (code & 10'((1 << length) - 1)) == 10'(7'b1100000 >> (7 - length))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Move a lane to its next bit and place the following edge
  task automatic advance_bit(input int lane);
    longint shift;
    longint bit_start;
    bit inserted;

    // A slip inserts one bit before its symbol, and a return 9 more, which restores the code boundary
    if (bit_count[lane] == 10 && symbol_index[lane] == slip_at[lane]) begin
      slip_at[lane] = -1;
      extra_bits[lane] = 1;
    end
    if (bit_count[lane] == 10 && symbol_index[lane] == return_at[lane]) begin
      return_at[lane] = -1;
      extra_bits[lane] = 9;
    end
    inserted = extra_bits[lane] > 0;
    if (inserted) begin
      // Insert bits of alternating level, which cannot complete a comma with the legal codes around them
      extra_bits[lane] = extra_bits[lane] - 1;
      level[lane] = !level[lane];
    end else begin
      if (bit_count[lane] == 10) begin
        load_symbol(lane);
      end
      level[lane] = code[lane][9 - bit_count[lane]];
      bit_count[lane] = bit_count[lane] + 1;
    end
    bit_start = next_edge[lane];
    ideal_edge[lane] = ideal_edge[lane] + period_units;
    shift = 0;
    if (jitter_on) begin
      lane_random[lane] = next_random(lane_random[lane]);
      shift = longint'(lane_random[lane] % 32'(jitter_span + 1)) - jitter_span / 2;
    end
    next_edge[lane] = ideal_edge[lane] + shift;
    if (bit_count[lane] == 10 && !inserted) begin
      pin_word[lane][int'(last_index[lane] % HISTORY)] = (bit_start + next_edge[lane]) / (2 * 48 * SAMPLE);
    end
  endtask

  // Start every lane at its skew from one transmitter position
  task automatic start(input longint first_index);
    logic [31:0] value;
    start_index = first_index;
    value = seed;
    period_units = 4 * SAMPLE;
    jitter_span = (period_units * 3) / 10;
    for (int lane = 0; lane < 4; lane++) begin
      value = next_random(value ^ 32'(lane * 7919 + 1));
      lane_random[lane] = value | 32'h1;
      symbol_index[lane] = first_index - longint'(skew[lane]);
      disparity[lane] = 1'b0;
      bit_count[lane] = 10;
      level[lane] = 1'b0;
      ideal_edge[lane] = cycle * 48 * SAMPLE + longint'(value % 32'(period_units));
      if (edge_phase[lane] >= 0.0) begin
        ideal_edge[lane] = cycle * 48 * SAMPLE + longint'(edge_phase[lane] * real'(SAMPLE));
      end
      next_edge[lane] = ideal_edge[lane];
      last_index[lane] = symbol_index[lane] - 1;
      first_index[lane] = symbol_index[lane];
    end
    running = 1'b1;
  endtask

  // Place a cycle in the spread period, where 0.5 is the deepest point
  function automatic real spread_position(input longint at);
    real position;
    position = real'(at) * 7.5e-9 * ssc_khz * 1.0e3 + ssc_phase;
    return position - $floor(position);
  endfunction

  // Set the bit period of this cycle from the offset and the spread
  function automatic longint bit_period();
    real position;
    real triangle;
    real ratio;
    position = spread_position(cycle);
    triangle = (position < 0.5) ? 2.0 * position : 2.0 - 2.0 * position;
    ratio = (1.0 - ssc_depth * triangle) * (1.0 + offset_ppm * 1.0e-6);
    return longint'(4.0 * real'(SAMPLE) / ratio);
  endfunction

  // Sample every lane once a cycle
  always @(negedge core_clk) begin
    longint base;
    longint instant;
    if (running) begin
      period_units = bit_period();
      jitter_span = (period_units * 3) / 10;
      base = cycle * 48 * SAMPLE;
      for (int lane = 0; lane < 4; lane++) begin
        // Start a hold after a word that ends at the requested level, a word after the request
        // Symbols loaded from the request to the end of the hold are flagged as lost.
        if (hold_request[lane] > 0 && holding[lane] && (hold_entry[lane] < 0 || int'(word[lane][47]) == hold_entry[lane])) begin
          hold_left[lane] = hold_request[lane];
          hold_request[lane] = 0;
          hold_first[lane] = cycle;
          hold_time[lane] = $realtime;
        end
        holding[lane] = hold_request[lane] > 0 || hold_left[lane] > 0;
        for (int k = 0; k < 48; k++) begin
          instant = base + longint'(k) * SAMPLE;
          while (next_edge[lane] <= instant) begin
            advance_bit(lane);
          end
          word[lane][k] = level[lane];
        end
        if (hold_left[lane] > 0) begin
          word[lane] = '0;
          hold_left[lane] = hold_left[lane] - 1;
        end
        if (stall_left[lane] > 0) begin
          stall_left[lane] = stall_left[lane] - 1;
        end
      end
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        word[lane] = '0;
      end
    end
    sample_l0 <= word[0];
    sample_l1 <= word[1];
    sample_l2 <= word[2];
    sample_l3 <= word[3];
    cycle <= cycle + 1;
  end

endmodule
