// Clock, start, settings and stimulus of one proof, on the solver's own time steps.
module formal_driver;

  // CORE CLOCK
  // Two solver steps make one clock period, and the stimulus changes with the falling edge.
  reg clk = 1'b0;
  reg first = 1'b1;
  reg [`STIMULUS_BITS-1:0] stimulus;
  wire [`STIMULUS_BITS-1:0] next_stimulus = $anyseq;
  wire [`SETTING_BITS-1:0] setting = $anyconst;

  always @($global_clock) begin
    clk <= !clk;
    if (clk) begin
      stimulus <= next_stimulus;
      first    <= 1'b0;
    end
  end

  `MITER u_miter (
    .clk     (clk),
    .first   (first),
    .setting (setting),
    .stimulus(stimulus)
  );

endmodule
