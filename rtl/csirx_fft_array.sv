// Range FFT array of a port: two chirp buffers, the datapaths that serve them and the scheduler.
module csirx_fft_array
  import csirx_pkg::*;
(
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             sample_valid,
  output logic             sample_ready,
  input  logic             sample_channel,
  input  logic [23:0]      sample_data,         // {I[11:0], Q[11:0]}
  output logic [1:0]       admit,
  input  logic             chirp_start,
  input  logic             chirp_start_channel,
  input  logic [1:0]       chirp_start_slot,
  input  logic             chirp_end,
  input  logic             chirp_end_channel,
  input  logic             chirp_end_ok,
  output logic [1:0]       res_valid,
  output logic [1:0][7:0]  res_bin,
  output logic [1:0][31:0] res_data,            // {I[15:0], Q[15:0]}
  output logic [1:0][1:0]  res_slot,
  output logic [1:0]       res_first,
  output logic [1:0]       res_last
);

  // CHANNEL DECODE
  logic [1:0] channel_sample;
  logic [1:0] channel_start;
  logic [1:0] channel_end;

  assign channel_sample = {sample_valid & sample_channel, sample_valid & ~sample_channel};
  assign channel_start  = {chirp_start & chirp_start_channel, chirp_start & ~chirp_start_channel} & admit;
  assign channel_end    = {chirp_end & chirp_end_channel, chirp_end & ~chirp_end_channel};

  // CHIRP BUFFERS
  logic [1:0]       buffer_ready;
  logic [1:0]       buffer_feeding;
  logic [1:0]       buffer_go;
  logic [1:0]       sample_ready_of;
  logic [1:0]       stage1_start;
  logic [1:0][1:0]  stage1_slot;
  logic [1:0][25:0] stage1_data;

  csirx_chirp_buffer u_chirp_buffer0 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .sample_valid    (channel_sample[0]),
    .sample_data     (sample_data),
    .sample_ready    (sample_ready_of[0]),
    .chirp_start     (channel_start[0]),
    .chirp_start_slot(chirp_start_slot),
    .chirp_end       (channel_end[0]),
    .chirp_end_ok    (chirp_end_ok),
    .admit           (admit[0]),
    .ready           (buffer_ready[0]),
    .feeding         (buffer_feeding[0]),
    .go              (buffer_go[0]),
    .out_start       (stage1_start[0]),
    .out_slot        (stage1_slot[0]),
    .out_data        (stage1_data[0])
  );

  csirx_chirp_buffer u_chirp_buffer1 (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .sample_valid    (channel_sample[1]),
    .sample_data     (sample_data),
    .sample_ready    (sample_ready_of[1]),
    .chirp_start     (channel_start[1]),
    .chirp_start_slot(chirp_start_slot),
    .chirp_end       (channel_end[1]),
    .chirp_end_ok    (chirp_end_ok),
    .admit           (admit[1]),
    .ready           (buffer_ready[1]),
    .feeding         (buffer_feeding[1]),
    .go              (buffer_go[1]),
    .out_start       (stage1_start[1]),
    .out_slot        (stage1_slot[1]),
    .out_data        (stage1_data[1])
  );

  // The ready of one buffer falls only while its holding register waits for a write-back,
  // which admission keeps from happening; both are taken so that ready does not depend on
  // the channel of the sample.
  assign sample_ready = &sample_ready_of;

  // SCHEDULER
  // With two datapaths each buffer starts as soon as its chirp is complete. With one, a
  // buffer may start once the other has passed its last stage-1 output but two (count 511),
  // and the buffer that did not go last wins a tie.
  logic last_go_q;
  logic shared_free;

  assign shared_free = ~|buffer_feeding;

  always_comb begin
    if (FFT_DATAPATHS == 2) begin
      buffer_go = buffer_ready;
    end else begin
      buffer_go[0] = shared_free & buffer_ready[0] & (~buffer_ready[1] | last_go_q);
      buffer_go[1] = shared_free & buffer_ready[1] & (~buffer_ready[0] | ~last_go_q);
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      last_go_q <= 1'b0;
    end else if (|buffer_go) begin
      last_go_q <= buffer_go[1];
    end
  end

  // DATAPATHS
  logic       fft0_start;
  logic [2:0] fft0_tag;
  logic [25:0] fft0_data;
  logic       fft0_valid;
  logic       fft0_first;
  logic       fft0_last;
  logic [7:0] fft0_bin;
  logic [31:0] fft0_result;
  logic [2:0] fft0_out_tag;

  // At one datapath the buffers take turns and each drives zero while it is not feeding.
  always_comb begin
    if (FFT_DATAPATHS == 2) begin
      fft0_start = stage1_start[0];
      fft0_tag   = {1'b0, stage1_slot[0]};
      fft0_data  = stage1_data[0];
    end else begin
      fft0_start = stage1_start[0] | stage1_start[1];
      fft0_tag   = stage1_start[1] ? {1'b1, stage1_slot[1]} : {1'b0, stage1_slot[0]};
      fft0_data  = stage1_data[0] | stage1_data[1];
    end
  end

  csirx_fft u_fft0 (
    .clk      (core_clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .in_start (fft0_start),
    .in_tag   (fft0_tag),
    .in_data  (fft0_data),
    .out_valid(fft0_valid),
    .out_first(fft0_first),
    .out_last (fft0_last),
    .out_bin  (fft0_bin),
    .out_data (fft0_result),
    .out_tag  (fft0_out_tag)
  );

  // RESULTS
  if (FFT_DATAPATHS == 2) begin : g_fft1
    logic       fft1_valid;
    logic       fft1_first;
    logic       fft1_last;
    logic [7:0] fft1_bin;
    logic [31:0] fft1_result;
    logic [2:0] fft1_out_tag;

    csirx_fft u_fft1 (
      .clk      (core_clk),
      .rst_n    (rst_n),
      .scan_mode(scan_mode),
      .in_start (stage1_start[1]),
      .in_tag   ({1'b1, stage1_slot[1]}),
      .in_data  (stage1_data[1]),
      .out_valid(fft1_valid),
      .out_first(fft1_first),
      .out_last (fft1_last),
      .out_bin  (fft1_bin),
      .out_data (fft1_result),
      .out_tag  (fft1_out_tag)
    );

    assign res_valid = {fft1_valid, fft0_valid};
    assign res_first = {fft1_first, fft0_first};
    assign res_last  = {fft1_last, fft0_last};
    assign res_bin   = {fft1_bin, fft0_bin};
    assign res_data  = {fft1_result, fft0_result};
    assign res_slot  = {fft1_out_tag[1:0], fft0_out_tag[1:0]};

    // Each datapath serves one channel, so the channel bits of the tags are not needed.
    logic unused_channels;

    assign unused_channels = fft0_out_tag[2] ^ fft1_out_tag[2];
  end else begin : g_shared
    logic channel;

    assign channel   = fft0_out_tag[2];
    assign res_valid = {fft0_valid & channel, fft0_valid & ~channel};
    assign res_first = {fft0_first & channel, fft0_first & ~channel};
    assign res_last  = {fft0_last & channel, fft0_last & ~channel};
    assign res_bin   = {fft0_bin, fft0_bin};
    assign res_data  = {fft0_result, fft0_result};
    assign res_slot  = {fft0_out_tag[1:0], fft0_out_tag[1:0]};
  end

endmodule
