// Port-conflict rule of the frozen chirp buffer: no read meets a write of the same word.
module chirp_buffer_ports (
  input logic        clk,
  input logic        first,
  input logic [0:0]  setting,
  input logic [31:0] stimulus
);

  // INPUTS
  logic        rst_n;
  logic        scan_mode;
  logic        sample_valid;
  logic [23:0] sample_data;
  logic        chirp_start;
  logic [1:0]  chirp_start_slot;
  logic        chirp_end;
  logic        chirp_end_ok;
  logic        go;

  assign scan_mode = setting[0];
  assign {rst_n, sample_valid, sample_data, chirp_start, chirp_start_slot, chirp_end, chirp_end_ok, go} = stimulus;

  // DESIGN
  logic admit;
  logic ready;

  csirx_chirp_buffer gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_ready    (),
    .chirp_start     (chirp_start),
    .chirp_start_slot(chirp_start_slot),
    .chirp_end       (chirp_end),
    .chirp_end_ok    (chirp_end_ok),
    .admit           (admit),
    .ready           (ready),
    .feeding         (),
    .go              (go),
    .out_start       (),
    .out_slot        (),
    .out_data        ()
  );

  // ARRAY
  always_comb begin
    start_when_admitted: assume (!chirp_start || admit);
    go_when_ready: assume (!go || ready);
    if (first) begin
      reset_first: assume (!rst_n);
    end
  end

  always_comb begin
    if (rst_n && !scan_mode) begin
      reads_apart: assert (!gold.u_ram.u_sram.u_array.collision);
    end
  end

  // INDUCTION INVARIANTS
  // A chirp taken in during a read was admitted at count 255 or later, and sample i is written
  // at count 256 + i or later, from count 258 on one cycle later still, since the last
  // write-back at 257 holds a sample back.
  logic [9:0] count;
  logic [8:0] written;
  logic       reading;
  logic       filling;

  assign count   = gold.count_q;
  assign written = gold.write_count_q;
  assign reading = gold.reading_q;
  assign filling = gold.fill_q == 2'd1;

  always_comb begin
    if (rst_n) begin
      count_range: assert (count <= 10'd516 && (!reading || count <= 10'd515));
      late_fill: assert (!(reading && filling) || (count >= 10'd256 && 10'(written) + 10'd256 <= count));
      held_fill: assert (!(reading && filling && count >= 10'd258) || 10'(written) + 10'd257 <= count);
    end
  end

endmodule
