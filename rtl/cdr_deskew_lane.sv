// Deskew buffer lane

module cdr_deskew_lane (
  input  logic        clk,
  input  logic        rst_n,

  // lane output
  input  logic [15:0] sym_data,
  input  logic [1:0]  sym_k,
  input  logic [1:0]  sym_err,
  input  logic [1:0]  sym_valid,
  input  logic [1:0]  sym_marker,
  input  logic        sym_lock,

  // commands from the alignment control
  input  logic        cmd_record,
  input  logic        cmd_load,
  input  logic        cmd_read,
  input  logic [8:0]  cmd_pointer,
  input  logic [1:0]  cmd_count,

  // status to the alignment control
  output logic        lock,
  output logic [8:0]  write_pointer,
  output logic [8:0]  fill,
  output logic        overflow,
  output logic [1:0]  marker_count,
  output logic        new_valid,
  output logic [8:0]  new_slot,
  output logic [9:0]  after_marker,
  output logic        new_seq_valid,
  output logic [7:0]  new_seq,
  output logic        old_valid,
  output logic        old_seq_valid,
  output logic [7:0]  old_seq,

  // read data, {err, K, data}, slot parity 0 and 1
  output logic [9:0]  read_even,
  output logic [9:0]  read_odd
);

  localparam logic [8:0] FILL_STOP = 9'd500;

  // strip write register
  logic [15:0] data_q;
  logic [1:0]  k_q;
  logic [1:0]  err_q;
  logic [1:0]  valid_q;
  logic [1:0]  marker_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_q   <= '0;
      k_q      <= '0;
      err_q    <= '0;
      valid_q  <= '0;
      marker_q <= '0;
      lock     <= 1'b0;
    end else begin
      data_q   <= sym_data;
      k_q      <= sym_k;
      err_q    <= sym_err;
      valid_q  <= sym_valid;
      marker_q <= sym_marker;
      lock     <= sym_lock;
    end
  end

  // pack the first and second symbol to write
  logic        first_valid;
  logic        second_valid;
  logic [10:0] first_word;
  logic [10:0] second_word;
  logic        first_marker;
  logic        second_marker;
  logic [1:0]  write_count;

  assign first_valid   = valid_q[0] | valid_q[1];
  assign second_valid  = valid_q[0] & valid_q[1];
  assign first_word    = valid_q[0] ? {marker_q[0], err_q[0], k_q[0], data_q[7:0]} : {marker_q[1], err_q[1], k_q[1], data_q[15:8]};
  assign second_word   = {marker_q[1], err_q[1], k_q[1], data_q[15:8]};
  assign first_marker  = first_valid & first_word[10];
  assign second_marker = second_valid & second_word[10];
  assign write_count   = {1'b0, first_valid} + {1'b0, second_valid};

  // steer the two symbols to the SRAM of their slot parity
  logic        write_even;
  logic        write_odd;
  logic [7:0]  write_addr_even;
  logic [7:0]  write_addr_odd;
  logic [15:0] write_data_even;
  logic [15:0] write_data_odd;

  assign write_even      = write_pointer[0] ? second_valid : first_valid;
  assign write_odd       = write_pointer[0] ? first_valid : second_valid;
  assign write_addr_odd  = write_pointer[8:1];
  assign write_addr_even = write_pointer[8:1] + {7'd0, write_pointer[0]};
  assign write_data_even = {5'd0, write_pointer[0] ? second_word : first_word};
  assign write_data_odd  = {5'd0, write_pointer[0] ? first_word : second_word};

  // advance the write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + {7'd0, write_count};
    end
  end

  // command station
  logic       cmd_record_q;
  logic       cmd_load_q;
  logic       cmd_read_q;
  logic [8:0] cmd_pointer_q;
  logic [1:0] cmd_count_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_record_q  <= 1'b0;
      cmd_load_q    <= 1'b0;
      cmd_read_q    <= 1'b0;
      cmd_pointer_q <= '0;
      cmd_count_q   <= '0;
    end else begin
      cmd_record_q  <= cmd_record;
      cmd_load_q    <= cmd_load;
      cmd_read_q    <= cmd_read;
      cmd_pointer_q <= cmd_pointer;
      cmd_count_q   <= cmd_count;
    end
  end

  // marker records
  logic       seq_wait;
  logic       complete_seq;
  logic       marker_here;
  logic [8:0] marker_slot;
  logic       merged_seq_valid;
  logic [7:0] merged_seq;

  assign complete_seq     = seq_wait & first_valid & ~first_marker;
  assign marker_here      = first_marker | second_marker;
  assign marker_slot      = first_marker ? write_pointer : write_pointer + 9'd1;
  assign merged_seq_valid = new_seq_valid | complete_seq;
  assign merged_seq       = complete_seq ? first_word[7:0] : new_seq;

  always_ff @(posedge clk) begin
    if (!rst_n || !cmd_record_q) begin
      seq_wait      <= 1'b0;
      marker_count  <= '0;
      new_valid     <= 1'b0;
      new_slot      <= '0;
      new_seq_valid <= 1'b0;
      new_seq       <= '0;
      old_valid     <= 1'b0;
      old_seq_valid <= 1'b0;
      old_seq       <= '0;
    end else if (marker_here) begin
      seq_wait      <= ~(first_marker & second_valid);
      marker_count  <= marker_count + 2'd1;
      new_valid     <= 1'b1;
      new_slot      <= marker_slot;
      new_seq_valid <= first_marker & second_valid;
      new_seq       <= second_word[7:0];
      old_valid     <= new_valid;
      old_seq_valid <= merged_seq_valid;
      old_seq       <= merged_seq;
    end else begin
      seq_wait      <= seq_wait & ~first_valid;
      new_seq_valid <= merged_seq_valid;
      new_seq       <= merged_seq;
    end
  end

  // Count the symbols written after the newest marker
  // The count saturates, because a lane that adds skip symbols can write more than 512 symbols
  // between two markers, which the slot pointers cannot tell from a few.
  logic [10:0] after_sum;

  assign after_sum = {1'b0, after_marker} + {9'd0, write_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_marker <= '0;
    end else if (marker_here) begin
      after_marker <= {9'd0, first_marker & second_valid};
    end else begin
      after_marker <= after_sum[10] ? 10'h3ff : after_sum[9:0];
    end
  end

  // honor reads only while this lane is reading
  logic       reading;
  logic [1:0] read_count;
  logic       read_even_enable;
  logic       read_odd_enable;
  logic [7:0] read_addr_even;
  logic [7:0] read_addr_odd;

  assign read_count       = (reading & cmd_read_q) ? cmd_count_q : 2'd0;
  assign read_even_enable = cmd_pointer_q[0] ? read_count[1] : (read_count != 2'd0);
  assign read_odd_enable  = cmd_pointer_q[0] ? (read_count != 2'd0) : read_count[1];
  assign read_addr_odd    = cmd_pointer_q[8:1];
  assign read_addr_even   = cmd_pointer_q[8:1] + {7'd0, cmd_pointer_q[0]};

  // Track the local fill and stop at the limit. Reading also stops at once when
  // the entry marker is no longer the newest one written, because the fill
  // from it would then be 510 slots or more and wrap the 9-bit count.
  logic [8:0] next_write_pointer;
  logic [8:0] step_fill;
  logic [8:0] load_fill;
  logic [8:0] next_fill;
  logic       start;
  logic       stop;
  logic       keep_reading;
  logic       entry_newest;

  assign next_write_pointer = write_pointer + {7'd0, write_count};
  assign step_fill          = fill + {7'd0, write_count} - {7'd0, read_count};
  assign load_fill          = next_write_pointer - cmd_pointer_q;
  assign start              = cmd_read_q & cmd_load_q;
  assign entry_newest       = new_valid & (new_slot == cmd_pointer_q);
  assign next_fill          = start ? load_fill : step_fill;
  assign stop               = (next_fill >= FILL_STOP) | (start & ~entry_newest);
  assign keep_reading       = cmd_read_q & (reading | start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading  <= 1'b0;
      fill     <= '0;
      overflow <= 1'b0;
    end else begin
      reading  <= keep_reading & ~stop;
      fill     <= (keep_reading & ~stop) ? next_fill : 9'd0;
      overflow <= keep_reading & stop;
    end
  end

  // SRAM pair
  logic [15:0] ram_even_data;
  logic [15:0] ram_odd_data;

  cdr_deskew_ram u_ram0 (
    .clk        (clk),
    .write      (write_even),
    .write_addr (write_addr_even),
    .write_data (write_data_even),
    .read       (read_even_enable),
    .read_addr  (read_addr_even),
    .read_data  (ram_even_data)
  );

  cdr_deskew_ram u_ram1 (
    .clk        (clk),
    .write      (write_odd),
    .write_addr (write_addr_odd),
    .write_data (write_data_odd),
    .read       (read_odd_enable),
    .read_addr  (read_addr_odd),
    .read_data  (ram_odd_data)
  );

  // Register the SRAM outputs without a reset term, because a reset gate would
  // be the only logic between the 5.14 ns macro output and the flop. The valid
  // bits that qualify this data are reset in the alignment control.
  always_ff @(posedge clk) begin
    read_even <= ram_even_data[9:0];
    read_odd  <= ram_odd_data[9:0];
  end

  // no read and write of one word in a cycle
  // The checks wait for a known reset and known operands, so that a four-state start before the first reset does not trip them.
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown({write_even, read_even_enable, write_addr_even, read_addr_even}))
    !(write_even && read_even_enable && write_addr_even == read_addr_even));

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown({write_odd, read_odd_enable, write_addr_odd, read_addr_odd}))
    !(write_odd && read_odd_enable && write_addr_odd == read_addr_odd));

  // fill bound
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || $isunknown(fill)) fill <= FILL_STOP);

endmodule
