// RAW12 unpacker from 32-bit payload words to one {I, Q} sample a cycle.
module csirx_unpack (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_enable,       // 0001, 0011, 0111 or 1111
  input  logic        in_channel,
  input  logic        in_end,          // end of chirp, no data
  input  logic        in_ok,
  output logic        idle,
  output logic        sample_valid,
  input  logic        sample_ready,
  output logic        sample_channel,
  output logic [23:0] sample_data,     // {I[11:0], Q[11:0]}
  output logic        chirp_end,
  output logic        chirp_end_channel,
  output logic        chirp_end_ok
);

  typedef struct packed {
    logic [31:0] data;
    logic [2:0]  count;
    logic        channel;
    logic        last;
    logic        ok;
  } word_t;

  // INPUT QUEUE
  word_t [1:0] queue_q;
  logic [1:0]  queue_count_q;
  word_t       in_word;
  word_t       head;
  logic        head_valid;
  logic        push;
  logic        pop;
  logic [2:0]  in_count;

  always_comb begin
    if (in_enable[3]) begin
      in_count = 3'd4;
    end else if (in_enable[2]) begin
      in_count = 3'd3;
    end else if (in_enable[1]) begin
      in_count = 3'd2;
    end else begin
      in_count = {2'b00, in_enable[0]};
    end
  end

  assign in_word    = '{data: in_data, count: in_end ? 3'd0 : in_count, channel: in_channel, last: in_end, ok: in_ok};
  assign in_ready   = queue_count_q != 2'd2;
  assign push       = in_valid && in_ready;
  assign head       = queue_q[0];
  assign head_valid = queue_count_q != 2'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q       <= '0;
      queue_count_q <= 2'd0;
    end else begin
      case ({push, pop})
        2'b10: begin
          queue_q[queue_count_q[0]] <= in_word;
          queue_count_q             <= queue_count_q + 2'd1;
        end
        2'b01: begin
          queue_q[0]    <= queue_q[1];
          queue_count_q <= queue_count_q - 2'd1;
        end
        2'b11: begin
          if (queue_count_q == 2'd1) begin
            queue_q[0] <= in_word;
          end else begin
            queue_q[0] <= queue_q[1];
            queue_q[1] <= in_word;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // BYTE ROTATOR
  // Six bytes hold a sample and a full word behind it. A spare output register
  // keeps sample_ready out of the take and append decisions.
  logic [5:0][7:0] buffer_q;
  logic [2:0]      fill_q;
  logic            buffer_channel_q;
  logic            sample_valid_q;
  logic [23:0]     sample_data_q;
  logic            sample_channel_q;
  logic            spare_valid_q;
  logic [23:0]     spare_data_q;
  logic            spare_channel_q;
  logic            chirp_end_q;
  logic            chirp_end_channel_q;
  logic            chirp_end_ok_q;
  logic            has_sample;
  logic            emit;
  logic            finish;
  logic            take;
  logic            take_emit;
  logic            take_hold;
  logic [2:0]      fill_emit;
  logic [5:0][7:0] buffer_emit;
  logic [5:0][7:0] buffer_hold;
  logic [3:0]      fill_after_emit;
  logic [3:0]      fill_after_hold;
  logic [23:0]     new_sample;
  logic            output_load;

  function automatic logic [5:0][7:0] append(input logic [5:0][7:0] bytes, input logic [2:0] fill,
                                             input logic [31:0] word);
    logic [5:0][7:0] result;
    result = bytes;
    for (int j = 0; j < 6; j++) begin
      for (int i = 0; i < 4; i++) begin
        if (j == 32'(fill) + i) begin
          result[j] = word[8 * i +: 8];
        end
      end
    end
    return result;
  endfunction

  assign has_sample      = fill_q >= 3'd3;
  assign fill_emit       = fill_q - 3'd3;
  assign fill_after_emit = {1'b0, fill_emit} + {1'b0, head.count};
  assign fill_after_hold = {1'b0, fill_q} + {1'b0, head.count};
  assign take_emit       = head_valid && !head.last && fill_after_emit <= 4'd6;
  assign take_hold       = head_valid && !head.last && fill_after_hold <= 4'd6;
  assign buffer_emit     = append({24'd0, buffer_q[5:3]}, fill_emit, head.data);
  assign buffer_hold     = append(buffer_q, fill_q, head.data);

  assign emit   = has_sample && !spare_valid_q;
  assign take   = emit ? take_emit : take_hold;
  assign finish = head_valid && head.last && !has_sample && !sample_valid_q && !spare_valid_q;
  assign pop    = take || finish;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_q         <= '0;
      fill_q           <= 3'd0;
      buffer_channel_q <= 1'b0;
    end else begin
      if (finish) begin
        fill_q <= 3'd0;
      end else if (emit) begin
        fill_q   <= take_emit ? fill_after_emit[2:0] : fill_emit;
        buffer_q <= take_emit ? buffer_emit : {24'd0, buffer_q[5:3]};
      end else if (take_hold) begin
        fill_q   <= fill_after_hold[2:0];
        buffer_q <= buffer_hold;
      end
      if (take) begin
        buffer_channel_q <= head.channel;
      end
    end
  end

  // SAMPLE OUTPUT
  assign new_sample  = {buffer_q[0], buffer_q[2][3:0], buffer_q[1], buffer_q[2][7:4]};
  assign output_load = !sample_valid_q || sample_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid_q   <= 1'b0;
      sample_data_q    <= '0;
      sample_channel_q <= 1'b0;
      spare_valid_q    <= 1'b0;
      spare_data_q     <= '0;
      spare_channel_q  <= 1'b0;
    end else if (output_load) begin
      if (spare_valid_q) begin
        sample_valid_q   <= 1'b1;
        sample_data_q    <= spare_data_q;
        sample_channel_q <= spare_channel_q;
        spare_valid_q    <= 1'b0;
      end else begin
        sample_valid_q   <= emit;
        sample_data_q    <= new_sample;
        sample_channel_q <= buffer_channel_q;
      end
    end else if (emit) begin
      spare_valid_q   <= 1'b1;
      spare_data_q    <= new_sample;
      spare_channel_q <= buffer_channel_q;
    end
  end

  // END OF CHIRP
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chirp_end_q         <= 1'b0;
      chirp_end_channel_q <= 1'b0;
      chirp_end_ok_q      <= 1'b0;
    end else begin
      chirp_end_q <= finish;
      if (finish) begin
        chirp_end_channel_q <= head.channel;
        chirp_end_ok_q      <= head.ok;
      end
    end
  end

  assign idle              = queue_count_q == 2'd0 && fill_q == 3'd0 && !sample_valid_q && !spare_valid_q
                          && !chirp_end_q;
  assign sample_valid      = sample_valid_q;
  assign sample_data       = sample_data_q;
  assign sample_channel    = sample_channel_q;
  assign chirp_end         = chirp_end_q;
  assign chirp_end_channel = chirp_end_channel_q;
  assign chirp_end_ok      = chirp_end_ok_q;

endmodule
