// Register ring master
`timescale 1ns/1ps
module cdr_lock_ring (
  input  logic       ring_clk,
  output logic [7:0] ring_data_in,
  output logic       ring_frame_in,
  input  logic [7:0] ring_data_out,
  input  logic       ring_frame_out
);

  int failures = 0;
  int packets = 0;
  bit busy = 1'b0;

  initial begin
    ring_data_in = 8'h00;
    ring_frame_in = 1'b0;
  end

  // Send one packet and return the last word of its reply
  // Callers in several processes take turns, so one packet is on the ring at a time.
  task automatic access(input bit write, input int node, input int address, input int data, output logic [7:0] value);
    logic [31:0] packet;
    logic [31:0] reply;
    int waited;

    wait (!busy);
    busy = 1'b1;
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

    // Wait for the frame bit to come back
    waited = 0;
    while (!ring_frame_out && waited < 16) begin
      @(negedge ring_clk);
      waited++;
    end
    if (!ring_frame_out) begin
      failures++;
      $display("ERROR %0t: ring packet %h did not return", $realtime, packet);
      busy = 1'b0;
      return;
    end
    for (int word = 0; word < 4; word++) begin
      reply[31 - 8 * word -: 8] = ring_data_out;
      if (word < 3) begin
        @(negedge ring_clk);
      end
    end
    busy = 1'b0;
    packets++;

    // Compare the header
    if (reply[31:8] != packet[31:8]) begin
      failures++;
      $display("ERROR %0t: ring packet %h came back as %h", $realtime, packet, reply);
      return;
    end
    value = reply[7:0];
  endtask

  task automatic read(input int node, input int address, output logic [7:0] value);
    access(1'b0, node, address, 0, value);
  endtask

  task automatic write(input int node, input int address, input int data);
    logic [7:0] value;
    access(1'b1, node, address, data, value);
  endtask

  // Read a 16-bit counter, low byte first so that the high byte comes from its capture, -1 if unknown
  task automatic read_wide(input int node, input int address, output int count);
    logic [7:0] low;
    logic [7:0] high;
    read(node, address, low);
    read(node, address + 1, high);
    count = $isunknown({high, low}) ? -1 : int'({high, low});
  endtask

endmodule
