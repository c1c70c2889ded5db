// Shifts a pseudo-random stream through every chain and compares what comes out
module scan_flush_check (
  input  logic       clock,
  output logic [7:0] scan_in,
  input  logic [7:0] scan_out
);

  `include "scan_chains.svh"

  logic [SHIFT_CYCLES-1:0] stream [CHAINS];
  logic [30:0]             state;
  logic                    level;
  int                      run;
  logic                    expected;
  int                      first;
  int                      compared [CHAINS];
  int                      mismatches [CHAINS];
  int                      total_compared;
  int                      failed_chains;

  // One stream a chain from its own seed, so that two chains swapped at the pins cannot pass. The stream
  // alternates in runs of 1 to 16 equal bits of random length, which catches a stuck or a missing flop as a
  // random stream does but toggles the functional logic behind the chains far less, and so runs faster.
  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 31'h2545f491 ^ (31'(chain + 1) * 31'h0137_9e3b);
      level = state[0];
      run = 0;
      for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
        if (run == 0) begin
          for (int step = 0; step < 4; step++)
            state = {state[29:0], state[30] ^ state[27]};
          run = int'(state[3:0]) + 1;
          level = ~level;
        end
        stream[chain][cycle] = level;
        run--;
      end
      compared[chain] = 0;
      mismatches[chain] = 0;
    end

    // Shift
    // Bit i is driven before rising edge i. It sits in the last flop after edge i + length - 1 and is sampled on
    // the falling edge that follows, so the flops' unknown start values are out of the window.
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream[chain][0];
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        first = chain_length(chain) - 1;
        if (cycle >= first) begin
          expected = stream[chain][cycle - first] ^ chain_inverts(chain);
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 4)
              $display("ERROR chain %0d shift cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
            mismatches[chain]++;
          end
        end
      end
      if (cycle + 1 < SHIFT_CYCLES)
        for (int chain = 0; chain < CHAINS; chain++)
          scan_in[chain] = stream[chain][cycle + 1];
    end

    // Verdict
    total_compared = 0;
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHECK chain %0d: length %0d, %0s, %0d bits compared, %0d mismatches", chain, chain_length(chain),
               chain_inverts(chain) ? "inverting" : "not inverting", compared[chain], mismatches[chain]);
      total_compared += compared[chain];
      if (mismatches[chain] != 0 || compared[chain] < COMPARED_BITS)
        failed_chains++;
    end
    if (failed_chains == 0)
      $display("RESULT PASS %0d bits compared with no mismatch", total_compared);
    else
      $display("RESULT FAIL %0d of %0d chains mismatch", failed_chains, CHAINS);
    $finish;
  end

endmodule
