// Elastic buffer release miter

module cdr_elastic_buffer_miter #(
  parameter int EB_DEPTH = 64
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        lock,
  input  logic [1:0]  in_valid,
  input  logic [15:0] in_data,
  input  logic [1:0]  in_k,
  input  logic [1:0]  in_err,
  input  logic [1:0]  in_marker,
  input  logic [5:0]  low_threshold,
  input  logic [5:0]  high_threshold
);

  localparam int POINTER_WIDTH = $clog2(EB_DEPTH);
  localparam logic [POINTER_WIDTH-1:0] LAST_ENTRY = POINTER_WIDTH'(EB_DEPTH - 1);

  typedef struct packed {
    logic [1:0]  valid;
    logic [15:0] data;
    logic [1:0]  k;
    logic [1:0]  err;
    logic [1:0]  marker;
    logic        reading;
    logic [6:0]  fill;
    logic        overflow;
    logic        underflow;
    logic        added;
    logic        removed;
  } buffer_outputs_t;

  // Hold scan_en low
  // With scan_en high every gate is open and the two releases load different values into the entries
  // that are not written, so the comparison covers functional operation only.
  logic scan_en;
  assign scan_en = 1'b0;

  // Release 1.3
  buffer_outputs_t outputs_1_3;

  cdr_elastic_buffer_1_3 #(
    .EB_DEPTH(EB_DEPTH)
  ) u_release_1_3 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lock(lock),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_k(in_k),
    .in_err(in_err),
    .in_marker(in_marker),
    .low_threshold(low_threshold),
    .high_threshold(high_threshold),
    .out_valid(outputs_1_3.valid),
    .out_data(outputs_1_3.data),
    .out_k(outputs_1_3.k),
    .out_err(outputs_1_3.err),
    .out_marker(outputs_1_3.marker),
    .reading(outputs_1_3.reading),
    .fill(outputs_1_3.fill),
    .ev_overflow(outputs_1_3.overflow),
    .ev_underflow(outputs_1_3.underflow),
    .ev_added(outputs_1_3.added),
    .ev_removed(outputs_1_3.removed)
  );

  // Release 2.0
  buffer_outputs_t outputs_2_0;

  cdr_elastic_buffer #(
    .EB_DEPTH(EB_DEPTH)
  ) u_release_2_0 (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .lock(lock),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_k(in_k),
    .in_err(in_err),
    .in_marker(in_marker),
    .low_threshold(low_threshold),
    .high_threshold(high_threshold),
    .out_valid(outputs_2_0.valid),
    .out_data(outputs_2_0.data),
    .out_k(outputs_2_0.k),
    .out_err(outputs_2_0.err),
    .out_marker(outputs_2_0.marker),
    .reading(outputs_2_0.reading),
    .fill(outputs_2_0.fill),
    .ev_overflow(outputs_2_0.overflow),
    .ev_underflow(outputs_2_0.underflow),
    .ev_added(outputs_2_0.added),
    .ev_removed(outputs_2_0.removed)
  );

  // Start comparing at the first reset
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_seen) begin
      assume (!rst_n);
    end
  end

  // Compare the outputs
  always_comb begin
    if (reset_seen) begin
      assert (outputs_1_3 == outputs_2_0);
    end
  end

  // Compare every entry
  for (genvar index = 0; index < EB_DEPTH; index++) begin : g_entry
    always_comb begin
      if (reset_seen) begin
        assert (u_release_1_3.entry[index] == u_release_2_0.entry[index]);
      end
    end
  end

  // Compare the pointers and the read state
  always_comb begin
    if (reset_seen) begin
      assert (u_release_1_3.write_pointer == u_release_2_0.write_pointer);
      assert (u_release_1_3.write_pointer_next == u_release_2_0.write_pointer_next);
      assert (u_release_1_3.read_pointer == u_release_2_0.read_pointer);
      assert (u_release_1_3.read_pointer_next == u_release_2_0.read_pointer_next);
      assert (u_release_1_3.cadence == u_release_2_0.cadence);
      assert (u_release_1_3.after_comma == u_release_2_0.after_comma);
      assert (u_release_1_3.after_skip == u_release_2_0.after_skip);
      assert (u_release_1_3.removals == u_release_2_0.removals);
      assert (u_release_1_3.additions == u_release_2_0.additions);
    end
  end

  // Check the write pointer pair
  // These two relations keep the two writes of a cycle on different entries. They are asserted, not
  // assumed, and they give the induction the reachable pointer states.
  always_comb begin
    if (reset_seen) begin
      assert (u_release_2_0.write_pointer <= LAST_ENTRY);
      assert (u_release_2_0.write_pointer_next == ((u_release_2_0.write_pointer == LAST_ENTRY) ? '0 : u_release_2_0.write_pointer + 1'b1));
    end
  end

endmodule
