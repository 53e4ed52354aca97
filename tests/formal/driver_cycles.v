// Start, settings and stimulus of one proof on a single clock, one solver step a cycle.
module formal_driver (
  input clk,
  input [`STIMULUS_BITS-1:0] stimulus
);

  reg first = 1'b1;
  wire [`SETTING_BITS-1:0] setting = $anyconst;

  always @(posedge clk) begin
    first <= 1'b0;
  end

  `MITER u_miter (
    .clk     (clk),
    .first   (first),
    .setting (setting),
    .stimulus(stimulus)
  );

endmodule
