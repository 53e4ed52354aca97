// Stage-2 read enable of the datapath against the frozen datapath, from one shared start state.
module fft_109_miter (
  input logic        clk,
  input logic        first,
  input logic [0:0]  setting,
  input logic [31:0] stimulus
);

  // INPUTS
  logic        rst_n;
  logic        scan_mode;
  logic        in_start;
  logic [2:0]  in_tag;
  logic [25:0] in_data;

  assign scan_mode = setting[0];
  assign {rst_n, in_start, in_tag, in_data} = stimulus;

  // DESIGNS
  logic        valid [2];
  logic        first_bin [2];
  logic        last_bin [2];
  logic [7:0]  bin [2];
  logic [31:0] data [2];
  logic [2:0]  tag [2];

  csirx_fft gold (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .in_start (in_start),
    .in_tag   (in_tag),
    .in_data  (in_data),
    .out_valid(valid[0]),
    .out_first(first_bin[0]),
    .out_last (last_bin[0]),
    .out_bin  (bin[0]),
    .out_data (data[0]),
    .out_tag  (tag[0])
  );

  csirx_fft_mutant mutant (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .in_start (in_start),
    .in_tag   (in_tag),
    .in_data  (in_data),
    .out_valid(valid[1]),
    .out_first(first_bin[1]),
    .out_last (last_bin[1]),
    .out_bin  (bin[1]),
    .out_data (data[1]),
    .out_tag  (tag[1])
  );

  // START STATE
  // The core reset is asserted in the first cycle. The RAM has no reset, so both designs start
  // from the same free contents. The delay lines have no reset either, but no checked signal
  // depends on them.
  always_comb begin
    if (first) begin
      reset_first: assume (!rst_n);
      for (int i = 0; i < 64; i++) begin
        assume (gold.u_stage2_ram.u_sram.u_array.memory[i] == mutant.u_stage2_ram.u_sram.u_array.memory[i]);
      end
      same_ram_output: assume (gold.u_stage2_ram.u_sram.u_array.read_data == mutant.u_stage2_ram.u_sram.u_array.read_data);
    end
  end

  // RAM OUTPUT
  // The mutant changes only the read enable of the stage-2 RAM, and the read data is the only
  // signal through which that enable acts. From one start state, equal read data in every cycle
  // therefore makes the two designs the same in every other signal. The other checks are the
  // stage-2 state that the read data depends on, which makes the induction close.
  always_comb begin
    same_read_data: assert (gold.stage2_read_data == mutant.stage2_read_data);
    for (int i = 0; i < 64; i++) begin
      assert (gold.u_stage2_ram.u_sram.u_array.memory[i] == mutant.u_stage2_ram.u_sram.u_array.memory[i]);
    end
    same_control: assert (gold.phase_q == mutant.phase_q && gold.running_q == mutant.running_q
                          && gold.age_q == mutant.age_q && gold.stage2_q == mutant.stage2_q
                          && gold.stage2_address_q == mutant.stage2_address_q
                          && gold.stage2_line_q == mutant.stage2_line_q);
  end

endmodule
