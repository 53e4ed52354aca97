// DSP read port: queues requests, issues bank reads outside the write phases and buffers responses.
module csirx_read_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_mode,

  // DSP REQUESTS
  input  logic         dsp_req_valid,
  input  logic [9:0]   dsp_req_addr,
  output logic         dsp_req_ready,

  // DSP RESPONSES
  output logic         dsp_rsp_valid,
  output logic [255:0] dsp_rsp_data,
  input  logic         dsp_rsp_ready,

  // BANK READS
  output logic         read_valid,
  output logic [1:0]   read_port,
  output logic [7:0]   read_address,
  input  logic [63:0]  channel0_ram0,
  input  logic [63:0]  channel0_ram1,
  input  logic [63:0]  channel1_ram0,
  input  logic [63:0]  channel1_ram1
);

  localparam int QUEUE_DEPTH = 4;
  localparam int SKID_DEPTH = 5;                 // entries skid0_q to skid4_q
  localparam int CREDITS = SKID_DEPTH + 1;       // skid entries plus the output register

  logic [1:0]   phase_q;

  logic         request_valid_q;
  logic [9:0]   request_address_q;
  logic         request_seen_q;                 // dsp_req_ready as the DSP saw it
  logic         request_ready_q;
  logic         request_ready_next;
  logic         push;

  logic [9:0]   queue_q [QUEUE_DEPTH];
  logic [1:0]   queue_write_q;
  logic [1:0]   queue_read_q;
  logic [2:0]   queue_count_q;
  logic [2:0]   queue_count_next;

  logic [9:0]   head;
  logic [1:0]   access_phase;
  logic         phase_free;
  logic [2:0]   credits_q;
  logic         credit_return;
  logic         credit_free;
  logic         issue;

  logic         issue_valid_q;
  logic [1:0]   issue_port_q;
  logic [7:0]   issue_address_q;
  logic [3:1]   track_valid_q;
  logic [3:1]   track_swap_q;

  logic         arrive;
  logic [255:0] incoming;

  logic [255:0] skid0_q;
  logic [255:0] skid1_q;
  logic [255:0] skid2_q;
  logic [255:0] skid3_q;
  logic [255:0] skid4_q;
  logic [SKID_DEPTH-1:0] skid_write_q;        // one-hot
  logic [SKID_DEPTH-1:0] skid_write_next;
  logic [SKID_DEPTH-1:0] entry_write_q;       // the beat of the next cycle goes to this entry
  logic [SKID_DEPTH-1:0] skid_read_q;         // one-hot
  logic [2:0]   skid_count_q;
  logic [255:0] skid_head;
  logic         skid_empty;
  logic         skid_push;
  logic         skid_pop;
  logic         bypass;
  logic [SKID_DEPTH-1:0] skid_clock;

  logic         output_valid_q;
  logic [255:0] output_data_q;
  logic         output_load;
  logic         output_enable;
  logic [255:0] output_next;
  logic         output_clock;
  logic         response_ready_q;
  logic         response_seen_q;

  // PHASE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_q + 2'd1;
    end
  end

  // REQUEST PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_valid_q <= 1'b0;
      request_address_q <= '0;
      request_seen_q <= 1'b0;
    end else begin
      request_valid_q <= dsp_req_valid;
      request_address_q <= dsp_req_addr;
      request_seen_q <= request_ready_q;
    end
  end

  assign push = request_valid_q & request_seen_q;

  // REQUEST QUEUE
  // Ready is granted one cycle ahead, and a granted beat lands in the queue two edges later,
  // so the queue keeps a place for the beat in the port register and one for the next.
  assign queue_count_next = queue_count_q + {2'd0, push} - {2'd0, issue};
  assign request_ready_next = ({1'b0, queue_count_next} + {3'd0, request_ready_q}) < 4'(QUEUE_DEPTH);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        queue_q[i] <= '0;
      end
      queue_write_q <= '0;
      queue_read_q <= '0;
      queue_count_q <= '0;
      request_ready_q <= 1'b0;
    end else begin
      queue_room: assert (!(push && !issue && queue_count_q == 3'(QUEUE_DEPTH)))
        else $error("request queue overflow");
      if (push) begin
        queue_q[queue_write_q] <= request_address_q;
        queue_write_q <= queue_write_q + 2'd1;
      end
      if (issue) begin
        queue_read_q <= queue_read_q + 2'd1;
      end
      queue_count_q <= queue_count_next;
      request_ready_q <= request_ready_next;
    end
  end

  assign dsp_req_ready = request_ready_q;

  // ISSUE
  // A read issued at an edge reaches the SRAMs two edges later, in the cycle of phase + 2,
  // which must not be the write phase of the port read. A read also needs a credit, one of
  // the places in the skid buffer and the output register that no issued read has claimed,
  // so that dsp_rsp_ready can fall at any time.
  assign head = queue_q[queue_read_q];
  assign access_phase = phase_q + 2'd2;
  assign phase_free = access_phase != head[9:8];
  assign credit_free = (credits_q != 3'd0) | credit_return;
  assign issue = (queue_count_q != 3'd0) & phase_free & credit_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_valid_q <= 1'b0;
      issue_port_q <= '0;
      issue_address_q <= '0;
      credits_q <= 3'(CREDITS);
    end else begin
      issue_valid_q <= issue;
      if (issue) begin
        issue_port_q <= head[9:8];
        issue_address_q <= head[7:0];
      end
      credits_q <= credits_q - {2'd0, issue} + {2'd0, credit_return};
    end
  end

  assign read_valid = issue_valid_q;
  assign read_port = issue_port_q;
  assign read_address = issue_address_q;

  // READ TRACKING
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_valid_q <= '0;
      track_swap_q <= '0;
    end else begin
      track_valid_q[1] <= issue_valid_q;
      track_valid_q[2] <= track_valid_q[1];
      track_valid_q[3] <= track_valid_q[2];
      track_swap_q[1] <= issue_address_q[0];
      track_swap_q[2] <= track_swap_q[1];
      track_swap_q[3] <= track_swap_q[2];
    end
  end

  // Slot 2k of bin pair j lies in SRAM j[0] and slot 2k+1 in the other.
  assign arrive = track_valid_q[3];
  assign incoming = track_swap_q[3] ? {channel1_ram0, channel1_ram1, channel0_ram0, channel0_ram1}
                                    : {channel1_ram1, channel1_ram0, channel0_ram1, channel0_ram0};

  // SKID BUFFER
  // Every arriving beat is written into the free entry at the write pointer, and the pointer
  // moves only when the beat did not go straight to the output. Each entry has its own clock
  // gate, opened by entry_write_q, which is decoded a cycle ahead from the pointer.
  assign output_load = ~output_valid_q | dsp_rsp_ready;
  assign skid_empty = skid_count_q == 3'd0;
  assign skid_pop = output_load & ~skid_empty;
  assign bypass = output_load & skid_empty & arrive;
  assign skid_push = arrive & ~bypass;
  assign skid_write_next = skid_push ? {skid_write_q[SKID_DEPTH-2:0], skid_write_q[SKID_DEPTH-1]} : skid_write_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_write_q <= SKID_DEPTH'(1);
      entry_write_q <= '0;
      skid_read_q <= SKID_DEPTH'(1);
      skid_count_q <= '0;
    end else begin
      skid_room: assert (!(skid_push && !skid_pop && skid_count_q == 3'(SKID_DEPTH)))
        else $error("skid buffer overflow");
      skid_write_q <= skid_write_next;
      entry_write_q <= skid_write_next & {SKID_DEPTH{track_valid_q[2]}};
      if (skid_pop) begin
        skid_read_q <= {skid_read_q[SKID_DEPTH-2:0], skid_read_q[SKID_DEPTH-1]};
      end
      skid_count_q <= skid_count_q + {2'd0, skid_push} - {2'd0, skid_pop};
    end
  end

  csirx_clock_gate u_skid_gate0 (
    .clk         (clk),
    .enable      (entry_write_q[0]),
    .test_enable (scan_mode),
    .gclk        (skid_clock[0])
  );

  csirx_clock_gate u_skid_gate1 (
    .clk         (clk),
    .enable      (entry_write_q[1]),
    .test_enable (scan_mode),
    .gclk        (skid_clock[1])
  );

  csirx_clock_gate u_skid_gate2 (
    .clk         (clk),
    .enable      (entry_write_q[2]),
    .test_enable (scan_mode),
    .gclk        (skid_clock[2])
  );

  csirx_clock_gate u_skid_gate3 (
    .clk         (clk),
    .enable      (entry_write_q[3]),
    .test_enable (scan_mode),
    .gclk        (skid_clock[3])
  );

  csirx_clock_gate u_skid_gate4 (
    .clk         (clk),
    .enable      (entry_write_q[4]),
    .test_enable (scan_mode),
    .gclk        (skid_clock[4])
  );

  always_ff @(posedge skid_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      skid0_q <= '0;
    end else begin
      skid0_q <= incoming;
    end
  end

  always_ff @(posedge skid_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      skid1_q <= '0;
    end else begin
      skid1_q <= incoming;
    end
  end

  always_ff @(posedge skid_clock[2] or negedge rst_n) begin
    if (!rst_n) begin
      skid2_q <= '0;
    end else begin
      skid2_q <= incoming;
    end
  end

  always_ff @(posedge skid_clock[3] or negedge rst_n) begin
    if (!rst_n) begin
      skid3_q <= '0;
    end else begin
      skid3_q <= incoming;
    end
  end

  always_ff @(posedge skid_clock[4] or negedge rst_n) begin
    if (!rst_n) begin
      skid4_q <= '0;
    end else begin
      skid4_q <= incoming;
    end
  end

  assign skid_head = (skid0_q & {256{skid_read_q[0]}})
                   | (skid1_q & {256{skid_read_q[1]}})
                   | (skid2_q & {256{skid_read_q[2]}})
                   | (skid3_q & {256{skid_read_q[3]}})
                   | (skid4_q & {256{skid_read_q[4]}});

  // RESPONSE PORT
  // A sink that takes a beat at an edge must see the next one in the following cycle, so
  // dsp_rsp_ready decides the load of the output register. It goes to one clock gate instead
  // of the enables of 256 flops, because it arrives 3.0 ns into the cycle.
  assign output_enable = output_load & (~skid_empty | arrive);
  assign output_next = skid_empty ? incoming : skid_head;

  csirx_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_mode),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock or negedge rst_n) begin
    if (!rst_n) begin
      output_data_q <= '0;
    end else begin
      output_data_q <= output_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_valid_q <= 1'b0;
      response_ready_q <= 1'b0;
      response_seen_q <= 1'b0;
    end else begin
      if (output_load) begin
        output_valid_q <= ~skid_empty | arrive;
      end
      response_ready_q <= dsp_rsp_ready;
      response_seen_q <= output_valid_q;
    end
  end

  assign credit_return = response_ready_q & response_seen_q;
  assign dsp_rsp_valid = output_valid_q;
  assign dsp_rsp_data = output_data_q;

endmodule
