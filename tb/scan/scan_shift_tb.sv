// Scan shift testbench

module scan_shift_tb;

  import scan_shift_chains::*;

  // Pattern bits that every chain must return, at least
  localparam int PATTERN = 256;
  localparam int CYCLES = longest() + PATTERN;

  logic              shift_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] sent [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];
  logic [31:0]       state [CHAINS];
  int                failed = 0;

  function automatic int longest();
    int result = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (LENGTH[chain] > result)
        result = LENGTH[chain];
    end
    return result;
  endfunction

  // Count the output bits of a chain that differ from its input, delayed and inverted as given
  function automatic int mismatches(int chain, int length, bit inverting);
    int count = 0;
    for (int cycle = length - 1; cycle < CYCLES; cycle++) begin
      if (seen[cycle][chain] != (sent[cycle - length + 1][chain] ^ inverting))
        count++;
    end
    return count;
  endfunction

  function automatic string polarity(bit inverting);
    return inverting ? ", inverted" : "";
  endfunction

  scan_shift_dut u_dut (
    .shift_clk(shift_clk),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Shift clock, 100 MHz
  always #5 shift_clk = ~shift_clk;

  initial begin
    int errors;
    int found_length;
    bit found_inverting;

    // Seed one pattern generator a chain
    for (int chain = 0; chain < CHAINS; chain++)
      state[chain] = 32'h2545_f491 ^ ((chain + 1) * 32'h9e37_79b9);
    $display("scan-shift: shifting %0d chains for %0d cycles at 10 ns", CHAINS, CYCLES);

    // Drive each bit before a rising edge, and sample at the falling edge after it. The cells have no
    // delays, so every flop takes its SI as it was before the edge, which holds while hold timing is met.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        sent[cycle][chain] = state[chain][0];
      end
      scan_in = sent[cycle];
      @(negedge shift_clk);
      seen[cycle] = scan_out;
      if (cycle % 1000 == 999)
        $display("scan-shift: %0d cycles shifted", cycle + 1);
    end

    // Check each chain at its traced length
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors = mismatches(chain, LENGTH[chain], INVERTING[chain]);
      if (errors == 0) begin
        $display("scan-shift: chain %0d returns %0d bits after %0d edges%s",
                 chain, CYCLES - LENGTH[chain] + 1, LENGTH[chain], polarity(INVERTING[chain]));
        continue;
      end
      failed++;
      $display("scan-shift: FAIL chain %0d has %0d of %0d bits wrong after %0d edges",
               chain, errors, CYCLES - LENGTH[chain] + 1, LENGTH[chain]);

      // Look for the length that the chain shifts like instead
      found_length = 0;
      found_inverting = 1'b0;
      for (int length = 1; length <= CYCLES - PATTERN / 4 && found_length == 0; length++) begin
        for (int inverting = 0; inverting < 2 && found_length == 0; inverting++) begin
          if (mismatches(chain, length, inverting[0]) == 0) begin
            found_length = length;
            found_inverting = inverting[0];
          end
        end
      end
      if (found_length != 0)
        $display("scan-shift: chain %0d output matches its input delayed by %0d edges%s", chain, found_length,
                 polarity(found_inverting));
      else
        $display("scan-shift: chain %0d output matches its input at no delay up to %0d edges", chain,
                 CYCLES - PATTERN / 4);
    end

    if (failed == 0)
      $display("SCAN SHIFT PASS");
    else
      $display("SCAN SHIFT FAIL: %0d chains", failed);
    $finish;
  end

endmodule
