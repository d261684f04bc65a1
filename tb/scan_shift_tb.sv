`timescale 1ns/1ps
// Scan shift testbench
module scan_shift_tb;
  localparam int CHAINS = 8;
  localparam int MARGIN = 256;

  logic              clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  scan_dut dut (
    .clk     (clk),
    .scan_en (scan_en),
    .scan_in (scan_in),
    .scan_out(scan_out)
  );

  // Shift clock at 200 MHz
  initial begin
    clk = 1'b0;
    forever #2.5 clk = ~clk;
  end

  int                expected_length [CHAINS];
  bit                expected_inverted [CHAINS];
  logic [15:0]       generator [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  int                cycles;
  int                errors;

  // Step each chain's own pattern generator, a 16-bit LFSR with a seed of its own
  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain] = generator[chain][0];
      generator[chain] = {generator[chain][0] ^ generator[chain][2] ^ generator[chain][3] ^ generator[chain][5],
                          generator[chain][15:1]};
    end
    return bits;
  endfunction

  // Find where a chain's output first shows a known value, and compare the rest with the pattern sent
  // Every flop starts unknown, so the first known bit shows the chain's length in cycles.
  task automatic check_chain(int chain);
    int length;
    bit inverted;
    int compared;
    int mismatches;
    int first_mismatch;

    length = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (!$isunknown(seen[cycle][chain])) begin
        length = cycle + 1;
        break;
      end
    end
    if (length == 0) begin
      $error("chain %0d: scan_out[%0d] stays unknown through %0d cycles", chain, chain, cycles);
      errors++;
      return;
    end

    inverted = seen[length - 1][chain] ^ sent[0][chain];
    compared = 0;
    mismatches = 0;
    first_mismatch = -1;
    for (int cycle = length - 1; cycle < cycles; cycle++) begin
      compared++;
      if (seen[cycle][chain] !== (sent[cycle + 1 - length][chain] ^ inverted)) begin
        mismatches++;
        if (first_mismatch < 0)
          first_mismatch = cycle;
      end
    end
    $display("Chain %0d: first known bit after %0d cycles, %s, %0d of %0d bits as sent; netlist: %0d flip-flops, %s",
             chain, length, inverted ? "inverted" : "not inverted", compared - mismatches, compared,
             expected_length[chain], expected_inverted[chain] ? "inverted" : "not inverted");

    if (mismatches != 0) begin
      $error("chain %0d: %0d bits differ from the pattern, the first in cycle %0d", chain, mismatches, first_mismatch);
      errors++;
    end
    if (expected_length[chain] <= 0) begin
      $error("chain %0d: the netlist gives no length", chain);
      errors++;
    end else if (length != expected_length[chain]) begin
      $error("chain %0d: %0d cycles against %0d flip-flops in the netlist", chain, length, expected_length[chain]);
      errors++;
    end
    if (inverted != expected_inverted[chain]) begin
      $error("chain %0d: the output's polarity differs from the netlist's inversions", chain);
      errors++;
    end
  endtask

  initial begin
    // Read each chain's length and inversion as traced in the netlist
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected_length[chain] = 0;
      expected_inverted[chain] = 1'b0;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), expected_length[chain]));
      void'($value$plusargs($sformatf("inverted%0d=%%d", chain), expected_inverted[chain]));
      if (expected_length[chain] > cycles)
        cycles = expected_length[chain];
      generator[chain] = 16'hACE1 ^ (16'(chain) * 16'h1F35);
    end
    cycles += MARGIN;
    errors = 0;

    // Shift the patterns in, sampling each output before the next bit is driven
    $display("Shifting %0d cycles through %0d chains", cycles, CHAINS);
    scan_en = 1'b1;
    scan_in = next_bits();
    sent.push_back(scan_in);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      scan_in = next_bits();
      sent.push_back(scan_in);
      if ((cycle + 1) % 1000 == 0)
        $display("Shifted %0d of %0d cycles", cycle + 1, cycles);
    end

    // Check every chain
    for (int chain = 0; chain < CHAINS; chain++)
      check_chain(chain);
    if (errors == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d errors", errors);
    $finish;
  end

endmodule
