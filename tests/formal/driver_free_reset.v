// Clock, stimulus and an asynchronous reset of one proof, on the solver's own time steps.
module formal_driver;

  // CORE CLOCK
  // Two solver steps make one clock period, and the stimulus changes with the falling edge.
  // The reset is free in every step, so it can fall or rise in either phase of the clock.
  reg clk = 1'b0;
  reg first = 1'b1;
  reg [`STIMULUS_BITS-1:0] stimulus;
  wire [`STIMULUS_BITS-1:0] next_stimulus = $anyseq;
  wire [`SETTING_BITS-1:0] setting = $anyconst;
  wire rst_n = $anyseq;

  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      stimulus <= next_stimulus;
      first    <= 1'b0;
    end
  end

  `MITER u_miter (
    .clk     (clk),
    .rst_n   (rst_n),
    .first   (first),
    .setting (setting),
    .stimulus(stimulus)
  );

endmodule
