// Release 1.4 register files against release 1.3, from one reset on, with the new IRQ_STATUS rule.
module eco_regs_ports (
  input  logic         clk,
  input  logic         axi_clk,
  input  logic [2:0]   resets,
  input  logic         first,
  input  logic [193:0] stimulus
);

  // LEVEL
  // The change sits in csirx_port_status, whose any_error reaches only irq_pending and read_data
  // of csirx_core_regs. Both go to csirx_axi_regs alone, so the two register files together hold
  // every port and register that the change can reach, and irq and s_axi_rdata are compared at
  // the block's own pins.

  // INPUTS
  logic        core_rst_n;
  logic        axi_rst_n;
  logic        core_rst_axi_n;
  logic        s_axi_awvalid;
  logic [11:0] s_axi_awaddr;
  logic        s_axi_wvalid;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bready;
  logic        s_axi_arvalid;
  logic [11:0] s_axi_araddr;
  logic        s_axi_rready;
  logic        scan_mode;
  logic [3:0]  sts_ecc_corrected;
  logic [3:0]  sts_header_error;
  logic [3:0][1:0] sts_crc_error;
  logic [3:0]  sts_deskew_error;
  logic [3:0][3:0] sts_lane_overflow;
  logic [3:0][1:0] sts_chirp_overrun;
  logic [3:0]  sts_sequence_error;
  logic [3:0]  sts_length_error;
  logic [3:0][1:0] sts_chirp_good;
  logic [3:0][1:0] sts_chirp_lost;
  logic [3:0][1:0] sts_lost_slot0;
  logic [3:0][1:0] sts_lost_slot1;
  logic [3:0]  sts_frame_start;
  logic [3:0][1:0] sts_frame_slot;
  logic [3:0]  res0_first;
  logic [3:0]  res0_last;
  logic [3:0][1:0] res0_slot;
  logic [3:0]  res1_first;
  logic [3:0]  res1_last;
  logic [3:0][1:0] res1_slot;

  assign {core_rst_axi_n, axi_rst_n, core_rst_n} = resets;

  assign {s_axi_awvalid,
          s_axi_awaddr,
          s_axi_wvalid,
          s_axi_wdata,
          s_axi_wstrb,
          s_axi_bready,
          s_axi_arvalid,
          s_axi_araddr,
          s_axi_rready,
          scan_mode,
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
  // Index 0 is release 1.3 and index 1 the patched copy.
  logic            s_axi_awready [2];
  logic            s_axi_wready [2];
  logic            s_axi_bvalid [2];
  logic [1:0]      s_axi_bresp [2];
  logic            s_axi_arready [2];
  logic            s_axi_rvalid [2];
  logic [31:0]     s_axi_rdata [2];
  logic [1:0]      s_axi_rresp [2];
  logic            irq [2];
  logic            write_toggle [2];
  logic [11:2]     write_address [2];
  logic [15:0]     write_data [2];
  logic [3:0]      write_strobe [2];
  logic [11:2]     read_address [2];
  logic [31:0]     read_data [2];
  logic            write_taken [2];
  logic            irq_pending [2];
  logic [3:0][3:0] cfg_lane_enable [2];
  logic [3:0][1:0] cfg_vc0_id [2];
  logic [3:0][1:0] cfg_vc1_id [2];

  csirx_axi_regs released_axi (
    .clk            (axi_clk),
    .rst_n          (axi_rst_n),
    .core_rst_n     (core_rst_n),
    .core_rst_axi_n (core_rst_axi_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready[0]),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready[0]),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid[0]),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp[0]),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready[0]),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid[0]),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata[0]),
    .s_axi_rresp    (s_axi_rresp[0]),
    .irq            (irq[0]),
    .write_toggle   (write_toggle[0]),
    .write_address  (write_address[0]),
    .write_data     (write_data[0]),
    .write_strobe   (write_strobe[0]),
    .read_address   (read_address[0]),
    .core_read_data (read_data[0]),
    .write_taken    (write_taken[0]),
    .irq_pending    (irq_pending[0])
  );

  csirx_core_regs released_core (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .write_toggle       (write_toggle[0]),
    .write_address      (write_address[0]),
    .write_data         (write_data[0]),
    .write_strobe       (write_strobe[0]),
    .read_address       (read_address[0]),
    .read_data          (read_data[0]),
    .write_taken        (write_taken[0]),
    .irq_pending        (irq_pending[0]),
    .cfg_lane_enable    (cfg_lane_enable[0]),
    .cfg_vc0_id         (cfg_vc0_id[0]),
    .cfg_vc1_id         (cfg_vc1_id[0]),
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
    .res1_slot          (res1_slot)
  );

  csirx_axi_regs_eco patched_axi (
    .clk            (axi_clk),
    .rst_n          (axi_rst_n),
    .core_rst_n     (core_rst_n),
    .core_rst_axi_n (core_rst_axi_n),
    .s_axi_awvalid  (s_axi_awvalid),
    .s_axi_awready  (s_axi_awready[1]),
    .s_axi_awaddr   (s_axi_awaddr),
    .s_axi_wvalid   (s_axi_wvalid),
    .s_axi_wready   (s_axi_wready[1]),
    .s_axi_wdata    (s_axi_wdata),
    .s_axi_wstrb    (s_axi_wstrb),
    .s_axi_bvalid   (s_axi_bvalid[1]),
    .s_axi_bready   (s_axi_bready),
    .s_axi_bresp    (s_axi_bresp[1]),
    .s_axi_arvalid  (s_axi_arvalid),
    .s_axi_arready  (s_axi_arready[1]),
    .s_axi_araddr   (s_axi_araddr),
    .s_axi_rvalid   (s_axi_rvalid[1]),
    .s_axi_rready   (s_axi_rready),
    .s_axi_rdata    (s_axi_rdata[1]),
    .s_axi_rresp    (s_axi_rresp[1]),
    .irq            (irq[1]),
    .write_toggle   (write_toggle[1]),
    .write_address  (write_address[1]),
    .write_data     (write_data[1]),
    .write_strobe   (write_strobe[1]),
    .read_address   (read_address[1]),
    .core_read_data (read_data[1]),
    .write_taken    (write_taken[1]),
    .irq_pending    (irq_pending[1])
  );

  csirx_core_regs_eco patched_core (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .scan_mode          (scan_mode),
    .write_toggle       (write_toggle[1]),
    .write_address      (write_address[1]),
    .write_data         (write_data[1]),
    .write_strobe       (write_strobe[1]),
    .read_address       (read_address[1]),
    .read_data          (read_data[1]),
    .write_taken        (write_taken[1]),
    .irq_pending        (irq_pending[1]),
    .cfg_lane_enable    (cfg_lane_enable[1]),
    .cfg_vc0_id         (cfg_vc0_id[1]),
    .cfg_vc1_id         (cfg_vc1_id[1]),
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
    .res1_slot          (res1_slot)
  );

  // START STATE
  always_comb begin
    if (first) begin
      reset_first: assume (!core_rst_n && !axi_rst_n && !core_rst_axi_n);
    end
  end

  // IRQ_STATUS RULES
  // Release 1.3 takes every ERROR_FLAGS bit of a port, release 1.4 bits [11:1] alone.
  logic [3:0] old_error;
  logic [3:0] new_error;
  logic [3:0] old_full;
  logic [3:0] new_full;
  logic [7:0] old_irq_status;
  logic [7:0] new_irq_status;
  logic       old_irq_next;
  logic       new_irq_next;
  logic       status_read;

  assign old_error = {|released_core.u_port_status3.error_q,
                      |released_core.u_port_status2.error_q,
                      |released_core.u_port_status1.error_q,
                      |released_core.u_port_status0.error_q};
  assign new_error = {|patched_core.u_port_status3.error_q[11:1],
                      |patched_core.u_port_status2.error_q[11:1],
                      |patched_core.u_port_status1.error_q[11:1],
                      |patched_core.u_port_status0.error_q[11:1]};
  assign old_full = {|released_core.u_port_status3.full_q,
                     |released_core.u_port_status2.full_q,
                     |released_core.u_port_status1.full_q,
                     |released_core.u_port_status0.full_q};
  assign new_full = {|patched_core.u_port_status3.full_q,
                     |patched_core.u_port_status2.full_q,
                     |patched_core.u_port_status1.full_q,
                     |patched_core.u_port_status0.full_q};
  assign old_irq_status = {old_error, old_full};
  assign new_irq_status = {new_error, new_full};
  assign old_irq_next = |(old_irq_status & released_core.irq_enable_q);
  assign new_irq_next = |(new_irq_status & patched_core.irq_enable_q);

  // Page 0, word 2 (byte address 0x008)
  assign status_read = read_address[0] == 10'h002;

  // CORE SIDE
  always_comb begin
    old_rule_irq_pending: assert (irq_pending[0] == old_irq_next);
    new_rule_irq_pending: assert (irq_pending[1] == new_irq_next);
    if (status_read) begin
      old_rule_read_data: assert (read_data[0] == {24'd0, old_irq_status});
      new_rule_read_data: assert (read_data[1] == {24'd0, new_irq_status});
      same_read_data_other_bits: assert (read_data[1][31:8] == read_data[0][31:8] && read_data[1][3:0] == read_data[0][3:0]);
    end else begin
      same_read_data: assert (read_data[1] == read_data[0]);
    end
    same_write_taken: assert (write_taken[1] == write_taken[0]);
    same_cfg_lane_enable: assert (cfg_lane_enable[1] == cfg_lane_enable[0]);
    same_cfg_vc0_id: assert (cfg_vc0_id[1] == cfg_vc0_id[0]);
    same_cfg_vc1_id: assert (cfg_vc1_id[1] == cfg_vc1_id[0]);
  end

  // AXI SIDE
  // irq and s_axi_rdata are registers on axi_clk, so their expected values are registered here
  // the same way. The read data that the patched copy must return is release 1.3's with the new
  // rule in bits [7:4] of IRQ_STATUS.
  logic        old_irq_q;
  logic        new_irq_q;
  logic [31:0] new_read_data;
  logic [31:0] new_rdata_q;

  assign new_read_data = status_read ? {read_data[0][31:8], new_error, read_data[0][3:0]} : read_data[0];

  always_ff @(posedge axi_clk or negedge axi_rst_n) begin
    if (!axi_rst_n) begin
      old_irq_q <= 1'b0;
      new_irq_q <= 1'b0;
      new_rdata_q <= '0;
    end else begin
      old_irq_q <= old_irq_next;
      new_irq_q <= new_irq_next;
      if (released_axi.read_pending_q) begin
        new_rdata_q <= new_read_data;
      end
    end
  end

  always_comb begin
    old_rule_irq: assert (irq[0] == old_irq_q);
    new_rule_irq: assert (irq[1] == new_irq_q);
    new_rule_rdata: assert (s_axi_rdata[1] == new_rdata_q);
    same_rdata_other_bits: assert (s_axi_rdata[1][31:8] == s_axi_rdata[0][31:8] && s_axi_rdata[1][3:0] == s_axi_rdata[0][3:0]);
    same_awready: assert (s_axi_awready[1] == s_axi_awready[0]);
    same_wready: assert (s_axi_wready[1] == s_axi_wready[0]);
    same_bvalid: assert (s_axi_bvalid[1] == s_axi_bvalid[0]);
    same_bresp: assert (s_axi_bresp[1] == s_axi_bresp[0]);
    same_arready: assert (s_axi_arready[1] == s_axi_arready[0]);
    same_rvalid: assert (s_axi_rvalid[1] == s_axi_rvalid[0]);
    same_rresp: assert (s_axi_rresp[1] == s_axi_rresp[0]);
    same_write_toggle: assert (write_toggle[1] == write_toggle[0]);
    same_write_address: assert (write_address[1] == write_address[0]);
    same_write_data: assert (write_data[1] == write_data[0]);
    same_write_strobe: assert (write_strobe[1] == write_strobe[0]);
    same_read_address: assert (read_address[1] == read_address[0]);
  end

  // REGISTERS
  // Every register and gate latch of the two copies is equal, but for irq_q and rdata_q, which
  // the rules above cover. This makes the induction close.
`define SAME_AXI(name) assert (patched_axi.name == released_axi.name);
`define SAME_CORE(name) assert (patched_core.name == released_core.name);
`define SAME_PORT(port) \
    `SAME_CORE(port.ecc_q) \
    `SAME_CORE(port.header_q) \
    `SAME_CORE(port.crc_q) \
    `SAME_CORE(port.deskew_q) \
    `SAME_CORE(port.overflow_q) \
    `SAME_CORE(port.admission_q) \
    `SAME_CORE(port.sequence_q) \
    `SAME_CORE(port.length_q) \
    `SAME_CORE(port.good_q) \
    `SAME_CORE(port.lost_event_q) \
    `SAME_CORE(port.lost_slot0_q) \
    `SAME_CORE(port.lost_slot1_q) \
    `SAME_CORE(port.frame_start_q) \
    `SAME_CORE(port.frame_slot_in_q) \
    `SAME_CORE(port.first0_q) \
    `SAME_CORE(port.last0_q) \
    `SAME_CORE(port.slot0_q) \
    `SAME_CORE(port.first1_q) \
    `SAME_CORE(port.last1_q) \
    `SAME_CORE(port.slot1_q) \
    `SAME_CORE(port.lane_enable_q) \
    `SAME_CORE(port.vc0_q) \
    `SAME_CORE(port.vc1_q) \
    `SAME_CORE(port.full_q) \
    `SAME_CORE(port.lost_q) \
    `SAME_CORE(port.slot_overrun_q) \
    `SAME_CORE(port.error_q) \
    `SAME_CORE(port.frame_slot_q) \
    `SAME_CORE(port.frame_count_q) \
    `SAME_CORE(port.u_ecc_counter.count_q) \
    `SAME_CORE(port.u_header_counter.count_q) \
    `SAME_CORE(port.u_crc_counter.count_q) \
    `SAME_CORE(port.u_deskew_counter.count_q) \
    `SAME_CORE(port.u_overrun_counter.count_q) \
    `SAME_CORE(port.u_chirp_counter.count_q) \
    `SAME_CORE(port.u_control_low_gate.u_cell.enable_latch) \
    `SAME_CORE(port.u_control_high_gate.u_cell.enable_latch) \
    `SAME_CORE(port.u_slot_gate.u_cell.enable_latch) \
    `SAME_CORE(port.u_error_gate.u_cell.enable_latch) \
    `SAME_CORE(port.u_frame_gate.u_cell.enable_latch) \
    `SAME_CORE(port.u_ecc_counter.u_clock_gate.u_cell.enable_latch) \
    `SAME_CORE(port.u_header_counter.u_clock_gate.u_cell.enable_latch) \
    `SAME_CORE(port.u_crc_counter.u_clock_gate.u_cell.enable_latch) \
    `SAME_CORE(port.u_deskew_counter.u_clock_gate.u_cell.enable_latch) \
    `SAME_CORE(port.u_overrun_counter.u_clock_gate.u_cell.enable_latch) \
    `SAME_CORE(port.u_chirp_counter.u_clock_gate.u_cell.enable_latch)

  always_comb begin
    `SAME_AXI(core_alive_q)
    `SAME_AXI(awready_q)
    `SAME_AXI(wready_q)
    `SAME_AXI(address_held_q)
    `SAME_AXI(data_held_q)
    `SAME_AXI(execute_q)
    `SAME_AXI(lost_q)
    `SAME_AXI(bvalid_q)
    `SAME_AXI(bresp_q)
    `SAME_AXI(toggle_q)
    `SAME_AXI(write_address_q)
    `SAME_AXI(write_data_q)
    `SAME_AXI(write_strobe_q)
    `SAME_AXI(arready_q)
    `SAME_AXI(read_pending_q)
    `SAME_AXI(read_address_q)
    `SAME_AXI(rvalid_q)
    `SAME_CORE(toggle_seen_q)
    `SAME_CORE(write_taken_q)
    `SAME_CORE(irq_enable_write_q)
    `SAME_CORE(irq_enable_q)
    `SAME_CORE(control_write_q)
    `SAME_CORE(slot_clear_q)
    `SAME_CORE(error_clear_q)
    `SAME_CORE(counter_clear_q)
    `SAME_CORE(reset_open_q)
    `SAME_CORE(u_irq_enable_gate.u_cell.enable_latch)
    `SAME_PORT(u_port_status0)
    `SAME_PORT(u_port_status1)
    `SAME_PORT(u_port_status2)
    `SAME_PORT(u_port_status3)
  end

endmodule
