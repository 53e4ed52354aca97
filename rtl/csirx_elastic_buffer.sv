// Sixteen-entry asynchronous FIFO of lane entries from a byte clock into the core clock.
module csirx_elastic_buffer (
  input  logic       write_clk,
  input  logic       write_rst_n,
  input  logic       write_enable,
  input  logic [9:0] write_entry,
  input  logic       read_clk,
  input  logic       read_rst_n,
  input  logic       read_pop,
  output logic       read_empty,
  output logic [9:0] read_entry,
  output logic       read_high,      // seven or more entries seen from the core side
  output logic       read_arrival,   // one entry more seen from the core side
  output logic       overflow
);

  localparam int DEPTH        = 16;
  localparam int ADDRESS_BITS = 4;
  localparam int HIGH_WATER   = 7;

  logic [9:0]            storage_q [DEPTH];
  logic [ADDRESS_BITS:0] write_pointer_q;
  logic [ADDRESS_BITS:0] write_pointer_next;
  logic [ADDRESS_BITS:0] write_gray_q;
  logic [ADDRESS_BITS:0] write_gray_sync;
  logic [ADDRESS_BITS:0] read_pointer_q;
  logic [ADDRESS_BITS:0] read_pointer_next;
  logic [ADDRESS_BITS:0] read_gray_q;
  logic [ADDRESS_BITS:0] read_gray_sync;
  logic                  full;
  logic                  write_accept;
  logic                  drop_toggle_q;
  logic                  drop_toggle_sync;
  logic                  drop_seen_q;
  logic                  overflow_q;
  logic [ADDRESS_BITS:0] write_pointer_sync;
  logic [ADDRESS_BITS:0] level;
  logic                  read_high_q;
  logic                  write_parity_q;

  // WRITE SIDE
  assign full               = write_gray_q == {~read_gray_sync[ADDRESS_BITS:ADDRESS_BITS-1],
                                               read_gray_sync[ADDRESS_BITS-2:0]};
  assign write_accept       = write_enable && !full;
  assign write_pointer_next = write_pointer_q + 1'b1;

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      write_pointer_q <= '0;
      write_gray_q    <= '0;
      drop_toggle_q   <= 1'b0;
    end else begin
      if (write_accept) begin
        write_pointer_q <= write_pointer_next;
        write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
      end
      if (write_enable && full) begin
        drop_toggle_q <= !drop_toggle_q;
      end
    end
  end

  always_ff @(posedge write_clk or negedge write_rst_n) begin
    if (!write_rst_n) begin
      for (int i = 0; i < DEPTH; i++) begin
        storage_q[i] <= '0;
      end
    end else if (write_accept) begin
      storage_q[write_pointer_q[ADDRESS_BITS-1:0]] <= write_entry;
    end
  end

  csirx_sync_cell #(
    .WIDTH(ADDRESS_BITS + 1)
  ) u_read_gray_sync (
    .clk  (write_clk),
    .rst_n(write_rst_n),
    .d    (read_gray_q),
    .q    (read_gray_sync)
  );

  // READ SIDE
  // Storage is read across the clock boundary. The entry is stable because the
  // synchronized write pointer admits it only two core edges after it was written.
  assign read_empty        = read_gray_q == write_gray_sync;
  assign read_entry        = storage_q[read_pointer_q[ADDRESS_BITS-1:0]];
  assign read_pointer_next = read_pointer_q + 1'b1;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_pointer_q <= '0;
      read_gray_q    <= '0;
    end else if (read_pop) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  csirx_sync_cell #(
    .WIDTH(ADDRESS_BITS + 1)
  ) u_write_gray_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (write_gray_q),
    .q    (write_gray_sync)
  );

  // FILL LEVEL
  always_comb begin
    write_pointer_sync[ADDRESS_BITS] = write_gray_sync[ADDRESS_BITS];
    for (int i = ADDRESS_BITS - 1; i >= 0; i--) begin
      write_pointer_sync[i] = write_pointer_sync[i + 1] ^ write_gray_sync[i];
    end
  end

  assign level = write_pointer_sync - read_pointer_q;

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      read_high_q <= 1'b0;
    end else begin
      read_high_q <= level >= (ADDRESS_BITS + 1)'(HIGH_WATER);
    end
  end

  assign read_high = read_high_q;

  // ARRIVALS
  // Each step of a Gray count flips one bit, so a change of parity is one new
  // entry. Byte clocks are slower than the core clock, so steps never merge.
  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      write_parity_q <= 1'b0;
    end else begin
      write_parity_q <= ^write_gray_sync;
    end
  end

  assign read_arrival = ^write_gray_sync ^ write_parity_q;

  // DROP REPORT
  csirx_sync_cell u_drop_sync (
    .clk  (read_clk),
    .rst_n(read_rst_n),
    .d    (drop_toggle_q),
    .q    (drop_toggle_sync)
  );

  always_ff @(posedge read_clk or negedge read_rst_n) begin
    if (!read_rst_n) begin
      drop_seen_q <= 1'b0;
      overflow_q  <= 1'b0;
    end else begin
      drop_seen_q <= drop_toggle_sync;
      overflow_q  <= drop_toggle_sync ^ drop_seen_q;
    end
  end

  assign overflow = overflow_q;

endmodule
