// Banked delay line against the release 1.2 shift register, from any start state and any resets.
module delay_line_ports #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 1,
  parameter int BANKS = 1,
  parameter bit MAPPING = 1,             // word mapping asserted, for induction
  parameter bit HELD_SEARCH = 0          // cover of a held word that differs after a reset
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        first,
  input  logic [0:0]  setting,
  input  logic [32:0] stimulus
);

  localparam int LENGTH = DEPTH / BANKS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // INPUTS
  logic             enable;
  logic [WIDTH-1:0] din;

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

  // STEPS SINCE THE START OR THE LAST RESET
  // The count takes the same asynchronous reset as the turn, so that both leave reset on the
  // same solver step. The lines themselves start from any state.
  logic [COUNT_BITS-1:0] steps_q = '0;   // enabled edges, up to DEPTH
  logic                  settled;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      steps_q <= '0;
    end else if (enable && steps_q < COUNT_BITS'(DEPTH)) begin
      steps_q <= steps_q + 1'b1;
    end
  end

  assign settled = steps_q == COUNT_BITS'(DEPTH);

  // PORTS
  always_comb begin
    steps_in_range: assert (steps_q <= COUNT_BITS'(DEPTH));
    if (settled) begin
      same_dout: assert (banked_dout == release_dout);
    end
  end

  // WORD MAPPING
  // With the turn at t, word i of bank b holds element ((t - 1 - b) mod BANKS) + i * BANKS of
  // the shift register (element 0 the newest), for every element entered since the start or
  // the last reset.
  if (MAPPING) begin : g_mapping
    for (genvar t = 0; t < BANKS; t++) begin : g_turn
      for (genvar b = 0; b < BANKS; b++) begin : g_bank
        for (genvar i = 0; i < LENGTH; i++) begin : g_word
          localparam int ELEMENT = (t - 1 - b + BANKS) % BANKS + i * BANKS;

          always_comb begin
            if (banked.turn_q == t && ELEMENT < steps_q) begin
              word_mapped: assert (banked.g_bank[b].line_q[i] == released.line_q[ELEMENT]);
            end
          end
        end
      end
    end
  end

  // ONE BANK
  // A single bank has no turn, so a reset changes nothing in it and the lines agree from DEPTH
  // steps after the start on, whatever resets come.
  if (BANKS == 1) begin : g_single
    logic [COUNT_BITS-1:0] run_steps_q = '0;   // enabled edges since the start, up to DEPTH

    always_ff @(posedge clk) begin
      if (enable && run_steps_q < COUNT_BITS'(DEPTH)) begin
        run_steps_q <= run_steps_q + 1'b1;
      end
    end

    always_comb begin
      run_steps_in_range: assert (run_steps_q <= COUNT_BITS'(DEPTH));
      if (run_steps_q == COUNT_BITS'(DEPTH)) begin
        same_dout_across_resets: assert (banked_dout == release_dout);
      end
    end

    if (MAPPING) begin : g_mapping
      for (genvar i = 0; i < DEPTH; i++) begin : g_word
        always_comb begin
          if (i < run_steps_q) begin
            word_kept: assert (banked.g_bank[0].line_q[i] == released.line_q[i]);
          end
        end
      end
    end
  end

  // PRECONDITIONS
  // A reset seen at a clock edge is enough for the covers.
  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk) begin
    reset_seen_q <= reset_seen_q | !rst_n;
  end

  always_comb begin
    settled_from_start: cover (settled && !reset_seen_q);
    settled_after_reset: cover (settled && reset_seen_q && rst_n);
  end

  // WORDS HELD ACROSS A RESET
  // The lines agreed before the last reset, and the banked line gives another word before
  // DEPTH new steps.
  if (HELD_SEARCH) begin : g_held
    logic agreed_q = 1'b0;

    always_ff @(posedge clk) begin
      agreed_q <= agreed_q | settled;
    end

    always_comb begin
      held_word_differs: cover (agreed_q && steps_q < COUNT_BITS'(DEPTH) && banked_dout != release_dout);
    end
  end

endmodule
