// Scheduler of the FFT array at one datapath against the frozen array, in the packet layer's traffic.
module fft_array_13_miter (
  input logic        clk,
  input logic        first,
  input logic [0:0]  setting,
  input logic [35:0] stimulus
);

  // INPUTS
  logic        rst_n;
  logic        scan_mode;
  logic        sample_valid;
  logic        sample_channel;
  logic [23:0] sample_data;
  logic        chirp_start;
  logic        chirp_start_channel;
  logic [1:0]  chirp_start_slot;
  logic        chirp_end;
  logic        chirp_end_channel;
  logic        chirp_end_ok;

  assign scan_mode = setting[0];
  assign {rst_n, sample_valid, sample_channel, sample_data, chirp_start, chirp_start_channel, chirp_start_slot,
          chirp_end, chirp_end_channel, chirp_end_ok} = stimulus[34:0];

  // DESIGNS
  logic [1:0] admit [2];
  logic [1:0] sample_ready [2];

  csirx_fft_array gold (
    .core_clk           (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .sample_valid       (sample_valid),
    .sample_ready       (sample_ready[0]),
    .sample_channel     (sample_channel),
    .sample_data        (sample_data),
    .admit              (admit[0]),
    .chirp_start        (chirp_start),
    .chirp_start_channel(chirp_start_channel),
    .chirp_start_slot   (chirp_start_slot),
    .chirp_end          (chirp_end),
    .chirp_end_channel  (chirp_end_channel),
    .chirp_end_ok       (chirp_end_ok),
    .res_valid          (),
    .res_bin            (),
    .res_data           (),
    .res_slot           (),
    .res_first          (),
    .res_last           ()
  );

  csirx_fft_array_mutant mutant (
    .core_clk           (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .sample_valid       (sample_valid),
    .sample_ready       (sample_ready[1]),
    .sample_channel     (sample_channel),
    .sample_data        (sample_data),
    .admit              (admit[1]),
    .chirp_start        (chirp_start),
    .chirp_start_channel(chirp_start_channel),
    .chirp_start_slot   (chirp_start_slot),
    .chirp_end          (chirp_end),
    .chirp_end_channel  (chirp_end_channel),
    .chirp_end_ok       (chirp_end_ok),
    .res_valid          (),
    .res_bin            (),
    .res_data           (),
    .res_slot           (),
    .res_first          (),
    .res_last           ()
  );

  // PACKET LAYER TRAFFIC
  // The packet layer admits a chirp only once the unpacker has passed on the end of the chirp
  // before, ends each admitted chirp once, and a good chirp carries 256 samples at one sample a
  // cycle at most, so its end comes 256 cycles or more after its start.
  logic       open_q;                // an admitted chirp has not ended
  logic       open_channel_q;
  logic [8:0] age_q;                 // cycles since its start, up to 256

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q         <= 1'b0;
      open_channel_q <= 1'b0;
      age_q          <= '0;
    end else if (chirp_start) begin
      open_q         <= 1'b1;
      open_channel_q <= chirp_start_channel;
      age_q          <= 9'd1;
    end else begin
      if (chirp_end) begin
        open_q <= 1'b0;
      end
      if (!age_q[8]) begin
        age_q <= age_q + 9'd1;
      end
    end
  end

  always_comb begin
    if (first) begin
      reset_first: assume (!rst_n);
    end
    if (rst_n) begin
      admitted_start: assume (!chirp_start || admit[0][chirp_start_channel]);
      one_chirp_open: assume (!chirp_start || !open_q);
      end_of_open_chirp: assume (!chirp_end || (open_q && chirp_end_channel == open_channel_q && !chirp_start));
      good_chirp_length: assume (!(chirp_end && chirp_end_ok) || age_q[8]);
    end
  end

  // SCHEDULER
  // The mutant changes only buffer_go[0], and only where both buffers are ready while the
  // datapath is free. The frozen array never gets there, so the grants and every register of the
  // two arrays stay the same.
  logic [1:0] full;
  logic [1:0] filling;
  logic [1:0] reading;
  logic [1:0] hold;
  logic [1:0][9:0] count;

  assign full    = {gold.u_chirp_buffer1.fill_q == 2'd2, gold.u_chirp_buffer0.fill_q == 2'd2};
  assign filling = {gold.u_chirp_buffer1.fill_q == 2'd1, gold.u_chirp_buffer0.fill_q == 2'd1};
  assign reading = {gold.u_chirp_buffer1.reading_q, gold.u_chirp_buffer0.reading_q};
  assign hold    = {gold.u_chirp_buffer1.hold_valid_q, gold.u_chirp_buffer0.hold_valid_q};
  assign count   = {gold.u_chirp_buffer1.count_q, gold.u_chirp_buffer0.count_q};

  always_comb begin
    no_tie: assert (!(gold.shared_free && gold.buffer_ready[0] && gold.buffer_ready[1]));
    same_grants: assert (gold.buffer_go == mutant.buffer_go);
    same_state: assert (gold.last_go_q == mutant.last_go_q
                        && gold.u_chirp_buffer0.fill_q == mutant.u_chirp_buffer0.fill_q
                        && gold.u_chirp_buffer1.fill_q == mutant.u_chirp_buffer1.fill_q
                        && gold.u_chirp_buffer0.reading_q == mutant.u_chirp_buffer0.reading_q
                        && gold.u_chirp_buffer1.reading_q == mutant.u_chirp_buffer1.reading_q
                        && gold.u_chirp_buffer0.count_q == mutant.u_chirp_buffer0.count_q
                        && gold.u_chirp_buffer1.count_q == mutant.u_chirp_buffer1.count_q
                        && gold.u_chirp_buffer0.sum_output_q == mutant.u_chirp_buffer0.sum_output_q
                        && gold.u_chirp_buffer1.sum_output_q == mutant.u_chirp_buffer1.sum_output_q
                        && gold.u_chirp_buffer0.hold_valid_q == mutant.u_chirp_buffer0.hold_valid_q
                        && gold.u_chirp_buffer1.hold_valid_q == mutant.u_chirp_buffer1.hold_valid_q);
  end

  // INDUCTION INVARIANTS
  // The open chirp fills its own buffer, one buffer at a time feeds the datapath, a chirp taken
  // in during a read started at count 255 or later, and a chirp that has just ended in one
  // buffer leaves no time for a chirp in the other.
  for (genvar b = 0; b < 2; b++) begin : g_buffer
    always_comb begin
      if (rst_n) begin
        count_range: assert (count[b] <= 10'd516 && (!reading[b] || count[b] <= 10'd515));
        filling_is_open: assert (filling[b] == (open_q && open_channel_q == 1'(b)));
        late_fill: assert (!(reading[b] && filling[b]) || count[b] >= 10'd255 + 10'(age_q));
        late_full: assert (!(reading[b] && full[b]) || count[b] >= 10'd512);
        held_after_end: assert (!(full[b] && hold[b]) || !open_q);
        ended_alone: assert (!(full[b] && hold[b] && full[1-b] && reading[1-b]));
        open_after_full: assert (!(open_q && open_channel_q != 1'(b) && full[b] && reading[b])
                                 || count[b] >= 10'd512 + 10'(age_q));
      end
    end
  end

  always_comb begin
    if (rst_n) begin
      one_feeding: assert (!(gold.buffer_feeding[0] && gold.buffer_feeding[1]));
      reads_overlap: assert (!(reading[0] && reading[1])
                             || count[0] >= count[1] + 10'd512 || count[1] >= count[0] + 10'd512);
    end
  end

endmodule
