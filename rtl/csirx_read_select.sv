// Read data of one SRAM position, merged across the four ports toward the read port's pins.
module csirx_read_select (
  input  logic [63:0] nearest_data,          // port under the position's output pins
  input  logic [63:0] near_data,
  input  logic [63:0] far_data,
  input  logic [63:0] farthest_data,
  output logic [63:0] data
);

  // Every bank set zeroes its data except in the cycle after its own read. The two nearer ports
  // are joined last, so that the merged word leaves the channel beside them.
  assign data = (nearest_data | near_data) | (far_data | farthest_data);

endmodule
