`timescale 1ns/1ps

module lane_break_tb;
  import csirx_tb_pkg::*;

  // SETTINGS
  localparam real CORE_PERIOD = 6.666;
  localparam real DRIVE = 1.0;           // AXI inputs change this long after the clock edge
  localparam int  GAP = 50;              // LP gap, core cycles
  localparam real PIN_DELAY_MIN = 1.0;   // PPI inputs change this long after the byte clock edge, at the least
  localparam real PIN_DELAY_MAX = 3.5;
  int phase_sets;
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
  // edge at script_start, and then drops rx_active. The clock runs on until two edges have
  // sampled rx_active low. A target then moves its phase at the next falling edge so that a
  // rising edge falls on it, as a clock that stops in LP would.
  real        lane_period    [16];
  real        lane_origin    [16];
  longint     lane_edges     [16];
  real        lane_target    [16] = '{default: 0.0};
  logic [9:0] script         [16][0:511];
  int         script_length  [16];
  real        script_start   [16];
  bit         script_pending [16];
  real        lane_fall      [16];      // last fall of rx_active at the pin
  real        lane_begin     [16];      // edge of the first entry of the last script
  real        lane_rise      [16];      // rise of rx_active at the pin for that entry
  bit         lane_ended     [16];      // script over, rx_active low, LP edges still to come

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
      real period;
      real delay;
      int index;
      bit busy;
      bit ending;
      bit rising;
      int low_edges;
      logic [9:0] next;
      delay_state = 32'h51ED_2705 + 32'd7919 * g;
      lane_clk[g] = 0;
      lane_active[g] = 0;
      lane_valid[g] = 0;
      lane_data[g] = 8'h00;
      script_pending[g] = 0;
      lane_period[g] = 8.888;
      lane_origin[g] = 0.5 * real'(g);
      lane_edges[g] = 0;
      busy = 0;
      ending = 0;
      rising = 0;
      low_edges = 0;
      index = 0;
      lane_ended[g] = 0;
      forever begin
        edge_time = lane_origin[g] + real'(lane_edges[g]) * lane_period[g];
        if (edge_time > $realtime)
          #(edge_time - $realtime);
        lane_clk[g] = 1;
        period = lane_period[g];
        if (!busy && !ending && script_pending[g] && edge_time > script_start[g] - period / 2.0) begin
          busy = 1;
          rising = 1;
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
        delay = PIN_DELAY_MIN + (PIN_DELAY_MAX - PIN_DELAY_MIN) * real'(random_next(delay_state) % 1001) / 1000.0;
        #(delay);
        if (lane_active[g] && !next[9])
          lane_fall[g] = $realtime;
        lane_active[g] = next[9];
        lane_valid[g] = next[8];
        lane_data[g] = next[7:0];
        if (rising)
          lane_rise[g] = $realtime;
        rising = 0;
        if (ending && low_edges == 2) begin
          script_pending[g] = 0;
          ending = 0;
        end
        lane_ended[g] = ending;
        #(period / 2.0 - delay);
        lane_clk[g] = 0;
        lane_edges[g]++;
        if (lane_target[g] > 0.0) begin
          lane_origin[g] = lane_target[g] - lane_period[g] * $floor((lane_target[g] - $realtime - lane_period[g] / 2.0) / lane_period[g]);
          lane_edges[g] = 0;
          lane_target[g] = 0.0;
        end
      end
    end
  end

  // New rate and phase set: every lane gets its own period within 100 ppm and its own phase.
  task automatic set_lanes(real period);
    for (int g = 0; g < 16; g++) begin
      lane_period[g] = period * (1.0 + random_real(-100.0, 100.0) * 1.0e-6);
      lane_target[g] = $realtime + 2.0 * period + random_real(0.0, period);
    end
    core_wait(int'(4.0 * period / CORE_PERIOD) + 4);
  endtask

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
  logic [7:0] packet [4][0:1023];
  int         packet_length [4];

  task automatic build_chirp(int p, logic [1:0] vc);
    logic [31:0] header;
    logic [15:0] crc;
    header = make_header(vc, DT_RAW12, 16'(CHIRP_WC));
    for (int i = 0; i < 4; i++)
      packet[p][i] = header[8 * i +: 8];
    crc = 16'hFFFF;
    for (int i = 4; i < 4 + CHIRP_WC; i++) begin
      packet[p][i] = 8'(random32());
      crc = crc_byte(crc, packet[p][i]);
    end
    packet[p][4 + CHIRP_WC] = crc[7:0];
    packet[p][5 + CHIRP_WC] = crc[15:8];
    packet_length[p] = CHIRP_BYTES;
  endtask

  task automatic build_long(int p, logic [1:0] vc, int wc);
    logic [31:0] header;
    logic [15:0] crc;
    header = make_header(vc, DT_EMBEDDED, 16'(wc));
    for (int i = 0; i < 4; i++)
      packet[p][i] = header[8 * i +: 8];
    crc = 16'hFFFF;
    for (int i = 4; i < 4 + wc; i++) begin
      packet[p][i] = 8'(random32());
      crc = crc_byte(crc, packet[p][i]);
    end
    packet[p][4 + wc] = crc[7:0];
    packet[p][5 + wc] = crc[15:8];
    packet_length[p] = wc + 6;
  endtask

  task automatic build_short(int p, logic [31:0] header);
    for (int i = 0; i < 4; i++)
      packet[p][i] = header[8 * i +: 8];
    packet_length[p] = 4;
  endtask

  // BURSTS
  // The lanes of port P start GAP core cycles after the last fall of rx_active on the port,
  // each at its own first edge. With LATE set, the lanes are moved so that lane LATE starts
  // SPREAD byte times (just under four by default) after lane (LATE + 2) mod 4 and the others
  // lie in between. BROKEN and BACK break the burst of lane BROKEN: rx_active falls BACK bytes
  // before the lane's last byte and rises again with a sync byte IDLE byte clocks later (GAP
  // core cycles when IDLE is negative), and the lane's last BACK bytes follow. Every lane but
  // BROKEN carries TRAIL random bytes after its share, and every lane ends with HOLD bytes of
  // rx_valid low before rx_active falls (also before the break with HOLD_BREAK, there
  // HOLD_BEFORE bytes when it is not negative). With BACK 0 and REST set, lane BROKEN breaks right
  // after its share instead and carries REST random bytes after the sync byte, and lane LONG_LANE
  // ends with LONG_HOLD bytes of rx_valid low in place of HOLD.
  //
  // With NEXT_FIRST set, lane NEXT_FIRST is moved so that the next packet's first sync byte comes
  // out exactly GAP core cycles after this packet's last fall. The move is made as soon as every
  // lane has dropped rx_active, because after the LP edges it would come too late at slow rates
  // and the next packet would start a byte time late.
  real port_fall [4];
  bit  port_placed [4];                 // next packet at exactly GAP cycles

  task automatic send_packet(int p, int late = -1, int broken = -1, int back = 0, int idle = -1, real spread = 4.0,
                             int trail = 0, int hold = 0, bit hold_break = 0, int next_first = -1,
                             int hold_before = -1, int rest = 0, int long_lane = -1, int long_hold = 0);
    real start;
    real reference_edge;
    real skew;
    real first;
    real last;
    real bound;
    real previous_fall;
    real fall;
    int reference;
    int g;
    int n;
    int share;
    bit done;
    bit ended;
    bit placed;
    bit moved;

    previous_fall = port_fall[p];
    placed = port_placed[p];
    start = port_fall[p] + real'(GAP) * CORE_PERIOD;
    if (placed)
      start -= PIN_DELAY_MIN;
    else if (start < $realtime + 2.0 * lane_period[4 * p])
      start = $realtime + 2.0 * lane_period[4 * p];
    reference = (late + 2) % 4;
    if (late >= 0) begin
      reference_edge = next_edge(4 * p + reference, start);
      skew = spread * lane_period[4 * p + reference] - random_real(0.05, 0.3);
      if (skew < 0.0)
        skew = 0.0;
    end

    for (int l = 0; l < 4; l++) begin
      g = 4 * p + l;
      n = 0;
      share = (packet_length[p] - l + 3) / 4;
      script[g][n++] = {2'b11, SYNC_BYTE};
      for (int i = 0; i < share; i++) begin
        if (l == broken && i == share - back) begin
          if (hold_break)
            repeat (hold_before < 0 ? hold : hold_before)
              script[g][n++] = {2'b10, 8'h00};
          repeat (idle < 0 ? int'($ceil(real'(GAP) * CORE_PERIOD / lane_period[g])) : idle)
            script[g][n++] = {2'b00, 8'h00};
          script[g][n++] = {2'b11, SYNC_BYTE};
        end
        script[g][n++] = {2'b11, packet[p][4 * i + l]};
      end
      if (l == broken && back == 0 && rest > 0) begin
        repeat (idle)
          script[g][n++] = {2'b00, 8'h00};
        script[g][n++] = {2'b11, SYNC_BYTE};
        repeat (rest)
          script[g][n++] = {2'b11, 8'(random32())};
      end
      if (l != broken)
        repeat (trail)
          script[g][n++] = {2'b11, 8'(random32())};
      repeat (l == long_lane ? long_hold : hold)
        script[g][n++] = {2'b10, 8'h00};
      script_length[g] = n;
      if (late < 0) begin
        script_start[g] = next_edge(g, start);
      end else if (l == reference) begin
        script_start[g] = reference_edge;
      end else begin
        script_start[g] = reference_edge + (l == late ? skew : random_real(0.0, skew));
        lane_target[g] = script_start[g];
      end
    end
    for (int l = 0; l < 4; l++)
      script_pending[4 * p + l] = 1;

    moved = 0;
    do begin
      @(posedge core_clk);
      done = 1;
      ended = 1;
      fall = 0.0;
      for (int l = 0; l < 4; l++) begin
        g = 4 * p + l;
        done &= !script_pending[g];
        ended &= lane_ended[g] || !script_pending[g];
        if (lane_fall[g] > fall)
          fall = lane_fall[g];
      end
      if (next_first >= 0 && ended && !moved) begin
        lane_target[4 * p + next_first] = fall + real'(GAP) * CORE_PERIOD - PIN_DELAY_MIN;
        moved = 1;
      end
    end while (!done);
    port_fall[p] = 0.0;
    first = lane_begin[4 * p];
    last = lane_begin[4 * p];
    bound = 0.0;
    for (int l = 0; l < 4; l++) begin
      g = 4 * p + l;
      if (lane_fall[g] > port_fall[p])
        port_fall[p] = lane_fall[g];
      if (lane_begin[g] < first)
        first = lane_begin[g];
      if (lane_begin[g] > last)
        last = lane_begin[g];
      if (lane_period[g] > bound)
        bound = lane_period[g];
    end
    port_placed[p] = moved;

    // Skew check against the period that the skew was built from
    if (late >= 0)
      bound = spread * lane_period[4 * p + reference];
    if (last - first > bound || (late >= 0 && last - first < skew - 0.01))
      fail($sformatf("bench: port %0d sync bytes %0.3f ns apart", p, last - first));

    if (placed) begin
      first = lane_rise[4 * p];
      for (int l = 1; l < 4; l++)
        if (lane_rise[4 * p + l] < first)
          first = lane_rise[4 * p + l];
      if (first - previous_fall < real'(GAP) * CORE_PERIOD - 0.002
          || first - previous_fall > real'(GAP) * CORE_PERIOD + PIN_DELAY_MAX - PIN_DELAY_MIN + 0.002)
        fail($sformatf("bench: port %0d first sync byte %0.3f ns after the last fall", p, first - previous_fall));
    end
  endtask

  // ROUNDS
  // A round resets the core, enables all four ports (channel 0 on VC 0, channel 1 on VC 1),
  // runs one case on each port at once and reads every port's registers.
  string case_name [4];
  logic [31:0] expected [4][8];
  localparam logic [11:0] CHECKED [8] = '{SLOT_STATUS, ERROR_FLAGS, FRAME_STATUS, HEADER_ERRORS,
                                         CRC_ERRORS, DESKEW_ERRORS, OVERRUNS, CHIRPS};
  int cases_run;
  int cases_failed;

  task automatic start_round();
    #(DRIVE);
    core_rst_n = 0;
    core_wait(8);
    #(DRIVE);
    core_rst_n = 1;
    core_wait(20);
    for (int p = 0; p < 4; p++)
      reg_write(port_base(p) + PORT_CTRL, 32'h0000_010F);
    core_wait(60);
    for (int g = 0; g < 16; g++)
      if (lane_enable[g] !== 1'b1)
        fail($sformatf("port %0d lane %0d not enabled", g / 4, g % 4));
    for (int p = 0; p < 4; p++) begin
      port_fall[p] = $realtime;
      port_placed[p] = 0;
    end
  endtask

  // The last results leave the FFT well within 3,000 core cycles of the last packet.
  task automatic finish_round();
    logic [31:0] value [8];
    bit bad;
    string line;
    core_wait(3000);
    for (int p = 0; p < 4; p++) begin
      bad = 0;
      for (int r = 0; r < 8; r++) begin
        reg_read(port_base(p) + CHECKED[r], value[r]);
        bad |= value[r] !== expected[p][r];
      end
      line = $sformatf("SLOT_STATUS %04h ERROR_FLAGS %03h FRAME_STATUS %08h HEADER_ERRORS %0d CRC_ERRORS %0d DESKEW_ERRORS %0d OVERRUNS %0d CHIRPS %0d",
                       value[0], value[1], value[2], value[3], value[4], value[5], value[6], value[7]);
      cases_run++;
      if (bad) begin
        cases_failed++;
        errors++;
        $display("FAIL %s, port %0d: %s (expected SLOT_STATUS %04h ERROR_FLAGS %03h CRC_ERRORS %0d)", case_name[p], p, line,
                 expected[p][0], expected[p][1], expected[p][4]);
      end else begin
        $display("pass %s, port %0d: %s", case_name[p], p, line);
      end
    end
  endtask

  // CASES
  int case_broken [4];
  int case_back   [4];

  // Whether the lanes of a chirp end out of order when lane BROKEN stops BACK bytes short. Its
  // first missing byte is in word MISSING. The others are in order only when no higher lane
  // carries a byte in that word and no lane carries one in a later word, except that a lane that
  // owes no byte in the last word may end one byte early. Lane 1 and lane 3 one byte short are
  // such cases: the chirp then ends with a short word, a CRC error.
  function automatic bit out_of_order(int broken, int back);
    int missing;
    bit owes_last;
    bit order_broken;
    missing = (CHIRP_BYTES - broken + 3) / 4 - back;
    owes_last = (CHIRP_BYTES - broken + 3) / 4 == (CHIRP_BYTES + 3) / 4;
    order_broken = 0;
    for (int l = 0; l < 4; l++)
      order_broken |= (l > broken && (CHIRP_BYTES - l + 3) / 4 > missing)
                   || ((CHIRP_BYTES - l + 3) / 4 > missing + 1 && (owes_last || back != 1));
    return order_broken;
  endfunction

  // A chirp on VC 0 with one lane broken near its end, then chirps on VC 1 and VC 0: position 0
  // is lost in slot 0 and positions 1 and 2 are received in slots 0 and 1. The chirp is aborted
  // with one deskew error, or else it is a CRC error and the rest of the broken lane burst is
  // dropped with one deskew error.
  task automatic break_case(int p);
    expected[p] = '{32'h0000_0112, 32'h0000_0008, 32'd0, 32'd0, 32'd0, 32'd1, 32'd0, 32'd2};
    if (!out_of_order(case_broken[p], case_back[p])) begin
      expected[p][1] = 32'h0000_000C;
      expected[p][4] = 32'd1;
    end
    build_chirp(p, 2'd0);
    send_packet(p, -1, case_broken[p], case_back[p]);
    build_chirp(p, 2'd1);
    send_packet(p);
    build_chirp(p, 2'd0);
    send_packet(p);
  endtask

  // The same chirps with a break of IDLE byte clocks of LP, each chirp at a random skew of up to
  // four byte times. With LEAD set the broken lane starts first and lane (BROKEN + 2) mod 4 just
  // under four byte times after it. The rest of the broken lane burst then reaches its buffer
  // while the merge is still in the chirp, and its start must still be dropped before the next
  // chirp, whose first lane starts GAP core cycles after the rest ends.
  int case_idle [4];
  bit case_lead [4];

  task automatic short_break_case(int p);
    int broken;
    broken = case_broken[p];
    expected[p] = '{32'h0000_0112, 32'h0000_0008, 32'd0, 32'd0, 32'd0, 32'd1, 32'd0, 32'd2};
    if (!out_of_order(broken, case_back[p])) begin
      expected[p][1] = 32'h0000_000C;
      expected[p][4] = 32'd1;
    end
    build_chirp(p, 2'd0);
    if (case_lead[p])
      send_packet(p, (broken + 2) % 4, broken, case_back[p], case_idle[p]);
    else
      send_packet(p, random_range(0, 3), broken, case_back[p], case_idle[p], random_real(0.0, 4.0));
    build_chirp(p, 2'd1);
    send_packet(p, random_range(0, 3), -1, 0, -1, random_real(0.0, 4.0));
    build_chirp(p, 2'd0);
    send_packet(p, random_range(0, 3), -1, 0, -1, random_real(0.0, 4.0));
  endtask

  // Lane 1 carries 193 of its 194 bytes, drops rx_active for 3 byte clocks and carries its last
  // byte after a sync byte: a CRC error and one deskew error. The chirp has no skew beyond the lane
  // phases, or with LEAD set lane 1 starts first and lane 3 just under four byte times later.
  task automatic lane1_crc_case(int p, bit lead);
    expected[p] = '{32'h0000_0112, 32'h0000_000C, 32'd0, 32'd0, 32'd1, 32'd1, 32'd0, 32'd2};
    build_chirp(p, 2'd0);
    send_packet(p, lead ? 3 : -1, 1, 1, 3);
    build_chirp(p, 2'd1);
    send_packet(p);
    build_chirp(p, 2'd0);
    send_packet(p);
  endtask

  // Four byte times of skew on a chirp, a frame start and a chirp, with lane P last: slot 0,
  // then a frame at slot 2, and position 0 of that frame in slot 2.
  task automatic skew_case(int p);
    expected[p] = '{32'h0000_0005, 32'd0, 32'h0001_0002, 32'd0, 32'd0, 32'd0, 32'd0, 32'd2};
    build_chirp(p, 2'd0);
    send_packet(p, p);
    build_short(p, make_header(2'd0, DT_FRAME_START, 16'd0));
    send_packet(p, p);
    build_chirp(p, 2'd0);
    send_packet(p, p);
  endtask

  // A chirp on VC 0 in which lane 1 or lane 3 carries its last byte after 3 byte clocks of LP
  // and a sync byte, a CRC error, then chirps on VC 1 and VC 0 at the shortest LP gap. The other
  // lanes carry TRAIL bytes after their share, or with LEAD the broken lane starts SPREAD byte
  // times ahead of lane (BROKEN + 2) mod 4, so the merge is still in the chirp when the rest of
  // the broken lane burst reaches its head. Every lane ends with HOLD bytes of rx_valid low, the
  // broken lane also before its break with HOLD_BREAK (BREAK_HOLD bytes there when it is not
  // negative). With BREAK_ABORTS set that hold outlasts the skew window while the broken lane still
  // owes a byte, so the chirp is aborted before its last word.
  int  case_trail [4];
  int  case_hold [4];
  bit  case_hold_break [4];
  int  case_break_hold [4];
  bit  case_break_aborts [4];
  real case_spread [4];

  task automatic rest_case(int p);
    int broken;
    broken = case_broken[p];
    expected[p] = '{32'h0000_0112, 32'h0000_0008, 32'd0, 32'd0, 32'd0, 32'd1, 32'd0, 32'd2};
    if (!out_of_order(broken, 1) && !(case_hold_break[p] && case_break_aborts[p])) begin
      expected[p][1] = 32'h0000_000C;
      expected[p][4] = 32'd1;
    end
    build_chirp(p, 2'd0);
    send_packet(p, case_lead[p] ? (broken + 2) % 4 : -1, broken, 1, 3, case_spread[p], case_trail[p], case_hold[p],
                case_hold_break[p], random_range(0, 3), case_break_hold[p]);
    build_chirp(p, 2'd1);
    send_packet(p, -1, -1, 0, -1, 4.0, 0, case_hold[p], 0, random_range(0, 3));
    build_chirp(p, 2'd0);
    send_packet(p, -1, -1, 0, -1, 4.0, 0, case_hold[p]);
  endtask

  // A chirp on VC 0, a long packet on VC 2 (checked and dropped) of N = WC + 6 bytes with N mod 4
  // = RESIDUE, and chirps on VC 1 and VC 0, no lane broken. Every lane ends each packet with HOLD
  // byte clocks of rx_valid low before rx_active falls, so the lanes that owe no byte in a last
  // word end long after it. With SKEWED the lanes are skewed by up to four byte times, else each
  // is on its own phase only. All three chirps are received and nothing counts an error.
  int case_residue [4];
  bit case_skewed [4];

  task automatic hold_case(int p);
    int wc;
    int late;
    expected[p] = '{32'h0000_0013, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd0, 32'd3};
    late = case_skewed[p] ? random_range(0, 3) : -1;
    build_chirp(p, 2'd0);
    send_packet(p, late, -1, 0, -1, random_real(0.0, 4.0), 0, case_hold[p]);
    wc = 4 * random_range(0, 48) + (case_residue[p] + 2) % 4;
    build_long(p, 2'd2, wc);
    send_packet(p, late, -1, 0, -1, random_real(0.0, 4.0), 0, case_hold[p]);
    build_chirp(p, 2'd1);
    send_packet(p, late, -1, 0, -1, random_real(0.0, 4.0), 0, case_hold[p]);
    build_chirp(p, 2'd0);
    send_packet(p, late, -1, 0, -1, random_real(0.0, 4.0), 0, case_hold[p]);
  endtask

  // A good chirp on VC 0 whose lane BROKEN breaks for 3 byte clocks of LP right after its share
  // and carries REST bytes after a sync byte, while lane (BROKEN + 2) mod 4 holds rx_valid low for
  // 40 byte clocks before it falls, then chirps on VC 1 and VC 0. The rest's start is dropped at
  // the end of its window although the chirp's trail still runs, with one deskew error and no
  // overflow, and all three chirps are received.
  int case_rest [4];

  task automatic trail_break_case(int p);
    expected[p] = '{32'h0000_0013, 32'h0000_0008, 32'd0, 32'd0, 32'd0, 32'd1, 32'd0, 32'd3};
    build_chirp(p, 2'd0);
    send_packet(p, -1, case_broken[p], 0, 3, 4.0, 0, 0, 0, -1, -1, case_rest[p], (case_broken[p] + 2) % 4, 40);
    build_chirp(p, 2'd1);
    send_packet(p, random_range(0, 3), -1, 0, -1, random_real(0.0, 4.0));
    build_chirp(p, 2'd0);
    send_packet(p, random_range(0, 3), -1, 0, -1, random_real(0.0, 4.0));
  endtask

  task automatic trail_break_sweep(real period, string rate);
    int failed_before;
    int run_before;
    failed_before = cases_failed;
    run_before = cases_run;
    for (int set = 0; set < phase_sets; set++) begin
      set_lanes(period);
      for (int round = 0; round < 2; round++) begin
        start_round();
        for (int p = 0; p < 4; p++) begin
          case_broken[p] = (p + round + set) % 4;
          case_rest[p] = random_range(20, 40);
          case_name[p] = $sformatf("%s, phase set %0d, lane %0d breaks after its share with a rest of %0d bytes, lane %0d holds 40",
                                   rate, set, case_broken[p], case_rest[p], (case_broken[p] + 2) % 4);
        end
        fork
          trail_break_case(0);
          trail_break_case(1);
          trail_break_case(2);
          trail_break_case(3);
        join
        finish_round();
      end
    end
    $display("%s, lane break in a long trail: %0d of %0d cases failed", rate, cases_failed - failed_before,
             cases_run - run_before);
  endtask

  // Each round runs one HOLD from HOLD_LOW to HOLD_HIGH on all four ports, port P with a long
  // packet of N mod 4 = P; every other round has skewed lanes.
  task automatic hold_sweep(real period, string rate, int hold_low, int hold_high);
    int failed_before;
    int run_before;
    failed_before = cases_failed;
    run_before = cases_run;
    for (int set = 0; set < phase_sets; set++) begin
      set_lanes(period);
      for (int hold = hold_low; hold <= hold_high; hold++) begin
        start_round();
        for (int p = 0; p < 4; p++) begin
          case_hold[p] = hold;
          case_residue[p] = p;
          case_skewed[p] = (hold + set + p) % 2 == 1;
          case_name[p] = $sformatf("%s, phase set %0d, %0d byte clocks of rx_valid low before every fall, long packet of N mod 4 = %0d, %s",
                                   rate, set, hold, p, case_skewed[p] ? "up to four byte times of skew" : "lane phases only");
        end
        fork
          hold_case(0);
          hold_case(1);
          hold_case(2);
          hold_case(3);
        join
        finish_round();
      end
    end
    $display("%s, rx_valid low before the fall, no lane broken: %0d of %0d cases failed", rate,
             cases_failed - failed_before, cases_run - run_before);
  endtask

  // Each round breaks one lane on all four ports, at four distances from its end.
  task automatic break_sweep(real period, string rate);
    int failed_before;
    int run_before;
    failed_before = cases_failed;
    run_before = cases_run;
    for (int set = 0; set < phase_sets; set++) begin
      set_lanes(period);
      for (int round = 0; round < 12; round++) begin
        start_round();
        for (int p = 0; p < 4; p++) begin
          case_broken[p] = round / 3;
          case_back[p] = 1 + 4 * (round % 3) + p;
          case_name[p] = $sformatf("%s, phase set %0d, lane %0d broken %2d bytes before its end", rate, set,
                                   case_broken[p], case_back[p]);
        end
        fork
          break_case(0);
          break_case(1);
          break_case(2);
          break_case(3);
        join
        finish_round();
      end
    end
    $display("%s: %0d of %0d cases failed", rate, cases_failed - failed_before, cases_run - run_before);
  endtask

  // Each round breaks lane P on port P, with 1 or 2 bytes after the break and 2 to 4 byte clocks of
  // LP in it. Half the cases of a phase set have the broken lane first.
  task automatic short_break_sweep(real period, string rate);
    int failed_before;
    int run_before;
    failed_before = cases_failed;
    run_before = cases_run;
    for (int set = 0; set < phase_sets; set++) begin
      set_lanes(period);
      for (int round = 0; round < 6; round++) begin
        start_round();
        for (int p = 0; p < 4; p++) begin
          case_broken[p] = p;
          case_back[p] = 1 + round % 2;
          case_idle[p] = 2 + round / 2;
          case_lead[p] = (set + round + p) % 2 == 0;
          case_name[p] = $sformatf("%s, phase set %0d, lane %0d broken %0d bytes before its end for %0d byte clocks, ", rate,
                                   set, p, case_back[p], case_idle[p]);
          if (case_lead[p])
            case_name[p] = {case_name[p], "broken lane first"};
          else
            case_name[p] = {case_name[p], "random skew"};
        end
        fork
          short_break_case(0);
          short_break_case(1);
          short_break_case(2);
          short_break_case(3);
        join
        finish_round();
      end
    end
    $display("%s with short breaks: %0d of %0d cases failed", rate, cases_failed - failed_before, cases_run - run_before);
  endtask

  // The lane 1 case on every port, each lane on its own phase, without and with lane 1 first.
  task automatic lane1_crc_run();
    int failed_before;
    int run_before;
    failed_before = cases_failed;
    run_before = cases_run;
    for (int set = 0; set < phase_sets; set++) begin
      set_lanes(8.888);
      for (int lead = 0; lead < 2; lead++) begin
        start_round();
        for (int p = 0; p < 4; p++) begin
          case_name[p] = $sformatf("900 Mb/s, phase set %0d, lane 1 one byte short after 3 byte clocks of LP, ", set);
          if (lead)
            case_name[p] = {case_name[p], "lane 1 first"};
          else
            case_name[p] = {case_name[p], "lane phases only"};
        end
        fork
          lane1_crc_case(0, lead);
          lane1_crc_case(1, lead);
          lane1_crc_case(2, lead);
          lane1_crc_case(3, lead);
        join
        finish_round();
      end
    end
    $display("900 Mb/s, lane 1 one byte short: %0d of %0d cases failed", cases_failed - failed_before, cases_run - run_before);
  endtask

  task automatic skew_sweep(real period, string rate);
    int failed_before;
    int run_before;
    failed_before = cases_failed;
    run_before = cases_run;
    for (int set = 0; set < phase_sets; set++) begin
      set_lanes(period);
      start_round();
      for (int p = 0; p < 4; p++)
        case_name[p] = $sformatf("%s, phase set %0d, four byte times of skew, lane %0d last", rate, set, p);
      fork
        skew_case(0);
        skew_case(1);
        skew_case(2);
        skew_case(3);
      join
      finish_round();
    end
    $display("%s with skew: %0d of %0d cases failed", rate, cases_failed - failed_before, cases_run - run_before);
  endtask

  // The ports take the four kinds in turn: lane 1 or lane 3 broken, with trail bytes on the other
  // lanes or with the broken lane first. Every other round has 4 trail bytes or a lead of just
  // under four byte times, and the rounds in between random amounts up to these. HOLD runs from
  // HOLD_LOW to HOLD_HIGH over the rounds, and on every other pass also before the break (there
  // BREAK_HOLD bytes when it is not negative; see rest_case for BREAK_ABORTS).
  task automatic rest_sweep(real period, string rate, int rounds, int hold_low, int hold_high, int break_hold = -1,
                            bit break_aborts = 0);
    int failed_before;
    int run_before;
    int kind;
    int holds;
    bit full;
    failed_before = cases_failed;
    run_before = cases_run;
    holds = hold_high - hold_low + 1;
    for (int set = 0; set < phase_sets; set++) begin
      set_lanes(period);
      for (int round = 0; round < rounds; round++) begin
        start_round();
        full = (round + set) % 2 == 0;
        for (int p = 0; p < 4; p++) begin
          kind = (p + round / 2 + set) % 4;
          case_broken[p] = kind % 2 == 0 ? 1 : 3;
          case_lead[p] = kind >= 2;
          case_trail[p] = case_lead[p] ? 0 : full ? 4 : random_range(0, 4);
          case_spread[p] = full ? 4.0 : random_real(0.0, 4.0);
          case_hold[p] = hold_low + round % holds;
          case_hold_break[p] = case_hold[p] > 0 && (round / holds + p) % 2 == 1;
          case_break_hold[p] = break_hold;
          case_break_aborts[p] = break_aborts;
          case_name[p] = $sformatf("%s, phase set %0d, lane %0d one byte short after 3 byte clocks of LP, ", rate, set,
                                   case_broken[p]);
          if (case_lead[p])
            case_name[p] = {case_name[p], $sformatf("lane %0d first, lane %0d just under %0.2f byte times later", case_broken[p],
                                                    (case_broken[p] + 2) % 4, case_spread[p])};
          else
            case_name[p] = {case_name[p], $sformatf("%0d trail bytes", case_trail[p])};
          if (case_hold[p] > 0)
            case_name[p] = {case_name[p], $sformatf(", %0d bytes of rx_valid low at the end", case_hold[p])};
          if (case_hold_break[p] && break_hold >= 0)
            case_name[p] = {case_name[p], $sformatf(" and %0d before the break", break_hold)};
          else if (case_hold_break[p])
            case_name[p] = {case_name[p], " and before the break"};
        end
        fork
          rest_case(0);
          rest_case(1);
          rest_case(2);
          rest_case(3);
        join
        finish_round();
      end
    end
    $display("%s, rest of a broken lane burst, next chirp %0d cycles after the last fall%s: %0d of %0d cases failed", rate,
             GAP, break_hold < 0 ? "" : $sformatf(", %0d bytes of rx_valid low before the break", break_hold),
             cases_failed - failed_before, cases_run - run_before);
  endtask

  // MAIN
  // Byte clocks of 95 down to 80 Mb/s
  localparam real SLOW_PERIODS [5] = '{84.0, 87.0, 91.0, 96.0, 100.0};

  initial begin
    string test;
    int unsigned seed;
    if (!$value$plusargs("test=%s", test))
      test = "all";
    if (!$value$plusargs("phase_sets=%d", phase_sets))
      phase_sets = 3;
    if ($value$plusargs("seed=%d", seed))
      random_seed(seed);
    cases_run = 0;
    cases_failed = 0;
    #1.0;
    core_rst_n = 0;
    axi_rst_n = 0;
    core_wait(8);
    #(DRIVE);
    core_rst_n = 1;
    axi_rst_n = 1;
    core_wait(20);

    if (test == "all" || test == "break900")
      break_sweep(8.888, "900 Mb/s");
    if (test == "all" || test == "break450")
      break_sweep(17.776, "450 Mb/s");
    if (test == "all" || test == "skew80")
      skew_sweep(100.0, "80 Mb/s");
    if (test == "all" || test == "lane1_crc")
      lane1_crc_run();
    if (test == "all" || test == "short_break900")
      short_break_sweep(8.888, "900 Mb/s");
    if (test == "all" || test == "short_break450")
      short_break_sweep(17.776, "450 Mb/s");
    if (test == "all" || test == "rest_slow")
      foreach (SLOW_PERIODS[i])
        rest_sweep(SLOW_PERIODS[i], $sformatf("%0.1f Mb/s", 8000.0 / SLOW_PERIODS[i]), 4, 0, 0);
    if (test == "all" || test == "rest_hold") begin
      rest_sweep(8.888, "900 Mb/s", 10, 4, 8);
      rest_sweep(17.776, "450 Mb/s", 10, 4, 8);
    end
    // At 80 and 160 Mb/s a hold of 3 or 6 bytes before the break keeps the broken lane inside the
    // skew window even four byte times ahead of the others, and one of 10 or 16 bytes outlasts it
    // even four byte times behind.
    if (test == "all" || test == "rest_hold_slow") begin
      rest_sweep(100.0, "80 Mb/s", 12, 3, 8, 3, 0);
      rest_sweep(100.0, "80 Mb/s", 12, 3, 8, 10, 1);
      rest_sweep(50.0, "160 Mb/s", 14, 6, 12, 6, 0);
      rest_sweep(50.0, "160 Mb/s", 14, 6, 12, 16, 1);
    end
    if (test == "all" || test == "trail_break") begin
      trail_break_sweep(8.888, "900 Mb/s");
      trail_break_sweep(17.776, "450 Mb/s");
      trail_break_sweep(100.0, "80 Mb/s");
    end
    if (test == "all" || test == "hold_slow") begin
      hold_sweep(100.0, "80 Mb/s", 3, 8);
      hold_sweep(50.0, "160 Mb/s", 6, 12);
    end
    if (cases_run == 0)
      fail($sformatf("no case for +test=%s", test));

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #30000000.0;
    $error("watchdog expired");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
