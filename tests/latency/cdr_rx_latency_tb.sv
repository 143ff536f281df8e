// Receive core latency test
`timescale 1ns/1ps
module cdr_rx_latency_tb;
  import cdr_tb_pkg::*;

  localparam int LOOP_BOUND = 6;
  localparam int PIPELINE_BOUND = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam real LINE_CYCLE_NS = 7.5;
  localparam int MIN_CYCLES = 13500;
  localparam longint MIN_SYMBOLS = 64000;
  localparam int SETTLE_CYCLES = 500;

  // line and run settings, changed by plusargs
  real offset_ppm = -300.0;
  real ssc_khz = 30.0;
  real ssc_depth = 0.005;
  int skew [4] = '{37, 250, 0, 131};
  int run_cycles = 14000;
  int corrupt_lane = -1;
  int corrupt_at = 7000;
  real min_ssc_periods = 0.0;

  // The clock period is read before any process starts, so that the first half period has it too.
  real period_ns = period_setting();

  function automatic real period_setting();
    real value;
    value = 7.5;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  // Lead runs judge the alignment's answer to the lanes' leads
  localparam int ACCEPTED_LEAD = 464;
  localparam int REFUSED_LEAD = 497;
  bit lead_run = 1'b0;
  int lead_cycles = 10000;
  int lead [4];
  int lead_max;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #(period_ns / 2.0) core_clk = ~core_clk;

  initial begin
    #11.1;
    forever begin
      ring_clk = ~ring_clk;
      #20.0;
    end
  end

  // design ports
  logic [47:0] line_word [4];
  logic [47:0] quiet_word [4] = '{48'd0, 48'd0, 48'd0, 48'd0};
  bit use_line = 1'b0;
  logic [47:0] sample_l0;
  logic [47:0] sample_l1;
  logic [47:0] sample_l2;
  logic [47:0] sample_l3;
  logic [71:0] link_sym;
  logic [7:0] link_valid;
  logic [3:0] link_err;
  logic [7:0] ring_data_in = 8'h00;
  logic ring_frame_in = 1'b0;
  logic [7:0] ring_data_out;
  logic ring_frame_out;
  logic [4:0] scan_out;
  logic [47:0] flip [4] = '{48'd0, 48'd0, 48'd0, 48'd0};

  assign sample_l0 = use_line ? line_word[0] ^ flip[0] : quiet_word[0];
  assign sample_l1 = use_line ? line_word[1] ^ flip[1] : quiet_word[1];
  assign sample_l2 = use_line ? line_word[2] ^ flip[2] : quiet_word[2];
  assign sample_l3 = use_line ? line_word[3] ^ flip[3] : quiet_word[3];

  cdr_rx dut (
    .core_clk(core_clk),
    .ring_clk(ring_clk),
    .core_rst_n(core_rst_n),
    .ring_rst_n(ring_rst_n),
    .sample_l0(sample_l0),
    .sample_l1(sample_l1),
    .sample_l2(sample_l2),
    .sample_l3(sample_l3),
    .link_sym(link_sym),
    .link_valid(link_valid),
    .link_err(link_err),
    .ring_data_in(ring_data_in),
    .ring_frame_in(ring_frame_in),
    .ring_data_out(ring_data_out),
    .ring_frame_out(ring_frame_out),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(5'b00000),
    .scan_out(scan_out)
  );

  cdr_tb_line u_line (
    .core_clk(core_clk),
    .sample_l0(line_word[0]),
    .sample_l1(line_word[1]),
    .sample_l2(line_word[2]),
    .sample_l3(line_word[3])
  );

  // Probes inside the lanes
  logic [11:0] select [4];
  logic reload_done [4];
  logic [1:0] pick_offset [4];
  logic [1:0] eb_in_valid [4];
  logic [15:0] eb_in_data [4];
  logic [1:0] eb_in_k [4];
  logic [1:0] eb_in_err [4];
  logic eb_lock [4];
  logic [1:0] eb_accept [4];
  logic eb_available [4][2];
  logic eb_take [4][2];

  assign select[0] = dut.u_lane0.u_shifter.select_q[0];
  assign select[1] = dut.u_lane1.u_shifter.select_q[0];
  assign select[2] = dut.u_lane2.u_shifter.select_q[0];
  assign select[3] = dut.u_lane3.u_shifter.select_q[0];
  assign reload_done[0] = dut.u_lane0.reload_done;
  assign reload_done[1] = dut.u_lane1.reload_done;
  assign reload_done[2] = dut.u_lane2.reload_done;
  assign reload_done[3] = dut.u_lane3.reload_done;
  assign pick_offset[0] = dut.u_lane0.picked_offset;
  assign pick_offset[1] = dut.u_lane1.picked_offset;
  assign pick_offset[2] = dut.u_lane2.picked_offset;
  assign pick_offset[3] = dut.u_lane3.picked_offset;

  assign eb_in_valid[0] = dut.u_lane0.u_buffer.in_valid;
  assign eb_in_valid[1] = dut.u_lane1.u_buffer.in_valid;
  assign eb_in_valid[2] = dut.u_lane2.u_buffer.in_valid;
  assign eb_in_valid[3] = dut.u_lane3.u_buffer.in_valid;
  assign eb_in_data[0] = dut.u_lane0.u_buffer.in_data;
  assign eb_in_data[1] = dut.u_lane1.u_buffer.in_data;
  assign eb_in_data[2] = dut.u_lane2.u_buffer.in_data;
  assign eb_in_data[3] = dut.u_lane3.u_buffer.in_data;
  assign eb_in_k[0] = dut.u_lane0.u_buffer.in_k;
  assign eb_in_k[1] = dut.u_lane1.u_buffer.in_k;
  assign eb_in_k[2] = dut.u_lane2.u_buffer.in_k;
  assign eb_in_k[3] = dut.u_lane3.u_buffer.in_k;
  assign eb_in_err[0] = dut.u_lane0.u_buffer.in_err;
  assign eb_in_err[1] = dut.u_lane1.u_buffer.in_err;
  assign eb_in_err[2] = dut.u_lane2.u_buffer.in_err;
  assign eb_in_err[3] = dut.u_lane3.u_buffer.in_err;
  assign eb_lock[0] = dut.u_lane0.u_buffer.lock;
  assign eb_lock[1] = dut.u_lane1.u_buffer.lock;
  assign eb_lock[2] = dut.u_lane2.u_buffer.lock;
  assign eb_lock[3] = dut.u_lane3.u_buffer.lock;
  assign eb_accept[0] = dut.u_lane0.u_buffer.accept;
  assign eb_accept[1] = dut.u_lane1.u_buffer.accept;
  assign eb_accept[2] = dut.u_lane2.u_buffer.accept;
  assign eb_accept[3] = dut.u_lane3.u_buffer.accept;

  assign eb_available[0][0] = dut.u_lane0.u_buffer.available_first;
  assign eb_available[0][1] = dut.u_lane0.u_buffer.available_second;
  assign eb_available[1][0] = dut.u_lane1.u_buffer.available_first;
  assign eb_available[1][1] = dut.u_lane1.u_buffer.available_second;
  assign eb_available[2][0] = dut.u_lane2.u_buffer.available_first;
  assign eb_available[2][1] = dut.u_lane2.u_buffer.available_second;
  assign eb_available[3][0] = dut.u_lane3.u_buffer.available_first;
  assign eb_available[3][1] = dut.u_lane3.u_buffer.available_second;
  assign eb_take[0][0] = dut.u_lane0.u_buffer.take_first;
  assign eb_take[0][1] = dut.u_lane0.u_buffer.take_second;
  assign eb_take[1][0] = dut.u_lane1.u_buffer.take_first;
  assign eb_take[1][1] = dut.u_lane1.u_buffer.take_second;
  assign eb_take[2][0] = dut.u_lane2.u_buffer.take_first;
  assign eb_take[2][1] = dut.u_lane2.u_buffer.take_second;
  assign eb_take[3][0] = dut.u_lane3.u_buffer.take_first;
  assign eb_take[3][1] = dut.u_lane3.u_buffer.take_second;

  // Probes inside the deskew strips
  logic strip_first [4];
  logic strip_second [4];
  logic [8:0] strip_write_slot [4];
  logic [1:0] strip_read_count [4];
  logic [8:0] strip_read_slot [4];
  logic [1:0] align_state;

  assign strip_first[0] = dut.g_deskew[0].u_deskew.first_valid;
  assign strip_first[1] = dut.g_deskew[1].u_deskew.first_valid;
  assign strip_first[2] = dut.g_deskew[2].u_deskew.first_valid;
  assign strip_first[3] = dut.g_deskew[3].u_deskew.first_valid;
  assign strip_second[0] = dut.g_deskew[0].u_deskew.second_valid;
  assign strip_second[1] = dut.g_deskew[1].u_deskew.second_valid;
  assign strip_second[2] = dut.g_deskew[2].u_deskew.second_valid;
  assign strip_second[3] = dut.g_deskew[3].u_deskew.second_valid;
  assign strip_write_slot[0] = dut.g_deskew[0].u_deskew.write_pointer;
  assign strip_write_slot[1] = dut.g_deskew[1].u_deskew.write_pointer;
  assign strip_write_slot[2] = dut.g_deskew[2].u_deskew.write_pointer;
  assign strip_write_slot[3] = dut.g_deskew[3].u_deskew.write_pointer;
  assign strip_read_count[0] = dut.g_deskew[0].u_deskew.read_count;
  assign strip_read_count[1] = dut.g_deskew[1].u_deskew.read_count;
  assign strip_read_count[2] = dut.g_deskew[2].u_deskew.read_count;
  assign strip_read_count[3] = dut.g_deskew[3].u_deskew.read_count;
  assign strip_read_slot[0] = dut.g_deskew[0].u_deskew.cmd_pointer_q;
  assign strip_read_slot[1] = dut.g_deskew[1].u_deskew.cmd_pointer_q;
  assign strip_read_slot[2] = dut.g_deskew[2].u_deskew.cmd_pointer_q;
  assign strip_read_slot[3] = dut.g_deskew[3].u_deskew.cmd_pointer_q;
  assign align_state = dut.u_align.state;

  // Probes of the deskew SRAM ports
  logic ram_write [4][2];
  logic ram_read [4][2];
  logic [7:0] ram_write_address [4][2];
  logic [7:0] ram_read_address [4][2];

  assign ram_write[0][0] = dut.g_deskew[0].u_deskew.u_ram0.write;
  assign ram_write[0][1] = dut.g_deskew[0].u_deskew.u_ram1.write;
  assign ram_write[1][0] = dut.g_deskew[1].u_deskew.u_ram0.write;
  assign ram_write[1][1] = dut.g_deskew[1].u_deskew.u_ram1.write;
  assign ram_write[2][0] = dut.g_deskew[2].u_deskew.u_ram0.write;
  assign ram_write[2][1] = dut.g_deskew[2].u_deskew.u_ram1.write;
  assign ram_write[3][0] = dut.g_deskew[3].u_deskew.u_ram0.write;
  assign ram_write[3][1] = dut.g_deskew[3].u_deskew.u_ram1.write;
  assign ram_read[0][0] = dut.g_deskew[0].u_deskew.u_ram0.read;
  assign ram_read[0][1] = dut.g_deskew[0].u_deskew.u_ram1.read;
  assign ram_read[1][0] = dut.g_deskew[1].u_deskew.u_ram0.read;
  assign ram_read[1][1] = dut.g_deskew[1].u_deskew.u_ram1.read;
  assign ram_read[2][0] = dut.g_deskew[2].u_deskew.u_ram0.read;
  assign ram_read[2][1] = dut.g_deskew[2].u_deskew.u_ram1.read;
  assign ram_read[3][0] = dut.g_deskew[3].u_deskew.u_ram0.read;
  assign ram_read[3][1] = dut.g_deskew[3].u_deskew.u_ram1.read;
  assign ram_write_address[0][0] = dut.g_deskew[0].u_deskew.u_ram0.write_addr;
  assign ram_write_address[0][1] = dut.g_deskew[0].u_deskew.u_ram1.write_addr;
  assign ram_write_address[1][0] = dut.g_deskew[1].u_deskew.u_ram0.write_addr;
  assign ram_write_address[1][1] = dut.g_deskew[1].u_deskew.u_ram1.write_addr;
  assign ram_write_address[2][0] = dut.g_deskew[2].u_deskew.u_ram0.write_addr;
  assign ram_write_address[2][1] = dut.g_deskew[2].u_deskew.u_ram1.write_addr;
  assign ram_write_address[3][0] = dut.g_deskew[3].u_deskew.u_ram0.write_addr;
  assign ram_write_address[3][1] = dut.g_deskew[3].u_deskew.u_ram1.write_addr;
  assign ram_read_address[0][0] = dut.g_deskew[0].u_deskew.u_ram0.read_addr;
  assign ram_read_address[0][1] = dut.g_deskew[0].u_deskew.u_ram1.read_addr;
  assign ram_read_address[1][0] = dut.g_deskew[1].u_deskew.u_ram0.read_addr;
  assign ram_read_address[1][1] = dut.g_deskew[1].u_deskew.u_ram1.read_addr;
  assign ram_read_address[2][0] = dut.g_deskew[2].u_deskew.u_ram0.read_addr;
  assign ram_read_address[2][1] = dut.g_deskew[2].u_deskew.u_ram1.read_addr;
  assign ram_read_address[3][0] = dut.g_deskew[3].u_deskew.u_ram0.read_addr;
  assign ram_read_address[3][1] = dut.g_deskew[3].u_deskew.u_ram1.read_addr;

  logic [15:0] ram_write_data [4][2];

  assign ram_write_data[0][0] = dut.g_deskew[0].u_deskew.u_ram0.write_data;
  assign ram_write_data[0][1] = dut.g_deskew[0].u_deskew.u_ram1.write_data;
  assign ram_write_data[1][0] = dut.g_deskew[1].u_deskew.u_ram0.write_data;
  assign ram_write_data[1][1] = dut.g_deskew[1].u_deskew.u_ram1.write_data;
  assign ram_write_data[2][0] = dut.g_deskew[2].u_deskew.u_ram0.write_data;
  assign ram_write_data[2][1] = dut.g_deskew[2].u_deskew.u_ram1.write_data;
  assign ram_write_data[3][0] = dut.g_deskew[3].u_deskew.u_ram0.write_data;
  assign ram_write_data[3][1] = dut.g_deskew[3].u_deskew.u_ram1.write_data;

  // Probes of the status events
  logic eb_overflow_event [4];
  logic eb_underflow_event [4];
  logic lock_lost_event [4];

  assign eb_overflow_event[0] = dut.u_lane0.ev_eb_overflow;
  assign eb_overflow_event[1] = dut.u_lane1.ev_eb_overflow;
  assign eb_overflow_event[2] = dut.u_lane2.ev_eb_overflow;
  assign eb_overflow_event[3] = dut.u_lane3.ev_eb_overflow;
  assign eb_underflow_event[0] = dut.u_lane0.ev_eb_underflow;
  assign eb_underflow_event[1] = dut.u_lane1.ev_eb_underflow;
  assign eb_underflow_event[2] = dut.u_lane2.ev_eb_underflow;
  assign eb_underflow_event[3] = dut.u_lane3.ev_eb_underflow;
  assign lock_lost_event[0] = dut.u_lane0.comma_lost;
  assign lock_lost_event[1] = dut.u_lane1.comma_lost;
  assign lock_lost_event[2] = dut.u_lane2.comma_lost;
  assign lock_lost_event[3] = dut.u_lane3.comma_lost;

  // Each symbol carries the edges at which it passed the probes
  typedef struct {
    longint index;
    longint pin;
    longint eb_write;
    longint eb_read;
    longint ram_write;
    longint ram_read;
    logic [9:0] symbol;
    bit copy;
  } passage_t;

  passage_t eb_queue [4][$];
  passage_t lane_queue [4][$];
  passage_t slot_passage [4][512];
  passage_t link_queue [4][$];

  longint edge_count = 0;
  longint pin_offset = 0;
  bit pin_offset_known = 1'b0;
  bit tracking = 1'b0;
  bit counting = 1'b0;
  longint next_index [4] = '{-1, -1, -1, -1};
  logic [9:0] previous_symbol [4];
  int errors = 0;
  int lost = 0;

  // results
  longint loop_min = 1000;
  longint loop_max = -1;
  longint pipeline_min = 1000;
  longint pipeline_max = -1;
  longint pin_to_pin_min = 1000000;
  longint pin_to_pin_max = -1;
  longint eb_min = 1000;
  longint eb_max = -1;
  longint ram_min = 1000;
  longint ram_max = -1;
  longint lane_part_min = 1000;
  longint lane_part_max = -1;
  longint measured = 0;
  longint first_output = -1;

  task automatic fail(input string text);
    errors++;
    if (errors <= 20) begin
      $display("ERROR edge %0d: %s", edge_count, text);
    end
  endtask

  // Print a final verdict even after many earlier errors
  task automatic fail_verdict(input string text);
    errors++;
    $display("ERROR edge %0d: %s", edge_count, text);
  endtask

  // Time the clock as simulated, since half periods are rounded to the time precision
  realtime edge_time = 0.0;
  realtime period_seen = 0.0;

  always @(posedge core_clk) begin
    period_seen = $realtime - edge_time;
    edge_time = $realtime;
  end

  always @(posedge core_clk) begin
    edge_count++;
    if (use_line && !pin_offset_known) begin
      pin_offset = edge_count - u_line.cycle;
      pin_offset_known = 1'b1;
    end
  end

  // Find a symbol's stream position from the sequence number after a marker
  function automatic longint locate(input int lane, input logic [7:0] sequence_number);
    longint top;
    top = u_line.last_index[lane];
    for (longint k = top; k > top - 2048 && k > 0; k--) begin
      if (k % FRAME == 5 && u_line.sequence_of(k) == sequence_number) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Follow the symbols from the elastic buffer input to the link pins
  task automatic follow_lane(input int lane);
    passage_t passage;
    logic [9:0] symbol;
    longint index;

    // Reads leave at the next edge, before this cycle's writes can be read
    if (!eb_lock[lane]) begin
      eb_queue[lane].delete();
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (eb_available[lane][slot]) begin
        if (eb_queue[lane].size() == 0) begin
          fail($sformatf("lane %0d elastic buffer read with no symbol followed", lane));
          continue;
        end
        passage = eb_queue[lane][0];
        if (eb_take[lane][slot]) begin
          void'(eb_queue[lane].pop_front());
        end else begin
          passage.copy = 1'b1;
        end
        passage.eb_read = edge_count + 1;
        lane_queue[lane].push_back(passage);
      end
    end

    // Symbols that enter the elastic buffer
    for (int slot = 0; slot < 2; slot++) begin
      if (!eb_in_valid[lane][slot]) begin
        continue;
      end
      symbol = {eb_in_err[lane][slot], eb_in_k[lane][slot], eb_in_data[lane][8 * slot +: 8]};
      index = -1;
      if (next_index[lane] >= 0) begin
        index = next_index[lane];
        next_index[lane]++;
        if (symbol[8:0] != u_line.expected_symbol(lane, index) || symbol[9]) begin
          // Report a wrong symbol ahead of the first aligned output without failing, because the loop may still be acquiring
          if (in_window) begin
            fail($sformatf("lane %0d decoded %h as symbol %0d, sent %h", lane, symbol, index, u_line.expected_symbol(lane, index)));
          end else begin
            $display("latency: lane %0d decoded %h as symbol %0d before the first aligned output, sent %h", lane, symbol, index, u_line.expected_symbol(lane, index));
          end
          next_index[lane] = -1;
          index = -1;
        end
      end else if (tracking && previous_symbol[lane] == {1'b0, SYM_K28_3} && !symbol[9] && !symbol[8]) begin
        index = locate(lane, symbol[7:0]);
        next_index[lane] = (index >= 0) ? index + 1 : -1;
      end
      previous_symbol[lane] = symbol;
      if (eb_accept[lane][slot]) begin
        passage.index = index;
        passage.pin = (index >= 0) ? u_line.pin_word[lane][int'(index % HISTORY)] + pin_offset : -1;
        passage.eb_write = edge_count + 1;
        passage.eb_read = -1;
        passage.ram_write = -1;
        passage.ram_read = -1;
        passage.symbol = symbol;
        passage.copy = 1'b0;
        eb_queue[lane].push_back(passage);
      end
    end

    // Writes into the deskew SRAMs, in the order the lane gave the symbols
    for (int slot = 0; slot < 2; slot++) begin
      if (slot == 0 ? strip_first[lane] : strip_second[lane]) begin
        if (lane_queue[lane].size() == 0) begin
          fail($sformatf("lane %0d deskew write with no symbol followed", lane));
          continue;
        end
        passage = lane_queue[lane].pop_front();
        passage.ram_write = edge_count + 1;
        slot_passage[lane][9'(strip_write_slot[lane] + 9'(slot))] = passage;
      end
    end

    // Reads from the deskew SRAMs
    if (align_state != 2'd2) begin
      link_queue[lane].delete();
    end
    for (int slot = 0; slot < int'(strip_read_count[lane]); slot++) begin
      passage = slot_passage[lane][9'(strip_read_slot[lane] + 9'(slot))];
      passage.ram_read = edge_count + 1;
      link_queue[lane].push_back(passage);
    end
  endtask

  // Take the symbols at the link pins and measure them
  task automatic take_link();
    passage_t passage;
    logic [8:0] symbol;
    longint pipeline;
    longint lane_part;
    for (int output_lane = 0; output_lane < 4; output_lane++) begin
      for (int slot = 0; slot < 2; slot++) begin
        if (!link_valid[2 * output_lane + slot]) begin
          continue;
        end
        if (first_output < 0) begin
          first_output = edge_count;
        end
        symbol = link_sym[9 * (2 * output_lane + slot) +: 9];
        if (link_queue[output_lane].size() == 0) begin
          fail($sformatf("output lane %0d gives %h with no deskew read followed", output_lane, symbol));
          continue;
        end
        passage = link_queue[output_lane].pop_front();
        if (passage.symbol[8:0] != symbol) begin
          fail($sformatf("output lane %0d gives %h, the deskew read %h", output_lane, symbol, passage.symbol[8:0]));
          lost++;
          continue;
        end
        if (!counting || passage.index < 0 || passage.copy || passage.symbol[8:0] == SYM_K28_0 || passage.pin < 0) begin
          continue;
        end
        pipeline = (edge_count - passage.pin) - (passage.eb_read - passage.eb_write) - (passage.ram_read - passage.ram_write);
        lane_part = passage.eb_write - passage.pin;
        measured++;
        pipeline_min = (pipeline < pipeline_min) ? pipeline : pipeline_min;
        pipeline_max = (pipeline > pipeline_max) ? pipeline : pipeline_max;
        pin_to_pin_min = (edge_count - passage.pin < pin_to_pin_min) ? edge_count - passage.pin : pin_to_pin_min;
        pin_to_pin_max = (edge_count - passage.pin > pin_to_pin_max) ? edge_count - passage.pin : pin_to_pin_max;
        eb_min = (passage.eb_read - passage.eb_write < eb_min) ? passage.eb_read - passage.eb_write : eb_min;
        eb_max = (passage.eb_read - passage.eb_write > eb_max) ? passage.eb_read - passage.eb_write : eb_max;
        ram_min = (passage.ram_read - passage.ram_write < ram_min) ? passage.ram_read - passage.ram_write : ram_min;
        ram_max = (passage.ram_read - passage.ram_write > ram_max) ? passage.ram_read - passage.ram_write : ram_max;
        lane_part_min = (lane_part < lane_part_min) ? lane_part : lane_part_min;
        lane_part_max = (lane_part > lane_part_max) ? lane_part : lane_part_max;
        if (pipeline > PIPELINE_BOUND) begin
          fail($sformatf("symbol %0d of lane %0d: pipeline latency %0d cycles", passage.index, output_lane, pipeline));
        end
      end
    end
  endtask

  // Event counts from the reset before the workload
  bit watching = 1'b0;
  bit in_window = 1'b0;
  int eb_overflows [4] = '{0, 0, 0, 0};
  int eb_underflows [4] = '{0, 0, 0, 0};
  int lock_losses [4] = '{0, 0, 0, 0};
  int deskew_overflows [4] = '{0, 0, 0, 0};
  int drops = 0;
  int hold_limits = 0;
  int bad_intervals = 0;
  int align_starts = 0;
  int collisions = 0;
  longint search_cycles = 0;
  longint aligned_any = 0;
  longint valid_any = 0;

  // A read and a write of one SRAM word in one cycle, which the macro does not allow
  always @(negedge core_clk) begin
    if (core_rst_n) begin
      for (int lane = 0; lane < 4; lane++) begin
        for (int ram = 0; ram < 2; ram++) begin
          if (ram_write[lane][ram] && ram_read[lane][ram] && ram_write_address[lane][ram] == ram_read_address[lane][ram]) begin
            collisions++;
            if (collisions <= 10) begin
              $display("ERROR edge %0d: lane %0d SRAM %0d word %0d read and written in one cycle", edge_count + 1, lane, ram, ram_write_address[lane][ram]);
            end
          end
        end
      end
    end
  end

  always @(negedge core_clk) begin
    if (watching) begin
      search_cycles += longint'(align_state == 2'd1);
      aligned_any += longint'(align_state == 2'd2);
      valid_any += longint'($countones(link_valid));
    end
    if (watching) begin
      for (int lane = 0; lane < 4; lane++) begin
        eb_overflows[lane] += int'(eb_overflow_event[lane]);
        eb_underflows[lane] += int'(eb_underflow_event[lane]);
        lock_losses[lane] += int'(lock_lost_event[lane] && in_window);
        deskew_overflows[lane] += int'(dut.ev_deskew_overflow[lane]);
      end
      drops += int'(dut.ev_dropped);
      hold_limits += int'(dut.ev_hold_limit);
      bad_intervals += int'(dut.ev_bad_interval);
      align_starts += int'(dut.ev_align_start);
    end
  end

  // Judge each decision of the search by the lead as written
  // This check reads the strips inside the design and judges each decision exactly, beside the verdict on
  // the refusals that the ring and link_valid give below. The lanes write in the same cycles, so a lane's
  // lead is the difference of the symbols that the lanes
  // have written after the marker, counted here from the SRAM writes. The marker records are mirrored with
  // the strips' timing: the writes of a cycle are recorded when the alignment searched in the cycle before.
  localparam int LEAD_LIMIT = 480;
  localparam int ANSWER_CYCLES = 12;

  int written_after [4] = '{0, 0, 0, 0};
  bit sequence_due [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit newest_known [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  bit older_known [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [7:0] newest_sequence [4];
  logic [7:0] older_sequence [4];
  logic [1:0] state_before = 2'd0;
  bit judged_any = 1'b0;
  logic [7:0] judged_sequence;
  logic [7:0] answer_sequence;
  logic [3:0] answer_lanes;
  bit answer_none;
  logic [3:0] completed_waiting = 4'd0;
  logic [3:0] seen_lanes;
  bit seen_start;
  int answer_wait = 0;
  int decisions = 0;
  int decisions_refused = 0;
  int wrong_decisions = 0;
  int unexplained = 0;
  int nearest_lead = -1;

  always @(negedge core_clk) begin
    logic [15:0] word;
    logic [3:0] completed;
    logic [3:0] beyond;
    logic [7:0] candidate;
    bit all_hold;
    bit paired;
    bit waiting;
    int smallest;
    int largest;
    int lead_written [4];

    if (lead_run && watching) begin
      // Compare the answer to the decision due
      if (answer_wait > 0) begin
        seen_lanes |= dut.ev_deskew_overflow;
        seen_start |= dut.ev_align_start;
        answer_wait--;
        if (answer_wait == 0 && (seen_lanes != answer_lanes || seen_start != (answer_lanes == 4'd0 && !answer_none))) begin
          wrong_decisions++;
          errors++;
          if (wrong_decisions <= 10) begin
            $display("ERROR edge %0d: marker %h answered with deskew_overflow on lanes %b and %0d alignment starts, %s expected",
              edge_count, answer_sequence, seen_lanes, seen_start,
              answer_none ? "neither" : (answer_lanes == 4'd0) ? "an alignment start" : $sformatf("deskew_overflow on lanes %b alone", answer_lanes));
          end
        end
      end else if (dut.ev_align_start || (dut.ev_deskew_overflow != 4'd0 && align_state == 2'd1)) begin
        unexplained++;
        errors++;
        if (unexplained <= 10) begin
          $display("ERROR edge %0d: deskew_overflow on lanes %b and %0d alignment starts with no decision due",
            edge_count, dut.ev_deskew_overflow, dut.ev_align_start);
        end
      end

      // Follow each strip's writes and marker records
      for (int lane = 0; lane < 4; lane++) begin
        completed[lane] = 1'b0;
        if (state_before == 2'd0) begin
          newest_known[lane] = 1'b0;
          older_known[lane] = 1'b0;
          sequence_due[lane] = 1'b0;
        end
        for (int slot = 0; slot < 2; slot++) begin
          if (slot == 0 ? !strip_first[lane] : !strip_second[lane]) begin
            continue;
          end
          word = ram_write_data[lane][strip_write_slot[lane][0] ^ slot];
          if (word[10]) begin
            written_after[lane] = 0;
            if (state_before != 2'd0) begin
              older_known[lane] = newest_known[lane];
              older_sequence[lane] = newest_sequence[lane];
              newest_known[lane] = 1'b0;
              sequence_due[lane] = 1'b1;
            end
          end else begin
            written_after[lane]++;
            if (sequence_due[lane]) begin
              newest_sequence[lane] = word[7:0];
              newest_known[lane] = 1'b1;
              sequence_due[lane] = 1'b0;
              completed[lane] = 1'b1;
            end
          end
        end
      end

      // A marker that every lane holds now is decided once while searching
      // The look waits while a lane's newest marker still lacks its sequence number.
      if (align_state != 2'd1) begin
        judged_any = 1'b0;
      end
      waiting = sequence_due[0] | sequence_due[1] | sequence_due[2] | sequence_due[3];
      completed_waiting = (align_state == 2'd1) ? completed_waiting | completed : 4'd0;
      for (int lane = 0; lane < 4; lane++) begin
        if (!completed_waiting[lane] || waiting || align_state != 2'd1 || state_before != 2'd1) begin
          continue;
        end
        candidate = newest_sequence[lane];
        all_hold = 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (!((newest_known[other] && newest_sequence[other] == candidate) || (older_known[other] && older_sequence[other] == candidate))) begin
            all_hold = 1'b0;
          end
        end
        if (!all_hold || (judged_any && judged_sequence == candidate)) begin
          continue;
        end

        // Lanes that hold the marker as their newest are counted, the others have written the next one
        smallest = 1 << 20;
        for (int other = 0; other < 4; other++) begin
          if (newest_known[other] && newest_sequence[other] == candidate && written_after[other] < smallest) begin
            smallest = written_after[other];
          end
        end
        largest = 0;
        for (int other = 0; other < 4; other++) begin
          if (newest_known[other] && newest_sequence[other] == candidate) begin
            lead_written[other] = written_after[other] - smallest;
            beyond[other] = lead_written[other] > LEAD_LIMIT;
            largest = (lead_written[other] > largest) ? lead_written[other] : largest;
          end else begin
            lead_written[other] = -1;
            beyond[other] = 1'b1;
          end
        end
        if (answer_wait > 0) begin
          fail($sformatf("marker %h decided while the answer to marker %h is due", candidate, answer_sequence));
        end

        // A marker is passed over while some lane's two numbers are not one apart
        paired = 1'b1;
        for (int other = 0; other < 4; other++) begin
          if (!(newest_known[other] && older_known[other] && newest_sequence[other] == older_sequence[other] + 8'd1)) begin
            paired = 1'b0;
          end
        end
        if (!paired) begin
          beyond = 4'd0;
        end
        if (paired && (nearest_lead < 0 || (largest - LEAD_LIMIT) * (largest - LEAD_LIMIT) < (nearest_lead - LEAD_LIMIT) * (nearest_lead - LEAD_LIMIT)
            || ((largest - LEAD_LIMIT) * (largest - LEAD_LIMIT) == (nearest_lead - LEAD_LIMIT) * (nearest_lead - LEAD_LIMIT) && largest > nearest_lead))) begin
          nearest_lead = largest;
        end
        judged_any = 1'b1;
        judged_sequence = candidate;
        answer_sequence = candidate;
        answer_lanes = beyond;
        answer_none = !paired;
        seen_lanes = 4'd0;
        seen_start = 1'b0;
        answer_wait = ANSWER_CYCLES;
        decisions++;
        decisions_refused += int'(beyond != 4'd0);
        $display("latency: marker %h on every lane at edge %0d, leads as written %0d %0d %0d %0d (-1 past the next marker), %s expected",
          candidate, edge_count, lead_written[0], lead_written[1], lead_written[2], lead_written[3],
          !paired ? "no answer, a lane not paired" : (beyond == 4'd0) ? "alignment" : $sformatf("refusal of lanes %b", beyond));
      end
      completed_waiting = waiting ? completed_waiting : 4'd0;
      state_before = align_state;
    end
  end

  // Report the decisions and fail on any that did not follow the lead as written
  task automatic report_decisions();
    $display("LATENCY decisions %0d (%0d refusals), %0d answered wrongly, %0d events with no decision due, lead as written nearest the limit %0d",
      decisions, decisions_refused, wrong_decisions, unexplained, nearest_lead);
    if (decisions == 0) begin
      fail_verdict("no decision of the alignment was judged");
    end
    if (wrong_decisions != 0 || unexplained != 0) begin
      fail_verdict($sformatf("%0d decisions answered wrongly and %0d events with no decision due, each answer by the lead as written expected", wrong_decisions, unexplained));
    end
  endtask

  // Output check against the sent stream
  localparam int AWAIT_MARKER = 0;
  localparam int AWAIT_SEQUENCE = 1;
  localparam int FOLLOW = 2;

  bit checking = 1'b0;
  int check_state = AWAIT_MARKER;
  longint stream_pointer [4];
  bit in_skip [4];
  int skip_count [4];
  longint checked = 0;
  longint wrong_symbols = 0;
  longint lane_wrong [4] = '{0, 0, 0, 0};
  longint flagged_cycles = 0;
  longint flagged_only = 0;
  longint symbol_errors = 0;
  longint window_cycles = 0;
  longint aligned_cycles = 0;

  task automatic symbol_wrong(input int lane, input string text);
    wrong_symbols++;
    lane_wrong[lane]++;
    if (wrong_symbols <= 20) begin
      $display("ERROR edge %0d: output lane %0d %s", edge_count, lane, text);
    end
  endtask

  // Find the stream position of a sequence number sent in the last 2048 symbols
  function automatic longint sequence_position(input int lane, input logic [7:0] sequence_number);
    longint top;
    top = u_line.last_index[lane];
    for (longint k = top; k > top - 2048 && k > 0; k--) begin
      if (k % FRAME == 5 && u_line.sequence_of(k) == sequence_number) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Check one valid symbol of a followed lane and give its stream position, or -1 inside a skip set
  task automatic check_symbol(input int lane, input logic [8:0] symbol, output longint index);
    logic [8:0] sent;

    // Allow 1 to 7 K28.0 where 3 were sent
    if (in_skip[lane]) begin
      if (symbol == SYM_K28_0 && skip_count[lane] < 8) begin
        skip_count[lane]++;
        index = -1;
        return;
      end
      if (skip_count[lane] < 1 || skip_count[lane] > 7) begin
        symbol_wrong(lane, $sformatf("gives %0d skip symbols in a set, 1 to 7 allowed", skip_count[lane]));
      end
      in_skip[lane] = 1'b0;
      stream_pointer[lane] += 3;
    end

    index = stream_pointer[lane];
    if (index > u_line.last_index[lane] || index <= u_line.last_index[lane] - HISTORY + 16) begin
      fail($sformatf("output lane %0d gives symbol %0d, the line has sent up to %0d", lane, index, u_line.last_index[lane]));
      return;
    end
    sent = u_line.expected_symbol(lane, index);
    if (symbol != sent) begin
      symbol_wrong(lane, $sformatf("symbol %0d (position %0d): got %h, sent %h", index, index % FRAME, symbol, sent));
    end
    stream_pointer[lane] = index + 1;
    if (index % FRAME == 0) begin
      in_skip[lane] = 1'b1;
      skip_count[lane] = 0;
    end
  endtask

  // Check the outputs of one cycle
  task automatic check_outputs();
    logic [8:0] symbol [4];
    longint position [4];
    longint reference;
    int valid_count;
    longint wrong_before [4];
    bit all_markers;

    if (dut.ev_dropped) begin
      check_state = AWAIT_MARKER;
    end
    for (int lane = 0; lane < 4; lane++) begin
      wrong_before[lane] = lane_wrong[lane];
    end

    for (int slot = 0; slot < 2; slot++) begin
      valid_count = 0;
      all_markers = 1'b1;
      for (int lane = 0; lane < 4; lane++) begin
        symbol[lane] = link_sym[9 * (2 * lane + slot) +: 9];
        position[lane] = -1;
        if (link_valid[2 * lane + slot]) begin
          valid_count++;
        end
        if (!link_valid[2 * lane + slot] || symbol[lane] != SYM_K28_3) begin
          all_markers = 1'b0;
        end
      end
      if (valid_count == 0) begin
        continue;
      end
      checked += valid_count;

      // An alignment starts with the marker on every lane, then the sequence number
      if (check_state == AWAIT_MARKER) begin
        if (!all_markers) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (link_valid[2 * lane + slot]) begin
              symbol_wrong(lane, $sformatf("gives %h before an alignment marker", symbol[lane]));
            end
          end
        end else begin
          check_state = AWAIT_SEQUENCE;
        end
        continue;
      end
      if (check_state == AWAIT_SEQUENCE) begin
        for (int lane = 0; lane < 4; lane++) begin
          position[lane] = sequence_position(lane, symbol[lane][7:0]);
          if (!link_valid[2 * lane + slot] || symbol[lane][8] || position[lane] < 0) begin
            symbol_wrong(lane, $sformatf("gives %h after the alignment marker, no recent sequence number", symbol[lane]));
          end
          stream_pointer[lane] = position[lane] + 1;
          in_skip[lane] = 1'b0;
        end
        check_state = FOLLOW;
      end else begin
        for (int lane = 0; lane < 4; lane++) begin
          if (link_valid[2 * lane + slot]) begin
            check_symbol(lane, symbol[lane], position[lane]);
          end
        end
      end

      // Every lane gives the same stream position in a slot, skip symbols aside
      reference = -1;
      for (int lane = 0; lane < 4; lane++) begin
        if (position[lane] < 0) begin
          continue;
        end
        if (reference < 0) begin
          reference = position[lane];
        end else if (position[lane] != reference) begin
          fail($sformatf("slot %0d: output lane %0d gives symbol %0d, another lane %0d", slot, lane, position[lane], reference));
        end
      end
    end

    // A flagged lane counts one error unless a wrong symbol was already counted
    for (int lane = 0; lane < 4; lane++) begin
      if (link_err[lane]) begin
        flagged_cycles++;
        if (flagged_cycles <= 20) begin
          $display("ERROR edge %0d: link_err[%0d] set", edge_count, lane);
        end
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (link_err[lane] && lane_wrong[lane] == wrong_before[lane]) begin
        flagged_only++;
      end
    end
    symbol_errors = wrong_symbols + flagged_only;
  endtask

  always @(negedge core_clk) begin
    if (checking) begin
      check_outputs();
    end
    if (in_window) begin
      window_cycles++;
      aligned_cycles += longint'(align_state == 2'd2);
    end
  end

  // Flip one bit of one lane on the line, for the bad case
  task automatic flip_one_bit(input int lane);
    logic [47:0] word;
    int first;
    int last;
    last = -1;
    while (last < 0) begin
      @(negedge core_clk);
      #1.0;
      word = line_word[lane];

      // Take a run of 3 to 5 equal samples between two edges, which is one bit
      for (int k = 8; k < 40 && last < 0; k++) begin
        if (word[k] != word[k - 1]) begin
          for (int length = 3; length <= 5; length++) begin
            if (word[k + length] != word[k] && (word[k +: 5] & 5'((1 << length) - 1)) == (word[k] ? 5'((1 << length) - 1) : 5'd0)) begin
              first = k;
              last = k + length - 1;
              break;
            end
          end
        end
      end
    end
    for (int k = first; k <= last; k++) begin
      flip[lane][k] = 1'b1;
    end
    $display("latency: lane %0d samples %0d to %0d of edge %0d inverted, one bit of the line", lane, first, last, edge_count + 1);
    @(negedge core_clk);
    flip[lane] = '0;
  endtask

  // One ring packet at a time, and the last word of its reply
  task automatic ring_access(input bit write, input int node, input int address, input int data, output logic [7:0] value);
    logic [31:0] packet;
    logic [31:0] reply;
    int waited;
    packet = {write, 4'b0000, 3'(node), 8'(address), 8'(data), 8'h00};
    value = 8'hxx;
    for (int word = 0; word < 4; word++) begin
      @(negedge ring_clk);
      ring_data_in = packet[31 - 8 * word -: 8];
      ring_frame_in = (word == 0);
    end
    @(negedge ring_clk);
    ring_data_in = 8'h00;
    ring_frame_in = 1'b0;
    waited = 0;
    while (!ring_frame_out && waited < 16) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_frame_out) begin
      fail($sformatf("ring packet %h did not return", packet));
      return;
    end
    for (int word = 0; word < 4; word++) begin
      reply[31 - 8 * word -: 8] = ring_data_out;
      if (word < 3) begin
        @(negedge ring_clk);
      end
    end
    if (reply[31:8] != packet[31:8]) begin
      fail($sformatf("ring packet %h came back as %h", packet, reply));
      return;
    end
    value = reply[7:0];
  endtask

  task automatic ring_read(input int node, input int address, output logic [7:0] value);
    ring_access(1'b0, node, address, 0, value);
  endtask

  // Sample the probes between the edges
  always @(negedge core_clk) begin
    if (tracking) begin
      for (int lane = 0; lane < 4; lane++) begin
        follow_lane(lane);
      end
      take_link();
    end
  end

  // Both resets from power-up, the core held until the ring reset has lasted its minimum
  task automatic resets();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #(40.0 * RING_RESET_CYCLES);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
  endtask

  // Send one word with 12 transitions in one class of a lane and time the phase select's answer
  task automatic kick(input int lane);
    logic [47:0] word;
    logic level;
    logic [11:0] held_select;
    longint launch;
    int late_class;
    int waited;
    late_class = (int'(pick_offset[lane]) + 1) % 4;
    level = 1'b0;
    for (int k = 0; k < 48; k++) begin
      if (k % 4 == late_class) begin
        level = ~level;
      end
      word[k] = level;
    end
    held_select = select[lane];
    @(negedge core_clk);
    quiet_word[lane] = word;
    launch = edge_count;
    @(negedge core_clk);
    quiet_word[lane] = {48{level}};
    waited = 0;
    while (select[lane] == held_select && waited < 20) begin
      @(negedge core_clk);
      waited++;
    end
    if (select[lane] == held_select) begin
      fail($sformatf("lane %0d phase select did not move after a word of late edges", lane));
      return;
    end
    $display("lane %0d: word of late edges launched at edge %0d, phase select %h moved to %h at edge %0d", lane, launch, held_select, select[lane], edge_count);
    loop_min = (edge_count - launch < loop_min) ? edge_count - launch : loop_min;
    loop_max = (edge_count - launch > loop_max) ? edge_count - launch : loop_max;
  endtask

  // Status registers over the run
  logic [7:0] lane_sticky [4];
  int lane_errors [4];
  int base_errors [4];
  logic [7:0] top_sticky;
  logic [7:0] starts_read;
  bit baseline_done = 1'b0;

  task automatic read_errors(input int lane, output int count);
    logic [7:0] low;
    logic [7:0] high;
    ring_read(lane + 1, SYMBOL_ERRORS, low);
    ring_read(lane + 1, SYMBOL_ERRORS + 1, high);
    count = int'({high, low});
  endtask

  // Clear the sticky bits that acquisition left and take the error counts
  task automatic take_baseline();
    logic [7:0] value;
    ring_access(1'b1, 0, TOP_STICKY, 8'hFF, value);
    for (int lane = 0; lane < 4; lane++) begin
      ring_access(1'b1, lane + 1, LANE_STICKY, 8'h07, value);
      read_errors(lane, base_errors[lane]);
    end
    $display("latency: sticky status cleared at edge %0d, SYMBOL_ERRORS from %0d %0d %0d %0d", edge_count, base_errors[0], base_errors[1], base_errors[2], base_errors[3]);
    baseline_done = 1'b1;
  endtask

  task automatic read_status();
    int count;
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane + 1, LANE_STICKY, lane_sticky[lane]);
      read_errors(lane, count);
      lane_errors[lane] = count - base_errors[lane];
    end
    ring_read(0, TOP_STICKY, top_sticky);
    ring_read(0, ALIGN_STARTS, starts_read);
  endtask

  function automatic int total(input int counts [4]);
    return counts[0] + counts[1] + counts[2] + counts[3];
  endfunction

  // Ring view of the search in lead runs
  // Every poll clears the deskew_overflow bits that it finds and reads TOP_STICKY again, so each refusal
  // is counted once. A poll takes at most four ring accesses of about 53 cycles, well inside the marker
  // interval of at least 420 cycles, so a bit that is set again right after its clear is no marker's refusal.
  bit polling = 1'b0;
  bit poll_busy = 1'b0;
  bit search_seen = 1'b0;
  int polls = 0;
  int refusals_read [4] = '{0, 0, 0, 0};
  int refused_again = 0;
  logic [7:0] sticky_seen = 8'h00;
  logic [7:0] starts_polled = 8'd0;
  logic [3:0] interval_lanes = 4'd0;
  int interval_found [4] = '{0, 0, 0, 0};

  task automatic poll_ring();
    logic [7:0] sticky;
    logic [7:0] again;
    logic [7:0] value;
    logic [3:0] found;
    longint cleared;

    ring_read(0, TOP_STICKY, sticky);
    sticky_seen |= sticky;
    found = sticky[3:0];

    // Clear the refusals found and read the status again
    if (found != 4'd0) begin
      ring_access(1'b1, 0, TOP_STICKY, {4'd0, found}, value);
      cleared = edge_count;
      ring_read(0, TOP_STICKY, again);
      if ((again[3:0] & found) != 4'd0) begin
        refused_again++;
        fail($sformatf("deskew_overflow on lanes %b and 0 alignment starts with no decision due, set again within %0d cycles of its clear",
          again[3:0] & found, edge_count - cleared));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (found[lane]) begin
        refusals_read[lane]++;
        interval_found[lane]++;
      end
    end
    interval_lanes |= found;

    // Alignment starts, and the state until the search is seen
    ring_read(0, ALIGN_STARTS, starts_polled);
    if (!search_seen) begin
      ring_read(0, ALIGN_STATUS, value);
      search_seen = (value[1:0] == 2'd1);
    end
    polls++;
  endtask

  // Give the ring 200 cycles after the resets, because a packet sent at once is lost
  task automatic poll_loop();
    poll_busy = 1'b1;
    repeat (200) @(negedge core_clk);
    while (polling) begin
      poll_ring();
    end
    poll_busy = 1'b0;
  endtask

  // Stop polling, and judge the last interval if the ring has answered in it
  task automatic stop_polls();
    polling = 1'b0;
    wait (!poll_busy);
    if (search_frame >= 0 && interval_starts == 8'd0 && (interval_lanes != 4'd0 || starts_polled != interval_starts)) begin
      judge_interval(interval_frame);
    end
  endtask

  // Judge the ring's answer in each marker interval of the search, from the marker that the line has sent
  // on every lane to the next one. A refusal reaches TOP_STICKY and a poll within about 350 cycles of its
  // marker. The first markers of the search can be passed over while the lanes pair, so an answer is
  // required from the first refusal on, and at the latest from 4 markers and the leading lane's lead
  // after the search is seen.
  longint interval_frame = -1;
  longint search_frame = -1;
  logic [7:0] interval_starts = 8'd0;
  int intervals_judged = 0;
  int intervals_wrong = 0;
  bit refused_before = 1'b0;
  int intervals_refused [4] = '{0, 0, 0, 0};

  function automatic longint frame_on_every_lane();
    longint frame;
    longint newest;
    frame = -1;
    for (int lane = 0; lane < 4; lane++) begin
      newest = (u_line.last_index[lane] >= 5) ? (u_line.last_index[lane] - 5) / FRAME : -1;
      frame = (lane == 0 || newest < frame) ? newest : frame;
    end
    return frame;
  endfunction

  task automatic judge_interval(input longint frame);
    logic [3:0] beyond;
    logic [3:0] refused;
    logic [3:0] twice;
    int starts;
    bit required;
    bit wrong;
    string expected;

    for (int lane = 0; lane < 4; lane++) begin
      beyond[lane] = lead[lane] > ACCEPTED_LEAD;
      refused[lane] = lead[lane] >= REFUSED_LEAD;
      twice[lane] = interval_found[lane] > 1;
    end
    starts = int'(starts_polled - interval_starts);
    required = search_frame >= 0 && (refused_before || frame >= search_frame + 4 + (lead_max + FRAME - 1) / FRAME);

    // Forbidden in any interval, and the answer required once the lanes are paired
    wrong = (interval_lanes & ~beyond) != 4'd0 || starts > 1 || (starts != 0 && refused != 4'd0) || (starts != 0 && interval_lanes != 4'd0);
    if (required) begin
      if (refused != 4'd0) begin
        wrong |= (interval_lanes & refused) != refused;
      end else begin
        wrong |= starts == 0 && interval_lanes == 4'd0;
      end
    end
    if (beyond == 4'd0) begin
      expected = "an alignment start";
    end else if (refused == beyond) begin
      expected = $sformatf("deskew_overflow on lanes %b alone", refused);
    end else if (refused != 4'd0) begin
      expected = $sformatf("deskew_overflow on lanes %b, or on lanes %b alone,", refused, beyond);
    end else begin
      expected = $sformatf("an alignment start or deskew_overflow on lanes %b alone,", beyond);
    end
    if (required || interval_lanes != 4'd0 || starts != 0) begin
      intervals_judged++;
      for (int lane = 0; lane < 4; lane++) begin
        intervals_refused[lane] += int'(interval_lanes[lane]);
      end
      $display("latency: marker %h on every lane, the ring answered with deskew_overflow on lanes %b and %0d alignment starts%s",
        u_line.sequence_of(frame * FRAME + 5), interval_lanes, starts, required ? "" : " before the lanes must be paired");
    end
    refused_before |= interval_lanes != 4'd0;
    // Print the first wrong answers even after many symbol errors
    if (wrong) begin
      intervals_wrong++;
      errors++;
      if (intervals_wrong <= 10) begin
        $display("ERROR edge %0d: marker %h answered with deskew_overflow on lanes %b and %0d alignment starts, %s expected",
          edge_count, u_line.sequence_of(frame * FRAME + 5), interval_lanes, starts, expected);
      end
    end
    if (twice != 4'd0) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (twice[lane]) begin
          fail($sformatf("lane %0d refused %0d times in the interval of marker %h, once a marker expected",
            lane, interval_found[lane], u_line.sequence_of(frame * FRAME + 5)));
        end
      end
    end
  endtask

  always @(negedge core_clk) begin
    longint frame;
    if (lead_run && polling) begin
      frame = frame_on_every_lane();
      if (search_seen && search_frame < 0) begin
        search_frame = frame;
        $display("latency: search read from ALIGN_STATUS at edge %0d, marker %h the newest on every lane", edge_count, u_line.sequence_of(frame * FRAME + 5));
      end
      if (frame != interval_frame) begin
        if (interval_frame >= 0 && search_frame >= 0 && interval_starts == 8'd0) begin
          judge_interval(interval_frame);
        end
        interval_frame = frame;
        interval_lanes = 4'd0;
        interval_found = '{0, 0, 0, 0};
        interval_starts = starts_polled;
      end
    end
  end

  // Watch the alignment answer a lead beyond the accepted skew, and judge it by the lead at the inputs:
  // from 497 symbols every marker is refused, from 465 to 496 either outcome is allowed
  task automatic judge_lead();
    logic [7:0] lane_status [4];
    int done;
    int step;
    bit must_refuse;
    must_refuse = lead_max >= REFUSED_LEAD;

    // Flip a bit of the line after the first aligned output, which an aligned run must count
    if (corrupt_lane >= 0) begin
      fork
        begin
          wait (valid_any > 0);
          repeat (200) @(negedge core_clk);
          flip_one_bit(corrupt_lane);
          $display("latency: lane %0d corrupted at edge %0d", corrupt_lane, edge_count);
        end
      join_none
    end
    $display("latency: lead run, leads %0d %0d %0d %0d symbols, %s expected, %0d cycles watched", lead[0], lead[1], lead[2], lead[3],
      must_refuse ? "refusal" : "alignment or refusal", lead_cycles);
    in_window = 1'b1;
    done = 0;
    while (done < lead_cycles) begin
      step = (lead_cycles - done > 2000) ? 2000 : lead_cycles - done;
      step = (done < lead_cycles / 2 && lead_cycles / 2 - done < step) ? lead_cycles / 2 - done : step;
      repeat (step) @(negedge core_clk);
      done += step;
      $display("edge %0d: %0d polls, %0d markers judged, refusals read %0d %0d %0d %0d, ALIGN_STARTS %0d, %0d valid symbols, %0d collisions",
        edge_count, polls, intervals_judged, refusals_read[0], refusals_read[1], refusals_read[2], refusals_read[3], starts_polled, valid_any, collisions);
    end
    in_window = 1'b0;
    checking = 1'b0;

    // Let the last events reach the snapshots, then read the registers
    repeat (100) @(negedge core_clk);
    stop_polls();
    ring_read(0, TOP_STICKY, top_sticky);
    ring_read(0, ALIGN_STARTS, starts_read);
    for (int lane = 0; lane < 4; lane++) begin
      ring_read(lane + 1, LANE_STATUS, lane_status[lane]);
    end
    watching = 1'b0;

    // Report and judge
    $display("LATENCY lead %0d, %0d cycles watched, valid symbols %0d, symbol errors %0d, inside the design %0d cycles searching and %0d aligned",
      lead_max, lead_cycles, valid_any, symbol_errors, search_cycles, aligned_any);
    $display("LATENCY ring %0d polls, %0d markers judged, refusals read lanes 0 to 3: %0d %0d %0d %0d, at the judged markers %0d %0d %0d %0d, %0d set again after a clear",
      polls, intervals_judged, refusals_read[0], refusals_read[1], refusals_read[2], refusals_read[3],
      intervals_refused[0], intervals_refused[1], intervals_refused[2], intervals_refused[3], refused_again);
    $display("LATENCY registers TOP_STICKY %h over the polls and %h at the end, ALIGN_STARTS %0d, LANE_STATUS %h %h %h %h",
      sticky_seen, top_sticky, starts_read, lane_status[0], lane_status[1], lane_status[2], lane_status[3]);
    $display("LATENCY inside the design deskew overflows lanes 0 to 3: %0d %0d %0d %0d, alignment starts %0d, drops %0d, deskew collisions %0d",
      deskew_overflows[0], deskew_overflows[1], deskew_overflows[2], deskew_overflows[3], align_starts, drops, collisions);
    report_decisions();
    if (!search_seen) begin
      fail_verdict("the alignment never searched, so it was never asked to judge the lead");
    end
    if (intervals_judged == 0) begin
      fail_verdict("no decision of the alignment was judged from the ring");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_status[lane] != 8'h0F) begin
        fail_verdict($sformatf("lane %0d LANE_STATUS %h at the end, locked and reading expected", lane, lane_status[lane]));
      end
      if (lead[lane] >= REFUSED_LEAD && intervals_refused[lane] < intervals_judged) begin
        fail_verdict($sformatf("lane %0d leads by %0d and shows deskew_overflow at %0d of %0d markers judged, a refusal at every marker expected",
          lane, lead[lane], intervals_refused[lane], intervals_judged));
      end
      if (lead[lane] <= ACCEPTED_LEAD && (refusals_read[lane] != 0 || top_sticky[lane])) begin
        fail_verdict($sformatf("lane %0d leads by %0d, within the accepted skew, and shows deskew_overflow", lane, lead[lane]));
      end
    end
    if (collisions != 0) begin
      fail_verdict($sformatf("%0d deskew SRAM words read and written in one cycle", collisions));
    end
    if (must_refuse && (valid_any != 0 || starts_read != 8'd0)) begin
      fail_verdict($sformatf("lead of %0d: %0d valid symbols and %0d alignment starts, none expected", lead_max, valid_any, starts_read));
    end
    if (sticky_seen[6:4] != 3'b000 || top_sticky[6:4] != 3'b000 || drops != 0 || symbol_errors != 0) begin
      fail_verdict($sformatf("lead of %0d: TOP_STICKY %h, %0d drops and %0d symbol errors, no dropped alignment and no error expected", lead_max, sticky_seen | top_sticky, drops, symbol_errors));
    end

    // A lead from 465 to 496 ends aligned and clean, or refused with nothing valid
    if (!must_refuse) begin
      if (starts_read != 8'd0) begin
        $display("LATENCY outcome aligned, %0d symbol errors, %0d deskew collisions, %0d refusals before the alignment", symbol_errors, collisions, total(refusals_read));
        if (symbol_errors != 0 || collisions != 0) begin
          fail_verdict($sformatf("lead of %0d aligned with %0d symbol errors and %0d deskew SRAM words read and written in one cycle, none expected", lead_max, symbol_errors, collisions));
        end
      end else if (total(refusals_read) != 0) begin
        $display("LATENCY outcome refused, %0d refusals, %0d valid symbols", total(refusals_read), valid_any);
        if (valid_any != 0) begin
          fail_verdict($sformatf("lead of %0d refused with %0d valid symbols, none expected", lead_max, valid_any));
        end
      end else begin
        $display("LATENCY outcome none");
        fail_verdict($sformatf("lead of %0d neither aligned nor refused in %0d cycles", lead_max, lead_cycles));
      end
    end
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL (%0d errors)", errors);
      $error("latency test failed");
    end
  endtask

  initial begin
    int waited;
    int done;
    int step;
    real periods;

    // Take the line and run settings
    void'($value$plusargs("offset_ppm=%f", offset_ppm));
    void'($value$plusargs("ssc_khz=%f", ssc_khz));
    void'($value$plusargs("cycles=%d", run_cycles));
    void'($value$plusargs("corrupt_lane=%d", corrupt_lane));
    void'($value$plusargs("corrupt_at=%d", corrupt_at));
    void'($value$plusargs("skew0=%d", skew[0]));
    void'($value$plusargs("skew1=%d", skew[1]));
    void'($value$plusargs("skew2=%d", skew[2]));
    void'($value$plusargs("skew3=%d", skew[3]));
    void'($value$plusargs("lead_cycles=%d", lead_cycles));
    void'($value$plusargs("min_ssc_periods=%f", min_ssc_periods));
    lead_run = $test$plusargs("lead_run");

    // Each lane leads the latest one by the difference of their skews
    lead_max = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lead[lane] = 0;
      for (int other = 0; other < 4; other++) begin
        lead[lane] = (skew[other] - skew[lane] > lead[lane]) ? skew[other] - skew[lane] : lead[lane];
      end
      lead_max = (lead[lane] > lead_max) ? lead[lane] : lead_max;
    end

    // Loop: quiet lines leave the phase still, then one word of late edges moves it
    $display("latency: loop from quiet lines");
    resets();
    waited = 0;
    while (!(reload_done[0] && reload_done[1] && reload_done[2] && reload_done[3]) && waited < 200) begin
      @(negedge core_clk);
      waited++;
    end
    if (waited >= 200) begin
      fail("register reload not done within 200 cycles of the reset");
    end
    repeat (20) @(negedge core_clk);
    for (int lane = 0; lane < 4; lane++) begin
      kick(lane);
      repeat (30) @(negedge core_clk);
    end

    // Pipeline: the workload line from a new reset
    $display("latency: pipeline under the workload line, %0.0f ppm, %0.1f%% down-spread at %0.1f kHz, jitter 0.30 UI peak to peak, skew %0d %0d %0d %0d symbols",
      offset_ppm, 100.0 * ssc_depth, ssc_khz, skew[0], skew[1], skew[2], skew[3]);
    u_line.skew = skew;
    u_line.offset_ppm = offset_ppm;
    u_line.ssc_khz = ssc_khz;
    u_line.ssc_depth = ssc_depth;
    u_line.ssc_phase = 0.3;
    u_line.jitter_on = 1'b1;
    resets();
    watching = 1'b1;
    checking = 1'b1;
    u_line.start(64'd8192);
    use_line = 1'b1;
    if (lead_run) begin
      polling = 1'b1;
      fork
        poll_loop();
      join_none
    end

    // A lead beyond the accepted skew is judged by the alignment's answer alone
    if (lead_run && lead_max > ACCEPTED_LEAD) begin
      judge_lead();
      $finish;
    end
    tracking = 1'b1;
    waited = 0;
    while (first_output < 0 && waited < 8000) begin
      @(negedge core_clk);
      waited++;
    end
    if (first_output < 0) begin
      fail("no aligned output within 8000 cycles");
    end else begin
      $display("latency: first aligned output at edge %0d, %0d cycles of traffic follow", first_output, run_cycles);
    end

    // Run the window from the first aligned output, measuring after the first cycles
    in_window = 1'b1;
    fork
      begin
        // Let the ring show the alignment start before the polls stop
        if (lead_run) begin
          for (int waited = 0; waited < 500 && starts_polled == 8'd0; waited++) begin
            @(negedge core_clk);
          end
          stop_polls();
        end
        take_baseline();
      end
      if (corrupt_lane >= 0) begin
        repeat (corrupt_at - 1) @(negedge core_clk);
        flip_one_bit(corrupt_lane);
      end
    join_none
    done = 0;
    while (done < run_cycles) begin
      step = (done < SETTLE_CYCLES) ? SETTLE_CYCLES : 2000;
      step = (step > run_cycles - done) ? run_cycles - done : step;
      repeat (step) @(negedge core_clk);
      done += step;
      counting = (done >= SETTLE_CYCLES);
      if (measured > 0) begin
        $display("edge %0d: %0d cycles, %0d aligned, %0d symbols checked, %0d symbol errors, pipeline %0d to %0d cycles over %0d symbols",
          edge_count, window_cycles, aligned_cycles, checked, symbol_errors, pipeline_min, pipeline_max, measured);
      end else begin
        $display("edge %0d: %0d cycles, %0d aligned, %0d symbols checked, %0d symbol errors",
          edge_count, window_cycles, aligned_cycles, checked, symbol_errors);
      end
    end
    in_window = 1'b0;
    counting = 1'b0;
    checking = 1'b0;

    // Let the last events reach the snapshots, then read the registers
    repeat (100) @(negedge core_clk);
    if (!baseline_done) begin
      fail("status baseline not taken");
    end
    read_status();
    watching = 1'b0;

    // Report and judge
    // The line counts its spread in 7.5 ns cycles whatever the clock, so the periods are counted the same way.
    periods = real'(aligned_cycles) * LINE_CYCLE_NS * 1.0e-9 * ssc_khz * 1.0e3;
    $display("LATENCY cycles %0d aligned of %0d run, %0.2f SSC periods at %0.1f kHz, %0.0f ppm", aligned_cycles, window_cycles, periods, ssc_khz, offset_ppm);
    $display("LATENCY symbols checked %0d, symbol errors %0d (%0d wrong, %0d right but flagged, %0d lane cycles with link_err)", checked, symbol_errors, wrong_symbols, flagged_only, flagged_cycles);
    $display("LATENCY elastic buffer overflows %0d, underflows %0d, deskew overflows %0d (lanes 0 to 3: %0d %0d %0d %0d, %0d %0d %0d %0d, %0d %0d %0d %0d)",
      total(eb_overflows), total(eb_underflows), total(deskew_overflows),
      eb_overflows[0], eb_overflows[1], eb_overflows[2], eb_overflows[3],
      eb_underflows[0], eb_underflows[1], eb_underflows[2], eb_underflows[3],
      deskew_overflows[0], deskew_overflows[1], deskew_overflows[2], deskew_overflows[3]);
    $display("LATENCY alignment starts %0d, drops %0d, hold limits %0d, bad intervals %0d, comma lock losses %0d",
      align_starts, drops, hold_limits, bad_intervals, total(lock_losses));
    $display("LATENCY registers LANE_STICKY %h %h %h %h, SYMBOL_ERRORS up by %0d %0d %0d %0d, TOP_STICKY %h, ALIGN_STARTS %0d",
      lane_sticky[0], lane_sticky[1], lane_sticky[2], lane_sticky[3],
      lane_errors[0], lane_errors[1], lane_errors[2], lane_errors[3], top_sticky, starts_read);
    $display("LATENCY loop %0d (min %0d, max %0d over 4 lanes, bound %0d)", loop_max, loop_min, loop_max, LOOP_BOUND);
    $display("LATENCY pipeline %0d (min %0d, max %0d over %0d symbols, bound %0d)", pipeline_max, pipeline_min, pipeline_max, measured, PIPELINE_BOUND);
    $display("LATENCY deskew collisions %0d", collisions);
    if (lead_run) begin
      $display("LATENCY ring %0d polls in the search, %0d markers judged, refusals read lanes 0 to 3: %0d %0d %0d %0d",
        polls, intervals_judged, refusals_read[0], refusals_read[1], refusals_read[2], refusals_read[3]);
      report_decisions();
    end
    $display("pin to pin %0d to %0d cycles, elastic buffer residence %0d to %0d, deskew residence %0d to %0d, sample pin to elastic buffer write %0d to %0d", pin_to_pin_min, pin_to_pin_max, eb_min, eb_max, ram_min, ram_max, lane_part_min, lane_part_max);
    if (min_ssc_periods > 0.0) begin
      $display("LATENCY core_clk %0.3f ns, SSC period %0.1f cycles (%0.2f kHz at this clock), %0.2f periods aligned, at least %0.2f required",
        period_seen, 1.0e6 / (LINE_CYCLE_NS * ssc_khz), ssc_khz * LINE_CYCLE_NS / period_seen, periods, min_ssc_periods);
    end

    if (min_ssc_periods > 0.0 && periods < min_ssc_periods) begin
      fail($sformatf("%0.2f SSC periods aligned, at least %0.2f required", periods, min_ssc_periods));
    end
    if (aligned_cycles < MIN_CYCLES || checked < MIN_SYMBOLS) begin
      fail($sformatf("%0d aligned cycles and %0d symbols checked, at least %0d and %0d needed", aligned_cycles, checked, MIN_CYCLES, MIN_SYMBOLS));
    end
    if (symbol_errors != 0) begin
      fail($sformatf("%0d symbol errors", symbol_errors));
    end
    if (total(eb_overflows) + total(eb_underflows) + (lead_run ? total(refusals_read) : total(deskew_overflows)) != 0) begin
      fail("elastic buffer or deskew overflow");
    end
    if (lead_run && intervals_judged == 0) begin
      fail("no decision of the alignment was judged from the ring");
    end
    if (collisions != 0) begin
      fail_verdict($sformatf("%0d deskew SRAM words read and written in one cycle", collisions));
    end
    if (align_starts != 1 || drops != 0 || hold_limits != 0 || bad_intervals != 0 || total(lock_losses) != 0) begin
      fail("alignment not held through the run");
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane_sticky[lane] != 8'h00 || lane_errors[lane] != 0) begin
        fail($sformatf("lane %0d registers show a buffer fault or symbol errors", lane));
      end
    end
    if (top_sticky != 8'h00 || starts_read != 8'd1) begin
      fail("top registers show a deskew overflow, an alignment fault or more than one alignment");
    end
    if (loop_max < 0 || loop_max > LOOP_BOUND) begin
      fail($sformatf("loop latency %0d cycles, bound %0d", loop_max, LOOP_BOUND));
    end
    if (measured < MIN_SYMBOLS - 4000 || pipeline_max > PIPELINE_BOUND) begin
      fail($sformatf("pipeline latency up to %0d cycles over %0d symbols, bound %0d", pipeline_max, measured, PIPELINE_BOUND));
    end
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $display("LATENCY FAIL (%0d errors)", errors);
      $error("latency test failed");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(period_ns * 40000.0);
    $display("ERROR watchdog: 40000 cycles");
    $display("LATENCY FAIL");
    $error("latency test did not finish");
    $finish;
  end

endmodule
