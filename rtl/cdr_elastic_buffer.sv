// Lane elastic buffer

module cdr_elastic_buffer #(
  parameter int EB_DEPTH = 48
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        lock,
  input  logic [1:0]  in_valid,
  input  logic [15:0] in_data,
  input  logic [1:0]  in_k,
  input  logic [1:0]  in_err,
  input  logic [1:0]  in_marker,
  input  logic [5:0]  low_threshold,
  input  logic [5:0]  high_threshold,
  output logic [1:0]  out_valid,
  output logic [15:0] out_data,
  output logic [1:0]  out_k,
  output logic [1:0]  out_err,
  output logic [1:0]  out_marker,
  output logic        reading,
  output logic [6:0]  fill,
  output logic        ev_overflow,
  output logic        ev_underflow,
  output logic        ev_added,
  output logic        ev_removed
);

  localparam int POINTER_WIDTH = $clog2(EB_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(EB_DEPTH - 1);
  localparam logic [6:0] DEPTH = 7'(EB_DEPTH);
  localparam logic [6:0] CENTRE = 7'(EB_DEPTH / 2);

  // Entry fields
  localparam int DATA_BIT = 0;
  localparam int K_BIT = 8;
  localparam int ERR_BIT = 9;
  localparam int MARKER_BIT = 10;
  localparam int SKIP_BIT = 11;
  localparam int ENTRY_WIDTH = 12;

  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K28_5 = 8'hBC;

  function automatic logic [POINTER_WIDTH-1:0] next_entry(input logic [POINTER_WIDTH-1:0] index);
    next_entry = (index == LAST_ENTRY) ? '0 : index + 1'b1;
  endfunction

  // Read cadence 2, 1, 1, 1, 1
  logic [2:0] cadence;
  logic       two_reads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cadence <= 3'd0;
    end else if (cadence == 3'd4) begin
      cadence <= 3'd0;
    end else begin
      cadence <= cadence + 3'd1;
    end
  end

  assign two_reads = (cadence == 3'd0);

  // Classify the incoming symbols
  logic [1:0] is_comma;
  logic [1:0] is_k28_0;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      is_comma[slot] = in_valid[slot] & in_k[slot] & ~in_err[slot] & (in_data[8*slot +: 8] == K28_5);
      is_k28_0[slot] = in_valid[slot] & in_k[slot] & ~in_err[slot] & (in_data[8*slot +: 8] == K28_0);
    end
  end

  // Find skip symbols, slot 0 then slot 1
  logic       after_comma;
  logic       after_skip;
  logic       after_comma_mid;
  logic       after_skip_mid;
  logic       after_comma_next;
  logic       after_skip_next;
  logic [1:0] skip;
  logic [1:0] first_skip;

  always_comb begin
    skip[0] = is_k28_0[0] & (after_comma | after_skip);
    first_skip[0] = is_k28_0[0] & after_comma;
    after_comma_mid = in_valid[0] ? is_comma[0] : after_comma;
    after_skip_mid = in_valid[0] ? skip[0] : after_skip;

    skip[1] = is_k28_0[1] & (after_comma_mid | after_skip_mid);
    first_skip[1] = is_k28_0[1] & after_comma_mid;
    after_comma_next = in_valid[1] ? is_comma[1] : after_comma_mid;
    after_skip_next = in_valid[1] ? skip[1] : after_skip_mid;
  end

  // Remove skips above the high mark
  // The first skip of a set is never removed, so every set keeps one, and
  // at most one removal is made a cycle to match the single event pulse.
  // A skip that carries a marker flag is never removed or repeated, so that
  // a marker slot is neither lost nor doubled.
  logic [1:0] removals;
  logic [1:0] removals_mid;
  logic [1:0] removals_next;
  logic       above_high;
  logic [1:0] remove;

  assign above_high = fill > {1'b0, high_threshold};

  always_comb begin
    remove[0] = lock & skip[0] & ~first_skip[0] & ~in_marker[0] & above_high & (removals < 2'd2);
    if (in_valid[0] & ~skip[0]) begin
      removals_mid = 2'd0;
    end else begin
      removals_mid = removals + {1'b0, remove[0]};
    end

    remove[1] = lock & skip[1] & ~first_skip[1] & ~in_marker[1] & above_high & (removals_mid < 2'd2) & ~remove[0];
    if (in_valid[1] & ~skip[1]) begin
      removals_next = 2'd0;
    end else begin
      removals_next = removals_mid + {1'b0, remove[1]};
    end
  end

  // Accept writes while there is room
  // Room is counted from the fill at the start of the cycle, so a read in
  // the same cycle frees no room for the writes of that cycle.
  logic [1:0] want;
  logic [1:0] accept;
  logic       overflow;
  logic [1:0] write_count;

  always_comb begin
    want[0] = lock & in_valid[0] & ~remove[0];
    want[1] = lock & in_valid[1] & ~remove[1];
    accept[0] = want[0] & (fill < DEPTH);
    accept[1] = want[1] & (accept[0] ? (fill < DEPTH - 7'd1) : (fill < DEPTH));
    overflow = (want[0] & ~accept[0]) | (want[1] & ~accept[1]);
    write_count = {1'b0, accept[0]} + {1'b0, accept[1]};
  end

  // Pack the accepted symbols into entries
  logic [ENTRY_WIDTH-1:0] slot_entry [2];
  logic [ENTRY_WIDTH-1:0] first_write;
  logic [ENTRY_WIDTH-1:0] second_write;

  always_comb begin
    for (int slot = 0; slot < 2; slot++) begin
      slot_entry[slot][DATA_BIT +: 8] = in_data[8*slot +: 8];
      slot_entry[slot][K_BIT] = in_k[slot];
      slot_entry[slot][ERR_BIT] = in_err[slot];
      slot_entry[slot][MARKER_BIT] = in_marker[slot];
      slot_entry[slot][SKIP_BIT] = skip[slot] & ~in_marker[slot];
    end
    first_write = accept[0] ? slot_entry[0] : slot_entry[1];
    second_write = slot_entry[1];
  end

  // Entry storage
  logic [POINTER_WIDTH-1:0] write_pointer;
  logic [POINTER_WIDTH-1:0] write_pointer_next;
  logic [ENTRY_WIDTH-1:0]   entry [2**POINTER_WIDTH];

  for (genvar index = 0; index < EB_DEPTH; index++) begin : g_entry
    logic                   write_first;
    logic                   write_second;
    logic                   write_enable;
    logic [ENTRY_WIDTH-1:0] write_value;

    assign write_first = (write_pointer == POINTER_WIDTH'(index)) & (write_count != 2'd0);
    assign write_second = (write_pointer_next == POINTER_WIDTH'(index)) & (write_count == 2'd2);
    assign write_enable = write_first | write_second;

    // Pass a symbol to the entry's data pins only when it writes the entry
    // The two writes never take one entry in the same cycle. An entry that is not written sees 0, so the
    // write buses toggle no flop of the other entries.
    assign write_value = ({ENTRY_WIDTH{write_first}} & first_write) | ({ENTRY_WIDTH{write_second}} & second_write);

    // Split the entry over two gates of 6 flops each
    cdr_gated_register #(
      .WIDTH(ENTRY_WIDTH),
      .GROUP_WIDTH(6)
    ) u_entry (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .enable(write_enable),
      .d(write_value),
      .q(entry[index])
    );
  end

  // Tie off the pointer codes past the last entry
  for (genvar index = EB_DEPTH; index < 2**POINTER_WIDTH; index++) begin : g_unused
    assign entry[index] = '0;
  end

  // Read slots with skip additions below the low mark
  // At most one addition is made a cycle, which still allows four in a set
  // because the repeated skip stays next to be read.
  logic [POINTER_WIDTH-1:0] read_pointer;
  logic [POINTER_WIDTH-1:0] read_pointer_next;
  logic [2:0]               additions;
  logic [2:0]               additions_mid;
  logic [2:0]               additions_next;
  logic                     below_low;
  logic [ENTRY_WIDTH-1:0]   read_first;
  logic [ENTRY_WIDTH-1:0]   read_second;
  logic                     available_first;
  logic                     available_second;
  logic                     add_first;
  logic                     add_second;
  logic                     take_first;
  logic                     take_second;
  logic                     underflow;
  logic [1:0]               read_count;

  assign below_low = fill < {1'b0, low_threshold};

  always_comb begin
    read_first = entry[read_pointer];
    available_first = reading & lock & (fill != 7'd0);
    add_first = available_first & read_first[SKIP_BIT] & below_low & (additions < 3'd4);
    take_first = available_first & ~add_first;
    if (take_first & ~read_first[SKIP_BIT]) begin
      additions_mid = 3'd0;
    end else begin
      additions_mid = additions + {2'd0, add_first};
    end

    if (add_first) begin
      read_second = read_first;
      available_second = two_reads;
    end else begin
      read_second = entry[read_pointer_next];
      available_second = two_reads & available_first & (fill > 7'd1);
    end
    add_second = available_second & ~add_first & read_second[SKIP_BIT] & below_low & (additions_mid < 3'd4);
    take_second = available_second & ~add_second;
    if (take_second & ~read_second[SKIP_BIT]) begin
      additions_next = 3'd0;
    end else begin
      additions_next = additions_mid + {2'd0, add_second};
    end

    underflow = reading & lock & (~available_first | (two_reads & ~available_second));
    read_count = {1'b0, take_first} + {1'b0, take_second};
  end

  // Pointers, fill and read state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      write_pointer_next <= POINTER_WIDTH'(1);
      read_pointer <= '0;
      read_pointer_next <= POINTER_WIDTH'(1);
      fill <= 7'd0;
      reading <= 1'b0;
      after_comma <= 1'b0;
      after_skip <= 1'b0;
      removals <= 2'd0;
      additions <= 3'd0;
    end else if (!lock) begin
      // Flush while the comma lock is lost
      write_pointer <= '0;
      write_pointer_next <= POINTER_WIDTH'(1);
      read_pointer <= '0;
      read_pointer_next <= POINTER_WIDTH'(1);
      fill <= 7'd0;
      reading <= 1'b0;
      after_comma <= 1'b0;
      after_skip <= 1'b0;
      removals <= 2'd0;
      additions <= 3'd0;
    end else begin
      case (write_count)
        2'd1: begin
          write_pointer <= write_pointer_next;
          write_pointer_next <= next_entry(write_pointer_next);
        end
        2'd2: begin
          write_pointer <= next_entry(write_pointer_next);
          write_pointer_next <= next_entry(next_entry(write_pointer_next));
        end
        default: begin
        end
      endcase

      case (read_count)
        2'd1: begin
          read_pointer <= read_pointer_next;
          read_pointer_next <= next_entry(read_pointer_next);
        end
        2'd2: begin
          read_pointer <= next_entry(read_pointer_next);
          read_pointer_next <= next_entry(next_entry(read_pointer_next));
        end
        default: begin
        end
      endcase

      fill <= fill + {5'd0, write_count} - {5'd0, read_count};

      if (reading) begin
        reading <= ~underflow;
      end else begin
        reading <= (fill >= CENTRE);
      end

      after_comma <= after_comma_next;
      after_skip <= after_skip_next;
      removals <= removals_next;
      additions <= additions_next;
    end
  end

  // Lane output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 2'b00;
      out_data <= 16'd0;
      out_k <= 2'b00;
      out_err <= 2'b00;
      out_marker <= 2'b00;
    end else begin
      out_valid <= {available_second, available_first};
      out_data <= {read_second[DATA_BIT +: 8], read_first[DATA_BIT +: 8]};
      out_k <= {read_second[K_BIT], read_first[K_BIT]};
      out_err <= {read_second[ERR_BIT], read_first[ERR_BIT]};
      out_marker <= {read_second[MARKER_BIT], read_first[MARKER_BIT]};
    end
  end

  // Event pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ev_overflow <= 1'b0;
      ev_underflow <= 1'b0;
      ev_added <= 1'b0;
      ev_removed <= 1'b0;
    end else begin
      ev_overflow <= overflow;
      ev_underflow <= underflow;
      ev_added <= add_first | add_second;
      ev_removed <= remove[0] | remove[1];
    end
  end

endmodule
