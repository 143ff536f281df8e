// Clock-gated register

module cdr_gated_register #(
  parameter int                WIDTH = 8,
  parameter int                GROUP_WIDTH = 8,
  parameter logic [WIDTH-1:0]  RESET_VALUE = '0,
  parameter bit                WITH_RESET = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + GROUP_WIDTH - 1) / GROUP_WIDTH;

  // One gate for every group of at most GROUP_WIDTH flops
  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    localparam int LOW = group * GROUP_WIDTH;
    localparam int HIGH = (LOW + GROUP_WIDTH > WIDTH) ? WIDTH - 1 : LOW + GROUP_WIDTH - 1;

    logic                gclk;
    logic [HIGH:LOW]     stored;

    cdr_clock_gate u_gate (
      .clk(clk),
      .rst_n(rst_n | ~WITH_RESET),
      .enable(enable),
      .scan_en(scan_en),
      .gclk(gclk)
    );

    // Load only when enabled, also in reset, where the register has no reset
    if (WITH_RESET) begin : g_reset
      always_ff @(posedge gclk) begin
        if (!rst_n) begin
          stored <= RESET_VALUE[HIGH:LOW];
        end else begin
          stored <= d[HIGH:LOW];
        end
      end
    end else begin : g_no_reset
      always_ff @(posedge gclk) begin
        stored <= d[HIGH:LOW];
      end
    end

    assign q[HIGH:LOW] = stored;
  end

endmodule
