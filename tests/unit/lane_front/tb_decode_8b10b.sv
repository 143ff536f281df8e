// 8b/10b decoder test

`timescale 1ns / 1ps

module tb_decode_8b10b;

  import line_coder_pkg::*;

  logic [9:0] code;
  logic       disparity_in;
  logic [7:0] data;
  logic       control;
  logic       code_error;
  logic       disparity_error;
  logic       disparity_out;

  cdr_decode_8b10b dut (
    .code           (code),
    .disparity_in   (disparity_in),
    .data           (data),
    .control        (control),
    .code_error     (code_error),
    .disparity_error(disparity_error),
    .disparity_out  (disparity_out)
  );

  // Expected results, indexed by starting disparity and code
  logic       listed [2][1024];
  logic [8:0] listed_symbol [2][1024];
  logic       listed_end [2][1024];

  // Build the code list
  task automatic build_list();
    logic [10:0] coded;
    int          symbols;
    symbols = 0;
    for (int start = 0; start < 2; start++) begin
      for (int c = 0; c < 1024; c++) begin
        listed[start][c] = 1'b0;
      end
    end
    for (int s = 0; s < 512; s++) begin
      if (!is_symbol(9'(s))) begin
        continue;
      end
      symbols++;
      for (int start = 0; start < 2; start++) begin
        coded = encode(9'(s), start[0]);
        if (listed[start][coded[9:0]] && listed_symbol[start][coded[9:0]] != 9'(s)) begin
          $error("code %b listed for two symbols", coded[9:0]);
        end
        listed[start][coded[9:0]] = 1'b1;
        listed_symbol[start][coded[9:0]] = 9'(s);
        listed_end[start][coded[9:0]] = coded[10];
      end
    end
    $display("listed %0d symbols", symbols);
  endtask

  int failures;
  int valid_codes;
  int checks;

  // Compare every code at both disparities
  initial begin
    failures = 0;
    valid_codes = 0;
    checks = 0;
    build_list();
    for (int c = 0; c < 1024; c++) begin
      if (listed[0][c] || listed[1][c]) begin
        valid_codes++;
      end
    end
    $display("%0d distinct valid codes", valid_codes);
    for (int start = 0; start < 2; start++) begin
      for (int c = 0; c < 1024; c++) begin
        bit          expect_code_error;
        bit          expect_disparity_error;
        int          column;
        code = 10'(c);
        disparity_in = start[0];
        #1;
        checks++;
        expect_code_error = !listed[0][c] && !listed[1][c];
        expect_disparity_error = !expect_code_error && !listed[start][c];
        column = listed[start][c] ? start : 1 - start;
        if (code_error !== expect_code_error || disparity_error !== expect_disparity_error) begin
          failures++;
          $display("code %b start %0d: errors %b%b, expected %b%b", code, start, code_error, disparity_error,
                   expect_code_error, expect_disparity_error);
        end else if (!expect_code_error) begin
          if ({control, data} !== listed_symbol[column][c] || disparity_out !== listed_end[column][c]) begin
            failures++;
            $display("code %b start %0d: symbol %b%h end %b, expected %h end %b", code, start, control, data,
                     disparity_out, listed_symbol[column][c], listed_end[column][c]);
          end
        end
      end
    end

    // Spot checks against published codes
    spot(10'b0011111010, 1'b0, 9'h1bc);
    spot(10'b1100000101, 1'b1, 9'h1bc);
    spot(10'b0011110100, 1'b0, 9'h11c);
    spot(10'b0011110011, 1'b0, 9'h17c);
    spot(10'b1110101000, 1'b0, 9'h1f7);
    spot(10'b1000110111, 1'b0, 9'h0f1);
    spot(10'b1010101010, 1'b0, 9'h0b5);

    $display("%0d checks, %0d failures", checks, failures);
    if (failures != 0) begin
      $error("decoder test FAILED");
    end else begin
      $display("decoder test PASSED");
    end
    $finish;
  end

  // Apply one code written a first
  task automatic spot(input logic [9:0] written, input logic start, input logic [8:0] symbol);
    for (int b = 0; b < 10; b++) begin
      code[b] = written[9 - b];
    end
    disparity_in = start;
    #1;
    checks++;
    if (code_error || disparity_error || {control, data} !== symbol) begin
      failures++;
      $display("spot %b: symbol %b%h errors %b%b, expected %h", written, control, data, code_error,
               disparity_error, symbol);
    end
  endtask

endmodule
