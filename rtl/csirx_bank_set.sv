// One virtual channel's bank: pairs range bins into 64-bit words and serves DSP reads from two SRAMs.
module csirx_bank_set #(
  parameter logic [1:0] PORT = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // RESULTS
  input  logic        result_valid,
  input  logic [7:0]  result_bin,
  input  logic [31:0] result_data,
  input  logic [1:0]  result_slot,

  // READS
  input  logic        read_valid,
  input  logic [1:0]  read_port,
  input  logic [7:0]  read_address,
  output logic [63:0] read_data0,
  output logic [63:0] read_data1
);

  logic [1:0]  phase_q;
  logic [1:0]  phase_next;
  logic        write_phase;             // the coming cycle is this port's write phase

  logic [31:0] low_bin_q;
  logic [63:0] word_q;
  logic        low_done;
  logic        pair_done;
  logic        low_clock;
  logic        word_clock;
  logic [7:0]  pair_address;
  logic        pair_ram;

  logic        pending_q;
  logic [7:0]  pending_address_q;
  logic        pending_ram_q;
  logic        write_now;
  logic [7:0]  write_address;
  logic        write_ram;

  logic        read_hit;
  logic [1:0]  enable_q;
  logic        write_q;
  logic        read_q;
  logic [7:0]  address_q;

  logic [63:0] ram_data0;
  logic [63:0] ram_data1;
  logic [63:0] data0_q;
  logic [63:0] data1_q;
  logic        read_stage0_q;
  logic        read_stage1_q;
  logic        data_valid0_q;
  logic        data_valid1_q;
  logic        read_clock0;
  logic        read_clock1;

  // WRITE PHASE
  assign phase_next = phase_q + 2'd1;
  assign write_phase = phase_next == PORT;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= 2'd0;
    end else begin
      phase_q <= phase_next;
    end
  end

  // BIN PAIRS
  assign pair_done = result_valid & result_bin[7];
  assign pair_address = {result_slot[1], result_bin[6:0]};
  assign pair_ram = result_slot[0] ^ result_bin[0];

  assign low_done = result_valid & ~result_bin[7];

  csirx_clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_done),
    .test_enable (scan_mode),
    .gclk        (low_clock)
  );

  csirx_clock_gate u_word_gate (
    .clk         (clk),
    .enable      (pair_done),
    .test_enable (scan_mode),
    .gclk        (word_clock)
  );

  always_ff @(posedge low_clock or negedge rst_n) begin
    if (!rst_n) begin
      low_bin_q <= '0;
    end else begin
      low_bin_q <= result_data;
    end
  end

  always_ff @(posedge word_clock or negedge rst_n) begin
    if (!rst_n) begin
      word_q <= '0;
    end else begin
      word_q <= {result_data, low_bin_q};
    end
  end

  // WRITE QUEUE
  // A word that completes outside the write phase waits one to three cycles here. Pairs
  // complete at most once every four cycles, so word_q still holds it when the SRAM writes.
  assign write_now = write_phase & (pair_done | pending_q);
  assign write_address = pending_q ? pending_address_q : pair_address;
  assign write_ram = pending_q ? pending_ram_q : pair_ram;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_address_q <= '0;
      pending_ram_q <= 1'b0;
    end else begin
      one_word_waiting: assert (!(pair_done && pending_q))
        else $error("bin pair completed while a word was still waiting");
      if (write_phase) begin
        pending_q <= 1'b0;
      end else if (pair_done) begin
        pending_q <= 1'b1;
        pending_address_q <= pair_address;
        pending_ram_q <= pair_ram;
      end
    end
  end

  // SRAM CONTROL
  assign read_hit = read_valid & (read_port == PORT);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 2'b00;
      write_q <= 1'b0;
      read_q <= 1'b0;
      address_q <= '0;
    end else begin
      read_outside_write_phase: assert (!(read_hit && write_phase))
        else $error("bank read issued into the write phase");
      if (write_now) begin
        enable_q <= {write_ram, ~write_ram};
        write_q <= 1'b1;
        read_q <= 1'b0;
        address_q <= write_address;
      end else if (read_hit) begin
        enable_q <= 2'b11;
        write_q <= 1'b0;
        read_q <= 1'b1;
        address_q <= read_address;
      end else begin
        enable_q <= 2'b00;
        write_q <= 1'b0;
        read_q <= 1'b0;
      end
    end
  end

  csirx_bank_ram u_ram0 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (enable_q[0]),
    .write      (write_q),
    .read       (read_q),
    .address    (address_q),
    .write_data (word_q),
    .read_data  (ram_data0)
  );

  csirx_bank_ram u_ram1 (
    .clk        (clk),
    .scan_mode  (scan_mode),
    .enable     (enable_q[1]),
    .write      (write_q),
    .read       (read_q),
    .address    (address_q),
    .write_data (word_q),
    .read_data  (ram_data1)
  );

  // READ DATA
  // The macros give data about 0.5 ns before the next edge at the slow corner, so A_DOUT
  // goes straight into data0_q and data1_q, which are clocked only when a read lands.
  // The bank set's own flag gates them afterwards. Each SRAM has its own read stage, flag and
  // clock gate, because the two SRAMs of a bank set may face different channels.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage0_q <= 1'b0;
      read_stage1_q <= 1'b0;
      data_valid0_q <= 1'b0;
      data_valid1_q <= 1'b0;
    end else begin
      read_stage0_q <= read_q;
      read_stage1_q <= read_q;
      data_valid0_q <= read_stage0_q;
      data_valid1_q <= read_stage1_q;
    end
  end

  csirx_clock_gate u_read_gate0 (
    .clk         (clk),
    .enable      (read_stage0_q),
    .test_enable (scan_mode),
    .gclk        (read_clock0)
  );

  csirx_clock_gate u_read_gate1 (
    .clk         (clk),
    .enable      (read_stage1_q),
    .test_enable (scan_mode),
    .gclk        (read_clock1)
  );

  always_ff @(posedge read_clock0 or negedge rst_n) begin
    if (!rst_n) begin
      data0_q <= '0;
    end else begin
      data0_q <= ram_data0;
    end
  end

  always_ff @(posedge read_clock1 or negedge rst_n) begin
    if (!rst_n) begin
      data1_q <= '0;
    end else begin
      data1_q <= ram_data1;
    end
  end

  assign read_data0 = data0_q & {64{data_valid0_q}};
  assign read_data1 = data1_q & {64{data_valid1_q}};

endmodule
