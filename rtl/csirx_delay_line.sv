// Feedback delay of one FFT stage as banks of flip-flops that shift in turn.
module csirx_delay_line #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1,
  parameter int BANKS = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             scan_mode,
  input  logic [WIDTH-1:0] din,
  output logic [WIDTH-1:0] dout
);

  localparam int LENGTH     = DEPTH / BANKS;
  localparam int TURN_WIDTH = BANKS > 1 ? $clog2(BANKS) : 1;

  // Word n of the stream goes to bank n mod BANKS, so a bank shifts at every BANKS-th step and
  // its tail is the oldest word of the line while that bank is next in turn. The turn is a
  // binary count, so that an upset of it only reorders words that leave within DEPTH steps. It
  // restarts at bank 0 on reset, so the words held across a reset may leave in another order
  // than a single shift register gives them; they are stale for the restarted FFT.
  logic [TURN_WIDTH-1:0]       turn_q;   // the bank that takes the next word
  logic [BANKS-1:0]            bank_clk;
  logic [BANKS-1:0][WIDTH-1:0] tail;

  initial begin
    assert (BANKS >= 1 && DEPTH % BANKS == 0 && (BANKS & (BANKS - 1)) == 0);
  end

  // TURN
  if (BANKS == 1) begin : g_single
    assign turn_q = '0;
  end else begin : g_turn
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        turn_q <= '0;
      end else if (enable) begin
        turn_q <= turn_q + 1'b1;
      end
    end
  end

  // BANKS
  // No reset: a stage combines a word only with data of its own block, and stale words reach
  // only outputs that are never reported. Each bank keeps its words in an array of its own, since
  // one array written on several gated clocks reads as a memory that the equivalence front end
  // cannot map.
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [WIDTH-1:0] line_q [LENGTH];

    csirx_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (enable & (turn_q == TURN_WIDTH'(b))),
      .test_enable(scan_mode),
      .gclk       (bank_clk[b])
    );

    always_ff @(posedge bank_clk[b]) begin
      line_q[0] <= din;
      for (int i = 1; i < LENGTH; i++) begin
        line_q[i] <= line_q[i-1];
      end
    end

    assign tail[b] = line_q[LENGTH-1];
  end

  // OUTPUT
  if (BANKS == 1) begin : g_single_out
    assign dout = tail[0];
  end else begin : g_select_out
    assign dout = tail[turn_q];
  end

endmodule
