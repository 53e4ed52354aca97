`timescale 1ns/1ps

module fft_reset_tb;

  localparam real PERIOD        = 6.666;
  localparam int  CHIRP_SPACING = 520;   // cycles from one in_start to the next
  localparam int  RESET_CYCLES  = 4;     // the core reset's minimum length
  localparam int  TAIL_CYCLES   = 900;   // the last chirp's report ends 784 cycles after its start
  localparam int  SHOWN_ERRORS  = 12;

  // A position of -1 runs the chirp to its end, any other takes the core reset at that position.
  // The next chirp starts the given number of cycles after the reset ends, 0 being its first cycle.
  // The resets come 620 and 557 steps after the datapath last left reset, so the stage-2 delay's
  // address is not 0 when they assert. At a multiple of 64 steps an address that missed the reset
  // would read the same words.
  localparam int  RESET_AT [8]    = '{-1, -1, 100, -1, -1, 37, -1, -1};
  localparam int  RESTART_GAP [8] = '{0, 0, 16, 0, 0, 0, 0, 0};

  logic        clk = 0;
  logic        rst_n = 1;
  logic        in_start = 0;
  logic [2:0]  in_tag = '0;
  logic [25:0] in_data = '0;
  int          cycle = 0;
  int          errors = 0;
  int          compared = 0;
  int          reported = 0;
  bit          lockstep = 0;             // every cycle from the first mid-chirp reset on

  always #(PERIOD / 2.0) clk = ~clk;

  always @(posedge clk)
    cycle++;

  // DESIGNS
  // The design under test and the frozen RTL under its own name see the same inputs.
  logic        valid [2];
  logic        first_bin [2];
  logic        last_bin [2];
  logic [7:0]  bin [2];
  logic [31:0] data [2];
  logic [2:0]  tag [2];

  csirx_fft dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(1'b0),
    .in_start (in_start),
    .in_tag   (in_tag),
    .in_data  (in_data),
    .out_valid(valid[0]),
    .out_first(first_bin[0]),
    .out_last (last_bin[0]),
    .out_bin  (bin[0]),
    .out_data (data[0]),
    .out_tag  (tag[0])
  );

  csirx_fft_reference reference (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(1'b0),
    .in_start (in_start),
    .in_tag   (in_tag),
    .in_data  (in_data),
    .out_valid(valid[1]),
    .out_first(first_bin[1]),
    .out_last (last_bin[1]),
    .out_bin  (bin[1]),
    .out_data (data[1]),
    .out_tag  (tag[1])
  );

  task automatic fail(string message);
    errors++;
    if (errors <= SHOWN_ERRORS)
      $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // STAGE-1 SAMPLES
  // A linear FM chirp of 12-bit I/Q, as the chirp buffer passes it on: the pair sums
  // x[n] + x[n+128] at positions 0 to 127, then the differences x[n] - x[n+128].
  logic [25:0] stage1 [256];

  function automatic logic [11:0] sample(real value);
    return 12'($rtoi(value < 0.0 ? value - 0.5 : value + 0.5));
  endfunction

  task automatic make_chirp(int number);
    real         start_frequency;
    real         sweep;
    real         angle;
    logic [11:0] i_sample [256];
    logic [11:0] q_sample [256];
    logic [12:0] re;
    logic [12:0] im;

    start_frequency = 0.02 + 0.013 * number;
    sweep = 0.25 / 256.0;
    for (int n = 0; n < 256; n++) begin
      angle = 2.0 * 3.14159265358979 * (start_frequency * n + 0.5 * sweep * n * n);
      i_sample[n] = sample(1800.0 * $cos(angle));
      q_sample[n] = sample(1800.0 * $sin(angle));
    end
    for (int n = 0; n < 128; n++) begin
      re = 13'(signed'(i_sample[n])) + 13'(signed'(i_sample[n + 128]));
      im = 13'(signed'(q_sample[n])) + 13'(signed'(q_sample[n + 128]));
      stage1[n] = {re, im};
      re = 13'(signed'(i_sample[n])) - 13'(signed'(i_sample[n + 128]));
      im = 13'(signed'(q_sample[n])) - 13'(signed'(q_sample[n + 128]));
      stage1[n + 128] = {re, im};
    end
  endtask

  // CHIRP DRIVER
  // Each position stays two cycles, with in_start on position 0, and the input is zero between
  // chirps. Returns the cycles used, so that the next chirp keeps its spacing.
  task automatic run_chirp(int number, output int used);
    make_chirp(number);
    in_tag <= 3'(number % 4);
    used = 0;
    for (int p = 0; p < 256; p++) begin
      if (p == RESET_AT[number]) begin
        core_reset(RESTART_GAP[number]);
        used = -1;
        return;
      end
      for (int half = 0; half < 2; half++) begin
        in_start <= (p == 0);
        in_data  <= stage1[p];
        @(posedge clk);
        used++;
      end
    end
    in_start <= 1'b0;
    in_data  <= '0;
  endtask

  // The reset asserts and releases just after a core edge, as from the top's edge register.
  task automatic core_reset(int gap);
    in_start <= 1'b0;
    in_data  <= '0;
    rst_n    <= 1'b0;
    lockstep = 1;
    $display("core reset at cycle %0d", cycle);
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (gap) @(posedge clk);
  endtask

  // COMPARISON
  // Reported bins are compared from the start. The unreported words before the first
  // mid-chirp reset are not, because the design under test starts from a random state.
  always @(negedge clk) begin
    if (rst_n !== 1'b0 || lockstep) begin
      if ({valid[0], first_bin[0], last_bin[0], bin[0], tag[0]} !== {valid[1], first_bin[1], last_bin[1], bin[1], tag[1]})
        fail($sformatf("valid %b first %b last %b bin %0d tag %0d, frozen RTL valid %b first %b last %b bin %0d tag %0d",
                       valid[0], first_bin[0], last_bin[0], bin[0], tag[0],
                       valid[1], first_bin[1], last_bin[1], bin[1], tag[1]));
      if (valid[1] === 1'b1)
        reported++;
      if (valid[1] === 1'b1 || lockstep) begin
        compared++;
        if (data[0] !== data[1] || $isunknown(data[1]))
          fail($sformatf("out_data %h (valid %b), frozen RTL %h", data[0], valid[0], data[1]));
      end
    end
  end

  // SEQUENCE
  initial begin
    int used;

    // The reset must fall after time 0, or registers on the step clock see no reset edge.
    #1 rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
    repeat (8) @(posedge clk);

    foreach (RESET_AT[number]) begin
      run_chirp(number, used);
      if (used >= 0)
        repeat (CHIRP_SPACING - used) @(posedge clk);
    end
    repeat (TAIL_CYCLES) @(posedge clk);

    // Chirps 0, 3, 6 and 7 are reported whole, and 1 and 4 until the next chirp's reset.
    if (reported < 4 * 256)
      fail($sformatf("only %0d bins reported", reported));
    $display("%0d reported bins, %0d words compared, %0d errors", reported, compared, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
