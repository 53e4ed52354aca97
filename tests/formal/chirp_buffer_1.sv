// Sum reads of the chirp buffer against the frozen buffer, from one shared start state.
module chirp_buffer_1_miter (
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

  // DESIGNS
  logic        sample_ready [2];
  logic        admit [2];
  logic        ready [2];
  logic        feeding [2];
  logic        out_start [2];
  logic [1:0]  out_slot [2];
  logic [25:0] out_data [2];

  csirx_chirp_buffer gold (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_ready    (sample_ready[0]),
    .chirp_start     (chirp_start),
    .chirp_start_slot(chirp_start_slot),
    .chirp_end       (chirp_end),
    .chirp_end_ok    (chirp_end_ok),
    .admit           (admit[0]),
    .ready           (ready[0]),
    .feeding         (feeding[0]),
    .go              (go),
    .out_start       (out_start[0]),
    .out_slot        (out_slot[0]),
    .out_data        (out_data[0])
  );

  csirx_chirp_buffer_mutant mutant (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_mode       (scan_mode),
    .sample_valid    (sample_valid),
    .sample_data     (sample_data),
    .sample_ready    (sample_ready[1]),
    .chirp_start     (chirp_start),
    .chirp_start_slot(chirp_start_slot),
    .chirp_end       (chirp_end),
    .chirp_end_ok    (chirp_end_ok),
    .admit           (admit[1]),
    .ready           (ready[1]),
    .feeding         (feeding[1]),
    .go              (go),
    .out_start       (out_start[1]),
    .out_slot        (out_slot[1]),
    .out_data        (out_data[1])
  );

  // START STATE AND SCHEDULER
  // The core reset is asserted in the first cycle. The RAM has no reset, so both designs start
  // from the same free contents. The array passes on a chirp start only while the buffer
  // admits it, and its scheduler gives go only to a ready buffer.
  always_comb begin
    start_when_admitted: assume (!chirp_start || admit[0]);
    go_when_ready: assume (!go || ready[0]);
    if (first) begin
      reset_first: assume (!rst_n);
      for (int i = 0; i < 256; i++) begin
        assume (gold.u_ram.u_sram.u_array.memory[i] == mutant.u_ram.u_sram.u_array.memory[i]);
      end
      same_ram_output: assume (gold.u_ram.u_sram.u_array.read_data == mutant.u_ram.u_sram.u_array.read_data);
    end
  end

  // NO COLLISION IN THE FROZEN BUFFER
  // The frozen buffer never reads a word in the cycle that writes it, which the proof of
  // chirp_buffer_ports.sv shows under the same two assumptions, so only the mutant can meet a
  // write and read a free word.
  always_comb begin
    if (rst_n && !scan_mode) begin
      frozen_reads_apart: assume (!gold.u_ram.u_sram.u_array.collision);
    end
  end

  // OUTPUTS
  always_comb begin
    same_outputs: assert (sample_ready[0] == sample_ready[1] && admit[0] == admit[1] && ready[0] == ready[1]
                          && feeding[0] == feeding[1] && out_start[0] == out_start[1]
                          && out_slot[0] == out_slot[1] && out_data[0] == out_data[1]);
  end

  // STATE
  // Every register but the RAM output, read_q and first_q is the same in both. The extra reads
  // of the mutant come at even counts from 256 and at 512 to 515, so its RAM output differs at
  // most in the cycle after each and from 513 until the next read of a chirp, and read_q one
  // cycle later. first_q takes read_q at count 0, which may then differ, and again at count 2.
  // Scan mode disables the RAM reads, so nothing differs there.
  logic [9:0] count;
  logic       reading;

  assign count   = gold.count_q;
  assign reading = gold.reading_q;

  always_comb begin
    same_control: assert (gold.reading_q == mutant.reading_q && gold.count_q == mutant.count_q
                          && gold.sum_output_q == mutant.sum_output_q && gold.fill_q == mutant.fill_q
                          && gold.write_count_q == mutant.write_count_q && gold.fill_slot_q == mutant.fill_slot_q
                          && gold.slot_q == mutant.slot_q && gold.hold_valid_q == mutant.hold_valid_q
                          && gold.hold_data_q == mutant.hold_data_q && gold.start_q == mutant.start_q
                          && gold.stage1_q == mutant.stage1_q);
    for (int i = 0; i < 256; i++) begin
      assert (gold.u_ram.u_sram.u_array.memory[i] == mutant.u_ram.u_sram.u_array.memory[i]);
    end
    if (scan_mode || (reading && ((count >= 10'd1 && count <= 10'd256) || (!count[0] && count >= 10'd258 && count <= 10'd512)))) begin
      same_read_data: assert (gold.ram_read_data == mutant.ram_read_data);
    end
    if (scan_mode || (reading && ((count >= 10'd2 && count <= 10'd257) || (count[0] && count >= 10'd259 && count <= 10'd513)))) begin
      same_read_q: assert (gold.read_q == mutant.read_q);
    end
    if (scan_mode || !(reading && (count == 10'd1 || count == 10'd2))) begin
      same_first_q: assert (gold.first_q == mutant.first_q);
    end
  end

endmodule
