`timescale 1ns/1ps

module scan_shift_tb;

  localparam real Period = 10.0;
  localparam int Checked = 200;          // pattern bits compared at every scan output

  // DUT, CHAINS AND HELD INPUTS
  `include "scan_chains.svh"

  int longest = 0;
  initial foreach (ChainFlops[i]) if (ChainFlops[i] > longest) longest = ChainFlops[i];

  // CLOCKS
  // Both clocks run together at the shift period.
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(Period / 2.0);
      clk = !clk;
      ring_clk = !ring_clk;
    end
  end

  // PATTERN
  // Each chain gets its own pseudo-random sequence. A bit driven at falling edge n
  // must leave scan_out at falling edge n + flops, inverted once for each
  // inversion along the chain.
  int unsigned state [Chains];
  bit          sent [Chains][$];
  int          edges = 0;
  int          errors = 0;
  int          compared [Chains];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][31] ^ state[chain][16];
  endfunction

  initial begin
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    hold_inputs();
    foreach (state[i]) begin
      state[i] = 32'h1F123BB5 + 32'h9E3779B9 * (i + 1);
      compared[i] = 0;
    end
  end

  always @(negedge clk) begin
    for (int i = 0; i < Chains; i++) begin
      bit expected;
      if (edges >= ChainFlops[i] && edges < ChainFlops[i] + Checked) begin
        expected = sent[i][edges - ChainFlops[i]] ^ ChainInverts[i];
        compared[i]++;
        if (scan_out[i] !== expected) begin
          errors++;
          if (errors <= 20)
            $display("[%0.1f ns] ERROR: chain %0d, bit %0d: scan_out is %b, expected %b", $realtime, i,
                     edges - ChainFlops[i], scan_out[i], expected);
        end
      end
      sent[i].push_back(next_bit(i));
      scan_in[i] = sent[i][edges];
    end
    edges++;
    if (edges > longest + Checked) begin
      for (int i = 0; i < Chains; i++)
        $display("chain %0d: %0d flops, %0d inversions mod 2, %0d bits compared", i, ChainFlops[i],
                 ChainInverts[i], compared[i]);
      if (errors != 0) $fatal(1, "SCAN FAIL: %0d errors", errors);
      $display("SCAN PASS: %0d chains, %0d shift cycles", Chains, edges);
      $finish;
    end
  end

endmodule
