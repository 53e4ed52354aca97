`timescale 1ns/1ps

module frame_start_error_tb;
  import csirx_tb_pkg::*;

  // SETTINGS
  localparam real CORE_PERIOD = 6.666;
  localparam real BYTE_PERIOD = 17.776;  // 450 Mb/s
  localparam real DRIVE = 1.0;           // AXI inputs change this long after the clock edge
  int gap_cycles;                        // LP gap before every packet, core cycles
  int errors = 0;

  // CLOCKS
  logic core_clk = 0;
  logic axi_clk = 0;
  logic core_rst_n = 1;
  logic axi_rst_n = 1;

  initial begin
    forever begin
      #(CORE_PERIOD / 2.0);
      core_clk = 1;
      axi_clk = ~axi_clk;
      #(CORE_PERIOD / 2.0);
      core_clk = 0;
    end
  end

  task automatic core_wait(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // LANE PINS
  logic       lane_clk    [16];
  logic [7:0] lane_data   [16];
  logic       lane_valid  [16];
  logic       lane_active [16];
  wire        lane_enable [16];

  // LANE DRIVERS
  // A lane plays its script, one {rx_active, rx_valid, rx_data} entry per byte clock, from the
  // edge at script_start, and then drops rx_active. It is free again once two edges have
  // sampled rx_active low.
  real        lane_period    [16];
  real        lane_origin    [16];
  longint     lane_edges     [16];
  logic [9:0] script         [16][0:511];
  int         script_length  [16];
  real        script_start   [16];
  bit         script_pending [16];
  real        lane_fall      [16];      // last fall of rx_active at the pin
  real        lane_begin     [16];      // edge of the first entry of the last script

  function automatic real next_edge(int g, real t);
    real n;
    n = $ceil((t - lane_origin[g]) / lane_period[g] - 1.0e-6);
    if (n < 0.0)
      n = 0.0;
    return lane_origin[g] + n * lane_period[g];
  endfunction

  for (genvar g = 0; g < 16; g++) begin : lane
    initial begin
      int unsigned delay_state;
      real edge_time;
      real delay;
      int index;
      bit busy;
      bit ending;
      int low_edges;
      logic [9:0] next;
      delay_state = 32'h51ED_2705 + 32'd7919 * g;
      lane_clk[g] = 0;
      lane_active[g] = 0;
      lane_valid[g] = 0;
      lane_data[g] = 8'h00;
      script_pending[g] = 0;
      busy = 0;
      ending = 0;
      low_edges = 0;
      index = 0;
      forever begin
        edge_time = lane_origin[g] + real'(lane_edges[g]) * lane_period[g];
        if (edge_time > $realtime)
          #(edge_time - $realtime);
        lane_clk[g] = 1;
        if (!busy && !ending && script_pending[g] && edge_time > script_start[g] - lane_period[g] / 2.0) begin
          busy = 1;
          index = 0;
          lane_begin[g] = edge_time;
        end
        next = {2'b00, 8'(random_next(delay_state))};
        if (busy) begin
          if (index < script_length[g]) begin
            next = script[g][index];
            index++;
          end else begin
            busy = 0;
            ending = 1;
            low_edges = 0;
          end
        end else if (ending) begin
          low_edges++;
        end
        delay = 1.0 + 2.5 * real'(random_next(delay_state) % 1001) / 1000.0;
        #(delay);
        if (lane_active[g] && !next[9])
          lane_fall[g] = $realtime;
        lane_active[g] = next[9];
        lane_valid[g] = next[8];
        lane_data[g] = next[7:0];
        if (ending && low_edges == 2) begin
          script_pending[g] = 0;
          ending = 0;
        end
        #(lane_period[g] / 2.0 - delay);
        lane_clk[g] = 0;
        lane_edges[g]++;
      end
    end
  end

  // Own phase per lane, from the start, so that the byte side sees clock edges during reset
  initial begin
    for (int g = 0; g < 16; g++) begin
      lane_period[g] = BYTE_PERIOD * (1.0 + random_real(-100.0, 100.0) * 1.0e-6);
      lane_origin[g] = random_real(0.0, BYTE_PERIOD);
      lane_edges[g] = 0;
    end
  end

  // DSP AND AXI PINS
  logic         s_axi_awvalid = 0;
  logic [11:0]  s_axi_awaddr = 0;
  logic         s_axi_wvalid = 0;
  logic [31:0]  s_axi_wdata = 0;
  logic [3:0]   s_axi_wstrb = 0;
  logic         s_axi_bready = 0;
  logic         s_axi_arvalid = 0;
  logic [11:0]  s_axi_araddr = 0;
  logic         s_axi_rready = 0;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire [1:0]    s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire [31:0]   s_axi_rdata;
  wire [1:0]    s_axi_rresp;
  wire          irq;
  wire          dsp_req_ready;
  wire          dsp_rsp_valid;
  wire [255:0]  dsp_rsp_data;
  wire [7:0]    scan_out;

  // DESIGN
  evreux_csirx dut (
    .phy0_lane0_byte_clk(lane_clk[0]),  .phy0_lane0_rx_data(lane_data[0]),  .phy0_lane0_rx_valid(lane_valid[0]),  .phy0_lane0_rx_active(lane_active[0]),  .phy0_lane0_enable(lane_enable[0]),
    .phy0_lane1_byte_clk(lane_clk[1]),  .phy0_lane1_rx_data(lane_data[1]),  .phy0_lane1_rx_valid(lane_valid[1]),  .phy0_lane1_rx_active(lane_active[1]),  .phy0_lane1_enable(lane_enable[1]),
    .phy0_lane2_byte_clk(lane_clk[2]),  .phy0_lane2_rx_data(lane_data[2]),  .phy0_lane2_rx_valid(lane_valid[2]),  .phy0_lane2_rx_active(lane_active[2]),  .phy0_lane2_enable(lane_enable[2]),
    .phy0_lane3_byte_clk(lane_clk[3]),  .phy0_lane3_rx_data(lane_data[3]),  .phy0_lane3_rx_valid(lane_valid[3]),  .phy0_lane3_rx_active(lane_active[3]),  .phy0_lane3_enable(lane_enable[3]),
    .phy1_lane0_byte_clk(lane_clk[4]),  .phy1_lane0_rx_data(lane_data[4]),  .phy1_lane0_rx_valid(lane_valid[4]),  .phy1_lane0_rx_active(lane_active[4]),  .phy1_lane0_enable(lane_enable[4]),
    .phy1_lane1_byte_clk(lane_clk[5]),  .phy1_lane1_rx_data(lane_data[5]),  .phy1_lane1_rx_valid(lane_valid[5]),  .phy1_lane1_rx_active(lane_active[5]),  .phy1_lane1_enable(lane_enable[5]),
    .phy1_lane2_byte_clk(lane_clk[6]),  .phy1_lane2_rx_data(lane_data[6]),  .phy1_lane2_rx_valid(lane_valid[6]),  .phy1_lane2_rx_active(lane_active[6]),  .phy1_lane2_enable(lane_enable[6]),
    .phy1_lane3_byte_clk(lane_clk[7]),  .phy1_lane3_rx_data(lane_data[7]),  .phy1_lane3_rx_valid(lane_valid[7]),  .phy1_lane3_rx_active(lane_active[7]),  .phy1_lane3_enable(lane_enable[7]),
    .phy2_lane0_byte_clk(lane_clk[8]),  .phy2_lane0_rx_data(lane_data[8]),  .phy2_lane0_rx_valid(lane_valid[8]),  .phy2_lane0_rx_active(lane_active[8]),  .phy2_lane0_enable(lane_enable[8]),
    .phy2_lane1_byte_clk(lane_clk[9]),  .phy2_lane1_rx_data(lane_data[9]),  .phy2_lane1_rx_valid(lane_valid[9]),  .phy2_lane1_rx_active(lane_active[9]),  .phy2_lane1_enable(lane_enable[9]),
    .phy2_lane2_byte_clk(lane_clk[10]), .phy2_lane2_rx_data(lane_data[10]), .phy2_lane2_rx_valid(lane_valid[10]), .phy2_lane2_rx_active(lane_active[10]), .phy2_lane2_enable(lane_enable[10]),
    .phy2_lane3_byte_clk(lane_clk[11]), .phy2_lane3_rx_data(lane_data[11]), .phy2_lane3_rx_valid(lane_valid[11]), .phy2_lane3_rx_active(lane_active[11]), .phy2_lane3_enable(lane_enable[11]),
    .phy3_lane0_byte_clk(lane_clk[12]), .phy3_lane0_rx_data(lane_data[12]), .phy3_lane0_rx_valid(lane_valid[12]), .phy3_lane0_rx_active(lane_active[12]), .phy3_lane0_enable(lane_enable[12]),
    .phy3_lane1_byte_clk(lane_clk[13]), .phy3_lane1_rx_data(lane_data[13]), .phy3_lane1_rx_valid(lane_valid[13]), .phy3_lane1_rx_active(lane_active[13]), .phy3_lane1_enable(lane_enable[13]),
    .phy3_lane2_byte_clk(lane_clk[14]), .phy3_lane2_rx_data(lane_data[14]), .phy3_lane2_rx_valid(lane_valid[14]), .phy3_lane2_rx_active(lane_active[14]), .phy3_lane2_enable(lane_enable[14]),
    .phy3_lane3_byte_clk(lane_clk[15]), .phy3_lane3_rx_data(lane_data[15]), .phy3_lane3_rx_valid(lane_valid[15]), .phy3_lane3_rx_active(lane_active[15]), .phy3_lane3_enable(lane_enable[15]),
    .dsp_req_valid(1'b0),
    .dsp_req_addr(10'd0),
    .dsp_req_ready(dsp_req_ready),
    .dsp_rsp_valid(dsp_rsp_valid),
    .dsp_rsp_data(dsp_rsp_data),
    .dsp_rsp_ready(1'b1),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awready(s_axi_awready),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wready(s_axi_wready),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bready(s_axi_bready),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arready(s_axi_arready),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rready(s_axi_rready),
    .irq(irq),
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_clk(1'b0),
    .scan_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(8'h00),
    .scan_out(scan_out)
  );

  function automatic void fail(string message);
    errors++;
    $error("%0.1f ns: %s", $realtime, message);
  endfunction

  // AXI MASTER
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    int count;
    @(posedge axi_clk);
    #(DRIVE);
    s_axi_awvalid = 1;
    s_axi_awaddr = address;
    s_axi_wvalid = 1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1;
    address_done = 0;
    data_done = 0;
    count = 0;
    while (!(address_done && data_done) && count < 200) begin
      @(posedge axi_clk);
      address_done |= s_axi_awvalid && s_axi_awready === 1'b1;
      data_done |= s_axi_wvalid && s_axi_wready === 1'b1;
      #(DRIVE);
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      count++;
    end
    while (s_axi_bvalid !== 1'b1 && count < 200) begin
      @(posedge axi_clk);
      count++;
    end
    if (count >= 200)
      fail($sformatf("AXI write to %h timed out", address));
    else if (s_axi_bresp !== 2'b00)
      fail($sformatf("AXI write to %h answered %b", address, s_axi_bresp));
    #(DRIVE);
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_bready = 0;
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    int count;
    @(posedge axi_clk);
    #(DRIVE);
    s_axi_arvalid = 1;
    s_axi_araddr = address;
    s_axi_rready = 1;
    count = 0;
    do begin
      @(posedge axi_clk);
      count++;
    end while (s_axi_arready !== 1'b1 && count < 200);
    #(DRIVE);
    s_axi_arvalid = 0;
    do begin
      @(posedge axi_clk);
      count++;
    end while (s_axi_rvalid !== 1'b1 && count < 200);
    data = s_axi_rdata;
    if (count >= 200)
      fail($sformatf("AXI read of %h timed out", address));
    else if (s_axi_rresp !== 2'b00 || ^data === 1'bx)
      fail($sformatf("AXI read of %h answered %b, data %h", address, s_axi_rresp, data));
    #(DRIVE);
    s_axi_rready = 0;
  endtask

  // PACKETS
  logic [7:0] packet [0:1023];
  int         packet_length;

  task automatic build_chirp(logic [1:0] vc);
    logic [31:0] header;
    logic [15:0] crc;
    header = make_header(vc, DT_RAW12, 16'(CHIRP_WC));
    for (int i = 0; i < 4; i++)
      packet[i] = header[8 * i +: 8];
    crc = 16'hFFFF;
    for (int i = 4; i < 4 + CHIRP_WC; i++) begin
      packet[i] = 8'(random32());
      crc = crc_byte(crc, packet[i]);
    end
    packet[4 + CHIRP_WC] = crc[7:0];
    packet[5 + CHIRP_WC] = crc[15:8];
    packet_length = CHIRP_BYTES;
  endtask

  task automatic build_short(logic [31:0] header);
    for (int i = 0; i < 4; i++)
      packet[i] = header[8 * i +: 8];
    packet_length = 4;
  endtask

  // Every lane of port P starts with its sync byte at its first edge GAP core cycles after the
  // last fall of rx_active on the port, so the lanes are skewed by less than one byte time.
  real port_fall [4];

  task automatic send_packet(int p, int gap);
    real start;
    int g;
    int n;
    bit done;
    start = port_fall[p] + real'(gap) * CORE_PERIOD;
    if (start < $realtime + 2.0 * BYTE_PERIOD)
      start = $realtime + 2.0 * BYTE_PERIOD;
    for (int l = 0; l < 4; l++) begin
      g = 4 * p + l;
      n = 0;
      script[g][n++] = {2'b11, SYNC_BYTE};
      for (int i = l; i < packet_length; i += 4)
        script[g][n++] = {2'b11, packet[i]};
      script_length[g] = n;
      script_start[g] = next_edge(g, start);
      script_pending[g] = 1;
    end
    do begin
      @(posedge core_clk);
      done = 1;
      for (int l = 0; l < 4; l++)
        done &= !script_pending[4 * p + l];
    end while (!done);
    port_fall[p] = 0.0;
    for (int l = 0; l < 4; l++) begin
      g = 4 * p + l;
      if (lane_fall[g] > port_fall[p])
        port_fall[p] = lane_fall[g];
      if (lane_begin[g] - start < -1.0e-3 || lane_begin[g] - start > BYTE_PERIOD)
        fail($sformatf("bench: port %0d lane %0d sync byte at %0.3f ns, %0.3f ns asked", p, l, lane_begin[g], start));
    end
  endtask

  // CASES
  // Data identifier 0x00 and WC 0 with two bits flipped: the syndrome is uncorrectable, and
  // the received DT and VC still decode as a frame start on virtual channel 0.
  task automatic run_case(int p, logic [31:0] header);
    logic [5:0] syndrome;
    bit correctable;
    string name;

    syndrome = header[29:24] ^ header_ecc(header[23:0]);
    correctable = syndrome == 0;
    for (int b = 0; b < 30; b++)
      correctable |= syndrome == syndrome_column(b);
    if (correctable || header[7:0] != 8'h00)
      fail($sformatf("bench: header %h is not an unreadable frame start", header));

    // Core reset, then channel 0 on VC 0 and channel 1 on VC 1
    #(DRIVE);
    core_rst_n = 0;
    core_wait(8);
    #(DRIVE);
    core_rst_n = 1;
    core_wait(20);
    reg_write(port_base(p) + PORT_CTRL, 32'h0000_010F);
    core_wait(100);
    for (int l = 0; l < 4; l++)
      if (lane_enable[4 * p + l] !== 1'b1)
        fail($sformatf("port %0d lane %0d not enabled", p, l));

    // Traffic
    port_fall[p] = $realtime;
    build_chirp(2'd0);
    send_packet(p, gap_cycles);
    build_chirp(2'd1);
    send_packet(p, gap_cycles);
    build_chirp(2'd0);
    send_packet(p, gap_cycles);
    build_short(header);
    send_packet(p, gap_cycles);
    build_chirp(2'd1);
    send_packet(p, gap_cycles);
    build_chirp(2'd0);
    send_packet(p, gap_cycles);

    // Outcome, once the last results have left the FFT
    core_wait(3000);
    name = $sformatf("port %0d, frame start header %h", p, header);
    check(p, SLOT_STATUS, 32'h0000_0037, name);
    check(p, ERROR_FLAGS, 32'h0000_0002, name);
    check(p, FRAME_STATUS, 32'h0000_0000, name);
    check(p, HEADER_ERRORS, 32'd1, name);
    check(p, DESKEW_ERRORS, 32'd0, name);
    check(p, CRC_ERRORS, 32'd0, name);
    check(p, OVERRUNS, 32'd0, name);
    check(p, CHIRPS, 32'd5, name);
  endtask

  task automatic check(int p, logic [11:0] offset, logic [31:0] expected, string name);
    logic [31:0] value;
    string register;
    register = offset == SLOT_STATUS ? "SLOT_STATUS" : offset == ERROR_FLAGS ? "ERROR_FLAGS" :
               offset == FRAME_STATUS ? "FRAME_STATUS" : offset == HEADER_ERRORS ? "HEADER_ERRORS" :
               offset == DESKEW_ERRORS ? "DESKEW_ERRORS" : offset == CRC_ERRORS ? "CRC_ERRORS" :
               offset == OVERRUNS ? "OVERRUNS" : "CHIRPS";
    reg_read(port_base(p) + offset, value);
    $display("%s: %-13s %08h (expected %08h)", name, register, value, expected);
    if (value !== expected)
      fail($sformatf("%s: %s reads %h, expected %h", name, register, value, expected));
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("gap=%d", gap_cycles))
      gap_cycles = 50;
    #1.0;
    core_rst_n = 0;
    axi_rst_n = 0;
    core_wait(8);
    #(DRIVE);
    core_rst_n = 1;
    axi_rst_n = 1;
    core_wait(20);

    // D8 and P0 flipped, then D8 and D9
    run_case(0, 32'h0100_0100);
    run_case(2, 32'h0000_0300);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #500000.0;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
