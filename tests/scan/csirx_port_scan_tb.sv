`timescale 1ns/1ps

module csirx_port_scan_tb;

  logic       scan_clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_shift_driver driver (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The functional clocks stand still and every other input is held low, as on the tester.
  csirx_port dut (
    .lane0_byte_clk (1'b0), .lane0_rx_data (8'h00), .lane0_rx_valid (1'b0), .lane0_rx_active (1'b0), .lane0_enable (),
    .lane1_byte_clk (1'b0), .lane1_rx_data (8'h00), .lane1_rx_valid (1'b0), .lane1_rx_active (1'b0), .lane1_enable (),
    .lane2_byte_clk (1'b0), .lane2_rx_data (8'h00), .lane2_rx_valid (1'b0), .lane2_rx_active (1'b0), .lane2_enable (),
    .lane3_byte_clk (1'b0), .lane3_rx_data (8'h00), .lane3_rx_valid (1'b0), .lane3_rx_active (1'b0), .lane3_enable (),
    .core_clk           (1'b0),
    .core_rst_n         (1'b1),
    .cfg_lane_enable    (4'h0),
    .cfg_vc0_id         (2'd0),
    .cfg_vc1_id         (2'd1),
    .sts_ecc_corrected  (),
    .sts_header_error   (),
    .sts_crc_error      (),
    .sts_deskew_error   (),
    .sts_lane_overflow  (),
    .sts_chirp_overrun  (),
    .sts_sequence_error (),
    .sts_length_error   (),
    .sts_chirp_good     (),
    .sts_chirp_lost     (),
    .sts_lost_slot0     (),
    .sts_lost_slot1     (),
    .sts_frame_start    (),
    .sts_frame_slot     (),
    .sts_frame_end      (),
    .res0_valid         (),
    .res0_bin           (),
    .res0_data          (),
    .res0_slot          (),
    .res0_first         (),
    .res0_last          (),
    .res1_valid         (),
    .res1_bin           (),
    .res1_data          (),
    .res1_slot          (),
    .res1_first         (),
    .res1_last          (),
    .scan_clk           (scan_clk),
    .scan_mode          (1'b1),
    .scan_en            (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out)
  );

endmodule
