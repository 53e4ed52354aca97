// Registers at one partition's north edge: its reset stage, configuration out, status and results in.
module csirx_port_edge (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        scan_rst_n,            // core_rst_n pin
  output logic        port_rst_n,

  // CONFIGURATION
  input  logic [3:0]  lane_enable,
  input  logic [1:0]  vc0_id,
  input  logic [1:0]  vc1_id,
  output logic [3:0]  cfg_lane_enable,
  output logic [1:0]  cfg_vc0_id,
  output logic [1:0]  cfg_vc1_id,

  // STATUS FROM THE PARTITION
  input  logic        sts_ecc_corrected,
  input  logic        sts_header_error,
  input  logic [1:0]  sts_crc_error,
  input  logic        sts_deskew_error,
  input  logic [3:0]  sts_lane_overflow,
  input  logic [1:0]  sts_chirp_overrun,
  input  logic        sts_sequence_error,
  input  logic        sts_length_error,
  input  logic [1:0]  sts_chirp_good,
  input  logic [1:0]  sts_chirp_lost,
  input  logic [1:0]  sts_lost_slot0,
  input  logic [1:0]  sts_lost_slot1,
  input  logic        sts_frame_start,
  input  logic [1:0]  sts_frame_slot,

  // RESULTS FROM THE PARTITION
  input  logic        res0_valid,
  input  logic [7:0]  res0_bin,
  input  logic [31:0] res0_data,
  input  logic [1:0]  res0_slot,
  input  logic        res0_first,
  input  logic        res0_last,
  input  logic        res1_valid,
  input  logic [7:0]  res1_bin,
  input  logic [31:0] res1_data,
  input  logic [1:0]  res1_slot,
  input  logic        res1_first,
  input  logic        res1_last,

  // REGISTERED STATUS
  output logic        ecc_corrected,
  output logic        header_error,
  output logic [1:0]  crc_error,
  output logic        deskew_error,
  output logic [3:0]  lane_overflow,
  output logic [1:0]  chirp_overrun,
  output logic        sequence_error,
  output logic        length_error,
  output logic [1:0]  chirp_good,
  output logic [1:0]  chirp_lost,
  output logic [1:0]  lost_slot0,
  output logic [1:0]  lost_slot1,
  output logic        frame_start,
  output logic [1:0]  frame_slot,

  // REGISTERED RESULTS
  output logic        result0_valid,
  output logic [7:0]  result0_bin,
  output logic [31:0] result0_data,
  output logic [1:0]  result0_slot,
  output logic        result0_first,
  output logic        result0_last,
  output logic        result1_valid,
  output logic [7:0]  result1_bin,
  output logic [31:0] result1_data,
  output logic [1:0]  result1_slot,
  output logic        result1_first,
  output logic        result1_last
);

  logic port_reset_q;

  // RESET STAGE
  // In scan mode the tester holds the reset pin inactive, and the pin replaces this stage so
  // that shifted data never resets the partition.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_reset_q <= 1'b0;
    end else begin
      port_reset_q <= 1'b1;
    end
  end

  assign port_rst_n = scan_mode ? scan_rst_n : port_reset_q;

  // CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_lane_enable <= 4'd0;
      cfg_vc0_id <= 2'd0;
      cfg_vc1_id <= 2'd1;
    end else begin
      cfg_lane_enable <= lane_enable;
      cfg_vc0_id <= vc0_id;
      cfg_vc1_id <= vc1_id;
    end
  end

  // STATUS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected <= 1'b0;
      header_error <= 1'b0;
      crc_error <= '0;
      deskew_error <= 1'b0;
      lane_overflow <= '0;
      chirp_overrun <= '0;
      sequence_error <= 1'b0;
      length_error <= 1'b0;
      chirp_good <= '0;
      chirp_lost <= '0;
      lost_slot0 <= '0;
      lost_slot1 <= '0;
      frame_start <= 1'b0;
      frame_slot <= '0;
    end else begin
      ecc_corrected <= sts_ecc_corrected;
      header_error <= sts_header_error;
      crc_error <= sts_crc_error;
      deskew_error <= sts_deskew_error;
      lane_overflow <= sts_lane_overflow;
      chirp_overrun <= sts_chirp_overrun;
      sequence_error <= sts_sequence_error;
      length_error <= sts_length_error;
      chirp_good <= sts_chirp_good;
      chirp_lost <= sts_chirp_lost;
      lost_slot0 <= sts_lost_slot0;
      lost_slot1 <= sts_lost_slot1;
      frame_start <= sts_frame_start;
      frame_slot <= sts_frame_slot;
    end
  end

  // RESULTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result0_valid <= 1'b0;
      result0_bin <= '0;
      result0_data <= '0;
      result0_slot <= '0;
      result0_first <= 1'b0;
      result0_last <= 1'b0;
      result1_valid <= 1'b0;
      result1_bin <= '0;
      result1_data <= '0;
      result1_slot <= '0;
      result1_first <= 1'b0;
      result1_last <= 1'b0;
    end else begin
      result0_valid <= res0_valid;
      result0_bin <= res0_bin;
      result0_data <= res0_data;
      result0_slot <= res0_slot;
      result0_first <= res0_valid & res0_first;
      result0_last <= res0_valid & res0_last;
      result1_valid <= res1_valid;
      result1_bin <= res1_bin;
      result1_data <= res1_data;
      result1_slot <= res1_slot;
      result1_first <= res1_valid & res1_first;
      result1_last <= res1_valid & res1_last;
    end
  end

endmodule
