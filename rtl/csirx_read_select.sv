// Read data of one SRAM position, merged across the four ports.
module csirx_read_select (
  input  logic [63:0] port0_data,
  input  logic [63:0] port1_data,
  input  logic [63:0] port2_data,
  input  logic [63:0] port3_data,
  output logic [63:0] data
);

  // Every bank set zeroes its data except in the cycle after its own read.
  assign data = port0_data | port1_data | port2_data | port3_data;

endmodule
