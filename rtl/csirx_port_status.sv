// One port's configuration, sticky flags, counters and slot and frame status on core_clk.
module csirx_port_status (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        reset_open,            // clock gates held open through the reset

  // WRITES
  input  logic        control_write,
  input  logic        slot_clear,
  input  logic        error_clear,
  input  logic [5:0]  counter_clear,
  input  logic [15:0] write_data,
  input  logic [1:0]  write_strobe,

  // READS
  input  logic [3:0]  read_word,
  output logic [31:0] read_data,
  output logic        any_full,
  output logic        any_error,

  // CONFIGURATION
  output logic [3:0]  lane_enable,
  output logic [1:0]  vc0_id,
  output logic [1:0]  vc1_id,

  // EVENTS
  input  logic        ecc_corrected,
  input  logic        header_error,
  input  logic [1:0]  crc_error,
  input  logic        deskew_error,
  input  logic [3:0]  lane_overflow,
  input  logic [1:0]  chirp_overrun,
  input  logic        sequence_error,
  input  logic        length_error,
  input  logic [1:0]  chirp_good,
  input  logic [1:0]  chirp_lost,
  input  logic [1:0]  lost_slot0,
  input  logic [1:0]  lost_slot1,
  input  logic        frame_start,
  input  logic [1:0]  frame_slot,
  input  logic        result0_first,
  input  logic        result0_last,
  input  logic [1:0]  result0_slot,
  input  logic        result1_first,
  input  logic        result1_last,
  input  logic [1:0]  result1_slot
);

  logic            ecc_q;
  logic            header_q;
  logic [1:0]      crc_q;
  logic            deskew_q;
  logic [3:0]      overflow_q;
  logic [1:0]      admission_q;
  logic            sequence_q;
  logic            length_q;
  logic [1:0]      good_q;
  logic [1:0]      lost_event_q;
  logic [1:0]      lost_slot0_q;
  logic [1:0]      lost_slot1_q;
  logic            frame_start_q;
  logic [1:0]      frame_slot_in_q;
  logic            first0_q;
  logic            last0_q;
  logic [1:0]      slot0_q;
  logic            first1_q;
  logic            last1_q;
  logic [1:0]      slot1_q;

  logic [3:0]      lane_enable_q;
  logic [1:0]      vc0_q;
  logic [1:0]      vc1_q;

  logic [1:0][3:0] full_q;                    // [channel][slot]
  logic [1:0][3:0] lost_q;
  logic [1:0][3:0] full_set;
  logic [1:0][3:0] slot_reuse;                // a new chirp starts writing the slot
  logic [1:0][3:0] lost_set;
  logic [1:0][3:0] full_clear;
  logic [1:0][3:0] lost_clear;
  logic [1:0]      slot_overrun;
  logic [1:0]      slot_overrun_q;

  logic [11:0]     error_q;
  logic [11:0]     error_set;
  logic [11:0]     error_clear_bits;

  logic [1:0]      frame_slot_q;
  logic [15:0]     frame_count_q;

  logic [2:0]      crc_events;
  logic [2:0]      overrun_events;
  logic [2:0]      chirp_events;
  logic [15:0]     ecc_count;
  logic [15:0]     header_count;
  logic [15:0]     crc_count;
  logic [15:0]     deskew_count;
  logic [15:0]     overrun_count;
  logic [15:0]     chirp_count;

  // EVENT REGISTERS
  // The events travel from the partition edges to the west end of the strip, so they are
  // registered here before any counting.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_q <= 1'b0;
      header_q <= 1'b0;
      crc_q <= '0;
      deskew_q <= 1'b0;
      overflow_q <= '0;
      admission_q <= '0;
      sequence_q <= 1'b0;
      length_q <= 1'b0;
      good_q <= '0;
      lost_event_q <= '0;
      lost_slot0_q <= '0;
      lost_slot1_q <= '0;
      frame_start_q <= 1'b0;
      frame_slot_in_q <= '0;
      first0_q <= 1'b0;
      last0_q <= 1'b0;
      slot0_q <= '0;
      first1_q <= 1'b0;
      last1_q <= 1'b0;
      slot1_q <= '0;
    end else begin
      ecc_q <= ecc_corrected;
      header_q <= header_error;
      crc_q <= crc_error;
      deskew_q <= deskew_error;
      overflow_q <= lane_overflow;
      admission_q <= chirp_overrun;
      sequence_q <= sequence_error;
      length_q <= length_error;
      good_q <= chirp_good;
      lost_event_q <= chirp_lost;
      lost_slot0_q <= lost_slot0;
      lost_slot1_q <= lost_slot1;
      frame_start_q <= frame_start;
      frame_slot_in_q <= frame_slot;
      first0_q <= result0_first;
      last0_q <= result0_last;
      slot0_q <= result0_slot;
      first1_q <= result1_first;
      last1_q <= result1_last;
      slot1_q <= result1_slot;
    end
  end

  // PORT CONTROL
  logic control_low_clk;
  logic control_high_clk;

  csirx_clock_gate u_control_low_gate (
    .clk        (clk),
    .enable     ((control_write & write_strobe[0]) | reset_open),
    .test_enable(scan_mode),
    .gclk       (control_low_clk)
  );

  csirx_clock_gate u_control_high_gate (
    .clk        (clk),
    .enable     ((control_write & write_strobe[1]) | reset_open),
    .test_enable(scan_mode),
    .gclk       (control_high_clk)
  );

  always_ff @(posedge control_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_enable_q <= 4'd0;
      vc0_q <= 2'd0;
    end else if (control_write & write_strobe[0]) begin
      lane_enable_q <= write_data[3:0];
      vc0_q <= write_data[5:4];
    end
  end

  always_ff @(posedge control_high_clk or negedge rst_n) begin
    if (!rst_n) begin
      vc1_q <= 2'd1;
    end else if (control_write & write_strobe[1]) begin
      vc1_q <= write_data[9:8];
    end
  end

  assign lane_enable = lane_enable_q;
  assign vc0_id = vc0_q;
  assign vc1_id = vc1_q;

  // SLOT STATUS
  // A chirp's first output takes the full flag of its slot away, two to five cycles before its
  // first bin pair reaches the SRAM, so a flag that is still set after a DSP read proves that
  // no beat of that read met the next chirp. The flag is set again by the chirp's last output.
  // A set beats a clear of the same cycle, and a lost position clears the full flag unless a
  // chirp of that slot completes in the same cycle.
  assign full_set[0] = last0_q ? 4'b0001 << slot0_q : 4'b0000;
  assign full_set[1] = last1_q ? 4'b0001 << slot1_q : 4'b0000;
  assign slot_reuse[0] = first0_q ? 4'b0001 << slot0_q : 4'b0000;
  assign slot_reuse[1] = first1_q ? 4'b0001 << slot1_q : 4'b0000;
  assign lost_set[0] = lost_event_q[0] ? 4'b0001 << lost_slot0_q : 4'b0000;
  assign lost_set[1] = lost_event_q[1] ? 4'b0001 << lost_slot1_q : 4'b0000;
  assign full_clear[0] = slot_clear ? write_data[3:0] : 4'b0000;
  assign full_clear[1] = slot_clear ? write_data[7:4] : 4'b0000;
  assign lost_clear[0] = slot_clear ? write_data[11:8] : 4'b0000;
  assign lost_clear[1] = slot_clear ? write_data[15:12] : 4'b0000;

  // A new chirp that starts on a slot still full overwrites it, unless software clears the
  // flag in that very cycle. The overrun is registered once more before it is counted.
  assign slot_overrun[0] = |(slot_reuse[0] & full_q[0] & ~full_clear[0]);
  assign slot_overrun[1] = |(slot_reuse[1] & full_q[1] & ~full_clear[1]);

  logic slot_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_overrun_q <= '0;
    end else begin
      slot_overrun_q <= slot_overrun;
    end
  end

  // The flags change only on a slot clear, a chirp's first or last result or a lost position.
  csirx_clock_gate u_slot_gate (
    .clk        (clk),
    .enable     (slot_clear | first0_q | last0_q | first1_q | last1_q | (|lost_event_q) | reset_open),
    .test_enable(scan_mode),
    .gclk       (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      full_q <= '0;
      lost_q <= '0;
    end else begin
      full_q[0] <= full_set[0] | (full_q[0] & ~full_clear[0] & ~lost_set[0] & ~slot_reuse[0]);
      full_q[1] <= full_set[1] | (full_q[1] & ~full_clear[1] & ~lost_set[1] & ~slot_reuse[1]);
      lost_q[0] <= lost_set[0] | (lost_q[0] & ~lost_clear[0]);
      lost_q[1] <= lost_set[1] | (lost_q[1] & ~lost_clear[1]);
    end
  end

  // ERROR FLAGS
  assign error_set = {length_q,
                      sequence_q,
                      |slot_overrun_q,
                      |admission_q,
                      overflow_q,
                      deskew_q,
                      |crc_q,
                      header_q,
                      ecc_q};
  assign error_clear_bits = error_clear ? write_data[11:0] : 12'd0;

  logic error_clk;

  csirx_clock_gate u_error_gate (
    .clk        (clk),
    .enable     (error_clear | (error_set != 12'd0) | reset_open),
    .test_enable(scan_mode),
    .gclk       (error_clk)
  );

  always_ff @(posedge error_clk or negedge rst_n) begin
    if (!rst_n) begin
      error_q <= '0;
    end else begin
      error_q <= error_set | (error_q & ~error_clear_bits);
    end
  end

  // FRAME STATUS
  logic frame_clk;

  csirx_clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (frame_start_q | reset_open),
    .test_enable(scan_mode),
    .gclk       (frame_clk)
  );

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_slot_q <= 2'd0;
      frame_count_q <= 16'd0;
    end else if (frame_start_q) begin
      frame_slot_q <= frame_slot_in_q;
      frame_count_q <= frame_count_q + 16'd1;
    end
  end

  // COUNTERS
  assign crc_events = {2'd0, crc_q[0]} + {2'd0, crc_q[1]};
  assign overrun_events = {2'd0, admission_q[0]} + {2'd0, admission_q[1]}
                        + {2'd0, slot_overrun_q[0]} + {2'd0, slot_overrun_q[1]};
  assign chirp_events = {2'd0, good_q[0]} + {2'd0, good_q[1]};

  csirx_event_counter u_ecc_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset_open(reset_open),
    .events   ({2'd0, ecc_q}),
    .clear    (counter_clear[0]),
    .count    (ecc_count)
  );

  csirx_event_counter u_header_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset_open(reset_open),
    .events   ({2'd0, header_q}),
    .clear    (counter_clear[1]),
    .count    (header_count)
  );

  csirx_event_counter u_crc_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset_open(reset_open),
    .events   (crc_events),
    .clear    (counter_clear[2]),
    .count    (crc_count)
  );

  csirx_event_counter u_deskew_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset_open(reset_open),
    .events   ({2'd0, deskew_q}),
    .clear    (counter_clear[3]),
    .count    (deskew_count)
  );

  csirx_event_counter u_overrun_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset_open(reset_open),
    .events   (overrun_events),
    .clear    (counter_clear[4]),
    .count    (overrun_count)
  );

  csirx_event_counter u_chirp_counter (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset_open(reset_open),
    .events   (chirp_events),
    .clear    (counter_clear[5]),
    .count    (chirp_count)
  );

  // READ WORDS
  always_comb begin
    case (read_word)
      4'd0:    read_data = {22'd0, vc1_q, 2'd0, vc0_q, lane_enable_q};
      4'd1:    read_data = {16'd0, lost_q[1], lost_q[0], full_q[1], full_q[0]};
      4'd2:    read_data = {frame_count_q, 14'd0, frame_slot_q};
      4'd3:    read_data = {20'd0, error_q};
      4'd4:    read_data = {16'd0, ecc_count};
      4'd5:    read_data = {16'd0, header_count};
      4'd6:    read_data = {16'd0, crc_count};
      4'd7:    read_data = {16'd0, deskew_count};
      4'd8:    read_data = {16'd0, overrun_count};
      4'd9:    read_data = {16'd0, chirp_count};
      default: read_data = 32'd0;
    endcase
  end

  assign any_full = |full_q;
  // A corrected header needs no service, so ECC corrected (bit 0) raises no interrupt.
  assign any_error = |error_q[11:1];

endmodule
