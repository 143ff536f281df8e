// Register ring root and top registers

module cdr_ring_root (
  input  logic            ring_clk,
  input  logic            ring_rst_n,
  input  logic            core_clk,
  input  logic            core_rst_n,
  input  logic            scan_en,

  // ring
  input  logic [7:0]      ring_data_in,
  input  logic            ring_frame_in,
  output logic [7:0]      node_data_out,
  output logic            node_frame_out,
  input  logic [7:0]      return_data,
  input  logic            return_frame,
  output logic [7:0]      ring_data_out,
  output logic            ring_frame_out,

  // core-side settings
  output logic            align_enable,
  output logic            align_restart,
  output logic [3:0]      miss_limit,
  output logic [7:0]      lane_map,
  output logic [8:0]      fill_limit,

  // core-side status and events
  input  logic [1:0]      align_state,
  input  logic [3:0]      lanes_locked,
  input  logic [3:0][8:0] skew,
  input  logic [3:0]      ev_deskew_overflow,
  input  logic [3:0]      ev_fill_over,
  input  logic [3:0]      ev_missing_marker,
  input  logic            ev_dropped,
  input  logic            ev_hold_limit,
  input  logic            ev_bad_interval,
  input  logic            ev_align_start
);

  localparam logic [4:0] CONTROL_RESET  = 5'h07;
  localparam logic [7:0] LANE_MAP_RESET = 8'hE4;
  localparam logic [8:0] FILL_RESET     = 9'd496;

  // root node
  logic       reg_write;
  logic       reg_read;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  cdr_ring_node u_node (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .node      (3'd0),
    .data_in   (ring_data_in),
    .frame_in  (ring_frame_in),
    .data_out  (node_data_out),
    .frame_out (node_frame_out),
    .reg_write (reg_write),
    .reg_read  (reg_read),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata)
  );

  // return register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_data_out  <= '0;
      ring_frame_out <= 1'b0;
    end else begin
      ring_data_out  <= return_data;
      ring_frame_out <= return_frame;
    end
  end

  // decode writes
  logic write_control;
  logic write_map;
  logic write_sticky;
  logic write_fill_over;
  logic write_fill_low;
  logic write_fill_high;

  assign write_control   = reg_write & (reg_addr == 8'h01);
  assign write_map       = reg_write & (reg_addr == 8'h02);
  assign write_sticky    = reg_write & (reg_addr == 8'h04);
  assign write_fill_over = reg_write & (reg_addr == 8'h05);
  assign write_fill_low  = reg_write & (reg_addr == 8'h06);
  assign write_fill_high = reg_write & (reg_addr == 8'h07);

  // writable registers
  logic       ring_enable;
  logic [3:0] ring_miss_limit;
  logic [7:0] ring_lane_map;
  logic [8:0] ring_fill_limit;
  logic       restart_pending;

  cdr_gated_register #(.WIDTH(5), .RESET_VALUE(CONTROL_RESET)) u_control (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .scan_en (scan_en),
    .enable  (write_control),
    .d       ({reg_wdata[7:4], reg_wdata[0]}),
    .q       ({ring_miss_limit, ring_enable})
  );

  cdr_gated_register #(.WIDTH(8), .RESET_VALUE(LANE_MAP_RESET)) u_lane_map (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .scan_en (scan_en),
    .enable  (write_map),
    .d       (reg_wdata),
    .q       (ring_lane_map)
  );

  cdr_gated_register #(.WIDTH(8), .RESET_VALUE(FILL_RESET[7:0])) u_fill_low (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .scan_en (scan_en),
    .enable  (write_fill_low),
    .d       (reg_wdata),
    .q       (ring_fill_limit[7:0])
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_fill_limit[8] <= FILL_RESET[8];
    end else if (write_fill_high) begin
      ring_fill_limit[8] <= reg_wdata[0];
    end
  end

  // copy the settings to the core side by a four-phase handshake
  logic        copy_req;
  logic        copy_ack;
  logic        copy_ack_sync;
  logic        copy_req_sync;
  logic        copy_dirty;
  logic        copy_start;
  logic        copy_done;
  logic        loaded;
  logic        loaded_sync;
  logic [22:0] copy_set;
  logic [22:0] copy_hold;

  cdr_sync u_copy_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (copy_ack),
    .q     (copy_ack_sync)
  );

  cdr_sync u_loaded_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (loaded),
    .q     (loaded_sync)
  );

  assign copy_set   = {restart_pending, ring_fill_limit, ring_lane_map, ring_miss_limit, ring_enable};
  assign copy_start = copy_dirty & ~copy_req & ~copy_ack_sync;
  assign copy_done  = copy_req & copy_ack_sync;

  // Hold the set without a reset, loaded only at a start outside reset, so that a ring reset never
  // changes a set that the core side may be loading
  cdr_gated_register #(.WIDTH(23), .WITH_RESET(1'b0)) u_copy_hold (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .scan_en (scan_en),
    .enable  (copy_start & ring_rst_n),
    .d       (copy_set),
    .q       (copy_hold)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      copy_req        <= 1'b0;
      copy_dirty      <= 1'b1;
      restart_pending <= 1'b0;
    end else begin
      if (copy_start) begin
        copy_req <= 1'b1;
      end else if (copy_done) begin
        copy_req <= 1'b0;
      end
      copy_dirty      <= (copy_dirty & ~copy_start) | write_control | write_map | write_fill_low | write_fill_high | ~loaded_sync;
      restart_pending <= (restart_pending & ~(copy_done & copy_hold[22])) | (write_control & reg_wdata[1]);
    end
  end

  // Take the copy on the core side. The set has no synchronizer of its own,
  // because it is held from the request until the acknowledge comes back and
  // is taken only on the synchronized request. The request's synchronizer is
  // reset with the core side, so copy_req_seen_low is set in the first cycle
  // after the release and the discard never acts. A request already high
  // through the reset is taken two cycles after the release. The power-up
  // order has cleared the ring side by then, and after a core reset alone the
  // set is the ring side's own.
  logic        copy_capture;
  logic        copy_discard;
  logic        copy_req_seen_low;
  logic [21:0] core_settings;
  logic        core_enable;

  cdr_sync u_copy_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (copy_req),
    .q     (copy_req_sync)
  );

  assign copy_capture = copy_req_sync & ~copy_ack & copy_req_seen_low;
  assign copy_discard = copy_req_sync & ~copy_ack & ~copy_req_seen_low;

  cdr_gated_register #(.WIDTH(22), .RESET_VALUE({FILL_RESET, LANE_MAP_RESET, CONTROL_RESET})) u_core_settings (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (copy_capture),
    .d       (copy_hold[21:0]),
    .q       (core_settings)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      copy_ack      <= 1'b0;
      loaded        <= 1'b0;
      align_restart <= 1'b0;
      copy_req_seen_low <= 1'b0;
    end else begin
      if (copy_capture | copy_discard) begin
        copy_ack <= 1'b1;
      end else if (!copy_req_sync) begin
        copy_ack <= 1'b0;
      end
      copy_req_seen_low <= copy_req_seen_low | ~copy_req_sync;
      loaded        <= loaded | copy_capture;
      align_restart <= copy_capture & copy_hold[22];
    end
  end

  assign {fill_limit, lane_map, miss_limit, core_enable} = core_settings;
  assign align_enable = core_enable & loaded;

  // count events on the core side
  logic [3:0][7:0] missing_count;
  logic [7:0]      bad_count;
  logic [7:0]      start_count;

  for (genvar lane = 0; lane < 4; lane++) begin : g_missing
    cdr_gated_register #(.WIDTH(8)) u_count (
      .clk     (core_clk),
      .rst_n   (core_rst_n),
      .scan_en (scan_en),
      .enable  (ev_missing_marker[lane] & ~(&missing_count[lane])),
      .d       (missing_count[lane] + 8'd1),
      .q       (missing_count[lane])
    );
  end

  cdr_gated_register #(.WIDTH(8)) u_bad_count (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (ev_bad_interval & ~(&bad_count)),
    .d       (bad_count + 8'd1),
    .q       (bad_count)
  );

  cdr_gated_register #(.WIDTH(8)) u_start_count (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (ev_align_start & ~(&start_count)),
    .d       (start_count + 8'd1),
    .q       (start_count)
  );

  // snapshot the core-side status for the ring side
  logic        snap_req;
  logic        snap_req_sync;
  logic        snap_ack;
  logic        snap_ack_sync;
  logic        snap_capture;
  logic        snap_take;
  logic [10:0] events;
  logic [10:0] pending;
  logic [89:0] core_status;
  logic [89:0] core_snapshot;
  logic [10:0] sticky_snapshot;

  cdr_sync u_snap_req_sync (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .d     (snap_req),
    .q     (snap_req_sync)
  );

  assign snap_capture = snap_req_sync & ~snap_ack;
  assign events       = {ev_fill_over, ev_bad_interval, ev_hold_limit, ev_dropped, ev_deskew_overflow};
  assign core_status  = {start_count, bad_count, missing_count, skew, lanes_locked, align_state};

  // Hold the snapshot without a reset, so that it stays whole from its capture until the next request,
  // also through a core reset, while the ring side loads it
  cdr_gated_register #(.WIDTH(90), .WITH_RESET(1'b0)) u_core_snapshot (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (snap_capture),
    .d       (core_status),
    .q       (core_snapshot)
  );

  cdr_gated_register #(.WIDTH(11), .WITH_RESET(1'b0)) u_sticky_snapshot (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .scan_en (scan_en),
    .enable  (snap_capture),
    .d       (pending | events),
    .q       (sticky_snapshot)
  );

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      snap_ack <= 1'b0;
      pending  <= '0;
    end else begin
      if (snap_capture) begin
        snap_ack <= 1'b1;
      end else if (!snap_req_sync) begin
        snap_ack <= 1'b0;
      end
      pending <= snap_capture ? 11'd0 : (pending | events);
    end
  end

  // Request snapshots without a break. The snapshot is held from its capture
  // until the next request, so the ring side takes it on the synchronized
  // acknowledge alone.
  logic [89:0]     ring_status;
  logic [1:0]      ring_state;
  logic [3:0]      ring_locked;
  logic [3:0][8:0] ring_skew;
  logic [3:0][7:0] ring_missing;
  logic [7:0]      ring_bad;
  logic [7:0]      ring_starts;
  logic [6:0]      top_sticky;
  logic [3:0]      fill_over;
  logic [6:0]      next_top_sticky;
  logic [3:0]      next_fill_over;

  cdr_sync u_snap_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (snap_ack),
    .q     (snap_ack_sync)
  );

  assign snap_take = snap_req & snap_ack_sync;

  cdr_gated_register #(.WIDTH(90)) u_ring_status (
    .clk     (ring_clk),
    .rst_n   (ring_rst_n),
    .scan_en (scan_en),
    .enable  (snap_take),
    .d       (core_snapshot),
    .q       (ring_status)
  );

  assign {ring_starts, ring_bad, ring_missing, ring_skew, ring_locked, ring_state} = ring_status;

  // clear sticky bits by writing 1, an arriving event wins
  assign next_top_sticky = (top_sticky & ~(write_sticky ? reg_wdata[6:0] : 7'd0)) | (snap_take ? sticky_snapshot[6:0] : 7'd0);
  assign next_fill_over  = (fill_over & ~(write_fill_over ? reg_wdata[3:0] : 4'd0)) | (snap_take ? sticky_snapshot[10:7] : 4'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snap_req   <= 1'b0;
      top_sticky <= '0;
      fill_over  <= '0;
    end else begin
      if (!snap_req && !snap_ack_sync) begin
        snap_req <= 1'b1;
      end else if (snap_take) begin
        snap_req <= 1'b0;
      end
      top_sticky <= next_top_sticky;
      fill_over  <= next_fill_over;
    end
  end

  // hold the upper bytes of wide readbacks from the low-byte read
  logic       fill_high_snap;
  logic [3:0] skew_high_snap;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      fill_high_snap <= FILL_RESET[8];
      skew_high_snap <= '0;
    end else begin
      if (reg_read && reg_addr == 8'h06) begin
        fill_high_snap <= ring_fill_limit[8];
      end else if (write_fill_high) begin
        fill_high_snap <= reg_wdata[0];
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (reg_read && reg_addr == 8'(8 + 2 * lane)) begin
          skew_high_snap[lane] <= ring_skew[lane][8];
        end
      end
    end
  end

  // read data, or the value after a write
  logic [7:0] read_value;

  always_comb begin
    read_value = 8'h00;
    case (reg_addr)
      8'h01: read_value = write_control ? {reg_wdata[7:4], 3'b000, reg_wdata[0]} : {ring_miss_limit, 3'b000, ring_enable};
      8'h02: read_value = write_map ? reg_wdata : ring_lane_map;
      8'h03: read_value = {ring_locked, 2'b00, ring_state};
      8'h04: read_value = {1'b0, next_top_sticky};
      8'h05: read_value = {4'h0, next_fill_over};
      8'h06: read_value = write_fill_low ? reg_wdata : ring_fill_limit[7:0];
      8'h07: read_value = {7'd0, write_fill_high ? reg_wdata[0] : fill_high_snap};
      8'h08: read_value = ring_skew[0][7:0];
      8'h09: read_value = {7'd0, skew_high_snap[0]};
      8'h0A: read_value = ring_skew[1][7:0];
      8'h0B: read_value = {7'd0, skew_high_snap[1]};
      8'h0C: read_value = ring_skew[2][7:0];
      8'h0D: read_value = {7'd0, skew_high_snap[2]};
      8'h0E: read_value = ring_skew[3][7:0];
      8'h0F: read_value = {7'd0, skew_high_snap[3]};
      8'h10: read_value = ring_missing[0];
      8'h11: read_value = ring_missing[1];
      8'h12: read_value = ring_missing[2];
      8'h13: read_value = ring_missing[3];
      8'h14: read_value = ring_bad;
      8'h15: read_value = ring_starts;
      default: read_value = 8'h00;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      reg_rdata <= '0;
    end else if (reg_read || reg_write) begin
      reg_rdata <= read_value;
    end
  end

endmodule
