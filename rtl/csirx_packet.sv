// Packet layer that checks headers, lengths and CRCs and numbers the chirps of a port.
module csirx_packet
  import csirx_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  vc0_id,
  input  logic [1:0]  vc1_id,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_enable,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_abort,
  input  logic        in_corrected,
  input  logic        in_error,
  input  logic        in_chirp_length,

  output logic        word_valid,
  input  logic        word_ready,
  output logic [31:0] word_data,
  output logic [3:0]  word_enable,
  output logic        word_channel,
  output logic        word_end,        // end of chirp, no data
  output logic        word_ok,
  input  logic        unpack_idle,

  input  logic [1:0]  admit,
  output logic        chirp_start,
  output logic        chirp_start_channel,
  output logic [1:0]  chirp_start_slot,

  output logic        ecc_corrected,
  output logic        header_error,
  output logic [1:0]  crc_error,
  output logic [1:0]  chirp_overrun,
  output logic        sequence_error,
  output logic        length_error,
  output logic [1:0]  chirp_good,
  output logic [1:0]  chirp_lost,
  output logic [1:0]  lost_slot0,
  output logic [1:0]  lost_slot1,
  output logic        frame_start,
  output logic [1:0]  frame_slot,
  output logic        frame_end
);

  typedef struct packed {
    logic [31:0] data;
    logic [3:0]  enable;
    logic        first;
    logic        last;
    logic        aborted;
    logic        chirp_length;              // with the end beat of an unreadable burst
  } beat_t;

  typedef enum logic [2:0] {
    IDLE,
    SKIP,                              // short packet, bad header or truncated: wait for the end
    PAYLOAD,
    CRC_HIGH,                          // high CRC byte is in lane 0 of the next word
    DONE
  } state_t;

  logic        advance;

  // INPUT
  beat_t       source;

  assign source   = '{data: in_data, enable: in_enable, first: in_first, last: in_last, aborted: in_abort,
                      chirp_length: in_chirp_length};
  assign in_ready = advance;

  // STAGE 1: HEADER
  // The merge has already corrected the header. This stage keeps the timing
  // of the header decision, which the admission threshold counts on.
  logic        s1_valid_q;
  beat_t       s1_q;
  logic        s1_corrected_q;
  logic        s1_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid_q     <= 1'b0;
      s1_q           <= '0;
      s1_corrected_q <= 1'b0;
      s1_error_q     <= 1'b0;
    end else if (advance) begin
      s1_valid_q     <= in_valid;
      s1_q           <= source;
      s1_corrected_q <= in_corrected;
      s1_error_q     <= in_error;
    end
  end

  // STAGE 2: HEADER CLASS
  logic [1:0]  s1_vc;
  logic [5:0]  s1_type;
  logic [15:0] s1_count;
  logic        s1_match0;
  logic        s1_match1;
  logic        s1_readable;
  logic        s2_valid_q;
  beat_t       s2_q;
  logic        s2_corrected_q;
  logic        s2_error_q;
  logic        s2_short_q;
  logic        s2_raw12_q;                 // readable RAW12 on the VC of a channel
  logic        s2_channel_q;               // channel 1 VC, else channel 0
  logic        s2_length_ok_q;
  logic        s2_frame_start_q;
  logic        s2_frame_end_q;
  logic        s2_words_zero_q;

  assign s1_vc     = s1_q.data[7:6];
  assign s1_type   = s1_q.data[5:0];
  assign s1_count  = s1_q.data[23:8];
  assign s1_match0 = s1_vc == vc0_id;
  assign s1_match1 = s1_vc == vc1_id && !s1_match0;

  // The class decodes take the readable term, because an uncorrectable header
  // still shows a DT and a VC.
  assign s1_readable = !s1_error_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_valid_q       <= 1'b0;
      s2_q             <= '0;
      s2_corrected_q   <= 1'b0;
      s2_error_q       <= 1'b0;
      s2_short_q       <= 1'b0;
      s2_raw12_q       <= 1'b0;
      s2_channel_q     <= 1'b0;
      s2_length_ok_q   <= 1'b0;
      s2_frame_start_q <= 1'b0;
      s2_frame_end_q   <= 1'b0;
      s2_words_zero_q  <= 1'b0;
    end else if (advance) begin
      s2_valid_q       <= s1_valid_q;
      s2_q             <= s1_q;
      s2_corrected_q   <= s1_corrected_q;
      s2_error_q       <= s1_error_q;
      s2_short_q       <= s1_type[5:4] == 2'b00;
      s2_raw12_q       <= s1_readable && s1_type == DT_RAW12 && (s1_match0 || s1_match1);
      s2_channel_q     <= s1_match1;
      s2_length_ok_q   <= s1_count == CHIRP_WORD_COUNT;
      s2_frame_start_q <= s1_readable && s1_type == DT_FRAME_START && s1_match0;
      s2_frame_end_q   <= s1_readable && s1_type == DT_FRAME_END && s1_match0;
      s2_words_zero_q  <= s1_count[15:2] == 14'd0;
    end
  end

  // STAGE 3: PACKET STATE
  state_t      state_q;
  logic        packet_channel_q;           // chirp channel, and the CRC used
  logic        packet_forward_q;           // admitted chirp: words go to the FFT array
  logic [1:0]  packet_slot_q;
  logic [13:0] words_left_q;               // full payload words still to come
  logic        words_zero_q;
  logic [1:0]  tail_q;
  logic [7:0]  crc_low_q;
  logic [7:0]  crc_high_q;
  logic        check_q;
  logic        truncated_q;                // a word lacked a byte of the packet
  logic        unreadable_q;               // burst of an uncorrectable header
  logic        token_pending_q;
  logic        token_ok_q;
  logic [2:0]  position_q;                 // chirp position k of the frame, modulo 8
  logic        position_used_q;
  logic [1:0]  frame_base_q;

  logic        header_beat;
  logic        data_beat;
  logic        end_beat;
  logic        readable;
  logic        is_chirp;
  logic        is_long;
  logic        skip;
  logic        lost_burst;
  logic [2:0]  chirp_position;
  logic [1:0]  chirp_slot;
  logic [1:0]  position_slot;
  logic [2:0]  last_position;
  logic [1:0]  last_slot;
  logic [1:0]  next_frame_base;
  logic        admitted;
  logic        unpack_busy;
  logic        header_stall;
  logic        full_word;
  logic [3:0]  needed;
  logic [3:0]  payload_enable;
  logic        in_payload;
  logic        truncated;
  logic        forward_candidate;
  logic        forward_word;
  logic        data_advance;
  logic        incomplete_end;
  logic [15:0] crc_selected;
  logic        crc_match;
  logic        packet_failed;
  logic [1:0]  crc_init;
  logic [1:0]  crc_fold;
  logic [1:0][15:0] crc_value;

  assign header_beat = s2_valid_q && s2_q.first;
  assign data_beat   = s2_valid_q && !s2_q.first && !s2_q.last && !s2_q.aborted;
  assign end_beat    = s2_valid_q && !s2_q.first && (s2_q.last || s2_q.aborted);

  // Header decision
  assign readable        = !s2_error_q;
  assign is_chirp        = s2_raw12_q;
  assign is_long         = readable && !s2_short_q;
  assign skip            = is_chirp && s2_channel_q != position_q[0];
  assign chirp_position  = position_q + {2'b00, skip};
  assign chirp_slot      = frame_base_q + chirp_position[2:1];
  assign position_slot   = frame_base_q + position_q[2:1];
  assign last_position   = position_q - 3'd1;
  assign last_slot       = frame_base_q + last_position[2:1];
  assign next_frame_base = position_used_q ? {~last_slot[1], 1'b0} : frame_base_q;

  // A burst whose header was not read takes a position only when it is as
  // long as a chirp, so that unreadable short packets leave the numbering.
  assign lost_burst = end_beat && (state_q == IDLE || unreadable_q) && s2_q.chirp_length;
  assign admitted        = is_chirp && s2_length_ok_q && admit[s2_channel_q];

  // A chirp header waits until the previous chirp has left the unpacker, so
  // that its chirp_end always reaches the FFT array before the next chirp_start.
  assign unpack_busy  = token_pending_q || !unpack_idle;
  assign header_stall = header_beat && is_chirp && unpack_busy;

  // Payload words
  assign full_word  = !words_zero_q;
  assign in_payload = state_q == PAYLOAD;

  always_comb begin
    if (state_q == CRC_HIGH) begin
      needed = 4'b0001;
    end else if (full_word) begin
      needed = 4'b1111;
    end else begin
      case (tail_q)
        2'd0:    needed = 4'b0011;
        2'd1:    needed = 4'b0111;
        default: needed = 4'b1111;
      endcase
    end
  end

  always_comb begin
    if (full_word) begin
      payload_enable = 4'b1111;
    end else begin
      case (tail_q)
        2'd0:    payload_enable = 4'b0000;
        2'd1:    payload_enable = 4'b0001;
        2'd2:    payload_enable = 4'b0011;
        default: payload_enable = 4'b0111;
      endcase
    end
  end

  assign truncated         = data_beat && (in_payload || state_q == CRC_HIGH) && |(needed & ~s2_q.enable);
  assign forward_candidate = data_beat && in_payload && packet_forward_q && |payload_enable;
  assign forward_word      = forward_candidate && !truncated;
  assign incomplete_end    = end_beat && (in_payload || state_q == CRC_HIGH);

  // Stalls for data beats are kept free of the truncation check, which keeps
  // the CRC enable shallow. A truncated word may cost one stalled cycle.
  assign data_advance = !(forward_candidate && !word_ready);
  assign advance      = data_advance && !header_stall;

  // CRC per channel
  always_comb begin
    for (int c = 0; c < 2; c++) begin
      crc_init[c] = header_beat && advance && is_long && s2_channel_q == 1'(c);
      crc_fold[c] = data_beat && data_advance && in_payload && |payload_enable && packet_channel_q == 1'(c);
    end
  end

  csirx_crc16 u_crc0 (
    .clk        (clk),
    .rst_n      (rst_n),
    .init       (crc_init[0]),
    .enable     (crc_fold[0]),
    .data       (s2_q.data),
    .byte_enable(payload_enable),
    .crc        (crc_value[0])
  );

  csirx_crc16 u_crc1 (
    .clk        (clk),
    .rst_n      (rst_n),
    .init       (crc_init[1]),
    .enable     (crc_fold[1]),
    .data       (s2_q.data),
    .byte_enable(payload_enable),
    .crc        (crc_value[1])
  );

  assign crc_selected  = crc_value[packet_channel_q];
  assign crc_match     = crc_selected == {crc_high_q, crc_low_q};
  assign packet_failed = (check_q && !crc_match) || ((truncated || incomplete_end) && advance);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q          <= IDLE;
      packet_channel_q <= 1'b0;
      packet_forward_q <= 1'b0;
      packet_slot_q    <= 2'd0;
      words_left_q     <= '0;
      words_zero_q     <= 1'b0;
      tail_q           <= 2'd0;
      crc_low_q        <= '0;
      crc_high_q       <= '0;
      check_q          <= 1'b0;
      truncated_q      <= 1'b0;
      unreadable_q     <= 1'b0;
      position_q       <= 3'd0;
      position_used_q  <= 1'b0;
      frame_base_q     <= 2'd0;
    end else begin
      check_q <= 1'b0;
      if (check_q) begin
        packet_forward_q <= 1'b0;
      end
      if (advance) begin
        if (header_beat) begin
          state_q          <= is_long ? PAYLOAD : SKIP;
          packet_channel_q <= s2_channel_q;
          packet_forward_q <= admitted;
          packet_slot_q    <= chirp_slot;
          words_left_q     <= s2_q.data[23:10];
          words_zero_q     <= s2_words_zero_q;
          tail_q           <= s2_q.data[9:8];
          unreadable_q     <= !readable;
          if (is_chirp) begin
            position_q      <= chirp_position + 3'd1;
            position_used_q <= 1'b1;
          end else if (s2_frame_start_q) begin
            position_q      <= 3'd0;
            position_used_q <= 1'b0;
            frame_base_q    <= next_frame_base;
          end
        end
        if (truncated) begin
          state_q          <= SKIP;
          packet_forward_q <= 1'b0;
          truncated_q      <= 1'b1;
        end else if (data_beat && in_payload) begin
          if (full_word) begin
            words_left_q <= words_left_q - 14'd1;
            words_zero_q <= words_left_q == 14'd1;
          end else begin
            case (tail_q)
              2'd0: begin
                crc_low_q  <= s2_q.data[7:0];
                crc_high_q <= s2_q.data[15:8];
              end
              2'd1: begin
                crc_low_q  <= s2_q.data[15:8];
                crc_high_q <= s2_q.data[23:16];
              end
              2'd2: begin
                crc_low_q  <= s2_q.data[23:16];
                crc_high_q <= s2_q.data[31:24];
              end
              default: begin
                crc_low_q <= s2_q.data[31:24];
              end
            endcase
            if (tail_q == 2'd3) begin
              state_q <= CRC_HIGH;
            end else begin
              state_q <= DONE;
              check_q <= 1'b1;
            end
          end
        end else if (data_beat && state_q == CRC_HIGH) begin
          crc_high_q <= s2_q.data[7:0];
          state_q    <= DONE;
          check_q    <= 1'b1;
        end
        if (end_beat) begin
          state_q          <= IDLE;
          packet_forward_q <= 1'b0;
          truncated_q      <= 1'b0;
          unreadable_q     <= 1'b0;
          if (lost_burst) begin
            position_q      <= position_q + 3'd1;
            position_used_q <= 1'b1;
          end
        end
      end
    end
  end

  // END OF CHIRP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      token_pending_q <= 1'b0;
      token_ok_q      <= 1'b0;
    end else if (packet_forward_q && (check_q || ((truncated || incomplete_end) && advance))) begin
      token_pending_q <= 1'b1;
      token_ok_q      <= check_q && crc_match;
    end else if (word_ready && !forward_word) begin
      token_pending_q <= 1'b0;
    end
  end

  assign word_valid   = forward_word || token_pending_q;
  assign word_data    = s2_q.data;
  assign word_enable  = payload_enable;
  assign word_channel = packet_channel_q;
  assign word_end     = !forward_word;
  assign word_ok      = token_ok_q;

  // ADMISSION
  assign chirp_start         = header_beat && admitted && !unpack_busy;
  assign chirp_start_channel = s2_channel_q;
  assign chirp_start_slot    = chirp_slot;

  // STATUS
  // A word that lacks a byte is a CRC error only if the burst then ends. A lane
  // that ends early makes the merge abort one word later, and the abort stands
  // for the error.
  logic       decide;
  logic       burst_lost;                  // unreadable chirp, aborted chirp before its header, or skipped
  logic       chirp_refused;
  logic       chirp_failed;
  logic [1:0] lost_now;
  logic [1:0][1:0] lost_slot_now;

  assign decide        = header_beat && advance;
  assign burst_lost    = (decide && skip) || (lost_burst && advance);
  assign chirp_refused = decide && is_chirp && !admitted;
  assign chirp_failed  = packet_forward_q && packet_failed;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      lost_now[c]      = 1'b0;
      lost_slot_now[c] = packet_slot_q;
      if (burst_lost && position_q[0] == 1'(c)) begin
        lost_now[c]      = 1'b1;
        lost_slot_now[c] = position_slot;
      end else if (chirp_refused && s2_channel_q == 1'(c)) begin
        lost_now[c]      = 1'b1;
        lost_slot_now[c] = chirp_slot;
      end else if (chirp_failed && packet_channel_q == 1'(c)) begin
        lost_now[c] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected  <= 1'b0;
      header_error   <= 1'b0;
      crc_error      <= 2'b00;
      chirp_overrun  <= 2'b00;
      sequence_error <= 1'b0;
      length_error   <= 1'b0;
      chirp_good     <= 2'b00;
      chirp_lost     <= 2'b00;
      lost_slot0     <= 2'd0;
      lost_slot1     <= 2'd0;
      frame_start    <= 1'b0;
      frame_slot     <= 2'd0;
      frame_end      <= 1'b0;
    end else begin
      ecc_corrected  <= decide && readable && s2_corrected_q;
      header_error   <= decide && !readable;
      sequence_error <= decide && skip;
      length_error   <= decide && is_chirp && !s2_length_ok_q;
      frame_start    <= decide && s2_frame_start_q;
      frame_end      <= decide && s2_frame_end_q;
      chirp_lost     <= lost_now;
      for (int c = 0; c < 2; c++) begin
        crc_error[c]     <= packet_channel_q == 1'(c)
                         && ((check_q && !crc_match) || ((incomplete_end || (end_beat && truncated_q)) && s2_q.last && advance));
        chirp_overrun[c] <= decide && is_chirp && s2_length_ok_q && !admit[c] && s2_channel_q == 1'(c);
        chirp_good[c]    <= check_q && crc_match && packet_forward_q && packet_channel_q == 1'(c);
      end
      if (lost_now[0]) begin
        lost_slot0 <= lost_slot_now[0];
      end
      if (lost_now[1]) begin
        lost_slot1 <= lost_slot_now[1];
      end
      if (decide && s2_frame_start_q) begin
        frame_slot <= next_frame_base;
      end
    end
  end

endmodule
