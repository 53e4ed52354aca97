// Copy of csirx_delay_line as released in 1.2 (commit 1414ba5), its modules renamed with the suffix _release.
// Feedback delay of one FFT stage as a shift register of plain flip-flops.
module csirx_delay_line_release #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1
) (
  input  logic             clk,
  input  logic             enable,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  logic             gclk;
  logic [WIDTH-1:0] line_q [DEPTH];       // element 0 is the head

  csirx_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (enable),
    .test_enable(scan_mode),
    .gclk       (gclk)
  );

  // No reset: a stage combines a word only with data of its own block, and stale words reach
  // only outputs that are never reported.
  always_ff @(posedge gclk) begin
    line_q[0] <= din;
    for (int i = 1; i < DEPTH; i++) begin
      line_q[i] <= line_q[i-1];
    end
  end

  assign dout = line_q[DEPTH-1];

endmodule
