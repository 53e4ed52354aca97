// Banked delay line against the release 1.2 shift register, from any start state and any resets.
module delay_line_ports #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1,
  parameter int BANKS = 1
) (
  input  logic        clk,
  input  logic        first,
  input  logic [0:0]  setting,
  input  logic [33:0] stimulus
);

  localparam int LENGTH = DEPTH / BANKS;
  localparam int COUNT_BITS = $clog2(DEPTH + 2);
  localparam logic [COUNT_BITS-1:0] UNARMED = '1;

  // INPUTS
  // The reset changes once a cycle, with the falling edge, at any cycle.
  logic             rst_n;
  logic             enable;
  logic [WIDTH-1:0] din;

  assign rst_n = stimulus[33];
  assign enable = stimulus[32];
  assign din = stimulus[WIDTH-1:0];

  // DESIGNS
  logic [WIDTH-1:0] banked_dout;
  logic [WIDTH-1:0] release_dout;

  csirx_delay_line #(.WIDTH(WIDTH), .DEPTH(DEPTH), .BANKS(BANKS)) banked (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (enable),
    .scan_mode(1'b0),
    .din      (din),
    .dout     (banked_dout)
  );

  csirx_delay_line_release #(.WIDTH(WIDTH), .DEPTH(DEPTH)) released (
    .clk      (clk),
    .enable   (enable),
    .scan_mode(1'b0),
    .din      (din),
    .dout     (release_dout)
  );

  // STEPS SINCE THE LAST RESET
  // The count starts at UNARMED, above DEPTH, until the first reset. It is one register with
  // the turn's reset, so that both take a reset in the same solver step.
  logic [COUNT_BITS-1:0] steps_q;             // enabled edges since the reset, up to DEPTH
  logic                  armed;
  logic                  settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_q <= '0;
    end else if (enable && steps_q < COUNT_BITS'(DEPTH)) begin
      steps_q <= steps_q + 1'b1;
    end
  end

  assign armed = steps_q != UNARMED;

  // START STATE
  // Both lines, the turn and the gate latches start free. The reset stays high in the first
  // cycle, so that the count is still unarmed when the first reset comes.
  always_comb begin
    if (first) begin
      no_reset_first: assume (rst_n);
      start_unarmed: assume (steps_q == UNARMED);
    end
  end
  assign settled = steps_q == COUNT_BITS'(DEPTH);

  // PORTS
  always_comb begin
    if (clk && settled) begin
      same_dout: assert (banked_dout == release_dout);
    end
  end

  // TURN AND WORD MAPPING
  // With the turn at bank t, the k-th newest word of the shift register is word (k - 1) / BANKS
  // of bank (t - k) mod BANKS, for every k that entered since the reset.
  always_comb begin
    if (clk && armed) begin
      turn_one_hot: assert (banked.turn_q != '0 && (banked.turn_q & (banked.turn_q - 1'b1)) == '0);
    end
    if (clk && armed && steps_q < COUNT_BITS'(DEPTH)) begin
      turn_from_steps: assert (banked.turn_q == BANKS'(1) << (steps_q % BANKS));
    end
    for (int t = 0; t < BANKS; t++) begin
      for (int b = 0; b < BANKS; b++) begin
        for (int i = 0; i < LENGTH; i++) begin
          if (clk && armed && banked.turn_q[t] && (t - b + BANKS - 1) % BANKS + 1 + i * BANKS <= steps_q) begin
            assert (banked.line_q[b][i] == released.line_q[(t - b + BANKS - 1) % BANKS + i * BANKS]);
          end
        end
      end
    end
  end

  // ONE BANK
  // A single bank has no turn, so a reset leaves it the same shift register as before and the
  // lines agree from DEPTH steps after the first reset on, whatever resets follow.
  if (BANKS == 1) begin : g_single
    logic [COUNT_BITS-1:0] run_steps_q = '0;

    always_ff @(posedge clk) begin
      if (armed && enable && run_steps_q < COUNT_BITS'(DEPTH)) begin
        run_steps_q <= run_steps_q + 1'b1;
      end
    end

    always_comb begin
      if (run_steps_q == COUNT_BITS'(DEPTH)) begin
        same_dout_across_resets: assert (banked_dout == release_dout);
      end
      for (int i = 0; i < DEPTH; i++) begin
        if (i < run_steps_q) begin
          assert (banked.line_q[0][i] == released.line_q[i]);
        end
      end
    end
  end

  // WORDS HELD ACROSS A RESET
  // The lines agreed before the last reset, and the banked line gives another word before
  // DEPTH new steps.
  if (BANKS > 1) begin : g_banked
    logic agreed_q = 1'b0;

    always_ff @(posedge clk) begin
      agreed_q <= agreed_q | settled;
    end

    always_comb begin
      held_word_differs: cover (agreed_q && armed && steps_q < COUNT_BITS'(DEPTH) && banked_dout != release_dout);
    end
  end

endmodule
