// Lane receiver that captures the PPI, finds the sync byte and fills the elastic buffer.
module csirx_lane_rx
  import csirx_pkg::*;
(
  input  logic       byte_clk,
  input  logic       core_clk,
  input  logic       lane_rst_n,       // core domain
  input  logic       scan_mode,
  input  logic [7:0] rx_data,
  input  logic       rx_valid,
  input  logic       rx_active,
  input  logic       read_pop,
  output logic       read_empty,
  output logic [9:0] read_entry,       // {start, end, data}
  output logic       read_high,
  output logic       read_arrival,
  output logic       overflow
);

  typedef enum logic [1:0] {
    WAIT_LOW,                          // out of reset or in a burst without sync byte
    IDLE,
    BURST
  } state_t;

  logic       byte_rst_n;
  logic [7:0] capture_data_q;
  logic       capture_valid_q;
  logic       capture_active_q;
  state_t     state_q;
  logic       start_pending_q;
  logic       write_enable;
  logic [9:0] write_entry;

  // BYTE CLOCK RESET
  csirx_reset_sync u_reset_sync (
    .clk      (byte_clk),
    .rst_n_in (lane_rst_n),
    .scan_mode(scan_mode),
    .rst_n_out(byte_rst_n)
  );

  // CAPTURE
  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      capture_data_q   <= '0;
      capture_valid_q  <= 1'b0;
      capture_active_q <= 1'b0;
    end else begin
      capture_data_q   <= rx_data;
      capture_valid_q  <= rx_valid;
      capture_active_q <= rx_active;
    end
  end

  // SYNC SEARCH
  // Leaving reset in WAIT_LOW keeps a lane that is enabled in mid-burst from
  // taking a payload byte for the sync byte.
  always_ff @(posedge byte_clk or negedge byte_rst_n) begin
    if (!byte_rst_n) begin
      state_q         <= WAIT_LOW;
      start_pending_q <= 1'b0;
    end else begin
      case (state_q)
        WAIT_LOW: begin
          if (!capture_active_q) begin
            state_q <= IDLE;
          end
        end
        IDLE: begin
          if (capture_active_q && capture_valid_q) begin
            if (capture_data_q == SYNC_BYTE) begin
              state_q         <= BURST;
              start_pending_q <= 1'b1;
            end else begin
              state_q <= WAIT_LOW;
            end
          end
        end
        default: begin
          if (!capture_active_q) begin
            state_q <= IDLE;
          end else if (capture_valid_q) begin
            start_pending_q <= 1'b0;
          end
        end
      endcase
    end
  end

  // BUFFER WRITE
  // The end of a burst is an entry of its own, written when rx_active falls.
  assign write_enable = state_q == BURST && (capture_valid_q || !capture_active_q);
  assign write_entry  = capture_active_q ? {start_pending_q, 1'b0, capture_data_q} : 10'b01_0000_0000;

  csirx_elastic_buffer u_buffer (
    .write_clk   (byte_clk),
    .write_rst_n (byte_rst_n),
    .write_enable(write_enable),
    .write_entry (write_entry),
    .read_clk    (core_clk),
    .read_rst_n  (lane_rst_n),
    .read_pop    (read_pop),
    .read_empty  (read_empty),
    .read_entry  (read_entry),
    .read_high   (read_high),
    .read_arrival(read_arrival),
    .overflow    (overflow)
  );

endmodule
