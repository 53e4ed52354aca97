// Radix-2 butterfly of one delay feedback stage, with its output register.
module csirx_butterfly #(
  parameter int IN_WIDTH  = 16,
  parameter int OUT_WIDTH = 16,
  parameter bit ROUND     = 1'b0          // halve the sums as (v + 1) >> 1
) (
  input  logic                        step_clk,
  input  logic                        rst_n,
  input  logic                        second_half,   // input pairs with the delay output
  input  logic                        rotate,        // multiply the input by -j
  input  logic signed [IN_WIDTH-1:0]  in_re,
  input  logic signed [IN_WIDTH-1:0]  in_im,
  input  logic signed [OUT_WIDTH-1:0] line_re,       // delay line output
  input  logic signed [OUT_WIDTH-1:0] line_im,
  output logic signed [OUT_WIDTH-1:0] feed_re,       // delay line input
  output logic signed [OUT_WIDTH-1:0] feed_im,
  output logic signed [OUT_WIDTH-1:0] out_re,
  output logic signed [OUT_WIDTH-1:0] out_im
);

  // A rounded stage keeps the carry of its full-precision sum; an exact stage's sum fits.
  localparam int SUM_WIDTH = ROUND ? OUT_WIDTH + 1 : OUT_WIDTH;

  logic signed [SUM_WIDTH-1:0] a_re;
  logic signed [SUM_WIDTH-1:0] a_im;
  logic signed [SUM_WIDTH-1:0] b_re;
  logic signed [SUM_WIDTH-1:0] b_im;
  logic signed [SUM_WIDTH-1:0] plus_re;
  logic signed [SUM_WIDTH-1:0] plus_im;
  logic signed [SUM_WIDTH-1:0] minus_re;
  logic signed [SUM_WIDTH-1:0] minus_im;
  logic signed [OUT_WIDTH-1:0] top_re;
  logic signed [OUT_WIDTH-1:0] top_im;
  logic signed [OUT_WIDTH-1:0] bottom_re;
  logic signed [OUT_WIDTH-1:0] bottom_im;

  // OPERANDS
  assign a_re = SUM_WIDTH'(line_re);
  assign a_im = SUM_WIDTH'(line_im);
  assign b_re = rotate ? SUM_WIDTH'(in_im) : SUM_WIDTH'(in_re);
  assign b_im = rotate ? SUM_WIDTH'(in_re) : SUM_WIDTH'(in_im);

  // SUMS AND DIFFERENCES
  // A rounded stage adds its rounding one in the same adder. -j * (re, im) = (im, -re), so
  // under rotate the imaginary sum and difference change places.
  assign plus_re  = a_re + b_re + SUM_WIDTH'(ROUND);
  assign minus_re = a_re - b_re + SUM_WIDTH'(ROUND);
  assign plus_im  = a_im + b_im + SUM_WIDTH'(ROUND);
  assign minus_im = a_im - b_im + SUM_WIDTH'(ROUND);

  // The rounded result is bits [OUT_WIDTH:1] of v + 1, so the one sum that rounds past the
  // range (65535) wraps to the most negative value; there is no saturation here.
  assign top_re    = OUT_WIDTH'(plus_re >>> ROUND);
  assign bottom_re = OUT_WIDTH'(minus_re >>> ROUND);
  assign top_im    = rotate ? OUT_WIDTH'(minus_im >>> ROUND) : OUT_WIDTH'(plus_im >>> ROUND);
  assign bottom_im = rotate ? OUT_WIDTH'(plus_im >>> ROUND) : OUT_WIDTH'(minus_im >>> ROUND);

  // DELAY LINE INPUT
  // The first half of a block is stored as it comes, the second half stores the differences.
  assign feed_re = second_half ? bottom_re : OUT_WIDTH'(in_re);
  assign feed_im = second_half ? bottom_im : OUT_WIDTH'(in_im);

  // OUTPUT REGISTER
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_re <= '0;
      out_im <= '0;
    end else begin
      out_re <= second_half ? top_re : line_re;
      out_im <= second_half ? top_im : line_im;
    end
  end

endmodule
