`timescale 1ns/1ps

module elastic_buffer_tb;

  localparam real WRITE_PERIOD = 8.888;
  localparam real READ_PERIOD  = 6.666;
  localparam int  DEPTH        = 16;
  localparam int  HIGH_WATER   = 7;
  localparam int  ROUNDS       = 32;

  logic       write_clk = 0;
  logic       read_clk = 0;
  logic       write_rst_n = 0;
  logic       read_rst_n = 0;
  logic       write_enable = 0;
  logic [9:0] write_entry = '0;
  logic       read_pop = 0;
  wire        read_empty;
  wire  [9:0] read_entry;
  wire        read_high;
  wire        overflow;
  int         errors = 0;
  int         overflows = 0;
  int         read_pointer = 0;        // entries popped since reset

  always #(WRITE_PERIOD / 2.0) write_clk = ~write_clk;
  always #(READ_PERIOD / 2.0) read_clk = ~read_clk;

  csirx_elastic_buffer dut (
    .write_clk   (write_clk),
    .write_rst_n (write_rst_n),
    .write_enable(write_enable),
    .write_entry (write_entry),
    .read_clk    (read_clk),
    .read_rst_n  (read_rst_n),
    .read_pop    (read_pop),
    .read_empty  (read_empty),
    .read_entry  (read_entry),
    .read_high   (read_high),
    .overflow    (overflow)
  );

  always @(posedge read_clk)
    if (overflow)
      overflows++;

  task automatic fail(string message);
    errors++;
    $display("ERROR %s", message);
  endtask

  // Entries written on consecutive byte clocks while the core side does not pop
  task automatic write_burst(int first, int count);
    for (int i = 0; i < count; i++) begin
      @(negedge write_clk);
      write_enable = 1;
      write_entry = 10'(first + i);
    end
    @(negedge write_clk);
    write_enable = 0;
  endtask

  // Pops every entry that the core side shows, checking each against the expected run
  task automatic drain(int first, int count, string name);
    int popped = 0;
    repeat (8) @(negedge read_clk);
    while (!read_empty && popped <= DEPTH) begin
      if (popped < count && read_entry !== 10'(first + popped))
        fail($sformatf("%s: entry %0d reads %0d, expected %0d", name, popped, read_entry, 10'(first + popped)));
      read_pop = 1;
      @(negedge read_clk);
      read_pop = 0;
      popped++;
      read_pointer++;
    end
    if (popped != count)
      fail($sformatf("%s: %0d entries read, expected %0d", name, popped, count));
    repeat (8) @(negedge read_clk);
    if (!read_empty)
      fail($sformatf("%s: not empty after the drain", name));
    if (read_high)
      fail($sformatf("%s: read_high set while empty", name));
  endtask

  initial begin
    int first;
    string name;

    // RESET
    repeat (3) @(posedge read_clk);
    #1.0;
    write_rst_n = 1;
    read_rst_n = 1;
    repeat (4) @(posedge write_clk);

    // FILL TO FULL AND ONE MORE
    // Every round starts empty at the next read pointer position, after the write side has seen
    // the pointer settle, and writes DEPTH + 1 entries. Seventeen pops per round step the
    // pointer through all 32 Gray positions.
    for (int round = 0; round < ROUNDS; round++) begin
      name = $sformatf("round %0d, read pointer %0d", round, read_pointer % 32);
      first = (round * 40) % 1024;
      repeat (4) @(posedge write_clk);
      overflows = 0;

      write_burst(first, DEPTH + 1);
      repeat (8) @(negedge read_clk);
      if (!read_high)
        fail($sformatf("%s: read_high clear with %0d entries held", name, DEPTH));
      if (overflows != 1)
        fail($sformatf("%s: overflow pulsed %0d times for one dropped entry", name, overflows));
      drain(first, DEPTH, name);

      write_burst(first + 20, 1);
      drain(first + 20, 1, {name, ", single entry"});
    end

    // HIGH WATER
    // Seen from the core side, read_high follows the fill from HIGH_WATER entries on.
    for (int count = 1; count <= DEPTH; count++) begin
      repeat (4) @(posedge write_clk);
      write_burst(count, count);
      repeat (8) @(negedge read_clk);
      if (read_high !== (count >= HIGH_WATER))
        fail($sformatf("read_high %b with %0d entries held", read_high, count));
      drain(count, count, $sformatf("high water, %0d entries", count));
    end

    $display("%0d rounds at every read pointer position, %0d errors", ROUNDS, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
