// Range FFT datapath: stages 2 to 8 of a 256-point radix-2^2 single-path delay feedback FFT.
module csirx_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        in_start,           // position 0 of a chirp is at the input
  input  logic [2:0]  in_tag,             // {channel, slot} of that chirp
  input  logic [25:0] in_data,            // stage-1 output {re[12:0], im[12:0]}, zero between chirps
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [7:0]  out_bin,
  output logic [31:0] out_data,
  output logic [2:0]  out_tag
);

  // Steps since a chirp's position 0 entered stage 2, at which each control counter restarts
  // so that it counts the positions of the data at its own point one step later.
  localparam logic [8:0] RESTART_TW1    = 9'd63;
  localparam logic [8:0] RESTART_STAGE3 = 9'd65;
  localparam logic [8:0] RESTART_STAGE4 = 9'd98;
  localparam logic [8:0] RESTART_TW2    = 9'd114;
  localparam logic [8:0] RESTART_STAGE5 = 9'd116;
  localparam logic [8:0] RESTART_STAGE6 = 9'd125;
  localparam logic [8:0] RESTART_TW3    = 9'd129;
  localparam logic [8:0] RESTART_STAGE7 = 9'd131;
  localparam logic [8:0] RESTART_STAGE8 = 9'd134;
  localparam logic [8:0] RESTART_OUTPUT = 9'd136;
  localparam logic [8:0] LAST_STEP      = 9'd392;   // ends the report of position 255

  // STEP CONTROL
  // A step moves every stage by one sample. Steps come every second cycle while a chirp is
  // in the datapath, and the datapath keeps stepping on zero input until its last bin is out.
  logic       running_q;
  logic       phase_q;              // this cycle may step
  logic       mult_real_q;          // cycle after a step
  logic       mult_imag_q;
  logic       mult_done_q;
  logic       step;
  logic       start;
  logic [8:0] age_q;
  logic [8:0] age;
  logic       finish;

  // The registers on the step clock see in_start only at the step that takes position 0, so
  // they use it directly and keep the step logic out of the stage-2 control.
  assign step   = phase_q & (running_q | in_start);
  assign start  = step & in_start;
  assign age    = in_start ? 9'd0 : age_q;
  assign finish = step & (age == LAST_STEP);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q   <= 1'b0;
      phase_q     <= 1'b1;
      mult_real_q <= 1'b0;
      mult_imag_q <= 1'b0;
      mult_done_q <= 1'b0;
    end else begin
      running_q   <= (running_q | start) & ~finish;
      phase_q     <= ~step;
      mult_real_q <= step;
      mult_imag_q <= mult_real_q;
      mult_done_q <= mult_imag_q;
    end
  end

  // CLOCK GATES
  logic step_clk;
  logic real_clk;
  logic imag_clk;

  csirx_clock_gate u_step_gate (
    .clk        (clk),
    .enable     (step),
    .test_enable(scan_mode),
    .gclk       (step_clk)
  );

  csirx_clock_gate u_real_gate (
    .clk        (clk),
    .enable     (mult_imag_q),
    .test_enable(scan_mode),
    .gclk       (real_clk)
  );

  csirx_clock_gate u_imag_gate (
    .clk        (clk),
    .enable     (mult_done_q),
    .test_enable(scan_mode),
    .gclk       (imag_clk)
  );

  // POSITION COUNTERS
  logic [7:0] stage2_q;
  logic [7:0] stage2_position;
  logic [7:0] tw1_q;
  logic [5:0] stage3_q;
  logic [5:0] stage4_q;
  logic [5:0] tw2_q;
  logic [3:0] stage5_q;
  logic [3:0] stage6_q;
  logic [3:0] tw3_q;
  logic [1:0] stage7_q;
  logic [1:0] stage8_q;
  logic [7:0] output_q;
  logic       output_valid_q;
  logic [2:0] tag_in_q;
  logic [2:0] tag_out_q;

  assign stage2_position = in_start ? 8'd0 : stage2_q;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      age_q    <= LAST_STEP + 9'd1;
      stage2_q <= '0;
      tw1_q    <= '0;
      stage3_q <= '0;
      stage4_q <= '0;
      tw2_q    <= '0;
      stage5_q <= '0;
      stage6_q <= '0;
      tw3_q    <= '0;
      stage7_q <= '0;
      stage8_q <= '0;
      tag_in_q <= '0;
    end else begin
      age_q    <= age + 9'd1;
      stage2_q <= stage2_position + 8'd1;
      tw1_q    <= (age == RESTART_TW1) ? '0 : tw1_q + 8'd1;
      stage3_q <= (age == RESTART_STAGE3) ? '0 : stage3_q + 6'd1;
      stage4_q <= (age == RESTART_STAGE4) ? '0 : stage4_q + 6'd1;
      tw2_q    <= (age == RESTART_TW2) ? '0 : tw2_q + 6'd1;
      stage5_q <= (age == RESTART_STAGE5) ? '0 : stage5_q + 4'd1;
      stage6_q <= (age == RESTART_STAGE6) ? '0 : stage6_q + 4'd1;
      tw3_q    <= (age == RESTART_TW3) ? '0 : tw3_q + 4'd1;
      stage7_q <= (age == RESTART_STAGE7) ? '0 : stage7_q + 2'd1;
      stage8_q <= (age == RESTART_STAGE8) ? '0 : stage8_q + 2'd1;
      if (in_start) begin
        tag_in_q <= in_tag;
      end
    end
  end

  // The output counters run on the ungated clock, so that the reset holds them even when no
  // step clock comes while it is asserted; they decide which outputs are reported.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_q       <= '0;
      output_valid_q <= 1'b0;
      tag_out_q      <= '0;
    end else if (step) begin
      output_q <= (age == RESTART_OUTPUT) ? '0 : output_q + 8'd1;
      if (age == RESTART_OUTPUT) begin
        output_valid_q <= 1'b1;
        tag_out_q      <= tag_in_q;
      end else if (output_q == 8'd255) begin
        output_valid_q <= 1'b0;
      end
    end
  end

  // TWIDDLE INDEXES
  // Index m * r of the table, with r = 0, 2, 1, 3 in the four quarters of the block.
  function automatic logic [7:0] twiddle_index(input logic [1:0] quarter, input logic [5:0] offset);
    case (quarter)
      2'd0:    return 8'd0;
      2'd1:    return {1'b0, offset, 1'b0};
      2'd2:    return {2'b00, offset};
      default: return {2'b00, offset} + {1'b0, offset, 1'b0};
    endcase
  endfunction

  logic [7:0] tw1_index;
  logic [7:0] tw2_index;
  logic [7:0] tw3_index;

  assign tw1_index = twiddle_index(tw1_q[7:6], tw1_q[5:0]);
  assign tw2_index = twiddle_index(tw2_q[5:4], {2'b00, tw2_q[3:0]}) << 2;
  assign tw3_index = twiddle_index(tw3_q[3:2], {4'b0000, tw3_q[1:0]}) << 4;

  // STAGE 2
  // The 64-word delay is the RAM. Each step writes one word at the step edge and reads the
  // word for the next step in the cycle before it, so the ports never meet on one cycle.
  logic [5:0]         stage2_address_q;
  logic [27:0]        stage2_line_q;
  logic [31:0]        stage2_read_data;
  logic [3:0]         unused_read_bits;
  logic signed [13:0] feed2_re;
  logic signed [13:0] feed2_im;
  logic signed [13:0] z2_re;
  logic signed [13:0] z2_im;

  csirx_delay_ram u_stage2_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .write_enable (step),
    .write_address(stage2_address_q),
    .write_data   ({4'b0000, feed2_re, feed2_im}),
    .read_enable  (running_q & ~phase_q),
    .read_address (stage2_address_q + 6'd1),
    .read_data    (stage2_read_data)
  );

  assign unused_read_bits = stage2_read_data[31:28];

  // The read data goes straight into a register on the step clock, with no logic on the way.
  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_address_q <= '0;
      stage2_line_q    <= '0;
    end else begin
      stage2_address_q <= stage2_address_q + 6'd1;
      stage2_line_q    <= stage2_read_data[27:0];
    end
  end

  csirx_butterfly #(.IN_WIDTH(13), .OUT_WIDTH(14), .ROUND(1'b0)) u_butterfly2 (
    .step_clk   (step_clk),
    .rst_n      (rst_n),
    .second_half(stage2_position[6]),
    .rotate     (stage2_position[7]),
    .in_re      (in_data[25:13]),
    .in_im      (in_data[12:0]),
    .line_re    (stage2_line_q[27:14]),
    .line_im    (stage2_line_q[13:0]),
    .feed_re    (feed2_re),
    .feed_im    (feed2_im),
    .out_re     (z2_re),
    .out_im     (z2_im)
  );

  // TWIDDLE 1
  logic signed [13:0] m1_re;
  logic signed [13:0] m1_im;

  csirx_twiddle_multiplier #(.DATA_WIDTH(14), .OUT_WIDTH(14), .TABLE_BITS(6)) u_multiplier1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .step_clk  (step_clk),
    .real_clk  (real_clk),
    .imag_clk  (imag_clk),
    .step      (step),
    .index     (tw1_index),
    .data_re   (z2_re),
    .data_im   (z2_im),
    .out_re    (m1_re),
    .out_im    (m1_im)
  );

  // STAGE 3
  logic [29:0]        line3;
  logic signed [14:0] feed3_re;
  logic signed [14:0] feed3_im;
  logic signed [14:0] z3_re;
  logic signed [14:0] z3_im;

  csirx_delay_line #(.WIDTH(30), .DEPTH(32), .BANKS(4)) u_delay3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (step),
    .scan_mode(scan_mode),
    .din      ({feed3_re, feed3_im}),
    .dout     (line3)
  );

  csirx_butterfly #(.IN_WIDTH(14), .OUT_WIDTH(15), .ROUND(1'b0)) u_butterfly3 (
    .step_clk   (step_clk),
    .rst_n      (rst_n),
    .second_half(stage3_q[5]),
    .rotate     (1'b0),
    .in_re      (m1_re),
    .in_im      (m1_im),
    .line_re    (line3[29:15]),
    .line_im    (line3[14:0]),
    .feed_re    (feed3_re),
    .feed_im    (feed3_im),
    .out_re     (z3_re),
    .out_im     (z3_im)
  );

  // STAGE 4
  logic [31:0]        line4;
  logic signed [15:0] feed4_re;
  logic signed [15:0] feed4_im;
  logic signed [15:0] z4_re;
  logic signed [15:0] z4_im;

  csirx_delay_line #(.WIDTH(32), .DEPTH(16), .BANKS(4)) u_delay4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (step),
    .scan_mode(scan_mode),
    .din      ({feed4_re, feed4_im}),
    .dout     (line4)
  );

  csirx_butterfly #(.IN_WIDTH(15), .OUT_WIDTH(16), .ROUND(1'b0)) u_butterfly4 (
    .step_clk   (step_clk),
    .rst_n      (rst_n),
    .second_half(stage4_q[4]),
    .rotate     (stage4_q[5]),
    .in_re      (z3_re),
    .in_im      (z3_im),
    .line_re    (line4[31:16]),
    .line_im    (line4[15:0]),
    .feed_re    (feed4_re),
    .feed_im    (feed4_im),
    .out_re     (z4_re),
    .out_im     (z4_im)
  );

  // TWIDDLE 2
  logic signed [15:0] m2_re;
  logic signed [15:0] m2_im;

  csirx_twiddle_multiplier #(.DATA_WIDTH(16), .OUT_WIDTH(16), .TABLE_BITS(4)) u_multiplier2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .step_clk  (step_clk),
    .real_clk  (real_clk),
    .imag_clk  (imag_clk),
    .step      (step),
    .index     (tw2_index),
    .data_re   (z4_re),
    .data_im   (z4_im),
    .out_re    (m2_re),
    .out_im    (m2_im)
  );

  // STAGE 5
  logic [31:0]        line5;
  logic signed [15:0] feed5_re;
  logic signed [15:0] feed5_im;
  logic signed [15:0] z5_re;
  logic signed [15:0] z5_im;

  csirx_delay_line #(.WIDTH(32), .DEPTH(8), .BANKS(2)) u_delay5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (step),
    .scan_mode(scan_mode),
    .din      ({feed5_re, feed5_im}),
    .dout     (line5)
  );

  csirx_butterfly #(.IN_WIDTH(16), .OUT_WIDTH(16), .ROUND(1'b1)) u_butterfly5 (
    .step_clk   (step_clk),
    .rst_n      (rst_n),
    .second_half(stage5_q[3]),
    .rotate     (1'b0),
    .in_re      (m2_re),
    .in_im      (m2_im),
    .line_re    (line5[31:16]),
    .line_im    (line5[15:0]),
    .feed_re    (feed5_re),
    .feed_im    (feed5_im),
    .out_re     (z5_re),
    .out_im     (z5_im)
  );

  // STAGE 6
  logic [31:0]        line6;
  logic signed [15:0] feed6_re;
  logic signed [15:0] feed6_im;
  logic signed [15:0] z6_re;
  logic signed [15:0] z6_im;

  csirx_delay_line #(.WIDTH(32), .DEPTH(4), .BANKS(2)) u_delay6 (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (step),
    .scan_mode(scan_mode),
    .din      ({feed6_re, feed6_im}),
    .dout     (line6)
  );

  csirx_butterfly #(.IN_WIDTH(16), .OUT_WIDTH(16), .ROUND(1'b1)) u_butterfly6 (
    .step_clk   (step_clk),
    .rst_n      (rst_n),
    .second_half(stage6_q[2]),
    .rotate     (stage6_q[3]),
    .in_re      (z5_re),
    .in_im      (z5_im),
    .line_re    (line6[31:16]),
    .line_im    (line6[15:0]),
    .feed_re    (feed6_re),
    .feed_im    (feed6_im),
    .out_re     (z6_re),
    .out_im     (z6_im)
  );

  // TWIDDLE 3
  logic signed [15:0] m3_re;
  logic signed [15:0] m3_im;

  csirx_twiddle_multiplier #(.DATA_WIDTH(16), .OUT_WIDTH(16), .TABLE_BITS(2)) u_multiplier3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .step_clk  (step_clk),
    .real_clk  (real_clk),
    .imag_clk  (imag_clk),
    .step      (step),
    .index     (tw3_index),
    .data_re   (z6_re),
    .data_im   (z6_im),
    .out_re    (m3_re),
    .out_im    (m3_im)
  );

  // STAGE 7
  logic [31:0]        line7;
  logic signed [15:0] feed7_re;
  logic signed [15:0] feed7_im;
  logic signed [15:0] z7_re;
  logic signed [15:0] z7_im;

  csirx_delay_line #(.WIDTH(32), .DEPTH(2), .BANKS(1)) u_delay7 (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (step),
    .scan_mode(scan_mode),
    .din      ({feed7_re, feed7_im}),
    .dout     (line7)
  );

  csirx_butterfly #(.IN_WIDTH(16), .OUT_WIDTH(16), .ROUND(1'b1)) u_butterfly7 (
    .step_clk   (step_clk),
    .rst_n      (rst_n),
    .second_half(stage7_q[1]),
    .rotate     (1'b0),
    .in_re      (m3_re),
    .in_im      (m3_im),
    .line_re    (line7[31:16]),
    .line_im    (line7[15:0]),
    .feed_re    (feed7_re),
    .feed_im    (feed7_im),
    .out_re     (z7_re),
    .out_im     (z7_im)
  );

  // STAGE 8
  logic [31:0]        line8;
  logic signed [15:0] feed8_re;
  logic signed [15:0] feed8_im;
  logic signed [15:0] z8_re;
  logic signed [15:0] z8_im;

  csirx_delay_line #(.WIDTH(32), .DEPTH(1), .BANKS(1)) u_delay8 (
    .clk      (clk),
    .rst_n    (rst_n),
    .enable   (step),
    .scan_mode(scan_mode),
    .din      ({feed8_re, feed8_im}),
    .dout     (line8)
  );

  csirx_butterfly #(.IN_WIDTH(16), .OUT_WIDTH(16), .ROUND(1'b1)) u_butterfly8 (
    .step_clk   (step_clk),
    .rst_n      (rst_n),
    .second_half(stage8_q[0]),
    .rotate     (stage8_q[1]),
    .in_re      (z7_re),
    .in_im      (z7_im),
    .line_re    (line8[31:16]),
    .line_im    (line8[15:0]),
    .feed_re    (feed8_re),
    .feed_im    (feed8_im),
    .out_re     (z8_re),
    .out_im     (z8_im)
  );

  // RESULTS
  // A bin is reported in the cycle after the step that loaded it. Position p carries bin
  // bitrev8(p).
  assign out_valid = output_valid_q & mult_real_q;
  assign out_first = out_valid & (output_q == 8'd0);
  assign out_last  = out_valid & (output_q == 8'd255);
  assign out_data  = {z8_re, z8_im};
  assign out_tag   = tag_out_q;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      out_bin[i] = output_q[7-i];
    end
  end

endmodule
