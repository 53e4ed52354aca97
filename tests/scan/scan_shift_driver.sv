`timescale 1ns/1ps

module scan_shift_driver #(
  parameter int CHAINS = 8
) (
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam real PERIOD = 40.0;
  localparam int RANDOM_BITS = 1000;
  localparam int REPORTED = 5;         // mismatches printed per chain

  int unsigned lfsr;
  int          length [CHAINS];
  int          arrival [CHAINS];
  int          checked [CHAINS];
  int          mismatches [CHAINS];
  bit          stimulus [CHAINS][$];
  int          longest;
  int          one_at;
  int          cycles;
  int          errors;
  bit          expected;

  initial begin
    scan_clk = 1'b0;
    scan_in = '0;
    errors = 0;

    // CHAIN LENGTHS
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $display("ERROR no length for chain %0d (+length%0d=N)", chain, chain);
        $display("BENCH FAIL");
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (!$value$plusargs("seed=%d", lfsr) || lfsr == 0) begin
      lfsr = 32'h1d87_2b41;
    end

    // PATTERNS
    // Zeros flush the unknown start state, then a single one walks the chain, then random bits
    // follow, and zeros again carry the last of them out.
    one_at = longest;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int index = 0; index < longest; index++) begin
        stimulus[chain].push_back(1'b0);
      end
      stimulus[chain].push_back(1'b1);
      for (int index = 0; index < longest; index++) begin
        stimulus[chain].push_back(1'b0);
      end
      for (int index = 0; index < RANDOM_BITS; index++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        stimulus[chain].push_back(lfsr[0]);
      end
      arrival[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = stimulus[0].size() + longest;

    // SHIFT
    // The output is read and the next input bit set while scan_clk is low, half a period before
    // the rising edge. After n edges scan_out shows the bit that went in length edges earlier.
    #(PERIOD / 2.0);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (arrival[chain] < 0 && cycle > one_at && scan_out[chain] === 1'b1) begin
          arrival[chain] = cycle - one_at;
        end
        if (cycle >= length[chain]) begin
          expected = cycle - length[chain] < stimulus[chain].size() ? stimulus[chain][cycle - length[chain]] : 1'b0;
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
            if (mismatches[chain] <= REPORTED) begin
              $display("ERROR chain %0d shift %0d: scan_out %b, expected %b (bit %0d in)", chain, cycle,
                       scan_out[chain], expected, cycle - length[chain]);
            end
          end
        end
        scan_in[chain] = cycle < stimulus[chain].size() ? stimulus[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2.0) scan_clk = 1'b1;
      #(PERIOD / 2.0) scan_clk = 1'b0;
    end

    // REPORT
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d walking one after %0d shifts, %0d bits checked, %0d mismatches", chain,
               length[chain], arrival[chain], checked[chain], mismatches[chain]);
      if (arrival[chain] != length[chain] || mismatches[chain] > 0) begin
        errors++;
      end
    end
    $display("%0d shifts of %0d chains, %0d random bits each", cycles, CHAINS, RANDOM_BITS);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
