// Lane ring node and registers

module cdr_lane_ring
  import cdr_loop_gain_pkg::*;
#(
  parameter int EB_DEPTH = 48
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  lane_id,
  input  logic [7:0]  ring_data_in,
  input  logic        ring_frame_in,
  output logic [7:0]  ring_data_out,
  output logic        ring_frame_out,
  output logic        loop_freeze,
  output logic [11:0] prop_select,
  output logic [11:0] freq_select,
  output logic [11:0] ramp_select,
  output logic [5:0]  eb_low,
  output logic [5:0]  eb_high,
  output logic        reload_done,
  input  logic        comma_lock,
  input  logic        marker_lock,
  input  logic        eb_reading,
  input  logic        ev_eb_overflow,
  input  logic        ev_eb_underflow,
  input  logic        ev_lock_lost,
  input  logic [1:0]  ev_symbol_errors,
  input  logic        ev_skip_added,
  input  logic        ev_skip_removed,
  input  logic        ev_marker_miss,
  input  logic        ev_idle_restart,
  input  logic [6:0]  eb_fill,
  input  logic [17:0] phase,
  input  logic [23:0] frequency
);

  // Register addresses
  localparam logic [7:0] ADDR_LANE_ID = 8'h00;
  localparam logic [7:0] ADDR_LOOP_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_PROP_SHIFT = 8'h02;
  localparam logic [7:0] ADDR_FREQ_SHIFT = 8'h03;
  localparam logic [7:0] ADDR_RAMP_SHIFT = 8'h04;
  localparam logic [7:0] ADDR_EB_LOW = 8'h05;
  localparam logic [7:0] ADDR_EB_HIGH = 8'h06;
  localparam logic [7:0] ADDR_LANE_STATUS = 8'h07;
  localparam logic [7:0] ADDR_LANE_STICKY = 8'h08;
  localparam logic [7:0] ADDR_SYMBOL_ERRORS = 8'h09;
  localparam logic [7:0] ADDR_SYMBOL_ERRORS_HIGH = 8'h0A;
  localparam logic [7:0] ADDR_SKIP_ADDED = 8'h0B;
  localparam logic [7:0] ADDR_SKIP_REMOVED = 8'h0C;
  localparam logic [7:0] ADDR_MARKER_MISSES = 8'h0D;
  localparam logic [7:0] ADDR_EB_FILL = 8'h0E;
  localparam logic [7:0] ADDR_PHASE = 8'h10;
  localparam logic [7:0] ADDR_PHASE_MIDDLE = 8'h11;
  localparam logic [7:0] ADDR_PHASE_HIGH = 8'h12;
  localparam logic [7:0] ADDR_FREQUENCY = 8'h13;
  localparam logic [7:0] ADDR_FREQUENCY_MIDDLE = 8'h14;
  localparam logic [7:0] ADDR_FREQUENCY_HIGH = 8'h15;

  // Register set copied to the core, freeze in bit 0
  localparam int CONFIG_WIDTH = 28;
  localparam logic [CONFIG_WIDTH-1:0] CONFIG_DEFAULT = {
    6'(EB_DEPTH / 2 + 4),
    6'(EB_DEPTH / 2 - 4),
    5'd20,
    5'd12,
    5'd6,
    1'b0
  };

  // Core copy with the three shifts as selects
  localparam int CORE_WIDTH = CONFIG_WIDTH - 15 + 3 * 12;

  function automatic logic [CORE_WIDTH-1:0] core_form(input logic [CONFIG_WIDTH-1:0] value);
    return {value[27:16], shift_select(value[15:11]), shift_select(value[10:6]), shift_select(value[5:1]), value[0]};
  endfunction

  // Status sent to the ring, events in the top three bits
  localparam int STATUS_WIDTH = 93;
  localparam int HELD_WIDTH = STATUS_WIDTH + 3;

  // Ring side

  logic       reg_write;
  logic       reg_read;
  logic [7:0] reg_addr;
  logic [7:0] reg_rdata;

  // Write data bits 7:6 reach no register
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] reg_wdata;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [2:0] node;

  assign node = {1'b0, lane_id} + 3'd1;

  cdr_ring_node u_node (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .node(node),
    .data_in(ring_data_in),
    .frame_in(ring_frame_in),
    .data_out(ring_data_out),
    .frame_out(ring_frame_out),
    .reg_write(reg_write),
    .reg_read(reg_read),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  // Write the ring registers
  logic                    ring_freeze;
  logic [4:0]              ring_prop_shift;
  logic [4:0]              ring_freq_shift;
  logic [4:0]              ring_ramp_shift;
  logic [5:0]              ring_eb_low;
  logic [5:0]              ring_eb_high;
  logic [CONFIG_WIDTH-1:0] ring_config;
  logic                    config_written;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_freeze <= CONFIG_DEFAULT[0];
      ring_prop_shift <= CONFIG_DEFAULT[5:1];
      ring_freq_shift <= CONFIG_DEFAULT[10:6];
      ring_ramp_shift <= CONFIG_DEFAULT[15:11];
      ring_eb_low <= CONFIG_DEFAULT[21:16];
      ring_eb_high <= CONFIG_DEFAULT[27:22];
    end else if (reg_write) begin
      case (reg_addr)
        ADDR_LOOP_CONTROL: ring_freeze <= reg_wdata[0];
        ADDR_PROP_SHIFT: ring_prop_shift <= reg_wdata[4:0];
        ADDR_FREQ_SHIFT: ring_freq_shift <= reg_wdata[4:0];
        ADDR_RAMP_SHIFT: ring_ramp_shift <= reg_wdata[4:0];
        ADDR_EB_LOW: ring_eb_low <= reg_wdata[5:0];
        ADDR_EB_HIGH: ring_eb_high <= reg_wdata[5:0];
        default: begin
        end
      endcase
    end
  end

  assign ring_config = {ring_eb_high, ring_eb_low, ring_ramp_shift, ring_freq_shift, ring_prop_shift, ring_freeze};
  assign config_written = reg_write & (reg_addr >= ADDR_LOOP_CONTROL) & (reg_addr <= ADDR_EB_HIGH);

  // Start a copy to the core after a write, a ring reset or a reload request
  // A write during a copy leaves the copy pending, so the core always ends
  // with the latest set.
  logic                    config_request;
  logic                    config_pending;
  logic                    config_start;
  logic [CONFIG_WIDTH-1:0] config_hold;
  logic                    config_ack_ring;
  logic                    reload_ask_ring;
  logic                    status_ack_ring;

  assign config_start = ~config_request & ~config_ack_ring & (config_pending | reload_ask_ring);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
    end else begin
      if (config_start) begin
        config_request <= 1'b1;
      end else if (config_ack_ring) begin
        config_request <= 1'b0;
      end
      config_pending <= (config_pending & ~config_start) | config_written;
    end
  end

  // Hold the set for the core side
  // It has no reset and loads only at a start outside reset, so that a ring reset never changes a set that
  // the core side may be loading.
  always_ff @(posedge ring_clk) begin
    if (config_start && ring_rst_n) begin
      config_hold <= ring_config;
    end
  end

  // Request status snapshots without pause
  logic                    status_request;
  logic                    snapshot_load;
  logic [HELD_WIDTH-1:0]   held;

  assign snapshot_load = status_request & status_ack_ring;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_request <= 1'b0;
    end else if (snapshot_load) begin
      status_request <= 1'b0;
    end else if (!status_ack_ring) begin
      status_request <= 1'b1;
    end
  end

  // Load the status snapshot
  logic [3:0]  snapshot_status;
  logic [15:0] snapshot_symbol_errors;
  logic [7:0]  snapshot_skip_added;
  logic [7:0]  snapshot_skip_removed;
  logic [7:0]  snapshot_marker_misses;
  logic [6:0]  snapshot_fill;
  logic [17:0] snapshot_phase;
  logic [23:0] snapshot_frequency;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      snapshot_status <= '0;
      snapshot_symbol_errors <= '0;
      snapshot_skip_added <= '0;
      snapshot_skip_removed <= '0;
      snapshot_marker_misses <= '0;
      snapshot_fill <= '0;
      snapshot_phase <= '0;
      snapshot_frequency <= '0;
    end else if (snapshot_load) begin
      {snapshot_frequency,
       snapshot_phase,
       snapshot_fill,
       snapshot_marker_misses,
       snapshot_skip_removed,
       snapshot_skip_added,
       snapshot_symbol_errors,
       snapshot_status} <= held[STATUS_WIDTH-1:0];
    end
  end

  // Collect sticky bits, an arriving event wins over a clear
  // Bit 3, idle_restart, comes in its own held register beside the status.
  logic [3:0] sticky;
  logic [3:0] sticky_clear;
  logic [3:0] sticky_set;
  logic       held_idle_restart;

  assign sticky_clear = (reg_write && reg_addr == ADDR_LANE_STICKY) ? reg_wdata[3:0] : 4'd0;
  assign sticky_set = snapshot_load ? {held_idle_restart, held[HELD_WIDTH-1:STATUS_WIDTH]} : 4'd0;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      sticky <= 4'd0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // Capture wide readbacks at their lowest byte
  logic [15:0] capture_symbol_errors;
  logic [17:0] capture_phase;
  logic [23:0] capture_frequency;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      capture_symbol_errors <= '0;
      capture_phase <= '0;
      capture_frequency <= '0;
    end else if (reg_read) begin
      if (reg_addr == ADDR_SYMBOL_ERRORS) begin
        capture_symbol_errors <= snapshot_symbol_errors;
      end
      if (reg_addr == ADDR_PHASE) begin
        capture_phase <= snapshot_phase;
      end
      if (reg_addr == ADDR_FREQUENCY) begin
        capture_frequency <= snapshot_frequency;
      end
    end
  end

  // Select the read data
  always_comb begin
    case (reg_addr)
      ADDR_LANE_ID: reg_rdata = {5'd0, node};
      ADDR_LOOP_CONTROL: reg_rdata = {7'd0, ring_freeze};
      ADDR_PROP_SHIFT: reg_rdata = {3'd0, ring_prop_shift};
      ADDR_FREQ_SHIFT: reg_rdata = {3'd0, ring_freq_shift};
      ADDR_RAMP_SHIFT: reg_rdata = {3'd0, ring_ramp_shift};
      ADDR_EB_LOW: reg_rdata = {2'd0, ring_eb_low};
      ADDR_EB_HIGH: reg_rdata = {2'd0, ring_eb_high};
      ADDR_LANE_STATUS: reg_rdata = {4'd0, snapshot_status};
      ADDR_LANE_STICKY: reg_rdata = {4'd0, sticky};
      ADDR_SYMBOL_ERRORS: reg_rdata = capture_symbol_errors[7:0];
      ADDR_SYMBOL_ERRORS_HIGH: reg_rdata = capture_symbol_errors[15:8];
      ADDR_SKIP_ADDED: reg_rdata = snapshot_skip_added;
      ADDR_SKIP_REMOVED: reg_rdata = snapshot_skip_removed;
      ADDR_MARKER_MISSES: reg_rdata = snapshot_marker_misses;
      ADDR_EB_FILL: reg_rdata = {1'b0, snapshot_fill};
      ADDR_PHASE: reg_rdata = capture_phase[7:0];
      ADDR_PHASE_MIDDLE: reg_rdata = capture_phase[15:8];
      ADDR_PHASE_HIGH: reg_rdata = {6'd0, capture_phase[17:16]};
      ADDR_FREQUENCY: reg_rdata = capture_frequency[7:0];
      ADDR_FREQUENCY_MIDDLE: reg_rdata = capture_frequency[15:8];
      ADDR_FREQUENCY_HIGH: reg_rdata = capture_frequency[23:16];
      default: reg_rdata = 8'd0;
    endcase
  end

  // Handshake levels across the domains

  logic config_request_core;
  logic status_request_core;
  logic config_ack;
  logic reload_ask;
  logic status_ack;

  cdr_sync #(
    .WIDTH(2)
  ) u_sync_to_core (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d({status_request, config_request}),
    .q({status_request_core, config_request_core})
  );

  cdr_sync #(
    .WIDTH(3)
  ) u_sync_to_ring (
    .clk(ring_clk),
    .rst_n(ring_rst_n),
    .d({status_ack, reload_ask, config_ack}),
    .q({status_ack_ring, reload_ask_ring, config_ack_ring})
  );

  // Land a copy of the register set
  // The request's synchronizer is reset with the core side, so request_seen_low is set in the first cycle
  // after the release and the discard never acts. A request already high through the reset lands two
  // cycles after the release. The power-up order has cleared the ring side by then, and after a core reset
  // alone the set is the ring side's own.
  logic                    config_land;
  logic                    config_discard;
  logic                    request_seen_low;
  logic [CORE_WIDTH-1:0]   core_config;

  assign config_land = config_request_core & ~config_ack & request_seen_low;
  assign config_discard = config_request_core & ~config_ack & ~request_seen_low;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      config_ack <= 1'b0;
      reload_ask <= 1'b1;
      reload_done <= 1'b0;
      request_seen_low <= 1'b0;
    end else begin
      if (config_land) begin
        config_ack <= 1'b1;
        reload_ask <= 1'b0;
        reload_done <= 1'b1;
      end else if (config_discard) begin
        config_ack <= 1'b1;
      end else if (!config_request_core) begin
        config_ack <= 1'b0;
      end
      request_seen_low <= request_seen_low | ~config_request_core;
    end
  end

  // Land the gains as one-hot shift selects
  // The loop filter's integrators take the shifts on their longest paths, so the core copy holds each
  // shift decoded into selects for its low three and high two bits, loaded in the same cycle as the rest.
  cdr_gated_register #(
    .WIDTH(CORE_WIDTH),
    .RESET_VALUE(core_form(CONFIG_DEFAULT))
  ) u_core_config (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(config_land),
    .d(core_form(config_hold)),
    .q(core_config)
  );

  // Hold the loop until the first copy after a core reset
  assign loop_freeze = core_config[0] | ~reload_done;
  assign prop_select = core_config[12:1];
  assign freq_select = core_config[24:13];
  assign ramp_select = core_config[36:25];
  assign eb_low = core_config[42:37];
  assign eb_high = core_config[48:43];

  // Register the event inputs
  logic       event_overflow;
  logic       event_underflow;
  logic       event_lock_lost;
  logic [1:0] event_symbol_errors;
  logic       event_skip_added;
  logic       event_skip_removed;
  logic       event_marker_miss;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      event_overflow <= 1'b0;
      event_underflow <= 1'b0;
      event_lock_lost <= 1'b0;
      event_symbol_errors <= 2'd0;
      event_skip_added <= 1'b0;
      event_skip_removed <= 1'b0;
      event_marker_miss <= 1'b0;
    end else begin
      event_overflow <= ev_eb_overflow;
      event_underflow <= ev_eb_underflow;
      event_lock_lost <= ev_lock_lost;
      event_symbol_errors <= ev_symbol_errors;
      event_skip_added <= ev_skip_added;
      event_skip_removed <= ev_skip_removed;
      event_marker_miss <= ev_marker_miss;
    end
  end

  // Count events, saturating
  logic [15:0] symbol_errors;
  logic [16:0] symbol_errors_sum;
  logic [15:0] symbol_errors_next;
  logic [7:0]  skip_added;
  logic [7:0]  skip_removed;
  logic [7:0]  marker_misses;
  logic [7:0]  skip_added_next;
  logic [7:0]  skip_removed_next;
  logic [7:0]  marker_misses_next;

  assign symbol_errors_sum = {1'b0, symbol_errors} + {15'd0, event_symbol_errors};
  assign symbol_errors_next = symbol_errors_sum[16] ? 16'hFFFF : symbol_errors_sum[15:0];
  assign skip_added_next = (skip_added == 8'hFF) ? skip_added : skip_added + 8'd1;
  assign skip_removed_next = (skip_removed == 8'hFF) ? skip_removed : skip_removed + 8'd1;
  assign marker_misses_next = (marker_misses == 8'hFF) ? marker_misses : marker_misses + 8'd1;

  cdr_gated_register #(
    .WIDTH(16)
  ) u_symbol_errors (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(event_symbol_errors != 2'd0),
    .d(symbol_errors_next),
    .q(symbol_errors)
  );

  cdr_gated_register #(
    .WIDTH(8)
  ) u_skip_added (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(event_skip_added),
    .d(skip_added_next),
    .q(skip_added)
  );

  cdr_gated_register #(
    .WIDTH(8)
  ) u_skip_removed (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(event_skip_removed),
    .d(skip_removed_next),
    .q(skip_removed)
  );

  cdr_gated_register #(
    .WIDTH(8)
  ) u_marker_misses (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(event_marker_miss),
    .d(marker_misses_next),
    .q(marker_misses)
  );

  // Collect events between snapshots
  // The idle restart comes from a register of the loop filter, so it is not registered again.
  logic       status_capture;
  logic [3:0] events_now;
  logic [3:0] events_collected;

  assign status_capture = status_request_core & ~status_ack;
  assign events_now = {ev_idle_restart, event_lock_lost, event_underflow, event_overflow};

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_ack <= 1'b0;
      events_collected <= 4'd0;
    end else begin
      if (status_capture) begin
        status_ack <= 1'b1;
        events_collected <= 4'd0;
      end else begin
        if (!status_request_core) begin
          status_ack <= 1'b0;
        end
        events_collected <= events_collected | events_now;
      end
    end
  end

  // Hold the status for the ring side
  // The held words have no reset and change only at a capture, so that they stay whole from the
  // acknowledge until the next request, also through a core reset, while the ring side loads them.
  logic [HELD_WIDTH-1:0] status_now;

  assign status_now = {
    events_collected[2:0] | events_now[2:0],
    frequency,
    phase,
    eb_fill,
    marker_misses,
    skip_removed,
    skip_added,
    symbol_errors,
    reload_done,
    eb_reading,
    marker_lock,
    comma_lock
  };

  cdr_gated_register #(
    .WIDTH(HELD_WIDTH),
    .WITH_RESET(1'b0)
  ) u_held (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .enable(status_capture),
    .d(status_now),
    .q(held)
  );

  // Hold the idle restart beside the status, loaded at the same capture
  always_ff @(posedge core_clk) begin
    if (status_capture) begin
      held_idle_restart <= events_collected[3] | events_now[3];
    end
  end

endmodule
