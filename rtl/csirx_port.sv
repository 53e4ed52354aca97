// Port partition from four PPI lanes to the range bins of two virtual channels.
module csirx_port
  import csirx_pkg::*;
(
  // SOUTH EDGE
  input  logic        lane0_byte_clk,
  input  logic [7:0]  lane0_rx_data,
  input  logic        lane0_rx_valid,
  input  logic        lane0_rx_active,
  output logic        lane0_enable,
  input  logic        lane1_byte_clk,
  input  logic [7:0]  lane1_rx_data,
  input  logic        lane1_rx_valid,
  input  logic        lane1_rx_active,
  output logic        lane1_enable,
  input  logic        lane2_byte_clk,
  input  logic [7:0]  lane2_rx_data,
  input  logic        lane2_rx_valid,
  input  logic        lane2_rx_active,
  output logic        lane2_enable,
  input  logic        lane3_byte_clk,
  input  logic [7:0]  lane3_rx_data,
  input  logic        lane3_rx_valid,
  input  logic        lane3_rx_active,
  output logic        lane3_enable,

  // NORTH EDGE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic [3:0]  cfg_lane_enable,
  input  logic [1:0]  cfg_vc0_id,
  input  logic [1:0]  cfg_vc1_id,
  output logic        sts_ecc_corrected,
  output logic        sts_header_error,
  output logic [1:0]  sts_crc_error,
  output logic        sts_deskew_error,
  output logic [3:0]  sts_lane_overflow,
  output logic [1:0]  sts_chirp_overrun,
  output logic        sts_sequence_error,
  output logic        sts_length_error,
  output logic [1:0]  sts_chirp_good,
  output logic [1:0]  sts_chirp_lost,
  output logic [1:0]  sts_lost_slot0,
  output logic [1:0]  sts_lost_slot1,
  output logic        sts_frame_start,
  output logic [1:0]  sts_frame_slot,
  output logic        sts_frame_end,
  output logic        res0_valid,
  output logic [7:0]  res0_bin,
  output logic [31:0] res0_data,
  output logic [1:0]  res0_slot,
  output logic        res0_first,
  output logic        res0_last,
  output logic        res1_valid,
  output logic [7:0]  res1_bin,
  output logic [31:0] res1_data,
  output logic [1:0]  res1_slot,
  output logic        res1_first,
  output logic        res1_last,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // CLOCKS
  logic clk;
  logic [3:0] byte_clk;

  csirx_clock_mux u_core_clock_mux (
    .clk_func (core_clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (clk)
  );

  csirx_clock_mux u_lane_clock_mux0 (
    .clk_func (lane0_byte_clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (byte_clk[0])
  );

  csirx_clock_mux u_lane_clock_mux1 (
    .clk_func (lane1_byte_clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (byte_clk[1])
  );

  csirx_clock_mux u_lane_clock_mux2 (
    .clk_func (lane2_byte_clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (byte_clk[2])
  );

  csirx_clock_mux u_lane_clock_mux3 (
    .clk_func (lane3_byte_clk),
    .clk_scan (scan_clk),
    .scan_mode(scan_mode),
    .clk_out  (byte_clk[3])
  );

  // RESET STAGE
  logic reset_stage_q;
  logic rst_n;

  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      reset_stage_q <= 1'b0;
    end else begin
      reset_stage_q <= 1'b1;
    end
  end

  assign rst_n = scan_mode ? core_rst_n : reset_stage_q;

  // CONFIGURATION
  logic [3:0] cfg_lane_enable_q;
  logic [1:0] cfg_vc0_id_q;
  logic [1:0] cfg_vc1_id_q;
  logic [3:0] lane_reset_q;                // low while the lane is in reset
  logic [3:0] lane_enable_q;
  logic [3:0] lane_rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lane_enable_q <= 4'b0000;
      cfg_vc0_id_q      <= 2'd0;
      cfg_vc1_id_q      <= 2'd1;
      lane_reset_q      <= 4'b0000;
      lane_enable_q     <= 4'b0000;
    end else begin
      cfg_lane_enable_q <= cfg_lane_enable;
      cfg_vc0_id_q      <= cfg_vc0_id;
      cfg_vc1_id_q      <= cfg_vc1_id;
      lane_reset_q      <= cfg_lane_enable_q;
      lane_enable_q     <= cfg_lane_enable_q;
    end
  end

  // Lane resets are held off in scan mode, on both sides of the elastic buffer.
  assign lane_rst_n = scan_mode ? 4'b1111 : lane_reset_q;

  assign lane0_enable = lane_enable_q[0];
  assign lane1_enable = lane_enable_q[1];
  assign lane2_enable = lane_enable_q[2];
  assign lane3_enable = lane_enable_q[3];

  // LANE RECEIVERS
  logic [3:0]      lane_pop;
  logic [3:0]      lane_empty;
  logic [3:0][9:0] lane_entry;
  logic [3:0]      lane_high;
  logic [3:0]      lane_arrival;
  logic [3:0]      lane_overflow;

  csirx_lane_rx u_lane_rx0 (
    .byte_clk    (byte_clk[0]),
    .core_clk    (clk),
    .lane_rst_n  (lane_rst_n[0]),
    .scan_mode   (scan_mode),
    .rx_data     (lane0_rx_data),
    .rx_valid    (lane0_rx_valid),
    .rx_active   (lane0_rx_active),
    .read_pop    (lane_pop[0]),
    .read_empty  (lane_empty[0]),
    .read_entry  (lane_entry[0]),
    .read_high   (lane_high[0]),
    .read_arrival(lane_arrival[0]),
    .overflow    (lane_overflow[0])
  );

  csirx_lane_rx u_lane_rx1 (
    .byte_clk    (byte_clk[1]),
    .core_clk    (clk),
    .lane_rst_n  (lane_rst_n[1]),
    .scan_mode   (scan_mode),
    .rx_data     (lane1_rx_data),
    .rx_valid    (lane1_rx_valid),
    .rx_active   (lane1_rx_active),
    .read_pop    (lane_pop[1]),
    .read_empty  (lane_empty[1]),
    .read_entry  (lane_entry[1]),
    .read_high   (lane_high[1]),
    .read_arrival(lane_arrival[1]),
    .overflow    (lane_overflow[1])
  );

  csirx_lane_rx u_lane_rx2 (
    .byte_clk    (byte_clk[2]),
    .core_clk    (clk),
    .lane_rst_n  (lane_rst_n[2]),
    .scan_mode   (scan_mode),
    .rx_data     (lane2_rx_data),
    .rx_valid    (lane2_rx_valid),
    .rx_active   (lane2_rx_active),
    .read_pop    (lane_pop[2]),
    .read_empty  (lane_empty[2]),
    .read_entry  (lane_entry[2]),
    .read_high   (lane_high[2]),
    .read_arrival(lane_arrival[2]),
    .overflow    (lane_overflow[2])
  );

  csirx_lane_rx u_lane_rx3 (
    .byte_clk    (byte_clk[3]),
    .core_clk    (clk),
    .lane_rst_n  (lane_rst_n[3]),
    .scan_mode   (scan_mode),
    .rx_data     (lane3_rx_data),
    .rx_valid    (lane3_rx_valid),
    .rx_active   (lane3_rx_active),
    .read_pop    (lane_pop[3]),
    .read_empty  (lane_empty[3]),
    .read_entry  (lane_entry[3]),
    .read_high   (lane_high[3]),
    .read_arrival(lane_arrival[3]),
    .overflow    (lane_overflow[3])
  );

  // DESKEW AND MERGE
  logic        merge_valid;
  logic        merge_ready;
  logic [31:0] merge_data;
  logic [3:0]  merge_enable;
  logic        merge_first;
  logic        merge_last;
  logic        merge_abort;
  logic        merge_corrected;
  logic        merge_error;
  logic        merge_chirp_length;
  logic        deskew_error;

  csirx_deskew_merge u_deskew_merge (
    .clk             (clk),
    .rst_n           (rst_n),
    .lane_enable     (lane_reset_q),
    .lane_empty      (lane_empty),
    .lane_entry      (lane_entry),
    .lane_high       (lane_high),
    .lane_arrival    (lane_arrival),
    .lane_pop        (lane_pop),
    .out_valid       (merge_valid),
    .out_ready       (merge_ready),
    .out_data        (merge_data),
    .out_enable      (merge_enable),
    .out_first       (merge_first),
    .out_last        (merge_last),
    .out_abort       (merge_abort),
    .out_corrected   (merge_corrected),
    .out_error       (merge_error),
    .out_chirp_length(merge_chirp_length),
    .deskew_error    (deskew_error)
  );

  // PACKET LAYER
  logic        word_valid;
  logic        word_ready;
  logic [31:0] word_data;
  logic [3:0]  word_enable;
  logic        word_channel;
  logic        word_end;
  logic        word_ok;
  logic        unpack_idle;
  logic [1:0]  admit;
  logic        chirp_start;
  logic        chirp_start_channel;
  logic [1:0]  chirp_start_slot;
  logic        ecc_corrected;
  logic        header_error;
  logic [1:0]  crc_error;
  logic [1:0]  chirp_overrun;
  logic        sequence_error;
  logic        length_error;
  logic [1:0]  chirp_good;
  logic [1:0]  chirp_lost;
  logic [1:0]  lost_slot0;
  logic [1:0]  lost_slot1;
  logic        frame_start;
  logic [1:0]  frame_slot;
  logic        frame_end;

  csirx_packet u_packet (
    .clk                (clk),
    .rst_n              (rst_n),
    .vc0_id             (cfg_vc0_id_q),
    .vc1_id             (cfg_vc1_id_q),
    .in_valid           (merge_valid),
    .in_ready           (merge_ready),
    .in_data            (merge_data),
    .in_enable          (merge_enable),
    .in_first           (merge_first),
    .in_last            (merge_last),
    .in_abort           (merge_abort),
    .in_corrected       (merge_corrected),
    .in_error           (merge_error),
    .in_chirp_length    (merge_chirp_length),
    .word_valid         (word_valid),
    .word_ready         (word_ready),
    .word_data          (word_data),
    .word_enable        (word_enable),
    .word_channel       (word_channel),
    .word_end           (word_end),
    .word_ok            (word_ok),
    .unpack_idle        (unpack_idle),
    .admit              (admit),
    .chirp_start        (chirp_start),
    .chirp_start_channel(chirp_start_channel),
    .chirp_start_slot   (chirp_start_slot),
    .ecc_corrected      (ecc_corrected),
    .header_error       (header_error),
    .crc_error          (crc_error),
    .chirp_overrun      (chirp_overrun),
    .sequence_error     (sequence_error),
    .length_error       (length_error),
    .chirp_good         (chirp_good),
    .chirp_lost         (chirp_lost),
    .lost_slot0         (lost_slot0),
    .lost_slot1         (lost_slot1),
    .frame_start        (frame_start),
    .frame_slot         (frame_slot),
    .frame_end          (frame_end)
  );

  // UNPACK
  logic        sample_valid;
  logic        sample_ready;
  logic        sample_channel;
  logic [23:0] sample_data;
  logic        chirp_end;
  logic        chirp_end_channel;
  logic        chirp_end_ok;

  csirx_unpack u_unpack (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (word_valid),
    .in_ready         (word_ready),
    .in_data          (word_data),
    .in_enable        (word_enable),
    .in_channel       (word_channel),
    .in_end           (word_end),
    .in_ok            (word_ok),
    .idle             (unpack_idle),
    .sample_valid     (sample_valid),
    .sample_ready     (sample_ready),
    .sample_channel   (sample_channel),
    .sample_data      (sample_data),
    .chirp_end        (chirp_end),
    .chirp_end_channel(chirp_end_channel),
    .chirp_end_ok     (chirp_end_ok)
  );

  // FFT ARRAY
  logic [1:0]       res_valid;
  logic [1:0][7:0]  res_bin;
  logic [1:0][31:0] res_data;
  logic [1:0][1:0]  res_slot;
  logic [1:0]       res_first;
  logic [1:0]       res_last;

  csirx_fft_array u_fft_array (
    .core_clk           (clk),
    .rst_n              (rst_n),
    .scan_mode          (scan_mode),
    .sample_valid       (sample_valid),
    .sample_ready       (sample_ready),
    .sample_channel     (sample_channel),
    .sample_data        (sample_data),
    .admit              (admit),
    .chirp_start        (chirp_start),
    .chirp_start_channel(chirp_start_channel),
    .chirp_start_slot   (chirp_start_slot),
    .chirp_end          (chirp_end),
    .chirp_end_channel  (chirp_end_channel),
    .chirp_end_ok       (chirp_end_ok),
    .res_valid          (res_valid),
    .res_bin            (res_bin),
    .res_data           (res_data),
    .res_slot           (res_slot),
    .res_first          (res_first),
    .res_last           (res_last)
  );

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sts_ecc_corrected  <= 1'b0;
      sts_header_error   <= 1'b0;
      sts_crc_error      <= 2'b00;
      sts_deskew_error   <= 1'b0;
      sts_lane_overflow  <= 4'b0000;
      sts_chirp_overrun  <= 2'b00;
      sts_sequence_error <= 1'b0;
      sts_length_error   <= 1'b0;
      sts_chirp_good     <= 2'b00;
      sts_chirp_lost     <= 2'b00;
      sts_lost_slot0     <= 2'd0;
      sts_lost_slot1     <= 2'd0;
      sts_frame_start    <= 1'b0;
      sts_frame_slot     <= 2'd0;
      sts_frame_end      <= 1'b0;
    end else begin
      sts_ecc_corrected  <= ecc_corrected;
      sts_header_error   <= header_error;
      sts_crc_error      <= crc_error;
      sts_deskew_error   <= deskew_error;
      sts_lane_overflow  <= lane_overflow;
      sts_chirp_overrun  <= chirp_overrun;
      sts_sequence_error <= sequence_error;
      sts_length_error   <= length_error;
      sts_chirp_good     <= chirp_good;
      sts_chirp_lost     <= chirp_lost;
      sts_lost_slot0     <= lost_slot0;
      sts_lost_slot1     <= lost_slot1;
      sts_frame_start    <= frame_start;
      sts_frame_slot     <= frame_slot;
      sts_frame_end      <= frame_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res0_valid <= 1'b0;
      res0_bin   <= '0;
      res0_data  <= '0;
      res0_slot  <= 2'd0;
      res0_first <= 1'b0;
      res0_last  <= 1'b0;
      res1_valid <= 1'b0;
      res1_bin   <= '0;
      res1_data  <= '0;
      res1_slot  <= 2'd0;
      res1_first <= 1'b0;
      res1_last  <= 1'b0;
    end else begin
      res0_valid <= res_valid[0];
      res0_bin   <= res_bin[0];
      res0_data  <= res_data[0];
      res0_slot  <= res_slot[0];
      res0_first <= res_first[0];
      res0_last  <= res_last[0];
      res1_valid <= res_valid[1];
      res1_bin   <= res_bin[1];
      res1_data  <= res_data[1];
      res1_slot  <= res_slot[1];
      res1_first <= res_first[1];
      res1_last  <= res_last[1];
    end
  end

  // SCAN
  // Chains are stitched after synthesis, so the scan output is a constant here.
  assign scan_out = 8'h00;

endmodule
