// One register behind a clock, with the scan ports that the flow stitches.
module scan_case (
    input  logic clk,
    input  logic rst_n,
    input  logic data_in,
    input  logic scan_en,
    input  logic scan_in,
    output logic data_out,
    output logic scan_out
);

  logic data_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_q <= 1'b0;
    end else begin
      data_q <= data_in;
    end
  end

  assign data_out = data_q;
  assign scan_out = 1'b0;

endmodule
