// Deskew of the four lanes at their start marks and merge into 32-bit words with byte enables.
module csirx_deskew_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_enable,
  input  logic [3:0]      lane_empty,
  input  logic [3:0][9:0] lane_entry,  // {start, end, data}
  input  logic [3:0]      lane_high,   // elastic buffer close to full
  input  logic [3:0]      lane_arrival, // entry written, seen from the core
  output logic [3:0]      lane_pop,
  output logic            out_valid,
  input  logic            out_ready,
  output logic [31:0]     out_data,    // header corrected in the first word
  output logic [3:0]      out_enable,  // lane l is byte l
  output logic            out_first,
  output logic            out_last,
  output logic            out_abort,
  output logic            out_corrected,
  output logic            out_error,   // header uncorrectable
  output logic            out_chirp_length, // burst as long as a chirp, with the last or abort beat
  output logic            deskew_error
);

  // Four byte times at 80 Mb/s, the slowest D-PHY lane, are 60 core cycles;
  // the rest covers the synchronizer phase of each lane. At faster lanes a
  // waiting lane's buffer reaches its high-water mark first and ends the
  // window early, so that a stopped lane does not also overflow the others.
  localparam int SKEW_WINDOW = 64;

  // Outside a packet a lone start's window is four spacings of its lane's
  // entries plus this margin, so that the rest of a broken burst is dropped
  // within the LP gap before the next packet. A spacing can read up to a cycle
  // short of a byte time, which costs 4 cycles, and the full window's 3 cycles
  // of synchronizer spread at 80 Mb/s and its cycle of head load are kept.
  localparam int SKEW_MARGIN = 8;
  localparam int SPACING_MAX = (SKEW_WINDOW - SKEW_MARGIN) / 4;

  // A lane's spacing is the least of its arrivals since it last stayed idle
  // this long, which every LP gap between packets does.
  localparam int IDLE_GAP = 48;

  // An unreadable burst of at least this many words is taken for a chirp
  // (194 words) and loses a position. A short packet is one word.
  localparam int CHIRP_WORDS = 128;

  logic [3:0]      head_valid_q;
  logic [3:0][9:0] head_entry_q;
  logic [3:0]      head_start;
  logic [3:0]      head_end;
  logic [3:0]      head_load;
  logic            running_q;
  logic [3:0]      member_q;
  logic            recovery_q;       // aborted or disabled, no burst received since
  logic [5:0]      wait_count_q;     // cycles that a lane of the packet has been missing
  logic [5:0]      wait_count_next;
  logic            wait_reset;
  logic            wait_hit_q;       // wait count at the skew window's end
  logic [5:0]      start_age_q;      // cycles since the first waiting start mark was loaded
  logic [5:0]      start_age_next;
  logic [5:0]      window_last_q;    // start age at which the window ends
  logic [5:0]      window_last_next;
  logic            start_reset;
  logic            window_hit_q;     // start age at or past window_last_q
  logic            outside_start;
  logic [3:0][5:0] gap_q;            // core cycles since the lane's last arrival, saturating
  logic [3:0][3:0] spacing_q;        // least gap of the lane's arrivals since an idle gap
  logic [5:0]      lone_window;
  logic [3:0]      lone_spacing;
  logic            lone_wait;
  logic            window_over;
  logic            wait_over;
  logic            all_enabled;
  logic            out_free;
  logic            member_ready;
  logic            member_start;
  logic            member_holds;
  logic [3:0]      member_data;
  logic [3:0]      owed_data;
  logic            owed_prefix;
  logic            early_end;
  logic            lone_start;
  logic            drop_start;
  logic [3:0]      pop;
  logic            emit;
  logic            abort_burst;
  logic            abort_word;
  logic            waiting;
  logic            running_next;
  logic [3:0]      member_next;
  logic [3:0]      emit_enable;
  logic [31:0]     head_word;
  logic [23:0]     header_data;
  logic            header_corrected;
  logic            header_error;
  logic [14:0]     header_words;
  logic [3:0]      header_tail;
  logic [14:0]     words_left_q;     // words of the packet after those emitted
  logic [3:0]      owed_q;           // lanes that owe a byte in the next word
  logic [3:0]      need_q;           // lanes whose entry the next word waits for
  logic [3:0]      tail_q;           // lanes that owe a byte in the last word
  logic            complete_q;       // last word of a readable packet emitted
  logic [7:0]      length_q;         // words of the burst, saturating
  logic            chirp_length;
  logic            measuring_q;      // pre-header abort, its beat not yet sent
  logic            measure_done_q;
  logic [3:0]      measure_lane_q;
  logic [3:0]      first_start;
  logic            starts_waiting;
  logic            measure_end;
  logic            measure_report;
  logic            out_valid_q;
  logic [31:0]     out_data_q;
  logic [3:0]      out_enable_q;
  logic            out_first_q;
  logic            out_last_q;
  logic            out_abort_q;
  logic            out_corrected_q;
  logic            out_error_q;
  logic            out_chirp_length_q;
  logic            deskew_error_q;

  // HEAD FLAGS
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      head_start[l]  = head_valid_q[l] && head_entry_q[l][9];
      head_end[l]    = head_valid_q[l] && head_entry_q[l][8];
    end
  end

  assign all_enabled  = &lane_enable;
  assign out_free     = !out_valid_q || out_ready;
  assign window_over  = window_hit_q || |(lane_high & lane_enable);
  assign wait_over    = wait_hit_q || |(lane_high & lane_enable);
  assign member_ready = &(head_valid_q | ~(member_q & need_q));
  assign member_start = |(head_start & member_q);
  assign member_holds = |(head_valid_q & member_q);

  // HEADER
  // The first word is checked here, so that the length of the packet is known
  // from its second word on.
  assign head_word = {head_entry_q[3][7:0], head_entry_q[2][7:0], head_entry_q[1][7:0], head_entry_q[0][7:0]};

  csirx_header_ecc u_header_ecc (
    .header   (head_word),
    .data     (header_data),
    .corrected(header_corrected),
    .error    (header_error)
  );

  // Words after the header: payload and CRC, rounded up
  assign header_words = 15'((17'(header_data[23:8]) + 17'd5) >> 2);

  always_comb begin
    case (header_data[9:8])
      2'd0:    header_tail = 4'b0011;
      2'd1:    header_tail = 4'b0111;
      2'd2:    header_tail = 4'b1111;
      default: header_tail = 4'b0001;
    endcase
  end

  // END MARK ORDER
  // Lanes 0 to k-1 owe one byte more than the others, so the lanes that stop
  // carrying bytes the packet still needs must do so with the lower lanes
  // last, and then together in the next word. Bytes after a lane's share are
  // trail and end in any order.
  assign member_data = member_q & ~head_end;
  assign owed_data   = member_data & owed_q;
  assign owed_prefix = (!owed_data[3] || owed_data[2]) && (!owed_data[2] || owed_data[1]) && (!owed_data[1] || owed_data[0]);
  assign early_end   = member_ready && (!owed_prefix || (owed_data != 4'b0000 && |(owed_q & ~member_q)));

  // LONE START
  // A start that no other lane joins within the window is dropped with its
  // bytes and takes no position. Between an abort and the next received burst
  // it is the rest of a broken lane burst, and it counts no second error.
  assign lone_start = head_start == 4'b0001 || head_start == 4'b0010 || head_start == 4'b0100 || head_start == 4'b1000;

  always_comb begin
    first_start = 4'b0000;
    for (int l = 3; l >= 0; l--) begin
      if (head_start[l]) begin
        first_start = 4'b0001 << l;
      end
    end
  end

  // LONE START WINDOW
  // A lone start is timed by its lane's spacing, which each lane measures at
  // all times. Its arrivals can all come while the merge is still in a
  // packet or an abort, before the start waits at the head, and the rest of
  // a broken burst holds too few entries to show its byte time, so the
  // spacing reaches back over the break to the packet's own bytes. Arrivals
  // are write pointer steps, so entries queued in the buffer do not shorten
  // a spacing, and no two come closer than a byte time less a cycle. The
  // window only shrinks while the same start waits.
  always_comb begin
    lone_spacing = 4'd0;
    for (int l = 0; l < 4; l++) begin
      if (head_start[l]) begin
        lone_spacing = lone_spacing | spacing_q[l];
      end
    end
  end

  assign lone_wait   = !measuring_q && all_enabled && lone_start;
  assign lone_window = 6'({lone_spacing, 2'b00} + SKEW_MARGIN - 1);

  // ABORT BEFORE THE HEADER
  // The abort beat waits until the lowest lane that had started reaches its
  // end mark, so that the packet layer can tell a chirp from a short packet.
  assign starts_waiting = |head_start && !(&head_start);
  assign measure_end    = measure_done_q || |(measure_lane_q & (head_start | head_end)) || !all_enabled || chirp_length
                       || (starts_waiting && window_over);

  // ALIGN AND MERGE
  // Outside a burst every entry but a start mark is dropped, so an aborted
  // burst is flushed up to the next start mark of each lane.
  always_comb begin
    pop            = 4'b0000;
    emit           = 1'b0;
    abort_burst    = 1'b0;
    drop_start     = 1'b0;
    measure_report = 1'b0;
    waiting        = 1'b0;
    running_next   = running_q;
    member_next    = member_q;
    emit_enable    = 4'b0000;
    if (!running_q) begin
      if (!all_enabled) begin
        pop = head_valid_q;
      end else begin
        pop = head_valid_q & ~head_start;
      end
      if (measuring_q) begin
        measure_report = measure_end && out_free;
      end else if (all_enabled) begin
        if (&head_start) begin
          if (out_free) begin
            emit         = 1'b1;
            emit_enable  = 4'b1111;
            pop          = 4'b1111;
            running_next = 1'b1;
            member_next  = 4'b1111;
          end
        end else if (|head_start && window_over) begin
          pop = head_valid_q;
          if (lone_start) begin
            drop_start = 1'b1;
          end else begin
            abort_burst = 1'b1;
          end
        end
      end
    end else begin
      pop = head_valid_q & ~head_start & ~member_q;
      if (!all_enabled || member_start || early_end) begin
        if (out_free) begin
          abort_burst  = 1'b1;
          running_next = 1'b0;
        end
      end else if (complete_q) begin
        // After the last word each lane drops its trail bytes and leaves at its end mark on its
        // own, however long it takes, and the last beat goes out once every lane has left.
        if (member_data == 4'b0000) begin
          if (out_free) begin
            emit         = 1'b1;
            pop          = pop | member_q;
            member_next  = 4'b0000;
            running_next = 1'b0;
          end
        end else begin
          pop         = pop | (head_valid_q & ~head_start & member_q);
          member_next = member_data;
        end
        // A lone start that waits outside the burst is dropped at its window's end, as outside a
        // packet, so that the rest of a lane burst that broke in a long trail cannot fill its buffer.
        if (lone_start && window_over) begin
          pop        = pop | (head_start & ~member_q);
          drop_start = 1'b1;
        end
      end else if (member_ready) begin
        if (out_free) begin
          emit         = 1'b1;
          emit_enable  = member_data & head_valid_q;
          pop          = pop | member_q;
          member_next  = member_data;
          running_next = |member_data;
        end
      end else if (member_holds) begin
        waiting = 1'b1;
        if (wait_over && out_free) begin
          abort_burst  = 1'b1;
          running_next = 1'b0;
        end
      end
    end
  end

  assign abort_word = (abort_burst && running_q) || measure_report;

  // SKEW WINDOW
  // Each comparison with a window's end is registered, one cycle ahead on the next values, so
  // that the merge decision starts from a register. In a packet the window runs while a lane of
  // the packet is missing. The start marks' window runs from the load of the first start mark
  // outside the packet, also while the merge is still in the packet, so that the rest of a lane
  // burst that broke near the end is timed from its own start mark and not from the packet's end.
  assign wait_reset       = abort_burst || !waiting;
  assign wait_count_next  = wait_count_q == 6'(SKEW_WINDOW - 1) ? wait_count_q : wait_count_q + 1'b1;
  assign outside_start    = |(head_start & ~(running_q ? member_q : 4'b0000));
  assign start_reset      = !outside_start || !all_enabled || (abort_burst && !running_q) || drop_start
                         || (emit && !running_q);
  assign start_age_next   = start_age_q == 6'(SKEW_WINDOW - 1) ? start_age_q : start_age_q + 1'b1;
  assign window_last_next = lone_wait && lone_window < window_last_q ? lone_window : window_last_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q       <= 1'b0;
      member_q        <= 4'b0000;
      recovery_q      <= 1'b0;
      wait_count_q    <= '0;
      wait_hit_q      <= 1'b0;
      start_age_q     <= '0;
      window_last_q   <= 6'(SKEW_WINDOW - 1);
      window_hit_q    <= 1'b0;
    end else begin
      running_q <= running_next;
      member_q  <= member_next;
      if (abort_burst || !all_enabled) begin
        recovery_q <= 1'b1;
      end else if (emit && !running_q) begin
        recovery_q <= 1'b0;
      end
      if (wait_reset) begin
        wait_count_q <= '0;
        wait_hit_q   <= 1'b0;
      end else begin
        wait_count_q <= wait_count_next;
        wait_hit_q   <= wait_count_next == 6'(SKEW_WINDOW - 1);
      end
      if (start_reset) begin
        start_age_q   <= '0;
        window_last_q <= 6'(SKEW_WINDOW - 1);
        window_hit_q  <= 1'b0;
      end else begin
        start_age_q   <= start_age_next;
        window_last_q <= window_last_next;
        window_hit_q  <= start_age_next >= window_last_next;
      end
    end
  end

  // LANE SPACING
  // A lane reads the longest spacing, the full window, until two arrivals come within an idle gap.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap_q     <= {4{6'(SKEW_WINDOW - 1)}};
      spacing_q <= {4{4'(SPACING_MAX)}};
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (lane_arrival[l]) begin
          gap_q[l] <= 6'd1;
          if (gap_q[l] >= 6'(IDLE_GAP)) begin
            spacing_q[l] <= 4'(SPACING_MAX);
          end else if (gap_q[l] < 6'(spacing_q[l])) begin
            spacing_q[l] <= gap_q[l][3:0];
          end
        end else if (gap_q[l] != 6'(SKEW_WINDOW - 1)) begin
          gap_q[l] <= gap_q[l] + 1'b1;
        end
      end
    end
  end

  // PACKET LENGTH
  // A word waits for the entries of the lanes that owe a byte in it, so a lane that owes none in
  // the last word runs on to its end mark after it, however long its rx_valid stays low. A burst
  // whose header is uncorrectable has no known length, and each of its words waits for every lane
  // still in it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left_q <= '0;
      owed_q       <= 4'b0000;
      need_q       <= 4'b1111;
      tail_q       <= 4'b0000;
      complete_q   <= 1'b0;
    end else if (emit && !running_q) begin
      words_left_q <= header_words;
      tail_q       <= header_tail;
      complete_q   <= !header_error && header_data[5:4] == 2'b00;
      if (header_error || header_data[5:4] == 2'b00) begin
        owed_q <= 4'b0000;
        need_q <= 4'b1111;
      end else if (header_data[23:10] == 14'd0 && header_data[9:8] != 2'd3) begin
        owed_q <= header_tail;
        need_q <= header_tail;
      end else begin
        owed_q <= 4'b1111;
        need_q <= 4'b1111;
      end
    end else if (emit && owed_q != 4'b0000) begin
      words_left_q <= words_left_q - 1'b1;
      if (words_left_q == 15'd1) begin
        owed_q     <= 4'b0000;
        need_q     <= 4'b1111;
        complete_q <= 1'b1;
      end else if (words_left_q == 15'd2) begin
        owed_q <= tail_q;
        need_q <= tail_q;
      end else begin
        owed_q <= 4'b1111;
        need_q <= 4'b1111;
      end
    end
  end

  // BURST LENGTH
  assign chirp_length = length_q == 8'(CHIRP_WORDS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      length_q       <= '0;
      measuring_q    <= 1'b0;
      measure_done_q <= 1'b0;
      measure_lane_q <= 4'b0000;
    end else begin
      if (emit && !running_q) begin
        length_q <= 8'd1;
      end else if (emit && emit_enable != 4'b0000 && !chirp_length) begin
        length_q <= length_q + 1'b1;
      end else if (abort_burst && !running_q) begin
        length_q <= 8'd1;
      end else if (measuring_q && !measure_done_q && |(measure_lane_q & pop & ~head_start & ~head_end) && !chirp_length) begin
        length_q <= length_q + 1'b1;
      end
      if (abort_burst && !running_q) begin
        measuring_q    <= 1'b1;
        measure_done_q <= 1'b0;
        measure_lane_q <= first_start;
      end else if (measure_report) begin
        measuring_q <= 1'b0;
      end else if (measuring_q && measure_end) begin
        measure_done_q <= 1'b1;
      end
    end
  end

  // LANE HEADS
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      head_load[l] = lane_enable[l] && !lane_empty[l] && (!head_valid_q[l] || pop[l]);
    end
  end

  assign lane_pop = head_load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 4'b0000;
      head_entry_q <= '0;
    end else begin
      for (int l = 0; l < 4; l++) begin
        if (!lane_enable[l]) begin
          head_valid_q[l] <= 1'b0;
        end else if (head_load[l]) begin
          head_valid_q[l] <= 1'b1;
        end else if (pop[l]) begin
          head_valid_q[l] <= 1'b0;
        end
        if (head_load[l]) begin
          head_entry_q[l] <= lane_entry[l];
        end
      end
    end
  end

  // OUTPUT REGISTER
  // An abort after the last word of a readable packet is not an error.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q        <= 1'b0;
      out_data_q         <= '0;
      out_enable_q       <= 4'b0000;
      out_first_q        <= 1'b0;
      out_last_q         <= 1'b0;
      out_abort_q        <= 1'b0;
      out_corrected_q    <= 1'b0;
      out_error_q        <= 1'b0;
      out_chirp_length_q <= 1'b0;
      deskew_error_q     <= 1'b0;
    end else begin
      if (emit || abort_word) begin
        out_valid_q        <= 1'b1;
        out_data_q         <= head_word;
        out_enable_q       <= emit_enable;
        out_first_q        <= emit && !running_q;
        out_last_q         <= emit && !running_next;
        out_abort_q        <= abort_word;
        out_corrected_q    <= header_corrected;
        out_error_q        <= header_error;
        out_chirp_length_q <= chirp_length;
        if (emit && !running_q) begin
          out_data_q[23:0] <= header_data;
        end
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
      deskew_error_q <= (abort_burst && !(running_q && complete_q)) || (drop_start && !recovery_q);
    end
  end

  assign out_valid        = out_valid_q;
  assign out_data         = out_data_q;
  assign out_enable       = out_enable_q;
  assign out_first        = out_first_q;
  assign out_last         = out_last_q;
  assign out_abort        = out_abort_q;
  assign out_corrected    = out_corrected_q;
  assign out_error        = out_error_q;
  assign out_chirp_length = out_chirp_length_q;
  assign deskew_error     = deskew_error_q;

endmodule
