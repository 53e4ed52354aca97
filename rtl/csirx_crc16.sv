// CRC-16 of up to four bytes a cycle, reflected polynomial 0x8408, lane 0 first.
module csirx_crc16
  import csirx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init,
  input  logic        enable,
  input  logic [31:0] data,
  input  logic [3:0]  byte_enable,     // 0001, 0011, 0111 or 1111
  output logic [15:0] crc
);

  localparam logic [15:0] POLYNOMIAL = 16'h8408;

  // FOLD MATRICES
  // Each next-state bit is the XOR of a fixed subset of {data, state}. The
  // subsets are worked out here so that synthesis sees one flat XOR tree per
  // bit and byte count, instead of a chain of 32 shift steps.
  function automatic logic [15:0][47:0] fold_matrix(input int bytes);
    logic [15:0][47:0] state;
    logic [47:0]       feedback;
    for (int i = 0; i < 16; i++) begin
      state[i] = 48'd1 << i;
    end
    for (int b = 0; b < 8 * bytes; b++) begin
      feedback = state[0] ^ (48'd1 << (16 + b));
      for (int i = 0; i < 15; i++) begin
        state[i] = state[i + 1] ^ (POLYNOMIAL[i] ? feedback : 48'd0);
      end
      state[15] = POLYNOMIAL[15] ? feedback : 48'd0;
    end
    return state;
  endfunction

  localparam logic [15:0][47:0] FOLD1 = fold_matrix(1);
  localparam logic [15:0][47:0] FOLD2 = fold_matrix(2);
  localparam logic [15:0][47:0] FOLD3 = fold_matrix(3);
  localparam logic [15:0][47:0] FOLD4 = fold_matrix(4);

  logic [15:0] crc_q;
  logic [47:0] source;
  logic [15:0] next1;
  logic [15:0] next2;
  logic [15:0] next3;
  logic [15:0] next4;
  logic [15:0] next;

  // FOLD
  assign source = {data, crc_q};

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      next1[i] = ^(source & FOLD1[i]);
      next2[i] = ^(source & FOLD2[i]);
      next3[i] = ^(source & FOLD3[i]);
      next4[i] = ^(source & FOLD4[i]);
    end
  end

  always_comb begin
    if (byte_enable[3]) begin
      next = next4;
    end else if (byte_enable[2]) begin
      next = next3;
    end else if (byte_enable[1]) begin
      next = next2;
    end else begin
      next = next1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_q <= CRC_INIT;
    end else if (init) begin
      crc_q <= CRC_INIT;
    end else if (enable) begin
      crc_q <= next;
    end
  end

  assign crc = crc_q;

endmodule
