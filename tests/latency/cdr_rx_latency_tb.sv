// Receive core latency test
`timescale 1ns/1ps
module cdr_rx_latency_tb;
  import cdr_tb_pkg::*;

  localparam int LOOP_BOUND = 6;
  localparam int PIPELINE_BOUND = 16;
  localparam int RING_RESET_CYCLES = 8;
  localparam int MEASURE_CYCLES = 13600;

  // clocks and resets
  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #3.75 core_clk = ~core_clk;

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
  logic [7:0] ring_data_out;
  logic ring_frame_out;
  logic [4:0] scan_out;

  assign sample_l0 = use_line ? line_word[0] : quiet_word[0];
  assign sample_l1 = use_line ? line_word[1] : quiet_word[1];
  assign sample_l2 = use_line ? line_word[2] : quiet_word[2];
  assign sample_l3 = use_line ? line_word[3] : quiet_word[3];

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
    .ring_data_in(8'h00),
    .ring_frame_in(1'b0),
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
          fail($sformatf("lane %0d decoded %h as symbol %0d, sent %h", lane, symbol, index, u_line.expected_symbol(lane, index)));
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

  initial begin
    int waited;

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
    $display("latency: pipeline under the workload line");
    u_line.skew = '{37, 250, 0, 131};
    u_line.offset_ppm = -200.0;
    u_line.ssc_khz = 30.0;
    u_line.ssc_depth = 0.005;
    u_line.ssc_phase = 0.3;
    resets();
    u_line.start(64'd8192);
    use_line = 1'b1;
    tracking = 1'b1;
    waited = 0;
    while (first_output < 0 && waited < 8000) begin
      @(negedge core_clk);
      waited++;
    end
    if (first_output < 0) begin
      fail("no aligned output within 8000 cycles");
    end
    repeat (500) @(negedge core_clk);
    counting = 1'b1;
    for (int part = 0; part < MEASURE_CYCLES / 2000; part++) begin
      repeat (2000) @(negedge core_clk);
      $display("edge %0d: %0d symbols measured, pipeline %0d to %0d cycles", edge_count, measured, pipeline_min, pipeline_max);
    end

    // Report and judge
    $display("LATENCY loop %0d (min %0d, max %0d over 4 lanes, bound %0d)", loop_max, loop_min, loop_max, LOOP_BOUND);
    $display("LATENCY pipeline %0d (min %0d, max %0d over %0d symbols, bound %0d)", pipeline_max, pipeline_min, pipeline_max, measured, PIPELINE_BOUND);
    $display("pin to pin %0d to %0d cycles, elastic buffer residence %0d to %0d, deskew residence %0d to %0d, sample pin to elastic buffer write %0d to %0d", pin_to_pin_min, pin_to_pin_max, eb_min, eb_max, ram_min, ram_max, lane_part_min, lane_part_max);
    if (loop_max < 0 || loop_max > LOOP_BOUND) begin
      fail($sformatf("loop latency %0d cycles, bound %0d", loop_max, LOOP_BOUND));
    end
    if (measured < 10000 || pipeline_max > PIPELINE_BOUND) begin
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
    #(7.5 * 40000);
    $display("ERROR watchdog: 40000 cycles");
    $display("LATENCY FAIL");
    $error("latency test did not finish");
    $finish;
  end

endmodule
