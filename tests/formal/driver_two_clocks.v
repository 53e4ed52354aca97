// Core clock, AXI clock at half its rate, stimulus and free resets of one proof.
module formal_driver;

  // CLOCKS
  // Two solver steps make one core clock period, and the stimulus changes with the falling edge.
  // The AXI clock turns at every rising core edge, so that its rising edges fall on every other
  // rising core edge, as the clock generator gives them.
  reg clk = 1'b0;
  reg axi_clk = 1'b0;
  reg first = 1'b1;
  reg [`STIMULUS_BITS-1:0] stimulus;
  wire [`STIMULUS_BITS-1:0] next_stimulus = $anyseq;

  always @($global_clock) begin
    clk <= !clk;
    if (!clk) begin
      axi_clk <= !axi_clk;
    end
    if (clk) begin
      stimulus <= next_stimulus;
      first    <= 1'b0;
    end
  end

  // RESETS
  // Every reset is free in every step, each on its own.
  wire [`RESET_BITS-1:0] resets = $anyseq;

  `MITER u_miter (
    .clk     (clk),
    .axi_clk (axi_clk),
    .resets  (resets),
    .first   (first),
    .stimulus(stimulus)
  );

endmodule
