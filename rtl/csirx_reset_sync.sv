// Reset synchronizer with asynchronous assertion, synchronous release and a scan bypass.
module csirx_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage_q;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage_q <= 2'b00;
    end else begin
      stage_q <= {stage_q[0], 1'b1};
    end
  end

  // The pin drives the reset in scan mode so that shifting never resets the domain.
  assign rst_n_out = scan_mode ? rst_n_in : stage_q[1];

endmodule
