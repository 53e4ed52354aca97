// Evreux-CSIRX top: four port partitions, eight bank sets, the DSP read port and the AXI registers.
module evreux_csirx (
  // PHY 0
  input  logic         phy0_lane0_byte_clk,
  input  logic [7:0]   phy0_lane0_rx_data,
  input  logic         phy0_lane0_rx_valid,
  input  logic         phy0_lane0_rx_active,
  output logic         phy0_lane0_enable,
  input  logic         phy0_lane1_byte_clk,
  input  logic [7:0]   phy0_lane1_rx_data,
  input  logic         phy0_lane1_rx_valid,
  input  logic         phy0_lane1_rx_active,
  output logic         phy0_lane1_enable,
  input  logic         phy0_lane2_byte_clk,
  input  logic [7:0]   phy0_lane2_rx_data,
  input  logic         phy0_lane2_rx_valid,
  input  logic         phy0_lane2_rx_active,
  output logic         phy0_lane2_enable,
  input  logic         phy0_lane3_byte_clk,
  input  logic [7:0]   phy0_lane3_rx_data,
  input  logic         phy0_lane3_rx_valid,
  input  logic         phy0_lane3_rx_active,
  output logic         phy0_lane3_enable,

  // PHY 1
  input  logic         phy1_lane0_byte_clk,
  input  logic [7:0]   phy1_lane0_rx_data,
  input  logic         phy1_lane0_rx_valid,
  input  logic         phy1_lane0_rx_active,
  output logic         phy1_lane0_enable,
  input  logic         phy1_lane1_byte_clk,
  input  logic [7:0]   phy1_lane1_rx_data,
  input  logic         phy1_lane1_rx_valid,
  input  logic         phy1_lane1_rx_active,
  output logic         phy1_lane1_enable,
  input  logic         phy1_lane2_byte_clk,
  input  logic [7:0]   phy1_lane2_rx_data,
  input  logic         phy1_lane2_rx_valid,
  input  logic         phy1_lane2_rx_active,
  output logic         phy1_lane2_enable,
  input  logic         phy1_lane3_byte_clk,
  input  logic [7:0]   phy1_lane3_rx_data,
  input  logic         phy1_lane3_rx_valid,
  input  logic         phy1_lane3_rx_active,
  output logic         phy1_lane3_enable,

  // PHY 2
  input  logic         phy2_lane0_byte_clk,
  input  logic [7:0]   phy2_lane0_rx_data,
  input  logic         phy2_lane0_rx_valid,
  input  logic         phy2_lane0_rx_active,
  output logic         phy2_lane0_enable,
  input  logic         phy2_lane1_byte_clk,
  input  logic [7:0]   phy2_lane1_rx_data,
  input  logic         phy2_lane1_rx_valid,
  input  logic         phy2_lane1_rx_active,
  output logic         phy2_lane1_enable,
  input  logic         phy2_lane2_byte_clk,
  input  logic [7:0]   phy2_lane2_rx_data,
  input  logic         phy2_lane2_rx_valid,
  input  logic         phy2_lane2_rx_active,
  output logic         phy2_lane2_enable,
  input  logic         phy2_lane3_byte_clk,
  input  logic [7:0]   phy2_lane3_rx_data,
  input  logic         phy2_lane3_rx_valid,
  input  logic         phy2_lane3_rx_active,
  output logic         phy2_lane3_enable,

  // PHY 3
  input  logic         phy3_lane0_byte_clk,
  input  logic [7:0]   phy3_lane0_rx_data,
  input  logic         phy3_lane0_rx_valid,
  input  logic         phy3_lane0_rx_active,
  output logic         phy3_lane0_enable,
  input  logic         phy3_lane1_byte_clk,
  input  logic [7:0]   phy3_lane1_rx_data,
  input  logic         phy3_lane1_rx_valid,
  input  logic         phy3_lane1_rx_active,
  output logic         phy3_lane1_enable,
  input  logic         phy3_lane2_byte_clk,
  input  logic [7:0]   phy3_lane2_rx_data,
  input  logic         phy3_lane2_rx_valid,
  input  logic         phy3_lane2_rx_active,
  output logic         phy3_lane2_enable,
  input  logic         phy3_lane3_byte_clk,
  input  logic [7:0]   phy3_lane3_rx_data,
  input  logic         phy3_lane3_rx_valid,
  input  logic         phy3_lane3_rx_active,
  output logic         phy3_lane3_enable,

  // DSP READ PORT
  input  logic         dsp_req_valid,
  input  logic [9:0]   dsp_req_addr,
  output logic         dsp_req_ready,
  output logic         dsp_rsp_valid,
  output logic [255:0] dsp_rsp_data,
  input  logic         dsp_rsp_ready,

  // AXI4-LITE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [11:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [11:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,
  output logic         irq,

  // CLOCKS, RESETS AND SCAN
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS, RESETS AND SCAN
  logic               core_clock;
  logic               axi_clock;
  logic               core_reset_n;
  logic               axi_reset_n;
  logic               core_reset_axi_n;
  logic [3:0]         port_rst_n;
  logic [4:0][7:0]    scan_chain;

  // CONFIGURATION
  logic [3:0][3:0]    lane_enable;
  logic [3:0][1:0]    vc0_id;
  logic [3:0][1:0]    vc1_id;
  logic [3:0][3:0]    cfg_lane_enable;
  logic [3:0][1:0]    cfg_vc0_id;
  logic [3:0][1:0]    cfg_vc1_id;

  // PARTITION OUTPUTS
  logic [3:0]         partition_ecc_corrected;
  logic [3:0]         partition_header_error;
  logic [3:0][1:0]    partition_crc_error;
  logic [3:0]         partition_deskew_error;
  logic [3:0][3:0]    partition_lane_overflow;
  logic [3:0][1:0]    partition_chirp_overrun;
  logic [3:0]         partition_sequence_error;
  logic [3:0]         partition_length_error;
  logic [3:0][1:0]    partition_chirp_good;
  logic [3:0][1:0]    partition_chirp_lost;
  logic [3:0][1:0]    partition_lost_slot0;
  logic [3:0][1:0]    partition_lost_slot1;
  logic [3:0]         partition_frame_start;
  logic [3:0][1:0]    partition_frame_slot;
  logic [3:0]         partition_res0_valid;
  logic [3:0][7:0]    partition_res0_bin;
  logic [3:0][31:0]   partition_res0_data;
  logic [3:0][1:0]    partition_res0_slot;
  logic [3:0]         partition_res0_first;
  logic [3:0]         partition_res0_last;
  logic [3:0]         partition_res1_valid;
  logic [3:0][7:0]    partition_res1_bin;
  logic [3:0][31:0]   partition_res1_data;
  logic [3:0][1:0]    partition_res1_slot;
  logic [3:0]         partition_res1_first;
  logic [3:0]         partition_res1_last;

  // REGISTERED AT THE PARTITION EDGES
  logic [3:0]         ecc_corrected;
  logic [3:0]         header_error;
  logic [3:0][1:0]    crc_error;
  logic [3:0]         deskew_error;
  logic [3:0][3:0]    lane_overflow;
  logic [3:0][1:0]    chirp_overrun;
  logic [3:0]         sequence_error;
  logic [3:0]         length_error;
  logic [3:0][1:0]    chirp_good;
  logic [3:0][1:0]    chirp_lost;
  logic [3:0][1:0]    lost_slot0;
  logic [3:0][1:0]    lost_slot1;
  logic [3:0]         frame_start;
  logic [3:0][1:0]    frame_slot;
  logic [3:0]         result0_valid;
  logic [3:0][7:0]    result0_bin;
  logic [3:0][31:0]   result0_data;
  logic [3:0][1:0]    result0_slot;
  logic [3:0]         result0_first;
  logic [3:0]         result0_last;
  logic [3:0]         result1_valid;
  logic [3:0][7:0]    result1_bin;
  logic [3:0][31:0]   result1_data;
  logic [3:0][1:0]    result1_slot;
  logic [3:0]         result1_first;
  logic [3:0]         result1_last;

  // BANK READS
  logic [7:0][63:0]   bank_read_data0;
  logic [7:0][63:0]   bank_read_data1;
  logic [3:0][63:0]   position_data;        // index 2 * channel + SRAM
  logic               read_valid;
  logic [1:0]         read_port;
  logic [7:0]         read_address;

  // REGISTER FILE
  logic               write_toggle;
  logic [11:2]        write_address;
  logic [15:0]        write_data;
  logic [3:0]         write_strobe;
  logic [11:2]        read_address_axi;
  logic [31:0]        core_read_data;
  logic               write_taken;
  logic               irq_pending;
  logic               core_view_clear_n;

  // CLOCKS
  csirx_clock_mux u_core_clock_mux (
    .clk_func  (core_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (core_clock)
  );

  csirx_clock_mux u_axi_clock_mux (
    .clk_func  (axi_clk),
    .clk_scan  (scan_clk),
    .scan_mode (scan_mode),
    .clk_out   (axi_clock)
  );

  // RESETS
  csirx_reset_sync u_core_reset_sync (
    .clk       (core_clock),
    .rst_n_in  (core_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_n)
  );

  csirx_reset_sync u_axi_reset_sync (
    .clk       (axi_clock),
    .rst_n_in  (axi_rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (axi_reset_n)
  );

  // The AXI slave's view of the core reset. Either reset clears it at once, and it is
  // released two axi_clk edges after both have left reset.
  assign core_view_clear_n = core_reset_n & axi_reset_n;

  csirx_reset_sync u_core_reset_axi_sync (
    .clk       (axi_clock),
    .rst_n_in  (core_view_clear_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_reset_axi_n)
  );

  // SCAN
  // Chains run from scan_in through the partitions in port order. The top's own scan
  // flops are inserted behind u_port3.
  assign scan_chain[0] = scan_in;
  assign scan_out = scan_chain[4];

  // PARTITION EDGES
  csirx_port_edge u_port_edge0 (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_mode          (scan_mode),
    .scan_rst_n         (core_rst_n),
    .port_rst_n         (port_rst_n[0]),
    .lane_enable        (lane_enable[0]),
    .vc0_id             (vc0_id[0]),
    .vc1_id             (vc1_id[0]),
    .cfg_lane_enable    (cfg_lane_enable[0]),
    .cfg_vc0_id         (cfg_vc0_id[0]),
    .cfg_vc1_id         (cfg_vc1_id[0]),
    .sts_ecc_corrected  (partition_ecc_corrected[0]),
    .sts_header_error   (partition_header_error[0]),
    .sts_crc_error      (partition_crc_error[0]),
    .sts_deskew_error   (partition_deskew_error[0]),
    .sts_lane_overflow  (partition_lane_overflow[0]),
    .sts_chirp_overrun  (partition_chirp_overrun[0]),
    .sts_sequence_error (partition_sequence_error[0]),
    .sts_length_error   (partition_length_error[0]),
    .sts_chirp_good     (partition_chirp_good[0]),
    .sts_chirp_lost     (partition_chirp_lost[0]),
    .sts_lost_slot0     (partition_lost_slot0[0]),
    .sts_lost_slot1     (partition_lost_slot1[0]),
    .sts_frame_start    (partition_frame_start[0]),
    .sts_frame_slot     (partition_frame_slot[0]),
    .res0_valid         (partition_res0_valid[0]),
    .res0_bin           (partition_res0_bin[0]),
    .res0_data          (partition_res0_data[0]),
    .res0_slot          (partition_res0_slot[0]),
    .res0_first         (partition_res0_first[0]),
    .res0_last          (partition_res0_last[0]),
    .res1_valid         (partition_res1_valid[0]),
    .res1_bin           (partition_res1_bin[0]),
    .res1_data          (partition_res1_data[0]),
    .res1_slot          (partition_res1_slot[0]),
    .res1_first         (partition_res1_first[0]),
    .res1_last          (partition_res1_last[0]),
    .ecc_corrected      (ecc_corrected[0]),
    .header_error       (header_error[0]),
    .crc_error          (crc_error[0]),
    .deskew_error       (deskew_error[0]),
    .lane_overflow      (lane_overflow[0]),
    .chirp_overrun      (chirp_overrun[0]),
    .sequence_error     (sequence_error[0]),
    .length_error       (length_error[0]),
    .chirp_good         (chirp_good[0]),
    .chirp_lost         (chirp_lost[0]),
    .lost_slot0         (lost_slot0[0]),
    .lost_slot1         (lost_slot1[0]),
    .frame_start        (frame_start[0]),
    .frame_slot         (frame_slot[0]),
    .result0_valid      (result0_valid[0]),
    .result0_bin        (result0_bin[0]),
    .result0_data       (result0_data[0]),
    .result0_slot       (result0_slot[0]),
    .result0_first      (result0_first[0]),
    .result0_last       (result0_last[0]),
    .result1_valid      (result1_valid[0]),
    .result1_bin        (result1_bin[0]),
    .result1_data       (result1_data[0]),
    .result1_slot       (result1_slot[0]),
    .result1_first      (result1_first[0]),
    .result1_last       (result1_last[0])
  );

  csirx_port_edge u_port_edge1 (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_mode          (scan_mode),
    .scan_rst_n         (core_rst_n),
    .port_rst_n         (port_rst_n[1]),
    .lane_enable        (lane_enable[1]),
    .vc0_id             (vc0_id[1]),
    .vc1_id             (vc1_id[1]),
    .cfg_lane_enable    (cfg_lane_enable[1]),
    .cfg_vc0_id         (cfg_vc0_id[1]),
    .cfg_vc1_id         (cfg_vc1_id[1]),
    .sts_ecc_corrected  (partition_ecc_corrected[1]),
    .sts_header_error   (partition_header_error[1]),
    .sts_crc_error      (partition_crc_error[1]),
    .sts_deskew_error   (partition_deskew_error[1]),
    .sts_lane_overflow  (partition_lane_overflow[1]),
    .sts_chirp_overrun  (partition_chirp_overrun[1]),
    .sts_sequence_error (partition_sequence_error[1]),
    .sts_length_error   (partition_length_error[1]),
    .sts_chirp_good     (partition_chirp_good[1]),
    .sts_chirp_lost     (partition_chirp_lost[1]),
    .sts_lost_slot0     (partition_lost_slot0[1]),
    .sts_lost_slot1     (partition_lost_slot1[1]),
    .sts_frame_start    (partition_frame_start[1]),
    .sts_frame_slot     (partition_frame_slot[1]),
    .res0_valid         (partition_res0_valid[1]),
    .res0_bin           (partition_res0_bin[1]),
    .res0_data          (partition_res0_data[1]),
    .res0_slot          (partition_res0_slot[1]),
    .res0_first         (partition_res0_first[1]),
    .res0_last          (partition_res0_last[1]),
    .res1_valid         (partition_res1_valid[1]),
    .res1_bin           (partition_res1_bin[1]),
    .res1_data          (partition_res1_data[1]),
    .res1_slot          (partition_res1_slot[1]),
    .res1_first         (partition_res1_first[1]),
    .res1_last          (partition_res1_last[1]),
    .ecc_corrected      (ecc_corrected[1]),
    .header_error       (header_error[1]),
    .crc_error          (crc_error[1]),
    .deskew_error       (deskew_error[1]),
    .lane_overflow      (lane_overflow[1]),
    .chirp_overrun      (chirp_overrun[1]),
    .sequence_error     (sequence_error[1]),
    .length_error       (length_error[1]),
    .chirp_good         (chirp_good[1]),
    .chirp_lost         (chirp_lost[1]),
    .lost_slot0         (lost_slot0[1]),
    .lost_slot1         (lost_slot1[1]),
    .frame_start        (frame_start[1]),
    .frame_slot         (frame_slot[1]),
    .result0_valid      (result0_valid[1]),
    .result0_bin        (result0_bin[1]),
    .result0_data       (result0_data[1]),
    .result0_slot       (result0_slot[1]),
    .result0_first      (result0_first[1]),
    .result0_last       (result0_last[1]),
    .result1_valid      (result1_valid[1]),
    .result1_bin        (result1_bin[1]),
    .result1_data       (result1_data[1]),
    .result1_slot       (result1_slot[1]),
    .result1_first      (result1_first[1]),
    .result1_last       (result1_last[1])
  );

  csirx_port_edge u_port_edge2 (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_mode          (scan_mode),
    .scan_rst_n         (core_rst_n),
    .port_rst_n         (port_rst_n[2]),
    .lane_enable        (lane_enable[2]),
    .vc0_id             (vc0_id[2]),
    .vc1_id             (vc1_id[2]),
    .cfg_lane_enable    (cfg_lane_enable[2]),
    .cfg_vc0_id         (cfg_vc0_id[2]),
    .cfg_vc1_id         (cfg_vc1_id[2]),
    .sts_ecc_corrected  (partition_ecc_corrected[2]),
    .sts_header_error   (partition_header_error[2]),
    .sts_crc_error      (partition_crc_error[2]),
    .sts_deskew_error   (partition_deskew_error[2]),
    .sts_lane_overflow  (partition_lane_overflow[2]),
    .sts_chirp_overrun  (partition_chirp_overrun[2]),
    .sts_sequence_error (partition_sequence_error[2]),
    .sts_length_error   (partition_length_error[2]),
    .sts_chirp_good     (partition_chirp_good[2]),
    .sts_chirp_lost     (partition_chirp_lost[2]),
    .sts_lost_slot0     (partition_lost_slot0[2]),
    .sts_lost_slot1     (partition_lost_slot1[2]),
    .sts_frame_start    (partition_frame_start[2]),
    .sts_frame_slot     (partition_frame_slot[2]),
    .res0_valid         (partition_res0_valid[2]),
    .res0_bin           (partition_res0_bin[2]),
    .res0_data          (partition_res0_data[2]),
    .res0_slot          (partition_res0_slot[2]),
    .res0_first         (partition_res0_first[2]),
    .res0_last          (partition_res0_last[2]),
    .res1_valid         (partition_res1_valid[2]),
    .res1_bin           (partition_res1_bin[2]),
    .res1_data          (partition_res1_data[2]),
    .res1_slot          (partition_res1_slot[2]),
    .res1_first         (partition_res1_first[2]),
    .res1_last          (partition_res1_last[2]),
    .ecc_corrected      (ecc_corrected[2]),
    .header_error       (header_error[2]),
    .crc_error          (crc_error[2]),
    .deskew_error       (deskew_error[2]),
    .lane_overflow      (lane_overflow[2]),
    .chirp_overrun      (chirp_overrun[2]),
    .sequence_error     (sequence_error[2]),
    .length_error       (length_error[2]),
    .chirp_good         (chirp_good[2]),
    .chirp_lost         (chirp_lost[2]),
    .lost_slot0         (lost_slot0[2]),
    .lost_slot1         (lost_slot1[2]),
    .frame_start        (frame_start[2]),
    .frame_slot         (frame_slot[2]),
    .result0_valid      (result0_valid[2]),
    .result0_bin        (result0_bin[2]),
    .result0_data       (result0_data[2]),
    .result0_slot       (result0_slot[2]),
    .result0_first      (result0_first[2]),
    .result0_last       (result0_last[2]),
    .result1_valid      (result1_valid[2]),
    .result1_bin        (result1_bin[2]),
    .result1_data       (result1_data[2]),
    .result1_slot       (result1_slot[2]),
    .result1_first      (result1_first[2]),
    .result1_last       (result1_last[2])
  );

  csirx_port_edge u_port_edge3 (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_mode          (scan_mode),
    .scan_rst_n         (core_rst_n),
    .port_rst_n         (port_rst_n[3]),
    .lane_enable        (lane_enable[3]),
    .vc0_id             (vc0_id[3]),
    .vc1_id             (vc1_id[3]),
    .cfg_lane_enable    (cfg_lane_enable[3]),
    .cfg_vc0_id         (cfg_vc0_id[3]),
    .cfg_vc1_id         (cfg_vc1_id[3]),
    .sts_ecc_corrected  (partition_ecc_corrected[3]),
    .sts_header_error   (partition_header_error[3]),
    .sts_crc_error      (partition_crc_error[3]),
    .sts_deskew_error   (partition_deskew_error[3]),
    .sts_lane_overflow  (partition_lane_overflow[3]),
    .sts_chirp_overrun  (partition_chirp_overrun[3]),
    .sts_sequence_error (partition_sequence_error[3]),
    .sts_length_error   (partition_length_error[3]),
    .sts_chirp_good     (partition_chirp_good[3]),
    .sts_chirp_lost     (partition_chirp_lost[3]),
    .sts_lost_slot0     (partition_lost_slot0[3]),
    .sts_lost_slot1     (partition_lost_slot1[3]),
    .sts_frame_start    (partition_frame_start[3]),
    .sts_frame_slot     (partition_frame_slot[3]),
    .res0_valid         (partition_res0_valid[3]),
    .res0_bin           (partition_res0_bin[3]),
    .res0_data          (partition_res0_data[3]),
    .res0_slot          (partition_res0_slot[3]),
    .res0_first         (partition_res0_first[3]),
    .res0_last          (partition_res0_last[3]),
    .res1_valid         (partition_res1_valid[3]),
    .res1_bin           (partition_res1_bin[3]),
    .res1_data          (partition_res1_data[3]),
    .res1_slot          (partition_res1_slot[3]),
    .res1_first         (partition_res1_first[3]),
    .res1_last          (partition_res1_last[3]),
    .ecc_corrected      (ecc_corrected[3]),
    .header_error       (header_error[3]),
    .crc_error          (crc_error[3]),
    .deskew_error       (deskew_error[3]),
    .lane_overflow      (lane_overflow[3]),
    .chirp_overrun      (chirp_overrun[3]),
    .sequence_error     (sequence_error[3]),
    .length_error       (length_error[3]),
    .chirp_good         (chirp_good[3]),
    .chirp_lost         (chirp_lost[3]),
    .lost_slot0         (lost_slot0[3]),
    .lost_slot1         (lost_slot1[3]),
    .frame_start        (frame_start[3]),
    .frame_slot         (frame_slot[3]),
    .result0_valid      (result0_valid[3]),
    .result0_bin        (result0_bin[3]),
    .result0_data       (result0_data[3]),
    .result0_slot       (result0_slot[3]),
    .result0_first      (result0_first[3]),
    .result0_last       (result0_last[3]),
    .result1_valid      (result1_valid[3]),
    .result1_bin        (result1_bin[3]),
    .result1_data       (result1_data[3]),
    .result1_slot       (result1_slot[3]),
    .result1_first      (result1_first[3]),
    .result1_last       (result1_last[3])
  );

  // PARTITIONS
  csirx_port u_port0 (
    .lane0_byte_clk    (phy0_lane0_byte_clk),
    .lane0_rx_data     (phy0_lane0_rx_data),
    .lane0_rx_valid    (phy0_lane0_rx_valid),
    .lane0_rx_active   (phy0_lane0_rx_active),
    .lane0_enable      (phy0_lane0_enable),
    .lane1_byte_clk    (phy0_lane1_byte_clk),
    .lane1_rx_data     (phy0_lane1_rx_data),
    .lane1_rx_valid    (phy0_lane1_rx_valid),
    .lane1_rx_active   (phy0_lane1_rx_active),
    .lane1_enable      (phy0_lane1_enable),
    .lane2_byte_clk    (phy0_lane2_byte_clk),
    .lane2_rx_data     (phy0_lane2_rx_data),
    .lane2_rx_valid    (phy0_lane2_rx_valid),
    .lane2_rx_active   (phy0_lane2_rx_active),
    .lane2_enable      (phy0_lane2_enable),
    .lane3_byte_clk    (phy0_lane3_byte_clk),
    .lane3_rx_data     (phy0_lane3_rx_data),
    .lane3_rx_valid    (phy0_lane3_rx_valid),
    .lane3_rx_active   (phy0_lane3_rx_active),
    .lane3_enable      (phy0_lane3_enable),
    .core_clk          (core_clock),
    .core_rst_n        (port_rst_n[0]),
    .cfg_lane_enable   (cfg_lane_enable[0]),
    .cfg_vc0_id        (cfg_vc0_id[0]),
    .cfg_vc1_id        (cfg_vc1_id[0]),
    .sts_ecc_corrected (partition_ecc_corrected[0]),
    .sts_header_error  (partition_header_error[0]),
    .sts_crc_error     (partition_crc_error[0]),
    .sts_deskew_error  (partition_deskew_error[0]),
    .sts_lane_overflow (partition_lane_overflow[0]),
    .sts_chirp_overrun (partition_chirp_overrun[0]),
    .sts_sequence_error (partition_sequence_error[0]),
    .sts_length_error  (partition_length_error[0]),
    .sts_chirp_good    (partition_chirp_good[0]),
    .sts_chirp_lost    (partition_chirp_lost[0]),
    .sts_lost_slot0    (partition_lost_slot0[0]),
    .sts_lost_slot1    (partition_lost_slot1[0]),
    .sts_frame_start   (partition_frame_start[0]),
    .sts_frame_slot    (partition_frame_slot[0]),
    .sts_frame_end     (),
    .res0_valid        (partition_res0_valid[0]),
    .res0_bin          (partition_res0_bin[0]),
    .res0_data         (partition_res0_data[0]),
    .res0_slot         (partition_res0_slot[0]),
    .res0_first        (partition_res0_first[0]),
    .res0_last         (partition_res0_last[0]),
    .res1_valid        (partition_res1_valid[0]),
    .res1_bin          (partition_res1_bin[0]),
    .res1_data         (partition_res1_data[0]),
    .res1_slot         (partition_res1_slot[0]),
    .res1_first        (partition_res1_first[0]),
    .res1_last         (partition_res1_last[0]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[0]),
    .scan_out          (scan_chain[1])
  );

  csirx_port u_port1 (
    .lane0_byte_clk    (phy1_lane0_byte_clk),
    .lane0_rx_data     (phy1_lane0_rx_data),
    .lane0_rx_valid    (phy1_lane0_rx_valid),
    .lane0_rx_active   (phy1_lane0_rx_active),
    .lane0_enable      (phy1_lane0_enable),
    .lane1_byte_clk    (phy1_lane1_byte_clk),
    .lane1_rx_data     (phy1_lane1_rx_data),
    .lane1_rx_valid    (phy1_lane1_rx_valid),
    .lane1_rx_active   (phy1_lane1_rx_active),
    .lane1_enable      (phy1_lane1_enable),
    .lane2_byte_clk    (phy1_lane2_byte_clk),
    .lane2_rx_data     (phy1_lane2_rx_data),
    .lane2_rx_valid    (phy1_lane2_rx_valid),
    .lane2_rx_active   (phy1_lane2_rx_active),
    .lane2_enable      (phy1_lane2_enable),
    .lane3_byte_clk    (phy1_lane3_byte_clk),
    .lane3_rx_data     (phy1_lane3_rx_data),
    .lane3_rx_valid    (phy1_lane3_rx_valid),
    .lane3_rx_active   (phy1_lane3_rx_active),
    .lane3_enable      (phy1_lane3_enable),
    .core_clk          (core_clock),
    .core_rst_n        (port_rst_n[1]),
    .cfg_lane_enable   (cfg_lane_enable[1]),
    .cfg_vc0_id        (cfg_vc0_id[1]),
    .cfg_vc1_id        (cfg_vc1_id[1]),
    .sts_ecc_corrected (partition_ecc_corrected[1]),
    .sts_header_error  (partition_header_error[1]),
    .sts_crc_error     (partition_crc_error[1]),
    .sts_deskew_error  (partition_deskew_error[1]),
    .sts_lane_overflow (partition_lane_overflow[1]),
    .sts_chirp_overrun (partition_chirp_overrun[1]),
    .sts_sequence_error (partition_sequence_error[1]),
    .sts_length_error  (partition_length_error[1]),
    .sts_chirp_good    (partition_chirp_good[1]),
    .sts_chirp_lost    (partition_chirp_lost[1]),
    .sts_lost_slot0    (partition_lost_slot0[1]),
    .sts_lost_slot1    (partition_lost_slot1[1]),
    .sts_frame_start   (partition_frame_start[1]),
    .sts_frame_slot    (partition_frame_slot[1]),
    .sts_frame_end     (),
    .res0_valid        (partition_res0_valid[1]),
    .res0_bin          (partition_res0_bin[1]),
    .res0_data         (partition_res0_data[1]),
    .res0_slot         (partition_res0_slot[1]),
    .res0_first        (partition_res0_first[1]),
    .res0_last         (partition_res0_last[1]),
    .res1_valid        (partition_res1_valid[1]),
    .res1_bin          (partition_res1_bin[1]),
    .res1_data         (partition_res1_data[1]),
    .res1_slot         (partition_res1_slot[1]),
    .res1_first        (partition_res1_first[1]),
    .res1_last         (partition_res1_last[1]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[1]),
    .scan_out          (scan_chain[2])
  );

  csirx_port u_port2 (
    .lane0_byte_clk    (phy2_lane0_byte_clk),
    .lane0_rx_data     (phy2_lane0_rx_data),
    .lane0_rx_valid    (phy2_lane0_rx_valid),
    .lane0_rx_active   (phy2_lane0_rx_active),
    .lane0_enable      (phy2_lane0_enable),
    .lane1_byte_clk    (phy2_lane1_byte_clk),
    .lane1_rx_data     (phy2_lane1_rx_data),
    .lane1_rx_valid    (phy2_lane1_rx_valid),
    .lane1_rx_active   (phy2_lane1_rx_active),
    .lane1_enable      (phy2_lane1_enable),
    .lane2_byte_clk    (phy2_lane2_byte_clk),
    .lane2_rx_data     (phy2_lane2_rx_data),
    .lane2_rx_valid    (phy2_lane2_rx_valid),
    .lane2_rx_active   (phy2_lane2_rx_active),
    .lane2_enable      (phy2_lane2_enable),
    .lane3_byte_clk    (phy2_lane3_byte_clk),
    .lane3_rx_data     (phy2_lane3_rx_data),
    .lane3_rx_valid    (phy2_lane3_rx_valid),
    .lane3_rx_active   (phy2_lane3_rx_active),
    .lane3_enable      (phy2_lane3_enable),
    .core_clk          (core_clock),
    .core_rst_n        (port_rst_n[2]),
    .cfg_lane_enable   (cfg_lane_enable[2]),
    .cfg_vc0_id        (cfg_vc0_id[2]),
    .cfg_vc1_id        (cfg_vc1_id[2]),
    .sts_ecc_corrected (partition_ecc_corrected[2]),
    .sts_header_error  (partition_header_error[2]),
    .sts_crc_error     (partition_crc_error[2]),
    .sts_deskew_error  (partition_deskew_error[2]),
    .sts_lane_overflow (partition_lane_overflow[2]),
    .sts_chirp_overrun (partition_chirp_overrun[2]),
    .sts_sequence_error (partition_sequence_error[2]),
    .sts_length_error  (partition_length_error[2]),
    .sts_chirp_good    (partition_chirp_good[2]),
    .sts_chirp_lost    (partition_chirp_lost[2]),
    .sts_lost_slot0    (partition_lost_slot0[2]),
    .sts_lost_slot1    (partition_lost_slot1[2]),
    .sts_frame_start   (partition_frame_start[2]),
    .sts_frame_slot    (partition_frame_slot[2]),
    .sts_frame_end     (),
    .res0_valid        (partition_res0_valid[2]),
    .res0_bin          (partition_res0_bin[2]),
    .res0_data         (partition_res0_data[2]),
    .res0_slot         (partition_res0_slot[2]),
    .res0_first        (partition_res0_first[2]),
    .res0_last         (partition_res0_last[2]),
    .res1_valid        (partition_res1_valid[2]),
    .res1_bin          (partition_res1_bin[2]),
    .res1_data         (partition_res1_data[2]),
    .res1_slot         (partition_res1_slot[2]),
    .res1_first        (partition_res1_first[2]),
    .res1_last         (partition_res1_last[2]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[2]),
    .scan_out          (scan_chain[3])
  );

  csirx_port u_port3 (
    .lane0_byte_clk    (phy3_lane0_byte_clk),
    .lane0_rx_data     (phy3_lane0_rx_data),
    .lane0_rx_valid    (phy3_lane0_rx_valid),
    .lane0_rx_active   (phy3_lane0_rx_active),
    .lane0_enable      (phy3_lane0_enable),
    .lane1_byte_clk    (phy3_lane1_byte_clk),
    .lane1_rx_data     (phy3_lane1_rx_data),
    .lane1_rx_valid    (phy3_lane1_rx_valid),
    .lane1_rx_active   (phy3_lane1_rx_active),
    .lane1_enable      (phy3_lane1_enable),
    .lane2_byte_clk    (phy3_lane2_byte_clk),
    .lane2_rx_data     (phy3_lane2_rx_data),
    .lane2_rx_valid    (phy3_lane2_rx_valid),
    .lane2_rx_active   (phy3_lane2_rx_active),
    .lane2_enable      (phy3_lane2_enable),
    .lane3_byte_clk    (phy3_lane3_byte_clk),
    .lane3_rx_data     (phy3_lane3_rx_data),
    .lane3_rx_valid    (phy3_lane3_rx_valid),
    .lane3_rx_active   (phy3_lane3_rx_active),
    .lane3_enable      (phy3_lane3_enable),
    .core_clk          (core_clock),
    .core_rst_n        (port_rst_n[3]),
    .cfg_lane_enable   (cfg_lane_enable[3]),
    .cfg_vc0_id        (cfg_vc0_id[3]),
    .cfg_vc1_id        (cfg_vc1_id[3]),
    .sts_ecc_corrected (partition_ecc_corrected[3]),
    .sts_header_error  (partition_header_error[3]),
    .sts_crc_error     (partition_crc_error[3]),
    .sts_deskew_error  (partition_deskew_error[3]),
    .sts_lane_overflow (partition_lane_overflow[3]),
    .sts_chirp_overrun (partition_chirp_overrun[3]),
    .sts_sequence_error (partition_sequence_error[3]),
    .sts_length_error  (partition_length_error[3]),
    .sts_chirp_good    (partition_chirp_good[3]),
    .sts_chirp_lost    (partition_chirp_lost[3]),
    .sts_lost_slot0    (partition_lost_slot0[3]),
    .sts_lost_slot1    (partition_lost_slot1[3]),
    .sts_frame_start   (partition_frame_start[3]),
    .sts_frame_slot    (partition_frame_slot[3]),
    .sts_frame_end     (),
    .res0_valid        (partition_res0_valid[3]),
    .res0_bin          (partition_res0_bin[3]),
    .res0_data         (partition_res0_data[3]),
    .res0_slot         (partition_res0_slot[3]),
    .res0_first        (partition_res0_first[3]),
    .res0_last         (partition_res0_last[3]),
    .res1_valid        (partition_res1_valid[3]),
    .res1_bin          (partition_res1_bin[3]),
    .res1_data         (partition_res1_data[3]),
    .res1_slot         (partition_res1_slot[3]),
    .res1_first        (partition_res1_first[3]),
    .res1_last         (partition_res1_last[3]),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_chain[3]),
    .scan_out          (scan_chain[4])
  );

  // BANK SETS
  csirx_bank_set #(.PORT(2'd0)) u_bank_set0 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .result_valid (result0_valid[0]),
    .result_bin   (result0_bin[0]),
    .result_data  (result0_data[0]),
    .result_slot  (result0_slot[0]),
    .read_valid   (read_valid),
    .read_port    (read_port),
    .read_address (read_address),
    .read_data0   (bank_read_data0[0]),
    .read_data1   (bank_read_data1[0])
  );

  csirx_bank_set #(.PORT(2'd0)) u_bank_set1 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .result_valid (result1_valid[0]),
    .result_bin   (result1_bin[0]),
    .result_data  (result1_data[0]),
    .result_slot  (result1_slot[0]),
    .read_valid   (read_valid),
    .read_port    (read_port),
    .read_address (read_address),
    .read_data0   (bank_read_data0[1]),
    .read_data1   (bank_read_data1[1])
  );

  csirx_bank_set #(.PORT(2'd1)) u_bank_set2 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .result_valid (result0_valid[1]),
    .result_bin   (result0_bin[1]),
    .result_data  (result0_data[1]),
    .result_slot  (result0_slot[1]),
    .read_valid   (read_valid),
    .read_port    (read_port),
    .read_address (read_address),
    .read_data0   (bank_read_data0[2]),
    .read_data1   (bank_read_data1[2])
  );

  csirx_bank_set #(.PORT(2'd1)) u_bank_set3 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .result_valid (result1_valid[1]),
    .result_bin   (result1_bin[1]),
    .result_data  (result1_data[1]),
    .result_slot  (result1_slot[1]),
    .read_valid   (read_valid),
    .read_port    (read_port),
    .read_address (read_address),
    .read_data0   (bank_read_data0[3]),
    .read_data1   (bank_read_data1[3])
  );

  csirx_bank_set #(.PORT(2'd2)) u_bank_set4 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .result_valid (result0_valid[2]),
    .result_bin   (result0_bin[2]),
    .result_data  (result0_data[2]),
    .result_slot  (result0_slot[2]),
    .read_valid   (read_valid),
    .read_port    (read_port),
    .read_address (read_address),
    .read_data0   (bank_read_data0[4]),
    .read_data1   (bank_read_data1[4])
  );

  csirx_bank_set #(.PORT(2'd2)) u_bank_set5 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .result_valid (result1_valid[2]),
    .result_bin   (result1_bin[2]),
    .result_data  (result1_data[2]),
    .result_slot  (result1_slot[2]),
    .read_valid   (read_valid),
    .read_port    (read_port),
    .read_address (read_address),
    .read_data0   (bank_read_data0[5]),
    .read_data1   (bank_read_data1[5])
  );

  csirx_bank_set #(.PORT(2'd3)) u_bank_set6 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .result_valid (result0_valid[3]),
    .result_bin   (result0_bin[3]),
    .result_data  (result0_data[3]),
    .result_slot  (result0_slot[3]),
    .read_valid   (read_valid),
    .read_port    (read_port),
    .read_address (read_address),
    .read_data0   (bank_read_data0[6]),
    .read_data1   (bank_read_data1[6])
  );

  csirx_bank_set #(.PORT(2'd3)) u_bank_set7 (
    .clk          (core_clock),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .result_valid (result1_valid[3]),
    .result_bin   (result1_bin[3]),
    .result_data  (result1_data[3]),
    .result_slot  (result1_slot[3]),
    .read_valid   (read_valid),
    .read_port    (read_port),
    .read_address (read_address),
    .read_data0   (bank_read_data0[7]),
    .read_data1   (bank_read_data1[7])
  );

  // READ SELECT
  // Each SRAM position is merged across the ports in the channel that its SRAMs face, so that
  // only the merged words travel north to the read port. Channel 0's words leave toward the
  // west half of the north pins, channel 1's toward the east half.
  csirx_read_select u_read_select0 (
    .nearest_data  (bank_read_data0[0]),
    .near_data     (bank_read_data0[2]),
    .far_data      (bank_read_data0[4]),
    .farthest_data (bank_read_data0[6]),
    .data          (position_data[0])
  );

  csirx_read_select u_read_select1 (
    .nearest_data  (bank_read_data1[0]),
    .near_data     (bank_read_data1[2]),
    .far_data      (bank_read_data1[4]),
    .farthest_data (bank_read_data1[6]),
    .data          (position_data[1])
  );

  csirx_read_select u_read_select2 (
    .nearest_data  (bank_read_data0[7]),
    .near_data     (bank_read_data0[5]),
    .far_data      (bank_read_data0[3]),
    .farthest_data (bank_read_data0[1]),
    .data          (position_data[2])
  );

  csirx_read_select u_read_select3 (
    .nearest_data  (bank_read_data1[7]),
    .near_data     (bank_read_data1[5]),
    .far_data      (bank_read_data1[3]),
    .farthest_data (bank_read_data1[1]),
    .data          (position_data[3])
  );

  // READ PORT
  csirx_read_port u_read_port (
    .clk           (core_clock),
    .rst_n         (core_reset_n),
    .scan_mode     (scan_mode),
    .dsp_req_valid (dsp_req_valid),
    .dsp_req_addr  (dsp_req_addr),
    .dsp_req_ready (dsp_req_ready),
    .dsp_rsp_valid (dsp_rsp_valid),
    .dsp_rsp_data  (dsp_rsp_data),
    .dsp_rsp_ready (dsp_rsp_ready),
    .read_valid    (read_valid),
    .read_port     (read_port),
    .read_address  (read_address),
    .channel0_ram0 (position_data[0]),
    .channel0_ram1 (position_data[1]),
    .channel1_ram0 (position_data[2]),
    .channel1_ram1 (position_data[3])
  );

  // REGISTERS
  csirx_axi_regs u_axi_regs (
    .clk            (axi_clock),
    .rst_n          (axi_reset_n),
    .core_rst_n     (core_reset_n),
    .core_rst_axi_n (core_reset_axi_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata),
    .s_axi_rresp    (s_axi_rresp),
    .irq            (irq),
    .write_toggle   (write_toggle),
    .write_address  (write_address),
    .write_data     (write_data),
    .write_strobe   (write_strobe),
    .read_address   (read_address_axi),
    .core_read_data (core_read_data),
    .write_taken    (write_taken),
    .irq_pending    (irq_pending)
  );

  csirx_core_regs u_core_regs (
    .clk                (core_clock),
    .rst_n              (core_reset_n),
    .scan_mode          (scan_mode),
    .write_toggle       (write_toggle),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .read_address       (read_address_axi),
    .read_data          (core_read_data),
    .write_taken        (write_taken),
    .irq_pending        (irq_pending),
    .cfg_lane_enable    (lane_enable),
    .cfg_vc0_id         (vc0_id),
    .cfg_vc1_id         (vc1_id),
    .sts_ecc_corrected  (ecc_corrected),
    .sts_header_error   (header_error),
    .sts_crc_error      (crc_error),
    .sts_deskew_error   (deskew_error),
    .sts_lane_overflow  (lane_overflow),
    .sts_chirp_overrun  (chirp_overrun),
    .sts_sequence_error (sequence_error),
    .sts_length_error   (length_error),
    .sts_chirp_good     (chirp_good),
    .sts_chirp_lost     (chirp_lost),
    .sts_lost_slot0     (lost_slot0),
    .sts_lost_slot1     (lost_slot1),
    .sts_frame_start    (frame_start),
    .sts_frame_slot     (frame_slot),
    .res0_first         (result0_first),
    .res0_last          (result0_last),
    .res0_slot          (result0_slot),
    .res1_first         (result1_first),
    .res1_last          (result1_last),
    .res1_slot          (result1_slot)
  );

endmodule
