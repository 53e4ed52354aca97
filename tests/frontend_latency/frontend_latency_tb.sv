`timescale 1ns/1ps

module frontend_latency_tb;
  import csirx_tb_pkg::*;

  // SETTINGS
  real core_period;
  int  limit;                          // core cycles allowed from the pin to the merged word
  int  bursts = 24;                    // per lane rate
  int  errors = 0;

  // CLOCKS AND RESET
  logic core_clk = 0;
  logic core_rst_n = 1;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 6.666;
    forever begin
      #(core_period / 2.0) core_clk = 1;
      #(core_period / 2.0) core_clk = 0;
    end
  end

  // LANES
  logic       lane_clk    [4];
  logic [7:0] lane_data   [4];
  logic       lane_valid  [4];
  logic       lane_active [4];
  wire  [3:0] lane_enable;
  real        lane_period [4];
  real        lane_origin [4];
  longint     lane_edges  [4];
  real        lane_target [4];         // an edge of the new phase, 0 none
  real        lane_start  [4];         // edge of the sync byte
  logic [7:0] lane_bytes  [4][0:255];
  int         lane_length [4];
  bit         lane_pending [4];
  real        pin_time    [4][0:255];  // when byte i of the lane's part of the packet reached the pin
  bit         running = 0;

  function automatic real next_edge(int l, real t);
    real n;
    n = $ceil((t - lane_origin[l]) / lane_period[l] - 1.0e-6);
    if (n < 0.0)
      n = 0.0;
    return lane_origin[l] + n * lane_period[l];
  endfunction

  function automatic real latest_edge(int l, real t);
    return lane_origin[l] + $floor((t - lane_origin[l]) / lane_period[l] + 1.0e-6) * lane_period[l];
  endfunction

  for (genvar l = 0; l < 4; l++) begin : lane
    initial begin
      real edge_time;
      real delay;
      int position;
      bit busy;
      lane_clk[l] = 0;
      lane_data[l] = 0;
      lane_valid[l] = 0;
      lane_active[l] = 0;
      lane_pending[l] = 0;
      lane_target[l] = 0.0;
      busy = 0;
      while (!running)
        #10.0;
      forever begin
        edge_time = lane_origin[l] + real'(lane_edges[l]) * lane_period[l];
        if (edge_time > $realtime)
          #(edge_time - $realtime);
        lane_clk[l] = 1;
        if (!busy && lane_pending[l] && edge_time > lane_start[l] - 1.5 * lane_period[l]) begin
          busy = 1;
          position = -1;
        end
        delay = 1.0 + 2.5 * real'($urandom_range(0, 1000)) / 1000.0;
        #(delay);
        if (busy) begin
          lane_active[l] = position <= lane_length[l];
          lane_valid[l] = position >= 0 && position <= lane_length[l];
          lane_data[l] = position == 0 ? SYNC_BYTE : (position > 0 && position <= lane_length[l] ? lane_bytes[l][position - 1] : 8'h00);
          if (position > 0 && position <= lane_length[l])
            pin_time[l][position - 1] = $realtime;
          if (position > lane_length[l]) begin
            busy = 0;
            lane_pending[l] = 0;
          end
          position++;
        end
        #(lane_period[l] / 2.0 - delay);
        lane_clk[l] = 0;
        lane_edges[l]++;
        if (lane_target[l] > 0.0) begin
          lane_origin[l] = lane_target[l] - lane_period[l] * $floor((lane_target[l] - $realtime - lane_period[l] / 2.0) / lane_period[l]);
          lane_edges[l] = 0;
          lane_target[l] = 0.0;
        end
      end
    end
  end

  // DESIGN
  // The partition's own unit: the merged word is the merge's output register.
  logic [7:0] scan_out;
  wire        unused_outputs;

  csirx_port dut (
    .lane0_byte_clk(lane_clk[0]), .lane0_rx_data(lane_data[0]), .lane0_rx_valid(lane_valid[0]), .lane0_rx_active(lane_active[0]), .lane0_enable(lane_enable[0]),
    .lane1_byte_clk(lane_clk[1]), .lane1_rx_data(lane_data[1]), .lane1_rx_valid(lane_valid[1]), .lane1_rx_active(lane_active[1]), .lane1_enable(lane_enable[1]),
    .lane2_byte_clk(lane_clk[2]), .lane2_rx_data(lane_data[2]), .lane2_rx_valid(lane_valid[2]), .lane2_rx_active(lane_active[2]), .lane2_enable(lane_enable[2]),
    .lane3_byte_clk(lane_clk[3]), .lane3_rx_data(lane_data[3]), .lane3_rx_valid(lane_valid[3]), .lane3_rx_active(lane_active[3]), .lane3_enable(lane_enable[3]),
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .cfg_lane_enable(4'hF),
    .cfg_vc0_id(2'd0),
    .cfg_vc1_id(2'd1),
    .sts_ecc_corrected(),
    .sts_header_error(),
    .sts_crc_error(),
    .sts_deskew_error(),
    .sts_lane_overflow(),
    .sts_chirp_overrun(),
    .sts_sequence_error(),
    .sts_length_error(),
    .sts_chirp_good(),
    .sts_chirp_lost(),
    .sts_lost_slot0(),
    .sts_lost_slot1(),
    .sts_frame_start(),
    .sts_frame_slot(),
    .sts_frame_end(),
    .res0_valid(),
    .res0_bin(),
    .res0_data(),
    .res0_slot(),
    .res0_first(),
    .res0_last(),
    .res1_valid(),
    .res1_bin(),
    .res1_data(),
    .res1_slot(),
    .res1_first(),
    .res1_last(),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  // MERGED WORDS
  // A word seen at an edge was loaded into the output register one edge earlier.
  int  word_index;
  int  burst_words;
  real worst;                          // bytes of the last-arriving lane
  real worst_word;                     // every word, in order
  real word_latency;
  real latest_pin;
  int  late_lane;                      // the lane set to the full skew, the last to arrive
  logic [31:0] expected;

  always @(posedge core_clk) begin
    if (running && dut.u_deskew_merge.out_valid && dut.merge_ready) begin
      if (dut.u_deskew_merge.out_first)
        word_index = 0;
      if (!dut.u_deskew_merge.out_abort && dut.u_deskew_merge.out_enable != 4'b0000) begin
        // The limit holds from each byte of the last-arriving lane to its merged word. Words leave
        // in order, so every word is also timed from the latest pin of its own bytes and of those
        // of the words before it in the packet: the last word, which only the lower lanes may
        // carry, can leave no sooner than the word before it.
        if (dut.u_deskew_merge.out_enable[late_lane]) begin
          word_latency = ($realtime - core_period - pin_time[late_lane][word_index]) / core_period;
          if (word_latency > worst)
            worst = word_latency;
        end
        if (dut.u_deskew_merge.out_first)
          latest_pin = 0.0;
        for (int l = 0; l < 4; l++)
          if (dut.u_deskew_merge.out_enable[l]) begin
            expected[8 * l +: 8] = lane_bytes[l][word_index];
            if (pin_time[l][word_index] > latest_pin)
              latest_pin = pin_time[l][word_index];
          end else begin
            expected[8 * l +: 8] = dut.u_deskew_merge.out_data[8 * l +: 8];
          end
        if (dut.u_deskew_merge.out_data !== expected) begin
          errors++;
          $error("word %0d: merged %h, expected %h", word_index, dut.u_deskew_merge.out_data, expected);
        end
        word_latency = ($realtime - core_period - latest_pin) / core_period;
        if (word_latency > worst_word)
          worst_word = word_latency;
        word_index++;
        burst_words++;
      end
      if (dut.u_deskew_merge.out_abort) begin
        errors++;
        $error("burst aborted by the merge");
      end
    end
  end

  // BURSTS
  // Lane l carries bytes l, l+4, ... of a long packet of LENGTH payload bytes on virtual
  // channel 2, which the partition receives, checks and drops without stalling the merge.
  task automatic send_burst(int length, bit full_skew);
    real e_ref;
    real skew;
    int reference;
    int late;
    bit done;
    logic [7:0]  packet [0:1023];
    logic [31:0] header;
    logic [15:0] crc;
    header = make_header(2'd2, 6'h12, 16'(length));
    for (int i = 0; i < 4; i++)
      packet[i] = header[8 * i +: 8];
    crc = 16'hFFFF;
    for (int i = 4; i < 4 + length; i++) begin
      packet[i] = 8'($urandom);
      crc = crc_byte(crc, packet[i]);
    end
    packet[4 + length] = crc[7:0];
    packet[5 + length] = crc[15:8];
    for (int l = 0; l < 4; l++) begin
      lane_length[l] = (length + 6 - l + 3) / 4;
      for (int i = 0; i < lane_length[l]; i++)
        lane_bytes[l][i] = packet[4 * i + l];
    end
    reference = $urandom_range(0, 3);
    late = (reference + $urandom_range(1, 3)) % 4;
    late_lane = late;
    e_ref = next_edge(reference, $realtime + 6.0 * lane_period[reference]);
    skew = 4.0 * lane_period[late] - real'($urandom_range(10, 300)) / 1000.0;
    for (int l = 0; l < 4; l++) begin
      if (l == reference) begin
        lane_start[l] = e_ref;
      end else if (l == late && full_skew) begin
        lane_start[l] = e_ref + skew;
        lane_target[l] = e_ref + skew;
      end else begin
        lane_start[l] = latest_edge(l, e_ref + real'($urandom_range(0, 1000)) / 1000.0 * skew);
        if (lane_start[l] < e_ref)
          lane_start[l] = next_edge(l, e_ref);
      end
    end
    for (int l = 0; l < 4; l++)
      lane_pending[l] = 1;
    if ($test$plusargs("verbose"))
      $display("%0.1f ns: burst of %0d bytes, sync bytes at %0.3f %0.3f %0.3f %0.3f ns", $realtime, length + 6, lane_start[0],
               lane_start[1], lane_start[2], lane_start[3]);
    done = 0;
    while (!done) begin
      @(posedge core_clk);
      done = !lane_pending[0] && !lane_pending[1] && !lane_pending[2] && !lane_pending[3];
    end
    repeat (40) @(posedge core_clk);
  endtask

  task automatic run_rate(real byte_period, string name);
    int ppm_tenths;
    worst = 0.0;
    worst_word = 0.0;
    burst_words = 0;
    for (int l = 0; l < 4; l++) begin
      ppm_tenths = $urandom_range(0, 2000);
      ppm_tenths -= 1000;
      lane_period[l] = byte_period * (1.0 + real'(ppm_tenths) * 1.0e-7);
      lane_target[l] = $realtime + 4.0 * byte_period + real'($urandom_range(0, 1000)) / 1000.0 * byte_period;
    end
    repeat (10) @(posedge core_clk);
    for (int b = 0; b < bursts; b++)
      send_burst(24 + 4 * $urandom_range(0, 10) + $urandom_range(0, 3), 1);
    $display("%s: %0d words, worst latency from the last lane's pin to the merged word %0.2f core cycles, of any word in order %0.2f (limit %0d)",
             name, burst_words, worst, worst_word, limit);
    if (burst_words == 0 || worst > real'(limit) || worst_word > real'(limit)) begin
      errors++;
      $error("%s: latency %0.2f and %0.2f core cycles, limit %0d", name, worst, worst_word, limit);
    end
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("limit=%d", limit))
      limit = 10;
    for (int l = 0; l < 4; l++) begin
      lane_period[l] = 8.888;
      lane_origin[l] = real'(l) * 2.1;
      lane_edges[l] = 0;
    end
    #1.0;
    core_rst_n = 0;
    repeat (6) @(posedge core_clk);
    #1.0;
    core_rst_n = 1;
    running = 1;
    repeat (20) @(posedge core_clk);
    if (lane_enable !== 4'hF) begin
      errors++;
      $error("lane enables %b", lane_enable);
    end
    run_rate(8.888, "900 Mb/s");
    run_rate(17.776, "450 Mb/s");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2000000.0;
    $error("watchdog expired");
    $finish;
  end

endmodule
