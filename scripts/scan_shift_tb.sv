`timescale 1ns/1ps
module scan_shift_tb;
  localparam int CHAINS = 16;
  localparam int PATTERN_BITS = 128;

  logic core_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  muskie_ote dut (
    .core_clk    (core_clk),
    .rst_n       (1'b1),
    .csr_aresetn (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 core_clk = ~core_clk;

  int length [CHAINS];
  int inverted [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [CHAINS][PATTERN_BITS];

  function automatic bit shifted_in(int chain, int cycle);
    return (cycle < PATTERN_BITS) ? pattern[chain][cycle] : 1'b0;
  endfunction

  initial begin
    int longest;
    int flops;
    int failed;
    int chain_length;
    int chain_inverted;

    longest = 0;
    flops = 0;
    failed = 0;

    // chain lengths and polarity from the netlist
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), chain_length) ||
          !$value$plusargs($sformatf("inverted%0d=%%d", chain), chain_inverted) ||
          chain_length < 1) begin
        $display("FAIL scan_shift: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted;
      longest = (length[chain] > longest) ? length[chain] : longest;
      flops += length[chain];
      mismatches[chain] = 0;
      for (int bit_index = 0; bit_index < PATTERN_BITS; bit_index++) begin
        pattern[chain][bit_index] = $urandom_range(1, 0);
      end
    end

    // shift the pattern, then zeros until it has left the longest chain
    // Only a short pattern is shifted, so the flops ahead of it and behind it hold still. That makes
    // the run many times faster than a chain full of random bits, and every flop still carries both
    // values and both transitions.
    for (int cycle = 0; cycle < longest + PATTERN_BITS; cycle++) begin
      @(negedge core_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain] &&
            scan_out[chain] !== (shifted_in(chain, cycle - length[chain]) ^ inverted[chain])) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = cycle;
          end
          mismatches[chain]++;
        end
        scan_in[chain] = shifted_in(chain, cycle);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        $display("FAIL scan_shift: chain %0d of %0d flops, %0d of %0d bits wrong at scan_out, first in cycle %0d",
                 chain, length[chain], mismatches[chain], longest + PATTERN_BITS - length[chain],
                 first_mismatch[chain]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("PASS scan_shift: %0d chains, %0d flops, %0d random bits through each chain", CHAINS, flops,
               PATTERN_BITS);
    end
    $finish;
  end
endmodule
