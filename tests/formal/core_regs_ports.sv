// Clock-gated core registers against the release 1.2 registers, from one reset on.
module core_regs_ports (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         first,
  input  logic [0:0]   setting,
  input  logic [168:0] stimulus
);

  // INPUTS
  logic write_toggle;
  logic [11:2] write_address;
  logic [15:0] write_data;
  logic [3:0] write_strobe;
  logic [11:2] read_address;
  logic [3:0] sts_ecc_corrected;
  logic [3:0] sts_header_error;
  logic [3:0][1:0] sts_crc_error;
  logic [3:0] sts_deskew_error;
  logic [3:0][3:0] sts_lane_overflow;
  logic [3:0][1:0] sts_chirp_overrun;
  logic [3:0] sts_sequence_error;
  logic [3:0] sts_length_error;
  logic [3:0][1:0] sts_chirp_good;
  logic [3:0][1:0] sts_chirp_lost;
  logic [3:0][1:0] sts_lost_slot0;
  logic [3:0][1:0] sts_lost_slot1;
  logic [3:0] sts_frame_start;
  logic [3:0][1:0] sts_frame_slot;
  logic [3:0] res0_first;
  logic [3:0] res0_last;
  logic [3:0][1:0] res0_slot;
  logic [3:0] res1_first;
  logic [3:0] res1_last;
  logic [3:0][1:0] res1_slot;

  assign {write_toggle,
          write_address,
          write_data,
          write_strobe,
          read_address,
          sts_ecc_corrected,
          sts_header_error,
          sts_crc_error,
          sts_deskew_error,
          sts_lane_overflow,
          sts_chirp_overrun,
          sts_sequence_error,
          sts_length_error,
          sts_chirp_good,
          sts_chirp_lost,
          sts_lost_slot0,
          sts_lost_slot1,
          sts_frame_start,
          sts_frame_slot,
          res0_first,
          res0_last,
          res0_slot,
          res1_first,
          res1_last,
          res1_slot} = stimulus;

  // DESIGNS
  logic [31:0] read_data [2];
  logic write_taken [2];
  logic irq_pending [2];
  logic [3:0][3:0] cfg_lane_enable [2];
  logic [3:0][1:0] cfg_vc0_id [2];
  logic [3:0][1:0] cfg_vc1_id [2];

  csirx_core_regs gated (
    .clk                (clk),
    .rst_n              (rst_n),
    .scan_mode          (1'b0),
    .write_toggle       (write_toggle),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .read_address       (read_address),
    .sts_ecc_corrected  (sts_ecc_corrected),
    .sts_header_error   (sts_header_error),
    .sts_crc_error      (sts_crc_error),
    .sts_deskew_error   (sts_deskew_error),
    .sts_lane_overflow  (sts_lane_overflow),
    .sts_chirp_overrun  (sts_chirp_overrun),
    .sts_sequence_error (sts_sequence_error),
    .sts_length_error   (sts_length_error),
    .sts_chirp_good     (sts_chirp_good),
    .sts_chirp_lost     (sts_chirp_lost),
    .sts_lost_slot0     (sts_lost_slot0),
    .sts_lost_slot1     (sts_lost_slot1),
    .sts_frame_start    (sts_frame_start),
    .sts_frame_slot     (sts_frame_slot),
    .res0_first         (res0_first),
    .res0_last          (res0_last),
    .res0_slot          (res0_slot),
    .res1_first         (res1_first),
    .res1_last          (res1_last),
    .res1_slot          (res1_slot),
    .read_data          (read_data[0]),
    .write_taken        (write_taken[0]),
    .irq_pending        (irq_pending[0]),
    .cfg_lane_enable    (cfg_lane_enable[0]),
    .cfg_vc0_id         (cfg_vc0_id[0]),
    .cfg_vc1_id         (cfg_vc1_id[0])
  );

  csirx_core_regs_release released (
    .clk                (clk),
    .rst_n              (rst_n),
    .write_toggle       (write_toggle),
    .write_address      (write_address),
    .write_data         (write_data),
    .write_strobe       (write_strobe),
    .read_address       (read_address),
    .sts_ecc_corrected  (sts_ecc_corrected),
    .sts_header_error   (sts_header_error),
    .sts_crc_error      (sts_crc_error),
    .sts_deskew_error   (sts_deskew_error),
    .sts_lane_overflow  (sts_lane_overflow),
    .sts_chirp_overrun  (sts_chirp_overrun),
    .sts_sequence_error (sts_sequence_error),
    .sts_length_error   (sts_length_error),
    .sts_chirp_good     (sts_chirp_good),
    .sts_chirp_lost     (sts_chirp_lost),
    .sts_lost_slot0     (sts_lost_slot0),
    .sts_lost_slot1     (sts_lost_slot1),
    .sts_frame_start    (sts_frame_start),
    .sts_frame_slot     (sts_frame_slot),
    .res0_first         (res0_first),
    .res0_last          (res0_last),
    .res0_slot          (res0_slot),
    .res1_first         (res1_first),
    .res1_last          (res1_last),
    .res1_slot          (res1_slot),
    .read_data          (read_data[1]),
    .write_taken        (write_taken[1]),
    .irq_pending        (irq_pending[1]),
    .cfg_lane_enable    (cfg_lane_enable[1]),
    .cfg_vc0_id         (cfg_vc0_id[1]),
    .cfg_vc1_id         (cfg_vc1_id[1])
  );

  // START STATE
  always_comb begin
    if (first) begin
      reset_first: assume (!rst_n);
    end
  end

  // PORTS
  always_comb begin
    same_read_data: assert (read_data[0] == read_data[1]);
    same_write_taken: assert (write_taken[0] == write_taken[1]);
    same_irq_pending: assert (irq_pending[0] == irq_pending[1]);
    same_cfg_lane_enable: assert (cfg_lane_enable[0] == cfg_lane_enable[1]);
    same_cfg_vc0_id: assert (cfg_vc0_id[0] == cfg_vc0_id[1]);
    same_cfg_vc1_id: assert (cfg_vc1_id[0] == cfg_vc1_id[1]);
  end

  // REGISTERS
  // Every register of the two designs is equal, which makes the induction close.
  always_comb begin
    assert (gated.toggle_seen_q == released.toggle_seen_q);
    assert (gated.write_taken_q == released.write_taken_q);
    assert (gated.irq_enable_write_q == released.irq_enable_write_q);
    assert (gated.irq_enable_q == released.irq_enable_q);
    assert (gated.control_write_q == released.control_write_q);
    assert (gated.slot_clear_q == released.slot_clear_q);
    assert (gated.error_clear_q == released.error_clear_q);
    assert (gated.counter_clear_q == released.counter_clear_q);
    assert (gated.u_port_status0.ecc_q == released.u_port_status0.ecc_q);
    assert (gated.u_port_status0.header_q == released.u_port_status0.header_q);
    assert (gated.u_port_status0.crc_q == released.u_port_status0.crc_q);
    assert (gated.u_port_status0.deskew_q == released.u_port_status0.deskew_q);
    assert (gated.u_port_status0.overflow_q == released.u_port_status0.overflow_q);
    assert (gated.u_port_status0.admission_q == released.u_port_status0.admission_q);
    assert (gated.u_port_status0.sequence_q == released.u_port_status0.sequence_q);
    assert (gated.u_port_status0.length_q == released.u_port_status0.length_q);
    assert (gated.u_port_status0.good_q == released.u_port_status0.good_q);
    assert (gated.u_port_status0.lost_event_q == released.u_port_status0.lost_event_q);
    assert (gated.u_port_status0.lost_slot0_q == released.u_port_status0.lost_slot0_q);
    assert (gated.u_port_status0.lost_slot1_q == released.u_port_status0.lost_slot1_q);
    assert (gated.u_port_status0.frame_start_q == released.u_port_status0.frame_start_q);
    assert (gated.u_port_status0.frame_slot_in_q == released.u_port_status0.frame_slot_in_q);
    assert (gated.u_port_status0.first0_q == released.u_port_status0.first0_q);
    assert (gated.u_port_status0.last0_q == released.u_port_status0.last0_q);
    assert (gated.u_port_status0.slot0_q == released.u_port_status0.slot0_q);
    assert (gated.u_port_status0.first1_q == released.u_port_status0.first1_q);
    assert (gated.u_port_status0.last1_q == released.u_port_status0.last1_q);
    assert (gated.u_port_status0.slot1_q == released.u_port_status0.slot1_q);
    assert (gated.u_port_status0.lane_enable_q == released.u_port_status0.lane_enable_q);
    assert (gated.u_port_status0.vc0_q == released.u_port_status0.vc0_q);
    assert (gated.u_port_status0.vc1_q == released.u_port_status0.vc1_q);
    assert (gated.u_port_status0.full_q == released.u_port_status0.full_q);
    assert (gated.u_port_status0.lost_q == released.u_port_status0.lost_q);
    assert (gated.u_port_status0.slot_overrun_q == released.u_port_status0.slot_overrun_q);
    assert (gated.u_port_status0.error_q == released.u_port_status0.error_q);
    assert (gated.u_port_status0.frame_slot_q == released.u_port_status0.frame_slot_q);
    assert (gated.u_port_status0.frame_count_q == released.u_port_status0.frame_count_q);
    assert (gated.u_port_status0.u_ecc_counter.count_q == released.u_port_status0.u_ecc_counter.count_q);
    assert (gated.u_port_status0.u_header_counter.count_q == released.u_port_status0.u_header_counter.count_q);
    assert (gated.u_port_status0.u_crc_counter.count_q == released.u_port_status0.u_crc_counter.count_q);
    assert (gated.u_port_status0.u_deskew_counter.count_q == released.u_port_status0.u_deskew_counter.count_q);
    assert (gated.u_port_status0.u_overrun_counter.count_q == released.u_port_status0.u_overrun_counter.count_q);
    assert (gated.u_port_status0.u_chirp_counter.count_q == released.u_port_status0.u_chirp_counter.count_q);
    assert (gated.u_port_status1.ecc_q == released.u_port_status1.ecc_q);
    assert (gated.u_port_status1.header_q == released.u_port_status1.header_q);
    assert (gated.u_port_status1.crc_q == released.u_port_status1.crc_q);
    assert (gated.u_port_status1.deskew_q == released.u_port_status1.deskew_q);
    assert (gated.u_port_status1.overflow_q == released.u_port_status1.overflow_q);
    assert (gated.u_port_status1.admission_q == released.u_port_status1.admission_q);
    assert (gated.u_port_status1.sequence_q == released.u_port_status1.sequence_q);
    assert (gated.u_port_status1.length_q == released.u_port_status1.length_q);
    assert (gated.u_port_status1.good_q == released.u_port_status1.good_q);
    assert (gated.u_port_status1.lost_event_q == released.u_port_status1.lost_event_q);
    assert (gated.u_port_status1.lost_slot0_q == released.u_port_status1.lost_slot0_q);
    assert (gated.u_port_status1.lost_slot1_q == released.u_port_status1.lost_slot1_q);
    assert (gated.u_port_status1.frame_start_q == released.u_port_status1.frame_start_q);
    assert (gated.u_port_status1.frame_slot_in_q == released.u_port_status1.frame_slot_in_q);
    assert (gated.u_port_status1.first0_q == released.u_port_status1.first0_q);
    assert (gated.u_port_status1.last0_q == released.u_port_status1.last0_q);
    assert (gated.u_port_status1.slot0_q == released.u_port_status1.slot0_q);
    assert (gated.u_port_status1.first1_q == released.u_port_status1.first1_q);
    assert (gated.u_port_status1.last1_q == released.u_port_status1.last1_q);
    assert (gated.u_port_status1.slot1_q == released.u_port_status1.slot1_q);
    assert (gated.u_port_status1.lane_enable_q == released.u_port_status1.lane_enable_q);
    assert (gated.u_port_status1.vc0_q == released.u_port_status1.vc0_q);
    assert (gated.u_port_status1.vc1_q == released.u_port_status1.vc1_q);
    assert (gated.u_port_status1.full_q == released.u_port_status1.full_q);
    assert (gated.u_port_status1.lost_q == released.u_port_status1.lost_q);
    assert (gated.u_port_status1.slot_overrun_q == released.u_port_status1.slot_overrun_q);
    assert (gated.u_port_status1.error_q == released.u_port_status1.error_q);
    assert (gated.u_port_status1.frame_slot_q == released.u_port_status1.frame_slot_q);
    assert (gated.u_port_status1.frame_count_q == released.u_port_status1.frame_count_q);
    assert (gated.u_port_status1.u_ecc_counter.count_q == released.u_port_status1.u_ecc_counter.count_q);
    assert (gated.u_port_status1.u_header_counter.count_q == released.u_port_status1.u_header_counter.count_q);
    assert (gated.u_port_status1.u_crc_counter.count_q == released.u_port_status1.u_crc_counter.count_q);
    assert (gated.u_port_status1.u_deskew_counter.count_q == released.u_port_status1.u_deskew_counter.count_q);
    assert (gated.u_port_status1.u_overrun_counter.count_q == released.u_port_status1.u_overrun_counter.count_q);
    assert (gated.u_port_status1.u_chirp_counter.count_q == released.u_port_status1.u_chirp_counter.count_q);
    assert (gated.u_port_status2.ecc_q == released.u_port_status2.ecc_q);
    assert (gated.u_port_status2.header_q == released.u_port_status2.header_q);
    assert (gated.u_port_status2.crc_q == released.u_port_status2.crc_q);
    assert (gated.u_port_status2.deskew_q == released.u_port_status2.deskew_q);
    assert (gated.u_port_status2.overflow_q == released.u_port_status2.overflow_q);
    assert (gated.u_port_status2.admission_q == released.u_port_status2.admission_q);
    assert (gated.u_port_status2.sequence_q == released.u_port_status2.sequence_q);
    assert (gated.u_port_status2.length_q == released.u_port_status2.length_q);
    assert (gated.u_port_status2.good_q == released.u_port_status2.good_q);
    assert (gated.u_port_status2.lost_event_q == released.u_port_status2.lost_event_q);
    assert (gated.u_port_status2.lost_slot0_q == released.u_port_status2.lost_slot0_q);
    assert (gated.u_port_status2.lost_slot1_q == released.u_port_status2.lost_slot1_q);
    assert (gated.u_port_status2.frame_start_q == released.u_port_status2.frame_start_q);
    assert (gated.u_port_status2.frame_slot_in_q == released.u_port_status2.frame_slot_in_q);
    assert (gated.u_port_status2.first0_q == released.u_port_status2.first0_q);
    assert (gated.u_port_status2.last0_q == released.u_port_status2.last0_q);
    assert (gated.u_port_status2.slot0_q == released.u_port_status2.slot0_q);
    assert (gated.u_port_status2.first1_q == released.u_port_status2.first1_q);
    assert (gated.u_port_status2.last1_q == released.u_port_status2.last1_q);
    assert (gated.u_port_status2.slot1_q == released.u_port_status2.slot1_q);
    assert (gated.u_port_status2.lane_enable_q == released.u_port_status2.lane_enable_q);
    assert (gated.u_port_status2.vc0_q == released.u_port_status2.vc0_q);
    assert (gated.u_port_status2.vc1_q == released.u_port_status2.vc1_q);
    assert (gated.u_port_status2.full_q == released.u_port_status2.full_q);
    assert (gated.u_port_status2.lost_q == released.u_port_status2.lost_q);
    assert (gated.u_port_status2.slot_overrun_q == released.u_port_status2.slot_overrun_q);
    assert (gated.u_port_status2.error_q == released.u_port_status2.error_q);
    assert (gated.u_port_status2.frame_slot_q == released.u_port_status2.frame_slot_q);
    assert (gated.u_port_status2.frame_count_q == released.u_port_status2.frame_count_q);
    assert (gated.u_port_status2.u_ecc_counter.count_q == released.u_port_status2.u_ecc_counter.count_q);
    assert (gated.u_port_status2.u_header_counter.count_q == released.u_port_status2.u_header_counter.count_q);
    assert (gated.u_port_status2.u_crc_counter.count_q == released.u_port_status2.u_crc_counter.count_q);
    assert (gated.u_port_status2.u_deskew_counter.count_q == released.u_port_status2.u_deskew_counter.count_q);
    assert (gated.u_port_status2.u_overrun_counter.count_q == released.u_port_status2.u_overrun_counter.count_q);
    assert (gated.u_port_status2.u_chirp_counter.count_q == released.u_port_status2.u_chirp_counter.count_q);
    assert (gated.u_port_status3.ecc_q == released.u_port_status3.ecc_q);
    assert (gated.u_port_status3.header_q == released.u_port_status3.header_q);
    assert (gated.u_port_status3.crc_q == released.u_port_status3.crc_q);
    assert (gated.u_port_status3.deskew_q == released.u_port_status3.deskew_q);
    assert (gated.u_port_status3.overflow_q == released.u_port_status3.overflow_q);
    assert (gated.u_port_status3.admission_q == released.u_port_status3.admission_q);
    assert (gated.u_port_status3.sequence_q == released.u_port_status3.sequence_q);
    assert (gated.u_port_status3.length_q == released.u_port_status3.length_q);
    assert (gated.u_port_status3.good_q == released.u_port_status3.good_q);
    assert (gated.u_port_status3.lost_event_q == released.u_port_status3.lost_event_q);
    assert (gated.u_port_status3.lost_slot0_q == released.u_port_status3.lost_slot0_q);
    assert (gated.u_port_status3.lost_slot1_q == released.u_port_status3.lost_slot1_q);
    assert (gated.u_port_status3.frame_start_q == released.u_port_status3.frame_start_q);
    assert (gated.u_port_status3.frame_slot_in_q == released.u_port_status3.frame_slot_in_q);
    assert (gated.u_port_status3.first0_q == released.u_port_status3.first0_q);
    assert (gated.u_port_status3.last0_q == released.u_port_status3.last0_q);
    assert (gated.u_port_status3.slot0_q == released.u_port_status3.slot0_q);
    assert (gated.u_port_status3.first1_q == released.u_port_status3.first1_q);
    assert (gated.u_port_status3.last1_q == released.u_port_status3.last1_q);
    assert (gated.u_port_status3.slot1_q == released.u_port_status3.slot1_q);
    assert (gated.u_port_status3.lane_enable_q == released.u_port_status3.lane_enable_q);
    assert (gated.u_port_status3.vc0_q == released.u_port_status3.vc0_q);
    assert (gated.u_port_status3.vc1_q == released.u_port_status3.vc1_q);
    assert (gated.u_port_status3.full_q == released.u_port_status3.full_q);
    assert (gated.u_port_status3.lost_q == released.u_port_status3.lost_q);
    assert (gated.u_port_status3.slot_overrun_q == released.u_port_status3.slot_overrun_q);
    assert (gated.u_port_status3.error_q == released.u_port_status3.error_q);
    assert (gated.u_port_status3.frame_slot_q == released.u_port_status3.frame_slot_q);
    assert (gated.u_port_status3.frame_count_q == released.u_port_status3.frame_count_q);
    assert (gated.u_port_status3.u_ecc_counter.count_q == released.u_port_status3.u_ecc_counter.count_q);
    assert (gated.u_port_status3.u_header_counter.count_q == released.u_port_status3.u_header_counter.count_q);
    assert (gated.u_port_status3.u_crc_counter.count_q == released.u_port_status3.u_crc_counter.count_q);
    assert (gated.u_port_status3.u_deskew_counter.count_q == released.u_port_status3.u_deskew_counter.count_q);
    assert (gated.u_port_status3.u_overrun_counter.count_q == released.u_port_status3.u_overrun_counter.count_q);
    assert (gated.u_port_status3.u_chirp_counter.count_q == released.u_port_status3.u_chirp_counter.count_q);
  end

endmodule
