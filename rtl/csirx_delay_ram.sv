// Stage-2 delay RAM: two-port 64x32 macro, written on port A and read on port B.
module csirx_delay_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_select;
  logic        read_select;
  logic [31:0] unused_port_a_data;

  // Both ports stay disabled while scan data shifts through the registers in front of them.
  assign write_select = write_enable & ~scan_mode;
  assign read_select  = read_enable & ~scan_mode;

  RM_IHPSG13_2P_64x32_c2 u_sram (
    .A_CLK (clk),
    .A_MEN (write_select),
    .A_WEN (write_select),
    .A_REN (1'b0),
    .A_ADDR(write_address),
    .A_DIN (write_data),
    .A_DLY (1'b1),
    .A_DOUT(unused_port_a_data),
    .B_CLK (clk),
    .B_MEN (read_select),
    .B_WEN (1'b0),
    .B_REN (read_select),
    .B_ADDR(read_address),
    .B_DIN (32'd0),
    .B_DLY (1'b1),
    .B_DOUT(read_data)
  );

  // PORT CONFLICT CHECK
  // The macro has no collision logic, so one address must never see both ports in a cycle.
  // The check rests in reset and in scan mode, where shifted data drives the enables.
  always @(posedge clk) begin
    if (rst_n && !scan_mode) begin
      one_address: assert (!(write_enable && read_enable && write_address == read_address))
        else $error("delay RAM: write and read of address %0d in one cycle", write_address);
    end
  end

endmodule
