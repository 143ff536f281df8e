// Scan shift driver and checker
`timescale 1ns/1ps

module scan_shift_check #(
  parameter int CHAINS = 5,
  parameter int MARGIN = 32,
  parameter int MAX_LENGTH = 4096
) (
  input  logic shift_clock,
  output logic scan_en,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 2 * MAX_LENGTH + MARGIN;

  int length [CHAINS];
  bit invert [CHAINS];
  bit memory_data [CHAINS][MAX_LENGTH];
  int memory_count [CHAINS];
  bit sent [CHAINS][MAX_CYCLES];
  logic received [CHAINS][MAX_CYCLES];
  int cycles;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int capture_unknowns [CHAINS];
  int memory_unknowns [CHAINS];
  int start_unknowns;
  string first_error [CHAINS];
  int setup_errors = 0;

  // Read the chain lengths found in the netlist
  task automatic read_chains();
    string path;
    string word;
    int file;
    int chain;
    int value;
    int fields;
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
      memory_count[index] = 0;
      for (int position = 0; position < MAX_LENGTH; position++) begin
        memory_data[index][position] = 1'b0;
      end
    end
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCANSHIFT ERROR: no +chains=FILE given");
      setup_errors++;
      return;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCANSHIFT ERROR: cannot open %s", path);
      setup_errors++;
      return;
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%s %d %d\n", word, chain, value);
      if (fields <= 0) begin
        continue;
      end
      if (fields != 3 || chain < 0 || chain >= CHAINS) begin
        $display("SCANSHIFT ERROR: cannot read a line of %s", path);
        setup_errors++;
        break;
      end
      if (word == "length") begin
        length[chain] = value;
      end else if (word == "invert") begin
        invert[chain] = value[0];
      end else if (word == "open" && value >= 0 && value < MAX_LENGTH) begin
        memory_data[chain][value] = 1'b1;
        memory_count[chain]++;
      end else begin
        $display("SCANSHIFT ERROR: cannot use entry %s %0d %0d in %s", word, chain, value, path);
        setup_errors++;
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (length[index] <= 0 || length[index] > MAX_LENGTH) begin
        $display("SCANSHIFT ERROR: chain %0d has length %0d in %s, outside 1 to %0d", index, length[index], path,
                 MAX_LENGTH);
        setup_errors++;
      end
    end
  endtask

  // Shift every chain at once, strobing before each new bit is driven
  // Flops fed by memory data may capture X from an unwritten word, so they are left out of the capture check.
  task automatic shift(input bit unload);
    logic value;
    logic expected;
    bit next;
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      cycles = (2 * length[chain] + MARGIN > cycles) ? 2 * length[chain] + MARGIN : cycles;
    end
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        value = scan_out[chain];
        received[chain][cycle] = value;
        if (cycle >= length[chain] && cycle < 2 * length[chain] + MARGIN) begin
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if ($isunknown(value)) begin
            unknowns[chain]++;
          end else if (value !== expected) begin
            mismatches[chain]++;
          end
          if (value !== expected && first_error[chain] == "") begin
            first_error[chain] = $sformatf("bit %0d came back as %b, expected %b", cycle - length[chain], value, expected);
            if (unload) begin
              first_error[chain] = {"after capture, ", first_error[chain]};
            end
          end
        end else if (!unload && $isunknown(value)) begin
          start_unknowns++;
        end else if (unload && cycle < length[chain] && $isunknown(value)) begin
          if (memory_data[chain][cycle]) begin
            memory_unknowns[chain]++;
          end else begin
            capture_unknowns[chain]++;
            if (first_error[chain] == "") begin
              first_error[chain] = $sformatf("captured state has X at position %0d from scan_out", cycle);
            end
          end
        end
        next = $urandom_range(1, 0);
        sent[chain][cycle] = next;
        scan_in[chain] = next;
      end
      @(negedge shift_clock);
    end
  endtask

  // Find the delay at which a failing chain gives its pattern back
  function automatic int measured_length(int chain);
    bit match;
    for (int delay = 1; delay < cycles - MARGIN; delay++) begin
      match = 1'b1;
      for (int cycle = delay; cycle < cycles; cycle++) begin
        if (received[chain][cycle] !== (sent[chain][cycle - delay] ^ invert[chain])) begin
          match = 1'b0;
          break;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int failed;
    int total;
    int found [CHAINS];
    bit pass;
    failed = 0;
    total = 0;
    start_unknowns = 0;
    $timeformat(-9, 0, " ns", 0);
    scan_en = 1'b1;
    scan_in = '0;
    read_chains();
    if (setup_errors != 0) begin
      $display("SCANSHIFT FAIL: %0d setup errors", setup_errors);
      $error("SCANSHIFT FAIL");
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("SCANSHIFT: chain %0d is %0d flops long, %0d of them fed by memory data", chain, length[chain],
               memory_count[chain]);
    end

    // Load every chain from the unknown start state
    @(negedge shift_clock);
    $display("SCANSHIFT: shifting from the unknown state at %0t", $time);
    shift(1'b0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      found[chain] = measured_length(chain);
    end
    $display("SCANSHIFT: %0d strobes read X before the pattern arrived", start_unknowns);

    // Take one capture cycle
    $display("SCANSHIFT: one capture cycle at %0t", $time);
    scan_en = 1'b0;
    @(negedge shift_clock);
    scan_en = 1'b1;

    // Unload the captured state and shift a new pattern
    $display("SCANSHIFT: unloading the capture and shifting again at %0t", $time);
    shift(1'b1);

    $display("SCANSHIFT: chain  length  checked  mismatches  unknown  capture X  memory X  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      pass = mismatches[chain] == 0 && unknowns[chain] == 0 && capture_unknowns[chain] == 0 && checked[chain] > 0;
      failed += !pass;
      total += checked[chain];
      $display("SCANSHIFT: %5d  %6d  %7d  %10d  %7d  %9d  %8d  %s", chain, length[chain], checked[chain],
               mismatches[chain], unknowns[chain], capture_unknowns[chain], memory_unknowns[chain],
               pass ? "pass" : "FAIL");
      if (!pass) begin
        $display("SCANSHIFT: chain %0d first error: %s", chain, first_error[chain]);
        if (found[chain] < 0) begin
          $display("SCANSHIFT: chain %0d gives its pattern back at no delay", chain);
        end else if (found[chain] != length[chain]) begin
          $display("SCANSHIFT: chain %0d gives its pattern back after %0d cycles, not %0d", chain, found[chain],
                   length[chain]);
        end
      end
    end
    if (failed == 0 && total > 0) begin
      $display("SCANSHIFT PASS: %0d chains, %0d bits checked", CHAINS, total);
    end else begin
      $display("SCANSHIFT FAIL: %0d of %0d chains", failed, CHAINS);
      $error("SCANSHIFT FAIL");
    end
    $finish;
  end

endmodule
