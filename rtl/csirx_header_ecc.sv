// CSI-2 packet header check with single-bit correction.
module csirx_header_ecc (
  input  logic [31:0] header,          // {ecc byte, word count, data identifier}
  output logic [23:0] data,
  output logic        corrected,
  output logic        error
);

  // PARITY SETS
  localparam logic [5:0][23:0] PARITY_MASK = {
    24'hEFFC00,
    24'hDF03F0,
    24'hB8E38E,
    24'h749A6D,
    24'hF2555B,
    24'hF12CB7
  };

  function automatic logic [23:0][5:0] data_columns();
    logic [23:0][5:0] column;
    for (int i = 0; i < 24; i++) begin
      for (int p = 0; p < 6; p++) begin
        column[i][p] = PARITY_MASK[p][i];
      end
    end
    return column;
  endfunction

  localparam logic [23:0][5:0] DATA_COLUMN = data_columns();

  logic [5:0]  parity;
  logic [5:0]  syndrome;
  logic [23:0] flip;
  logic        parity_bit_error;

  // SYNDROME
  always_comb begin
    for (int p = 0; p < 6; p++) begin
      parity[p] = ^(header[23:0] & PARITY_MASK[p]);
    end
  end

  assign syndrome = parity ^ header[29:24];

  // CORRECTION
  always_comb begin
    for (int i = 0; i < 24; i++) begin
      flip[i] = syndrome == DATA_COLUMN[i];
    end
  end

  assign parity_bit_error = syndrome == 6'h01 || syndrome == 6'h02 || syndrome == 6'h04
                         || syndrome == 6'h08 || syndrome == 6'h10 || syndrome == 6'h20;
  assign data      = header[23:0] ^ flip;
  assign corrected = |flip || parity_bit_error;
  assign error     = syndrome != 6'h00 && !corrected;

endmodule
