// Lane-order mux and link output register

module cdr_lane_order (
  input  logic            clk,
  input  logic            rst_n,

  // strip read data, {err, K, data}
  input  logic [3:0][9:0] read_even,
  input  logic [3:0][9:0] read_odd,

  // slot control from the alignment control
  input  logic [3:0][1:0] give,
  input  logic [3:0][1:0] select,
  input  logic            enable,
  input  logic [7:0]      lane_map,

  // link layer
  output logic [71:0]     link_sym,
  output logic [7:0]      link_valid,
  output logic [3:0]      link_err
);

  // band station
  logic [3:0][9:0] station_even;
  logic [3:0][9:0] station_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      station_even <= '0;
      station_odd  <= '0;
    end else begin
      station_even <= read_even;
      station_odd  <= read_odd;
    end
  end

  // order the slots and map deskew lanes to output lanes
  logic [71:0] next_sym;
  logic [7:0]  next_valid;
  logic [3:0]  next_err;

  always_comb begin
    for (int output_lane = 0; output_lane < 4; output_lane++) begin
      logic [1:0] source;
      logic [1:0] slot_err;

      source = lane_map[2*output_lane +: 2];
      for (int slot = 0; slot < 2; slot++) begin
        logic [9:0] word;
        logic       valid;

        word  = select[source][slot] ? station_odd[source] : station_even[source];
        valid = enable & give[source][slot];
        next_valid[2*output_lane+slot]       = valid;
        next_sym[9*(2*output_lane+slot) +: 9] = valid ? word[8:0] : 9'd0;
        slot_err[slot]                        = valid & word[9];
      end
      next_err[output_lane] = |slot_err;
    end
  end

  // output register at the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_sym   <= '0;
      link_valid <= '0;
      link_err   <= '0;
    end else begin
      link_sym   <= next_sym;
      link_valid <= next_valid;
      link_err   <= next_err;
    end
  end

endmodule
