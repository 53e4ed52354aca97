// Deskew of the four lanes at their start marks and merge into 32-bit words with byte enables.
module csirx_deskew_merge (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [3:0]      lane_enable,
  input  logic [3:0]      lane_empty,
  input  logic [3:0][9:0] lane_entry,  // {start, end, data}
  input  logic [3:0]      lane_high,   // elastic buffer close to full
  output logic [3:0]      lane_pop,
  output logic            out_valid,
  input  logic            out_ready,
  output logic [31:0]     out_data,
  output logic [3:0]      out_enable,  // lane l is byte l
  output logic            out_first,
  output logic            out_last,
  output logic            out_abort,
  output logic            deskew_error
);

  // Four byte times at 80 Mb/s, the slowest D-PHY lane, are 60 core cycles;
  // the rest covers the synchronizer phase of each lane. At faster lanes a
  // waiting lane's buffer reaches its high-water mark first and ends the
  // window early, so that a stopped lane does not also overflow the others.
  localparam int SKEW_WINDOW = 64;

  logic [3:0]      head_valid_q;
  logic [3:0][9:0] head_entry_q;
  logic [3:0]      head_start;
  logic [3:0]      head_end;
  logic [3:0]      head_load;
  logic            running_q;
  logic [3:0]      member_q;
  logic            recovery_q;       // aborted or disabled, no burst received since
  logic [5:0]      wait_count_q;
  logic            window_over;
  logic            all_enabled;
  logic            out_free;
  logic            member_ready;
  logic            member_start;
  logic            member_holds;
  logic [3:0]      member_data;
  logic            data_prefix;
  logic            early_end;
  logic            lone_start;
  logic            drop_start;
  logic [3:0]      pop;
  logic            emit;
  logic            abort_burst;
  logic            waiting;
  logic            running_next;
  logic [3:0]      member_next;
  logic [3:0]      emit_enable;
  logic            out_valid_q;
  logic [31:0]     out_data_q;
  logic [3:0]      out_enable_q;
  logic            out_first_q;
  logic            out_last_q;
  logic            out_abort_q;
  logic            deskew_error_q;

  // HEAD FLAGS
  always_comb begin
    for (int l = 0; l < 4; l++) begin
      head_start[l] = head_valid_q[l] && head_entry_q[l][9];
      head_end[l]   = head_valid_q[l] && head_entry_q[l][8];
    end
  end

  assign all_enabled  = &lane_enable;
  assign out_free     = !out_valid_q || out_ready;
  assign window_over  = wait_count_q == 6'(SKEW_WINDOW - 1) || |(lane_high & lane_enable);
  assign member_ready = &(head_valid_q | ~member_q);
  assign member_start = |(head_start & member_q);
  assign member_holds = |(head_valid_q & member_q);

  // END MARK ORDER
  // Lanes 0 to k-1 carry one byte more than the others, so the end marks of a
  // packet fall in two consecutive words with the lower lanes last. Any other
  // order means a lane lost part of its burst.
  assign member_data = member_q & ~head_end;
  assign data_prefix = (!member_data[3] || member_data[2]) && (!member_data[2] || member_data[1]) && (!member_data[1] || member_data[0]);
  assign early_end   = member_ready && member_data != 4'b0000 && !(member_q == 4'b1111 && data_prefix);

  // LONE START
  // A start that no other lane joins within the window is dropped with its
  // bytes and takes no position. Between an abort and the next received burst
  // it is the rest of a broken lane burst, and it counts no second error.
  assign lone_start = head_start == 4'b0001 || head_start == 4'b0010 || head_start == 4'b0100 || head_start == 4'b1000;

  // ALIGN AND MERGE
  // Outside a burst every entry but a start mark is dropped, so an aborted
  // burst is flushed up to the next start mark of each lane.
  always_comb begin
    pop          = 4'b0000;
    emit         = 1'b0;
    abort_burst  = 1'b0;
    drop_start   = 1'b0;
    waiting      = 1'b0;
    running_next = running_q;
    member_next  = member_q;
    emit_enable  = 4'b0000;
    if (!running_q) begin
      if (!all_enabled) begin
        pop = head_valid_q;
      end else begin
        pop = head_valid_q & ~head_start;
        if (&head_start) begin
          if (out_free) begin
            emit         = 1'b1;
            emit_enable  = 4'b1111;
            pop          = 4'b1111;
            running_next = 1'b1;
            member_next  = 4'b1111;
          end
        end else if (|head_start) begin
          waiting = 1'b1;
          if (window_over && lone_start) begin
            drop_start = 1'b1;
            pop        = head_valid_q;
          end else if (window_over && out_free) begin
            abort_burst = 1'b1;
            pop         = head_valid_q;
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
      end else if (member_ready) begin
        if (out_free) begin
          emit         = 1'b1;
          emit_enable  = member_q & ~head_end;
          pop          = pop | member_q;
          member_next  = member_q & ~head_end;
          running_next = |(member_q & ~head_end);
        end
      end else if (member_holds) begin
        waiting = 1'b1;
        if (window_over && out_free) begin
          abort_burst  = 1'b1;
          running_next = 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running_q    <= 1'b0;
      member_q     <= 4'b0000;
      recovery_q   <= 1'b0;
      wait_count_q <= '0;
    end else begin
      running_q <= running_next;
      member_q  <= member_next;
      if (abort_burst || !all_enabled) begin
        recovery_q <= 1'b1;
      end else if (emit && !running_q) begin
        recovery_q <= 1'b0;
      end
      if (abort_burst || drop_start || !waiting) begin
        wait_count_q <= '0;
      end else if (wait_count_q != 6'(SKEW_WINDOW - 1)) begin
        wait_count_q <= wait_count_q + 1'b1;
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid_q    <= 1'b0;
      out_data_q     <= '0;
      out_enable_q   <= 4'b0000;
      out_first_q    <= 1'b0;
      out_last_q     <= 1'b0;
      out_abort_q    <= 1'b0;
      deskew_error_q <= 1'b0;
    end else begin
      if (emit || abort_burst) begin
        out_valid_q  <= 1'b1;
        out_data_q   <= {head_entry_q[3][7:0], head_entry_q[2][7:0], head_entry_q[1][7:0], head_entry_q[0][7:0]};
        out_enable_q <= emit_enable;
        out_first_q  <= emit && !running_q;
        out_last_q   <= emit && !running_next;
        out_abort_q  <= abort_burst;
      end else if (out_ready) begin
        out_valid_q <= 1'b0;
      end
      deskew_error_q <= abort_burst || (drop_start && !recovery_q);
    end
  end

  assign out_valid    = out_valid_q;
  assign out_data     = out_data_q;
  assign out_enable   = out_enable_q;
  assign out_first    = out_first_q;
  assign out_last     = out_last_q;
  assign out_abort    = out_abort_q;
  assign deskew_error = deskew_error_q;

endmodule
