// Proof models of the kit cells that the RTL instantiates: the gating cell and the two-port RAMs.
module sg13g2_slgcp_1 (
  input  logic GATE,
  input  logic SCE,
  input  logic CLK,
  output logic GCLK
);

  logic enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule

// A read that meets a write of the same address returns a free value, which covers whatever the
// macro returns then. The value is left undriven, and the proof script makes it free.
module formal_two_port_ram #(
  parameter int ADDRESS_BITS = 6,
  parameter int DATA_BITS    = 32
) (
  input  logic                    clk,
  input  logic                    write_select,
  input  logic [ADDRESS_BITS-1:0] write_address,
  input  logic [DATA_BITS-1:0]    write_data,
  input  logic [DATA_BITS-1:0]    write_mask,
  input  logic                    read_select,
  input  logic [ADDRESS_BITS-1:0] read_address,
  output logic [DATA_BITS-1:0]    read_data
);

  logic [DATA_BITS-1:0] memory [2**ADDRESS_BITS];
  logic [DATA_BITS-1:0] collision_data;
  logic                 collision;

  assign collision = write_select & read_select & (write_address == read_address);

  always_ff @(posedge clk) begin
    if (write_select) begin
      memory[write_address] <= (memory[write_address] & ~write_mask) | (write_data & write_mask);
    end
    if (read_select) begin
      read_data <= collision ? collision_data : memory[read_address];
    end
  end

endmodule

// PORT A WRITES, PORT B READS
// The RTL ties port A's read enable, port B's write enable and the BIST ports off, and the
// models keep only the paths that remain.
module RM_IHPSG13_2P_64x32_c2 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [5:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT
);

  formal_two_port_ram #(.ADDRESS_BITS(6), .DATA_BITS(32)) u_array (
    .clk          (A_CLK),
    .write_select (A_MEN & A_WEN),
    .write_address(A_ADDR),
    .write_data   (A_DIN),
    .write_mask   ({32{1'b1}}),
    .read_select  (B_MEN & B_REN & ~B_WEN),
    .read_address (B_ADDR),
    .read_data    (B_DOUT)
  );

  assign A_DOUT = '0;

  always_comb begin
    tied_off: assert (!A_REN && !B_WEN && B_CLK == A_CLK);
  end

endmodule

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  formal_two_port_ram #(.ADDRESS_BITS(8), .DATA_BITS(32)) u_array (
    .clk          (A_CLK),
    .write_select (A_MEN & A_WEN),
    .write_address(A_ADDR),
    .write_data   (A_DIN),
    .write_mask   (A_BM),
    .read_select  (B_MEN & B_REN & ~B_WEN),
    .read_address (B_ADDR),
    .read_data    (B_DOUT)
  );

  assign A_DOUT = '0;

  always_comb begin
    tied_off: assert (!A_REN && !B_WEN && !A_BIST_EN && !B_BIST_EN && B_CLK == A_CLK);
  end

endmodule
