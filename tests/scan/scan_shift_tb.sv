`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 8;

  `include "essexite_iq_ports.svh"

  // both clocks at the shift rate, in phase
  initial begin
    clk = 1'b0;
    reg_clk = 1'b0;
  end

  always #5 clk = ~clk;
  always #5 reg_clk = ~reg_clk;

  int length [CHAINS];
  int longest;
  int cycles;
  bit pattern [CHAINS][];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int failed;

  // one pseudo-random sequence per chain, so that two exchanged chains differ
  function automatic void make_pattern(int chain, int bits);
    logic [31:0] state;
    state = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
    pattern[chain] = new[bits];
    for (int index = 0; index < bits; index++) begin
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      pattern[chain][index] = state[0];
    end
  endfunction

  initial begin
    scan_en = 1'b1;
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    hold_inputs_low();

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int given;
      given = 0;
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), given) || given < 1) begin
        $fatal(1, "no length for chain %0d (+chain%0d=N from the scan report)", chain, chain);
      end
      length[chain] = given;
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end

    // every flop carries at least one full chain length of the pattern
    cycles = 2 * longest + 16;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, cycles);
    end

    // shift: bit n enters at cycle n and leaves after length cycles, inverted once for each flop,
    // since the scan flops drive the next stage from QN
    failed = 0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int sent;
        logic expected;
        sent = cycle - length[chain];
        if (sent >= 0) begin
          expected = pattern[chain][sent] ^ length[chain][0];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4) begin
              $display("chain %0d: cycle %0d, scan_out %b, expected %b (bit %0d)",
                       chain, cycle, scan_out[chain], expected, sent);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d mismatches",
               chain, length[chain], compared[chain], mismatches[chain]);
      if (mismatches[chain] > 0 || compared[chain] == 0) begin
        failed++;
      end
    end
    if (failed > 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
