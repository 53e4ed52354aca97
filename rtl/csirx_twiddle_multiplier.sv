// Twiddle multiplier: one complex product per sample on two time-shared real multipliers.
module csirx_twiddle_multiplier #(
  parameter int DATA_WIDTH = 16,
  parameter int OUT_WIDTH  = 16,
  parameter int TABLE_BITS = 6            // index bits that vary within a quarter
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         step_clk,     // loads the index with the data register
  input  logic                         real_clk,     // loads the real part
  input  logic                         imag_clk,     // loads the imaginary part
  input  logic                         step,         // the data register loads at this edge
  input  logic [7:0]                   index,        // table index of the next sample
  input  logic signed [DATA_WIDTH-1:0] data_re,
  input  logic signed [DATA_WIDTH-1:0] data_im,
  output logic signed [OUT_WIDTH-1:0]  out_re,
  output logic signed [OUT_WIDTH-1:0]  out_im
);

  // The sum of two products of DATA_WIDTH bits by 16-bit twiddles with |W| <= 2^14 stays
  // below 2^(DATA_WIDTH+14) in magnitude, so it is formed modulo 2^(DATA_WIDTH+15).
  localparam int SUM_WIDTH  = DATA_WIDTH + 15;
  localparam int PP_WIDTH   = DATA_WIDTH + 1;
  localparam int DIGITS     = 8;
  localparam int ROWS       = 2 * DIGITS + 3;
  localparam int SCALED     = SUM_WIDTH - 14;

  // Each partial product row is stored with its sign bit inverted, which adds 2^(PP_WIDTH-1)
  // at the row's place. The eight rows of a product add 2^(PP_WIDTH-1) * 21845 in all
  // (21845 = 1 + 4 + ... + 4^7), and the constant row takes both products' share back and
  // holds the rounding term 2^13.
  localparam logic [63:0] SIGN_TERMS     = 64'd21845 << (PP_WIDTH - 1);
  localparam logic [63:0] ROUND_TERM     = 64'd8192;
  localparam logic [63:0] CONSTANT_FULL  = ROUND_TERM - (SIGN_TERMS << 1);
  localparam logic [SUM_WIDTH-1:0] CONSTANT_ROW = CONSTANT_FULL[SUM_WIDTH-1:0];

  // TWIDDLE
  // The table is read in its first quarter only. W[k + 64*n] = W[k] * (-j)^n holds exactly
  // for this table, and the quarter turn is made by exchanging and negating the products.
  // Only the index is registered; the table is read in the product's first cycle, where
  // synthesis folds its few entries into the Booth digits.
  logic [TABLE_BITS-1:0] entry_q;
  logic [1:0]            quarter_q;
  logic signed [15:0]    cos_part;
  logic signed [15:0]    sin_part;
  logic [5:0]            unused_index_bits;      // zero below the entry bits

  assign unused_index_bits = index[5:0];

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_q   <= '0;
      quarter_q <= 2'd0;
    end else begin
      entry_q   <= index[5:6-TABLE_BITS];
      quarter_q <= index[7:6];
    end
  end

  csirx_twiddle_rom u_rom (
    .index   ({entry_q, {(6-TABLE_BITS){1'b0}}}),
    .cos_part(cos_part),
    .sin_part(sin_part)
  );

  // OPERAND ROUTING
  // Real part: re*c' - im*d'; imaginary part: re*d' + im*c', with (c', d') the table pair
  // turned by the quarter. The cosine multiplier and the sine multiplier each take one data
  // component and a sign per cycle. The selects of both cycles are registered: the first
  // cycle after a step forms the real part, the second the imaginary part.
  logic                         swap_q;
  logic                         negate_cos_q;
  logic                         negate_sin_q;
  logic signed [DATA_WIDTH-1:0] cos_data;
  logic signed [DATA_WIDTH-1:0] sin_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      swap_q       <= 1'b0;
      negate_cos_q <= 1'b0;
      negate_sin_q <= 1'b0;
    end else if (step) begin
      swap_q       <= index[6];
      negate_cos_q <= index[7];
      negate_sin_q <= ~(index[7] ^ index[6]);
    end else begin
      swap_q       <= ~quarter_q[0];
      negate_cos_q <= quarter_q[1] ^ quarter_q[0];
      negate_sin_q <= quarter_q[1];
    end
  end

  assign cos_data = swap_q ? data_im : data_re;
  assign sin_data = swap_q ? data_re : data_im;

  // PARTIAL PRODUCTS
  // Radix-4 Booth digits of the twiddle select 0, x or 2x; a negative digit adds the
  // complement and a one at the row's least significant bit.
  logic [16:0]          cos_bits;
  logic [16:0]          sin_bits;
  logic [SUM_WIDTH-1:0] rows [ROWS];

  function automatic logic [PP_WIDTH-1:0] booth_row(input logic signed [DATA_WIDTH-1:0] x,
                                                    input logic [2:0] digit,
                                                    input logic negate);
    logic                one;
    logic                two;
    logic                minus;
    logic [PP_WIDTH-1:0] magnitude;
    logic [PP_WIDTH-1:0] row;
    one   = digit[1] ^ digit[0];
    two   = (digit[2] & ~digit[1] & ~digit[0]) | (~digit[2] & digit[1] & digit[0]);
    minus = digit[2] ^ negate;
    if (one) begin
      magnitude = PP_WIDTH'(x);
    end else if (two) begin
      magnitude = {x, 1'b0};
    end else begin
      magnitude = '0;
    end
    row = magnitude ^ {PP_WIDTH{minus}};
    return {~row[PP_WIDTH-1], row[PP_WIDTH-2:0]};
  endfunction

  assign cos_bits = {cos_part, 1'b0};
  assign sin_bits = {sin_part, 1'b0};

  always_comb begin
    rows[2*DIGITS]   = '0;
    rows[2*DIGITS+1] = '0;
    for (int k = 0; k < DIGITS; k++) begin
      rows[k]                  = SUM_WIDTH'(booth_row(cos_data, cos_bits[2*k +: 3], negate_cos_q)) << (2 * k);
      rows[DIGITS+k]           = SUM_WIDTH'(booth_row(sin_data, sin_bits[2*k +: 3], negate_sin_q)) << (2 * k);
      rows[2*DIGITS][2*k]      = cos_bits[2*k+2] ^ negate_cos_q;
      rows[2*DIGITS+1][2*k]    = sin_bits[2*k+2] ^ negate_sin_q;
    end
    rows[2*DIGITS+2] = CONSTANT_ROW;
  end

  // CARRY-SAVE TREE
  // Nineteen rows reduce to two in six levels of full adders: 19, 13, 9, 6, 4, 3, 2.
  function automatic logic [SUM_WIDTH-1:0] parity(input logic [SUM_WIDTH-1:0] x,
                                                  input logic [SUM_WIDTH-1:0] y,
                                                  input logic [SUM_WIDTH-1:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [SUM_WIDTH-1:0] majority(input logic [SUM_WIDTH-1:0] x,
                                                    input logic [SUM_WIDTH-1:0] y,
                                                    input logic [SUM_WIDTH-1:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [SUM_WIDTH-1:0] level1 [13];
  logic [SUM_WIDTH-1:0] level2 [9];
  logic [SUM_WIDTH-1:0] level3 [6];
  logic [SUM_WIDTH-1:0] level4 [4];
  logic [SUM_WIDTH-1:0] level5 [3];
  logic [SUM_WIDTH-1:0] tree_sum;
  logic [SUM_WIDTH-1:0] tree_carry;

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      level1[2*i]   = parity(rows[3*i], rows[3*i+1], rows[3*i+2]);
      level1[2*i+1] = majority(rows[3*i], rows[3*i+1], rows[3*i+2]);
    end
    level1[12] = rows[18];
    for (int i = 0; i < 4; i++) begin
      level2[2*i]   = parity(level1[3*i], level1[3*i+1], level1[3*i+2]);
      level2[2*i+1] = majority(level1[3*i], level1[3*i+1], level1[3*i+2]);
    end
    level2[8] = level1[12];
    for (int i = 0; i < 3; i++) begin
      level3[2*i]   = parity(level2[3*i], level2[3*i+1], level2[3*i+2]);
      level3[2*i+1] = majority(level2[3*i], level2[3*i+1], level2[3*i+2]);
    end
    for (int i = 0; i < 2; i++) begin
      level4[2*i]   = parity(level3[3*i], level3[3*i+1], level3[3*i+2]);
      level4[2*i+1] = majority(level3[3*i], level3[3*i+1], level3[3*i+2]);
    end
    level5[0]  = parity(level4[0], level4[1], level4[2]);
    level5[1]  = majority(level4[0], level4[1], level4[2]);
    level5[2]  = level4[3];
    tree_sum   = parity(level5[0], level5[1], level5[2]);
    tree_carry = majority(level5[0], level5[1], level5[2]);
  end

  // CARRY-SAVE REGISTER
  // The product is cut here, between the tree and the carry-propagate adder.
  logic [SUM_WIDTH-1:0] sum_q;
  logic [SUM_WIDTH-1:1] carry_q;
  logic                 unused_carry_bit;     // always zero

  assign unused_carry_bit = tree_carry[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_q   <= '0;
      carry_q <= '0;
    end else begin
      sum_q   <= tree_sum;
      carry_q <= tree_carry[SUM_WIDTH-1:1];
    end
  end

  // ROUNDING AND SATURATION
  // The rounding term is already in the tree, so the result is the sum shifted by 14 and
  // clamped to the output width.
  logic [SCALED-1:0]             scaled;
  logic [SCALED-OUT_WIDTH:0]     upper;
  logic                          in_range;
  logic signed [OUT_WIDTH-1:0]   result;

  assign scaled   = SCALED'((sum_q + {carry_q, 1'b0}) >> 14);
  assign upper    = scaled[SCALED-1:OUT_WIDTH-1];
  assign in_range = (&upper) | ~(|upper);
  assign result   = in_range ? scaled[OUT_WIDTH-1:0] : {scaled[SCALED-1], {(OUT_WIDTH-1){~scaled[SCALED-1]}}};

  // PRODUCT REGISTERS
  always_ff @(posedge real_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
    end else begin
      out_re <= result;
    end
  end

  always_ff @(posedge imag_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_im <= '0;
    end else begin
      out_im <= result;
    end
  end

endmodule
