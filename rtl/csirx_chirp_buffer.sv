// Chirp buffer of one channel: holds a chirp in its RAM and runs the first FFT stage from it.
module csirx_chirp_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        sample_valid,       // a sample of this channel
  input  logic [23:0] sample_data,        // {I[11:0], Q[11:0]}
  output logic        sample_ready,
  input  logic        chirp_start,        // admitted chirp of this channel
  input  logic [1:0]  chirp_start_slot,
  input  logic        chirp_end,          // end of a chirp of this channel
  input  logic        chirp_end_ok,
  output logic        admit,
  output logic        ready,              // a complete chirp waits for its datapath
  output logic        feeding,            // the datapath input is still taken by this buffer
  input  logic        go,
  output logic        out_start,
  output logic [1:0]  out_slot,
  output logic [25:0] out_data            // stage-1 output {re[12:0], im[12:0]}
);

  typedef enum logic [1:0] {
    EMPTY,
    FILLING,
    FULL
  } fill_t;

  // READ SEQUENCE
  // Counted from the first read (count 0), the sum phase reads x[n] at 2n and x[n+128] at
  // 2n+1, and passes the sum at 2n+3 while the difference is written back to n+128. The
  // difference phase reads n+128 at 257+2n and passes it at 259+2n. Each output sits in the
  // stage-1 register for the two cycles after it is formed, for the datapath's step. The
  // register is cleared at counts 0 and 515, so the next chirp may start from count 514.
  logic       reading_q;
  logic [9:0] count_q;
  logic       sum_read;
  logic       difference_read;
  logic       sum_output_q;          // pair sum and write-back in this cycle
  logic       difference_output;
  logic       first_load;
  logic [7:0] read_address;
  logic [6:0] pair;

  assign sum_read          = reading_q & (count_q[9:8] == 2'd0);
  assign difference_read   = reading_q & (count_q[9:8] == 2'd1) & count_q[0];
  assign difference_output = reading_q & count_q[0] & (count_q >= 10'd259) & (count_q <= 10'd513);
  assign first_load        = reading_q & ~count_q[0] & (count_q <= 10'd256);
  assign read_address      = sum_read ? {count_q[0], count_q[7:1]} : count_q[8:1];
  assign pair              = 7'(count_q[8:1] - 8'd1);

  // The write-back cycles (odd counts 3 to 257) are decoded a cycle ahead, so that port A's
  // select and sample_ready come straight from a register.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading_q    <= 1'b0;
      count_q      <= '0;
      sum_output_q <= 1'b0;
    end else if (go) begin
      reading_q    <= 1'b1;
      count_q      <= '0;
      sum_output_q <= 1'b0;
    end else begin
      sum_output_q <= reading_q & ~count_q[0] & (count_q >= 10'd2) & (count_q <= 10'd256);
      if (reading_q) begin
        reading_q <= count_q != 10'd515;
        count_q   <= count_q + 10'd1;
      end
    end
  end

  // FIRST STAGE
  logic [31:0]        ram_read_data;
  logic [5:0]         unused_read_bits;
  logic [25:0]        read_q;
  logic [23:0]        first_q;
  logic signed [12:0] sum_re;
  logic signed [12:0] sum_im;
  logic signed [12:0] difference_re;
  logic signed [12:0] difference_im;
  logic [25:0]        stage1;
  logic [25:0]        stage1_q;
  logic               start_q;
  logic [1:0]         slot_q;

  assign unused_read_bits = ram_read_data[31:26];
  assign sum_re        = 13'(signed'(first_q[23:12])) + 13'(signed'(read_q[23:12]));
  assign sum_im        = 13'(signed'(first_q[11:0])) + 13'(signed'(read_q[11:0]));
  assign difference_re = 13'(signed'(first_q[23:12])) - 13'(signed'(read_q[23:12]));
  assign difference_im = 13'(signed'(first_q[11:0])) - 13'(signed'(read_q[11:0]));

  always_comb begin
    if (sum_output_q) begin
      stage1 = {sum_re, sum_im};
    end else if (difference_output) begin
      stage1 = read_q;
    end else begin
      stage1 = '0;
    end
  end

  // The read data goes straight into read_q every cycle, with no logic on the way.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_q   <= '0;
      first_q  <= '0;
      stage1_q <= '0;
      start_q  <= 1'b0;
    end else begin
      read_q <= ram_read_data[25:0];
      if (first_load) begin
        first_q <= read_q[23:0];
      end
      if (reading_q & (count_q[0] | (count_q == 10'd0))) begin
        stage1_q <= stage1;
        start_q  <= count_q == 10'd3;
      end
    end
  end

  assign out_data  = stage1_q;
  assign out_start = start_q;
  assign out_slot  = slot_q;

  // FILL STATE
  fill_t      fill_q;
  logic [8:0] write_count_q;          // samples written, 256 at most
  logic [1:0] fill_slot_q;
  logic       discard;

  assign discard = chirp_end & ~chirp_end_ok & (fill_q == FILLING);

  // PORT A
  // Write-backs take port A whenever they are due. A sample that meets one waits in the
  // one-word holding register and goes in the next free cycle.
  logic        write_back;
  logic        hold_valid_q;
  logic [23:0] hold_data_q;
  logic        sample_take;
  logic        sample_write;
  logic        write_enable;
  logic [7:0]  write_address;
  logic [31:0] write_data;

  assign write_back    = sum_output_q;
  assign sample_ready  = ~(hold_valid_q & write_back);
  assign sample_take   = sample_valid & sample_ready & (fill_q == FILLING);
  assign sample_write  = ~write_back & (hold_valid_q | sample_take);
  assign write_enable  = write_back | (sample_write & ~write_count_q[8]);
  assign write_address = write_back ? {1'b1, pair} : write_count_q[7:0];

  always_comb begin
    if (write_back) begin
      write_data = {6'd0, difference_re, difference_im};
    end else if (hold_valid_q) begin
      write_data = {8'd0, hold_data_q};
    end else begin
      write_data = {8'd0, sample_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_valid_q <= 1'b0;
      hold_data_q  <= '0;
    end else begin
      if (discard) begin
        hold_valid_q <= 1'b0;
      end else if (write_back | hold_valid_q) begin
        hold_valid_q <= (hold_valid_q & write_back) | sample_take;
      end
      if (sample_take & (write_back | hold_valid_q)) begin
        hold_data_q <= sample_data;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_q        <= EMPTY;
      write_count_q <= '0;
      fill_slot_q   <= '0;
      slot_q        <= '0;
    end else begin
      if (chirp_start) begin
        fill_q        <= FILLING;
        write_count_q <= '0;
        fill_slot_q   <= chirp_start_slot;
      end else begin
        if (chirp_end & (fill_q == FILLING)) begin
          fill_q <= chirp_end_ok ? FULL : EMPTY;
        end else if (go) begin
          fill_q <= EMPTY;
        end
        if (sample_write & ~write_count_q[8]) begin
          write_count_q <= write_count_q + 9'd1;
        end
      end
      if (go) begin
        slot_q <= fill_slot_q;
      end
    end
  end

  // SCHEDULE
  // A new chirp may start once its samples can no longer overtake the difference reads.
  // Started at count 255, sample i arrives at 256+i or later, the last write-back (257)
  // holds sample 1 back by one cycle, and address 255 is written at 512 or later, after its
  // read at 511. The holding register absorbs that one cycle, so sample_ready stays high.
  assign admit   = (fill_q == EMPTY) & (~reading_q | (count_q >= 10'd255));
  assign ready   = (fill_q == FULL) & ~hold_valid_q & (~reading_q | (count_q >= 10'd514));
  assign feeding = reading_q & (count_q < 10'd511);

  // CHIRP RAM
  csirx_chirp_ram u_ram (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_mode    (scan_mode),
    .write_enable (write_enable),
    .write_address(write_address),
    .write_data   (write_data),
    .read_enable  (sum_read | difference_read),
    .read_address (read_address),
    .read_data    (ram_read_data)
  );

endmodule
