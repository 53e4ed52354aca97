// Core-clock side of the register file: takes AXI write commands and holds every register.
module csirx_core_regs
  import csirx_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_mode,

  // AXI SIDE
  input  logic            write_toggle,
  input  logic [11:2]     write_address,
  input  logic [15:0]     write_data,
  input  logic [3:0]      write_strobe,
  input  logic [11:2]     read_address,
  output logic [31:0]     read_data,
  output logic            write_taken,
  output logic            irq_pending,

  // CONFIGURATION
  output logic [3:0][3:0] cfg_lane_enable,
  output logic [3:0][1:0] cfg_vc0_id,
  output logic [3:0][1:0] cfg_vc1_id,

  // EVENTS PER PORT
  input  logic [3:0]      sts_ecc_corrected,
  input  logic [3:0]      sts_header_error,
  input  logic [3:0][1:0] sts_crc_error,
  input  logic [3:0]      sts_deskew_error,
  input  logic [3:0][3:0] sts_lane_overflow,
  input  logic [3:0][1:0] sts_chirp_overrun,
  input  logic [3:0]      sts_sequence_error,
  input  logic [3:0]      sts_length_error,
  input  logic [3:0][1:0] sts_chirp_good,
  input  logic [3:0][1:0] sts_chirp_lost,
  input  logic [3:0][1:0] sts_lost_slot0,
  input  logic [3:0][1:0] sts_lost_slot1,
  input  logic [3:0]      sts_frame_start,
  input  logic [3:0][1:0] sts_frame_slot,
  input  logic [3:0]      res0_first,
  input  logic [3:0]      res0_last,
  input  logic [3:0][1:0] res0_slot,
  input  logic [3:0]      res1_first,
  input  logic [3:0]      res1_last,
  input  logic [3:0][1:0] res1_slot
);

  localparam logic [31:0] CONFIG_WORD = {20'd0, 4'(LANES), 4'(PORTS), 4'(FFT_DATAPATHS)};

  logic            toggle_seen_q;
  logic            write_request;
  logic            clear_request;
  logic            write_taken_q;
  logic            irq_enable_write_q;
  logic [7:0]      irq_enable_q;
  logic [7:0]      irq_status;
  logic [3:0]      write_page;
  logic [5:0]      write_word;
  logic [3:0]      control_write_q;
  logic [3:0]      slot_clear_q;
  logic [3:0]      error_clear_q;
  logic [3:0][5:0] counter_clear_q;

  logic [3:0]      read_word;
  logic [3:0][31:0] port_read_data;
  logic [3:0]      any_full;
  logic [3:0]      any_error;

  // WRITE DECODE
  // The AXI side flips write_toggle once per write and holds the command until after the
  // second core edge. The decoded strobes last exactly one core cycle. Clears need at least
  // one byte strobe, as every other write does. write_taken_q is loaded beside the strobes and
  // cleared by the same reset, and the AXI side answers from it at the edge where the strobes
  // act, so a core reset that stops the write also turns its response into SLVERR.
  assign write_request = write_toggle ^ toggle_seen_q;
  assign clear_request = write_request & (write_strobe != 4'd0);
  assign write_page = write_address[11:8];
  assign write_word = write_address[7:2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen_q <= 1'b0;
      write_taken_q <= 1'b0;
      irq_enable_write_q <= 1'b0;
      control_write_q <= '0;
      slot_clear_q <= '0;
      error_clear_q <= '0;
      counter_clear_q <= '0;
    end else begin
      toggle_seen_q <= write_toggle;
      write_taken_q <= write_request;
      irq_enable_write_q <= write_request & (write_page == 4'd0) & (write_word == 6'd3);
      for (int p = 0; p < 4; p++) begin
        control_write_q[p] <= write_request & (write_page == 4'(p + 1)) & (write_word == 6'd0);
        slot_clear_q[p] <= clear_request & (write_page == 4'(p + 1)) & (write_word == 6'd1);
        error_clear_q[p] <= clear_request & (write_page == 4'(p + 1)) & (write_word == 6'd3);
        for (int c = 0; c < 6; c++) begin
          counter_clear_q[p][c] <= clear_request & (write_page == 4'(p + 1)) & (write_word == 6'(c + 4));
        end
      end
    end
  end

  assign write_taken = write_taken_q;

  // CLOCK GATES IN RESET
  // Every gate of the core registers is open from the reset to the first edge after it. A register
  // whose reset was already low when a simulation started would otherwise see no edge that takes
  // the reset. Each gated register keeps its own load condition, so that the open edge after the
  // reset leaves it as it is.
  logic reset_open_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_open_q <= 1'b1;
    end else begin
      reset_open_q <= 1'b0;
    end
  end

  // INTERRUPTS
  logic irq_enable_clk;

  csirx_clock_gate u_irq_enable_gate (
    .clk        (clk),
    .enable     ((irq_enable_write_q & write_strobe[0]) | reset_open_q),
    .test_enable(scan_mode),
    .gclk       (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= 8'd0;
    end else if (irq_enable_write_q & write_strobe[0]) begin
      irq_enable_q <= write_data[7:0];
    end
  end

  assign irq_status = {any_error, any_full};
  assign irq_pending = |(irq_status & irq_enable_q);

  // PORTS
  assign read_word = read_address[5:2];

  csirx_port_status u_port_status0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .reset_open     (reset_open_q),
    .control_write  (control_write_q[0]),
    .slot_clear     (slot_clear_q[0]),
    .error_clear    (error_clear_q[0]),
    .counter_clear  (counter_clear_q[0]),
    .write_data     (write_data),
    .write_strobe   (write_strobe[1:0]),
    .read_word      (read_word),
    .read_data      (port_read_data[0]),
    .any_full       (any_full[0]),
    .any_error      (any_error[0]),
    .lane_enable    (cfg_lane_enable[0]),
    .vc0_id         (cfg_vc0_id[0]),
    .vc1_id         (cfg_vc1_id[0]),
    .ecc_corrected  (sts_ecc_corrected[0]),
    .header_error   (sts_header_error[0]),
    .crc_error      (sts_crc_error[0]),
    .deskew_error   (sts_deskew_error[0]),
    .lane_overflow  (sts_lane_overflow[0]),
    .chirp_overrun  (sts_chirp_overrun[0]),
    .sequence_error (sts_sequence_error[0]),
    .length_error   (sts_length_error[0]),
    .chirp_good     (sts_chirp_good[0]),
    .chirp_lost     (sts_chirp_lost[0]),
    .lost_slot0     (sts_lost_slot0[0]),
    .lost_slot1     (sts_lost_slot1[0]),
    .frame_start    (sts_frame_start[0]),
    .frame_slot     (sts_frame_slot[0]),
    .result0_first  (res0_first[0]),
    .result0_last   (res0_last[0]),
    .result0_slot   (res0_slot[0]),
    .result1_first  (res1_first[0]),
    .result1_last   (res1_last[0]),
    .result1_slot   (res1_slot[0])
  );

  csirx_port_status u_port_status1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .reset_open     (reset_open_q),
    .control_write  (control_write_q[1]),
    .slot_clear     (slot_clear_q[1]),
    .error_clear    (error_clear_q[1]),
    .counter_clear  (counter_clear_q[1]),
    .write_data     (write_data),
    .write_strobe   (write_strobe[1:0]),
    .read_word      (read_word),
    .read_data      (port_read_data[1]),
    .any_full       (any_full[1]),
    .any_error      (any_error[1]),
    .lane_enable    (cfg_lane_enable[1]),
    .vc0_id         (cfg_vc0_id[1]),
    .vc1_id         (cfg_vc1_id[1]),
    .ecc_corrected  (sts_ecc_corrected[1]),
    .header_error   (sts_header_error[1]),
    .crc_error      (sts_crc_error[1]),
    .deskew_error   (sts_deskew_error[1]),
    .lane_overflow  (sts_lane_overflow[1]),
    .chirp_overrun  (sts_chirp_overrun[1]),
    .sequence_error (sts_sequence_error[1]),
    .length_error   (sts_length_error[1]),
    .chirp_good     (sts_chirp_good[1]),
    .chirp_lost     (sts_chirp_lost[1]),
    .lost_slot0     (sts_lost_slot0[1]),
    .lost_slot1     (sts_lost_slot1[1]),
    .frame_start    (sts_frame_start[1]),
    .frame_slot     (sts_frame_slot[1]),
    .result0_first  (res0_first[1]),
    .result0_last   (res0_last[1]),
    .result0_slot   (res0_slot[1]),
    .result1_first  (res1_first[1]),
    .result1_last   (res1_last[1]),
    .result1_slot   (res1_slot[1])
  );

  csirx_port_status u_port_status2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .reset_open     (reset_open_q),
    .control_write  (control_write_q[2]),
    .slot_clear     (slot_clear_q[2]),
    .error_clear    (error_clear_q[2]),
    .counter_clear  (counter_clear_q[2]),
    .write_data     (write_data),
    .write_strobe   (write_strobe[1:0]),
    .read_word      (read_word),
    .read_data      (port_read_data[2]),
    .any_full       (any_full[2]),
    .any_error      (any_error[2]),
    .lane_enable    (cfg_lane_enable[2]),
    .vc0_id         (cfg_vc0_id[2]),
    .vc1_id         (cfg_vc1_id[2]),
    .ecc_corrected  (sts_ecc_corrected[2]),
    .header_error   (sts_header_error[2]),
    .crc_error      (sts_crc_error[2]),
    .deskew_error   (sts_deskew_error[2]),
    .lane_overflow  (sts_lane_overflow[2]),
    .chirp_overrun  (sts_chirp_overrun[2]),
    .sequence_error (sts_sequence_error[2]),
    .length_error   (sts_length_error[2]),
    .chirp_good     (sts_chirp_good[2]),
    .chirp_lost     (sts_chirp_lost[2]),
    .lost_slot0     (sts_lost_slot0[2]),
    .lost_slot1     (sts_lost_slot1[2]),
    .frame_start    (sts_frame_start[2]),
    .frame_slot     (sts_frame_slot[2]),
    .result0_first  (res0_first[2]),
    .result0_last   (res0_last[2]),
    .result0_slot   (res0_slot[2]),
    .result1_first  (res1_first[2]),
    .result1_last   (res1_last[2]),
    .result1_slot   (res1_slot[2])
  );

  csirx_port_status u_port_status3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_mode      (scan_mode),
    .reset_open     (reset_open_q),
    .control_write  (control_write_q[3]),
    .slot_clear     (slot_clear_q[3]),
    .error_clear    (error_clear_q[3]),
    .counter_clear  (counter_clear_q[3]),
    .write_data     (write_data),
    .write_strobe   (write_strobe[1:0]),
    .read_word      (read_word),
    .read_data      (port_read_data[3]),
    .any_full       (any_full[3]),
    .any_error      (any_error[3]),
    .lane_enable    (cfg_lane_enable[3]),
    .vc0_id         (cfg_vc0_id[3]),
    .vc1_id         (cfg_vc1_id[3]),
    .ecc_corrected  (sts_ecc_corrected[3]),
    .header_error   (sts_header_error[3]),
    .crc_error      (sts_crc_error[3]),
    .deskew_error   (sts_deskew_error[3]),
    .lane_overflow  (sts_lane_overflow[3]),
    .chirp_overrun  (sts_chirp_overrun[3]),
    .sequence_error (sts_sequence_error[3]),
    .length_error   (sts_length_error[3]),
    .chirp_good     (sts_chirp_good[3]),
    .chirp_lost     (sts_chirp_lost[3]),
    .lost_slot0     (sts_lost_slot0[3]),
    .lost_slot1     (sts_lost_slot1[3]),
    .frame_start    (sts_frame_start[3]),
    .frame_slot     (sts_frame_slot[3]),
    .result0_first  (res0_first[3]),
    .result0_last   (res0_last[3]),
    .result0_slot   (res0_slot[3]),
    .result1_first  (res1_first[3]),
    .result1_last   (res1_last[3]),
    .result1_slot   (res1_slot[3])
  );

  // READ SELECT
  // Page 0 holds the block registers and pages 1 to 4 the ports. Offsets above 0x24 and
  // other pages read 0.
  always_comb begin
    read_data = 32'd0;
    if (read_address[7:6] == 2'd0) begin
      case (read_address[11:8])
        4'd0: begin
          case (read_word)
            4'd0:    read_data = BLOCK_ID;
            4'd1:    read_data = CONFIG_WORD;
            4'd2:    read_data = {24'd0, irq_status};
            4'd3:    read_data = {24'd0, irq_enable_q};
            default: read_data = 32'd0;
          endcase
        end
        4'd1:    read_data = port_read_data[0];
        4'd2:    read_data = port_read_data[1];
        4'd3:    read_data = port_read_data[2];
        4'd4:    read_data = port_read_data[3];
        default: read_data = 32'd0;
      endcase
    end
  end

endmodule
