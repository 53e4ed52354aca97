`timescale 1ns/1ps

module core_regs_tb;

  localparam real PERIOD = 6.666;

  logic        clk = 0;
  logic        rst_n = 1;
  logic        write_toggle = 0;
  logic [11:2] write_address = '0;
  logic [15:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  logic [3:0]  ecc_corrected = '0;
  logic [3:0]  result0_last = '0;
  logic [31:0] read_data;
  logic        irq_pending;
  int          errors = 0;

  always #(PERIOD / 2.0) clk = ~clk;

  csirx_core_regs dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (1'b0),
    .write_toggle      (write_toggle),
    .write_address     (write_address),
    .write_data        (write_data),
    .write_strobe      (write_strobe),
    .read_address      (10'h043),
    .read_data         (read_data),
    .irq_pending       (irq_pending),
    .cfg_lane_enable   (),
    .cfg_vc0_id        (),
    .cfg_vc1_id        (),
    .sts_ecc_corrected (ecc_corrected),
    .sts_header_error  ('0),
    .sts_crc_error     ('0),
    .sts_deskew_error  ('0),
    .sts_lane_overflow ('0),
    .sts_chirp_overrun ('0),
    .sts_sequence_error('0),
    .sts_length_error  ('0),
    .sts_chirp_good    ('0),
    .sts_chirp_lost    ('0),
    .sts_lost_slot0    ('0),
    .sts_lost_slot1    ('0),
    .sts_frame_start   ('0),
    .sts_frame_slot    ('0),
    .res0_last         (result0_last),
    .res0_slot         ('0),
    .res1_last         ('0),
    .res1_slot         ('0)
  );

  // The cycles in which the port's clear strobes and its set and count terms are active
  int cycle = 0;
  int clear_cycle;
  int set_cycle;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(string message);
    errors++;
    $error("%s", message);
  endtask

  // Write command as the AXI side gives it: address, data and strobes held, toggle flipped.
  task automatic command(logic [11:0] address, logic [15:0] data);
    write_address = address[11:2];
    write_data = data;
    write_strobe = 4'hF;
    write_toggle = ~write_toggle;
  endtask

  // WHAT IS SWEPT
  localparam int ERROR_FLAG = 0;
  localparam int COUNTER    = 1;
  localparam int FULL_FLAG  = 2;

  function automatic bit clear_active(int kind);
    case (kind)
      ERROR_FLAG: return dut.u_port_status0.error_clear;
      COUNTER:    return dut.u_port_status0.counter_clear[0];
      default:    return dut.u_port_status0.slot_clear;
    endcase
  endfunction

  function automatic bit set_active(int kind);
    case (kind)
      ERROR_FLAG: return dut.u_port_status0.error_set[0];
      COUNTER:    return dut.u_port_status0.ecc_q;
      default:    return dut.u_port_status0.full_set[0][0];
    endcase
  endfunction

  function automatic int result(int kind);
    case (kind)
      ERROR_FLAG: return int'(dut.u_port_status0.error_q[0]);
      COUNTER:    return int'(dut.u_port_status0.ecc_count);
      default:    return int'(dut.u_port_status0.full_q[0][0]);
    endcase
  endfunction

  // A clear command and an event OFFSET cycles apart; the register must hold 1 whenever the
  // event's set or count falls in the clear's cycle or later, and 0 when it falls earlier.
  // Returns whether the two met in one cycle. +clear_wins expects the opposite rule.
  task automatic sweep_point(int kind, int offset, string name, output bit met);
    int expected;
    #1.0;
    rst_n = 0;
    repeat (2) @(posedge clk);
    #1.0;
    rst_n = 1;
    repeat (3) @(posedge clk);
    clear_cycle = -1;
    set_cycle = -1;
    fork
      begin
        repeat (4) @(posedge clk);
        #1.0;
        case (kind)
          ERROR_FLAG: command(12'h10C, 16'h0001);
          COUNTER:    command(12'h110, 16'h0000);
          default:    command(12'h104, 16'h0001);
        endcase
      end
      begin
        repeat (4 + offset) @(posedge clk);
        #1.0;
        if (kind == FULL_FLAG)
          result0_last[0] = 1;
        else
          ecc_corrected[0] = 1;
        @(posedge clk);
        #1.0;
        result0_last[0] = 0;
        ecc_corrected[0] = 0;
      end
      begin
        repeat (16) begin
          @(posedge clk);
          if (clear_active(kind))
            clear_cycle = cycle;
          if (set_active(kind))
            set_cycle = cycle;
        end
      end
    join
    met = clear_cycle == set_cycle;
    expected = set_cycle > clear_cycle || set_cycle == clear_cycle && !$test$plusargs("clear_wins") ? 1 : 0;
    if (clear_cycle < 0 || set_cycle < 0)
      fail($sformatf("%s, offset %0d: clear in cycle %0d, set in cycle %0d", name, offset, clear_cycle, set_cycle));
    else if (result(kind) != expected)
      fail($sformatf("%s, offset %0d: %0d with the set %0d cycles after the clear, expected %0d", name, offset, result(kind),
                     set_cycle - clear_cycle, expected));
    else
      $display("%s: set %0d cycles after the clear, register %0d", name, set_cycle - clear_cycle, result(kind));
  endtask

  task automatic sweep(int kind, string name);
    bit met;
    bit any_met;
    any_met = 0;
    for (int offset = -3; offset <= 4; offset++) begin
      sweep_point(kind, offset, name, met);
      any_met |= met;
    end
    if (!any_met)
      fail($sformatf("%s: no offset put the set and the clear in one cycle", name));
  endtask

  initial begin
    sweep(ERROR_FLAG, "ECC flag");
    sweep(COUNTER, "ECC_CORRECTED");
    sweep(FULL_FLAG, "full flag of slot 0");
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #100000.0;
    $error("watchdog expired");
    $finish;
  end

endmodule
