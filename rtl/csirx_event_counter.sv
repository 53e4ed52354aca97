// Saturating 16-bit event counter whose clear keeps the events of its own cycle.
module csirx_event_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,
  input  logic        reset_open,         // gate held open through the reset
  input  logic [2:0]  events,
  input  logic        clear,
  output logic [15:0] count
);

  logic [15:0] count_q;
  logic [8:0]  low_sum;
  logic [7:0]  high_next;
  logic        overflow;
  logic        count_clk;

  // ADD
  // The upper byte is selected between its value and its increment, so that the carry runs
  // through eight bits only.
  assign low_sum = {1'b0, count_q[7:0]} + {6'd0, events};
  assign high_next = low_sum[8] ? count_q[15:8] + 8'd1 : count_q[15:8];
  assign overflow = low_sum[8] & (&count_q[15:8]);

  // The count holds without an event or a clear, so its clock is gated on them.
  csirx_clock_gate u_clock_gate (
    .clk        (clk),
    .enable     (clear | (events != 3'd0) | reset_open),
    .test_enable(scan_mode),
    .gclk       (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= '0;
    end else if (clear) begin
      count_q <= {13'd0, events};
    end else if (overflow) begin
      count_q <= 16'hFFFF;
    end else begin
      count_q <= {high_next, low_sum[7:0]};
    end
  end

  assign count = count_q;

endmodule
