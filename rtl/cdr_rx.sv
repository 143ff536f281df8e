// Receive core top

module cdr_rx (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,
  input  logic [47:0] sample_l0,
  input  logic [47:0] sample_l1,
  input  logic [47:0] sample_l2,
  input  logic [47:0] sample_l3,
  output logic [71:0] link_sym,
  output logic [7:0]  link_valid,
  output logic [3:0]  link_err,
  input  logic [7:0]  ring_data_in,
  input  logic        ring_frame_in,
  output logic [7:0]  ring_data_out,
  output logic        ring_frame_out,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // reset synchronizers
  logic core_rst_sync_n;
  logic ring_rst_sync_n;

  cdr_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .rst_async_n (core_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (core_rst_sync_n)
  );

  cdr_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .rst_async_n (ring_rst_n),
    .test_mode   (test_mode),
    .rst_sync_n  (ring_rst_sync_n)
  );

  // Distribute both resets through two stages to the lanes. The ring root takes
  // two more, one to match the lane boundary register and one so that it leaves
  // reset a cycle after the lane ring nodes.
  logic [1:0] core_reset_stage;
  logic [3:0] ring_reset_stage;
  logic       core_reset_n;
  logic       lane_ring_reset_n;
  logic [4:0] lane_scan [4];
  logic       root_ring_reset_n;

  always_ff @(posedge core_clk) begin
    if (!core_rst_sync_n) begin
      core_reset_stage <= '0;
    end else begin
      core_reset_stage <= {core_reset_stage[0], 1'b1};
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_reset_stage <= '0;
    end else begin
      ring_reset_stage <= {ring_reset_stage[2:0], 1'b1};
    end
  end

  assign core_reset_n      = core_reset_stage[1];
  assign lane_ring_reset_n = ring_reset_stage[1];
  assign root_ring_reset_n = ring_reset_stage[3];

  // lane partitions
  logic [3:0][47:0] samples;
  logic [3:0][15:0] sym_data;
  logic [3:0][1:0]  sym_k;
  logic [3:0][1:0]  sym_err;
  logic [3:0][1:0]  sym_valid;
  logic [3:0][1:0]  sym_marker;
  logic [3:0]       sym_lock;
  logic [4:0][7:0]  ring_data;
  logic [4:0]       ring_frame;

  // Hold the samples at the pins
  cdr_sample_hold u_hold0 (
    .clk(core_clk),
    .d  (sample_l0),
    .q  (samples[0])
  );

  cdr_sample_hold u_hold1 (
    .clk(core_clk),
    .d  (sample_l1),
    .q  (samples[1])
  );

  cdr_sample_hold u_hold2 (
    .clk(core_clk),
    .d  (sample_l2),
    .q  (samples[2])
  );

  cdr_sample_hold u_hold3 (
    .clk(core_clk),
    .d  (sample_l3),
    .q  (samples[3])
  );

  cdr_lane u_lane0 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_reset_n),
    .ring_rst_n     (lane_ring_reset_n),
    .sample_in      (samples[0]),
    .sym_data       (sym_data[0]),
    .sym_k          (sym_k[0]),
    .sym_err        (sym_err[0]),
    .sym_valid      (sym_valid[0]),
    .sym_marker     (sym_marker[0]),
    .sym_lock       (sym_lock[0]),
    .ring_data_in   (ring_data[0]),
    .ring_frame_in  (ring_frame[0]),
    .ring_data_out  (ring_data[1]),
    .ring_frame_out (ring_frame[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (lane_scan[0]),
    .lane_id        (2'd0)
  );

  cdr_lane u_lane1 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_reset_n),
    .ring_rst_n     (lane_ring_reset_n),
    .sample_in      (samples[1]),
    .sym_data       (sym_data[1]),
    .sym_k          (sym_k[1]),
    .sym_err        (sym_err[1]),
    .sym_valid      (sym_valid[1]),
    .sym_marker     (sym_marker[1]),
    .sym_lock       (sym_lock[1]),
    .ring_data_in   (ring_data[1]),
    .ring_frame_in  (ring_frame[1]),
    .ring_data_out  (ring_data[2]),
    .ring_frame_out (ring_frame[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan[0]),
    .scan_out       (lane_scan[1]),
    .lane_id        (2'd1)
  );

  cdr_lane u_lane2 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_reset_n),
    .ring_rst_n     (lane_ring_reset_n),
    .sample_in      (samples[2]),
    .sym_data       (sym_data[2]),
    .sym_k          (sym_k[2]),
    .sym_err        (sym_err[2]),
    .sym_valid      (sym_valid[2]),
    .sym_marker     (sym_marker[2]),
    .sym_lock       (sym_lock[2]),
    .ring_data_in   (ring_data[2]),
    .ring_frame_in  (ring_frame[2]),
    .ring_data_out  (ring_data[3]),
    .ring_frame_out (ring_frame[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan[1]),
    .scan_out       (lane_scan[2]),
    .lane_id        (2'd2)
  );

  cdr_lane u_lane3 (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_reset_n),
    .ring_rst_n     (lane_ring_reset_n),
    .sample_in      (samples[3]),
    .sym_data       (sym_data[3]),
    .sym_k          (sym_k[3]),
    .sym_err        (sym_err[3]),
    .sym_valid      (sym_valid[3]),
    .sym_marker     (sym_marker[3]),
    .sym_lock       (sym_lock[3]),
    .ring_data_in   (ring_data[3]),
    .ring_frame_in  (ring_frame[3]),
    .ring_data_out  (ring_data[4]),
    .ring_frame_out (ring_frame[4]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (lane_scan[2]),
    .scan_out       (lane_scan[3]),
    .lane_id        (2'd3)
  );

  // deskew strips
  logic            cmd_record;
  logic            cmd_load;
  logic            cmd_read;
  logic [3:0][8:0] cmd_pointer;
  logic [3:0][1:0] cmd_count;
  logic [3:0]      strip_lock;
  logic [3:0][8:0] write_pointer;
  logic [3:0][8:0] fill;
  logic [3:0]      overflow;
  logic [3:0][1:0] marker_count;
  logic [3:0]      new_valid;
  logic [3:0][8:0] new_slot;
  logic [3:0][9:0] after_marker;
  logic [3:0]      new_seq_valid;
  logic [3:0][7:0] new_seq;
  logic [3:0]      old_valid;
  logic [3:0]      old_seq_valid;
  logic [3:0][7:0] old_seq;
  logic [3:0][9:0] read_even;
  logic [3:0][9:0] read_odd;

  for (genvar lane = 0; lane < 4; lane++) begin : g_deskew
    cdr_deskew_lane u_deskew (
      .clk           (core_clk),
      .rst_n         (core_reset_n),
      .sym_data      (sym_data[lane]),
      .sym_k         (sym_k[lane]),
      .sym_err       (sym_err[lane]),
      .sym_valid     (sym_valid[lane]),
      .sym_marker    (sym_marker[lane]),
      .sym_lock      (sym_lock[lane]),
      .cmd_record    (cmd_record),
      .cmd_load      (cmd_load),
      .cmd_read      (cmd_read),
      .cmd_pointer   (cmd_pointer[lane]),
      .cmd_count     (cmd_count[lane]),
      .lock          (strip_lock[lane]),
      .write_pointer (write_pointer[lane]),
      .fill          (fill[lane]),
      .overflow      (overflow[lane]),
      .marker_count  (marker_count[lane]),
      .new_valid     (new_valid[lane]),
      .new_slot      (new_slot[lane]),
      .after_marker  (after_marker[lane]),
      .new_seq_valid (new_seq_valid[lane]),
      .new_seq       (new_seq[lane]),
      .old_valid     (old_valid[lane]),
      .old_seq_valid (old_seq_valid[lane]),
      .old_seq       (old_seq[lane]),
      .read_even     (read_even[lane]),
      .read_odd      (read_odd[lane])
    );
  end

  // alignment control
  logic            align_enable;
  logic            align_restart;
  logic [3:0]      miss_limit;
  logic [7:0]      lane_map;
  logic [8:0]      fill_limit;
  logic [3:0][1:0] out_give;
  logic [3:0][1:0] out_select;
  logic            out_enable;
  logic [7:0]      out_map;
  logic [1:0]      align_state;
  logic [3:0]      lanes_locked;
  logic [3:0][8:0] skew;
  logic [3:0]      ev_deskew_overflow;
  logic [3:0]      ev_fill_over;
  logic [3:0]      ev_missing_marker;
  logic            ev_dropped;
  logic            ev_hold_limit;
  logic            ev_bad_interval;
  logic            ev_align_start;

  cdr_align_ctrl u_align (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .enable             (align_enable),
    .restart            (align_restart),
    .miss_limit         (miss_limit),
    .lane_map           (lane_map),
    .fill_limit         (fill_limit),
    .lane_lock          (strip_lock),
    .write_pointer      (write_pointer),
    .fill               (fill),
    .overflow           (overflow),
    .marker_count       (marker_count),
    .new_valid          (new_valid),
    .new_slot           (new_slot),
    .after_marker       (after_marker),
    .new_seq_valid      (new_seq_valid),
    .new_seq            (new_seq),
    .old_valid          (old_valid),
    .old_seq_valid      (old_seq_valid),
    .old_seq            (old_seq),
    .cmd_record         (cmd_record),
    .cmd_load           (cmd_load),
    .cmd_read           (cmd_read),
    .cmd_pointer        (cmd_pointer),
    .cmd_count          (cmd_count),
    .out_give           (out_give),
    .out_select         (out_select),
    .out_enable         (out_enable),
    .out_map            (out_map),
    .state              (align_state),
    .locked             (lanes_locked),
    .skew               (skew),
    .ev_deskew_overflow (ev_deskew_overflow),
    .ev_fill_over       (ev_fill_over),
    .ev_missing_marker  (ev_missing_marker),
    .ev_dropped         (ev_dropped),
    .ev_hold_limit      (ev_hold_limit),
    .ev_bad_interval    (ev_bad_interval),
    .ev_align_start     (ev_align_start)
  );

  // band station, lane order and link output
  cdr_lane_order u_order (
    .clk        (core_clk),
    .rst_n      (core_reset_n),
    .read_even  (read_even),
    .read_odd   (read_odd),
    .give       (out_give),
    .select     (out_select),
    .enable     (out_enable),
    .lane_map   (out_map),
    .link_sym   (link_sym),
    .link_valid (link_valid),
    .link_err   (link_err)
  );

  // ring root
  cdr_ring_root u_ring_root (
    .ring_clk           (ring_clk),
    .ring_rst_n         (root_ring_reset_n),
    .core_clk           (core_clk),
    .core_rst_n         (core_reset_n),
    .scan_en            (scan_en),
    .ring_data_in       (ring_data_in),
    .ring_frame_in      (ring_frame_in),
    .node_data_out      (ring_data[0]),
    .node_frame_out     (ring_frame[0]),
    .return_data        (ring_data[4]),
    .return_frame       (ring_frame[4]),
    .ring_data_out      (ring_data_out),
    .ring_frame_out     (ring_frame_out),
    .align_enable       (align_enable),
    .align_restart      (align_restart),
    .miss_limit         (miss_limit),
    .lane_map           (lane_map),
    .fill_limit         (fill_limit),
    .align_state        (align_state),
    .lanes_locked       (lanes_locked),
    .skew               (skew),
    .ev_deskew_overflow (ev_deskew_overflow),
    .ev_fill_over       (ev_fill_over),
    .ev_missing_marker  (ev_missing_marker),
    .ev_dropped         (ev_dropped),
    .ev_hold_limit      (ev_hold_limit),
    .ev_bad_interval    (ev_bad_interval),
    .ev_align_start     (ev_align_start)
  );

  // Chain the lanes' scan paths
  // Each chain runs through lanes 0 to 3 here, and the layout adds the top's own scan flops between lane 3
  // and scan_out.
  assign scan_out = lane_scan[3];

endmodule
