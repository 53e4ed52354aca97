`timescale 1ns/1ps

module axi_reset_race_tb;
  import csirx_tb_pkg::*;

  localparam real CORE_PERIOD = 6.666;
  localparam real AXI_PERIOD  = 2.0 * CORE_PERIOD;
  localparam real DRIVE       = 1.0;      // master outputs change this long after the edge
  localparam int  WATCH       = 200;      // axi_clk cycles allowed for a response
  localparam int  MAP_SIZE    = 44;       // block registers, then ten per port
  localparam int  IRQ_ENABLE_INDEX = 3;
  localparam int  PORT0_CTRL_INDEX = 4;

  int errors = 0;
  bit started = 0;                        // the first reset has acted

  // CLOCKS AND RESETS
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

  // PINS
  logic         s_axi_awvalid = 0;
  logic [11:0]  s_axi_awaddr = '0;
  logic         s_axi_wvalid = 0;
  logic [31:0]  s_axi_wdata = '0;
  logic [3:0]   s_axi_wstrb = '0;
  logic         s_axi_bready = 1;
  logic         s_axi_arvalid = 0;
  logic [11:0]  s_axi_araddr = '0;
  logic         s_axi_rready = 1;
  wire          s_axi_awready;
  wire          s_axi_wready;
  wire          s_axi_bvalid;
  wire [1:0]    s_axi_bresp;
  wire          s_axi_arready;
  wire          s_axi_rvalid;
  wire [31:0]   s_axi_rdata;
  wire [1:0]    s_axi_rresp;
  wire          irq;
  wire [15:0]   lane_enable;
  wire          dsp_req_ready;
  wire          dsp_rsp_valid;
  wire [255:0]  dsp_rsp_data;
  wire [7:0]    scan_out;

  // DESIGN
  evreux_csirx dut (
    .phy0_lane0_byte_clk(1'b0), .phy0_lane0_rx_data(8'h00), .phy0_lane0_rx_valid(1'b0), .phy0_lane0_rx_active(1'b0), .phy0_lane0_enable(lane_enable[0]),
    .phy0_lane1_byte_clk(1'b0), .phy0_lane1_rx_data(8'h00), .phy0_lane1_rx_valid(1'b0), .phy0_lane1_rx_active(1'b0), .phy0_lane1_enable(lane_enable[1]),
    .phy0_lane2_byte_clk(1'b0), .phy0_lane2_rx_data(8'h00), .phy0_lane2_rx_valid(1'b0), .phy0_lane2_rx_active(1'b0), .phy0_lane2_enable(lane_enable[2]),
    .phy0_lane3_byte_clk(1'b0), .phy0_lane3_rx_data(8'h00), .phy0_lane3_rx_valid(1'b0), .phy0_lane3_rx_active(1'b0), .phy0_lane3_enable(lane_enable[3]),
    .phy1_lane0_byte_clk(1'b0), .phy1_lane0_rx_data(8'h00), .phy1_lane0_rx_valid(1'b0), .phy1_lane0_rx_active(1'b0), .phy1_lane0_enable(lane_enable[4]),
    .phy1_lane1_byte_clk(1'b0), .phy1_lane1_rx_data(8'h00), .phy1_lane1_rx_valid(1'b0), .phy1_lane1_rx_active(1'b0), .phy1_lane1_enable(lane_enable[5]),
    .phy1_lane2_byte_clk(1'b0), .phy1_lane2_rx_data(8'h00), .phy1_lane2_rx_valid(1'b0), .phy1_lane2_rx_active(1'b0), .phy1_lane2_enable(lane_enable[6]),
    .phy1_lane3_byte_clk(1'b0), .phy1_lane3_rx_data(8'h00), .phy1_lane3_rx_valid(1'b0), .phy1_lane3_rx_active(1'b0), .phy1_lane3_enable(lane_enable[7]),
    .phy2_lane0_byte_clk(1'b0), .phy2_lane0_rx_data(8'h00), .phy2_lane0_rx_valid(1'b0), .phy2_lane0_rx_active(1'b0), .phy2_lane0_enable(lane_enable[8]),
    .phy2_lane1_byte_clk(1'b0), .phy2_lane1_rx_data(8'h00), .phy2_lane1_rx_valid(1'b0), .phy2_lane1_rx_active(1'b0), .phy2_lane1_enable(lane_enable[9]),
    .phy2_lane2_byte_clk(1'b0), .phy2_lane2_rx_data(8'h00), .phy2_lane2_rx_valid(1'b0), .phy2_lane2_rx_active(1'b0), .phy2_lane2_enable(lane_enable[10]),
    .phy2_lane3_byte_clk(1'b0), .phy2_lane3_rx_data(8'h00), .phy2_lane3_rx_valid(1'b0), .phy2_lane3_rx_active(1'b0), .phy2_lane3_enable(lane_enable[11]),
    .phy3_lane0_byte_clk(1'b0), .phy3_lane0_rx_data(8'h00), .phy3_lane0_rx_valid(1'b0), .phy3_lane0_rx_active(1'b0), .phy3_lane0_enable(lane_enable[12]),
    .phy3_lane1_byte_clk(1'b0), .phy3_lane1_rx_data(8'h00), .phy3_lane1_rx_valid(1'b0), .phy3_lane1_rx_active(1'b0), .phy3_lane1_enable(lane_enable[13]),
    .phy3_lane2_byte_clk(1'b0), .phy3_lane2_rx_data(8'h00), .phy3_lane2_rx_valid(1'b0), .phy3_lane2_rx_active(1'b0), .phy3_lane2_enable(lane_enable[14]),
    .phy3_lane3_byte_clk(1'b0), .phy3_lane3_rx_data(8'h00), .phy3_lane3_rx_valid(1'b0), .phy3_lane3_rx_active(1'b0), .phy3_lane3_enable(lane_enable[15]),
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

  // FAILURES
  function automatic void fail(string message);
    errors++;
    $display("ERROR %0.3f ns: %s", $realtime, message);
  endfunction

  // OUTPUT PATH
  // The master's flops see every slave output 1.0 ns after the slave's own registers do.
  wire        awready_seen;
  wire        wready_seen;
  wire        bvalid_seen;
  wire [1:0]  bresp_seen;
  wire        arready_seen;
  wire        rvalid_seen;
  wire [31:0] rdata_seen;
  wire [1:0]  rresp_seen;

  assign #1.0 awready_seen = s_axi_awready;
  assign #1.0 wready_seen = s_axi_wready;
  assign #1.0 bvalid_seen = s_axi_bvalid;
  assign #1.0 bresp_seen = s_axi_bresp;
  assign #1.0 arready_seen = s_axi_arready;
  assign #1.0 rvalid_seen = s_axi_rvalid;
  assign #1.0 rdata_seen = s_axi_rdata;
  assign #1.0 rresp_seen = s_axi_rresp;

  // SYNCHRONIZED CORE RESET
  // A write is answered SLVERR if this is asserted after its first channel is taken and before
  // its response edge.
  logic [1:0] core_sync_q = 2'b00;

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n)
      core_sync_q <= 2'b00;
    else
      core_sync_q <= {core_sync_q[0], 1'b1};
  end

  wire core_sync_n = core_sync_q[1];

  // MASTER
  bit          aw_offer = 0;
  bit          w_offer = 0;
  bit          ar_offer = 0;
  logic [11:0] aw_address = '0;
  logic [31:0] w_data = '0;
  logic [3:0]  w_strobe = '0;
  logic [11:0] ar_address = '0;

  bit          aw_held = 0;            // taken by the master, no response yet
  bit          w_held = 0;
  bit          write_open = 0;         // first channel taken, no response yet
  bit          write_interrupted = 0;
  bit          write_done = 0;
  bit          write_lost = 0;         // no response within WATCH cycles
  logic [1:0]  write_response;
  int          write_age = 0;
  bit          read_open = 0;
  bit          read_done = 0;
  bit          read_lost = 0;
  logic [31:0] read_value;
  logic [1:0]  read_response;
  int          read_age = 0;
  int          write_offer_age = 0;    // cycles with a write channel offered and not taken
  int          read_offer_age = 0;
  real         aw_taken_at = 0.0;
  real         w_taken_at = 0.0;
  real         ar_taken_at = 0.0;

  always @(posedge axi_clk) begin
    #(DRIVE);
    if (axi_rst_n) begin
      s_axi_awvalid = aw_offer;
      s_axi_awaddr = aw_address;
      s_axi_wvalid = w_offer;
      s_axi_wdata = w_data;
      s_axi_wstrb = w_strobe;
      s_axi_arvalid = ar_offer;
      s_axi_araddr = ar_address;
    end
  end

  // The master shares the AXI reset and drops everything at once.
  always @(negedge axi_rst_n) begin
    aw_offer = 0;
    w_offer = 0;
    ar_offer = 0;
    s_axi_awvalid = 0;
    s_axi_wvalid = 0;
    s_axi_arvalid = 0;
    aw_held = 0;
    w_held = 0;
    write_open = 0;
    read_open = 0;
  end

  always @(negedge core_sync_n) begin
    if (write_open && !s_axi_bvalid)
      write_interrupted = 1;
  end

  // HANDSHAKES AS THE MASTER SEES THEM
  // Every response must belong to a transfer that the master took, and every transfer that it
  // took must be answered within WATCH cycles. An offer that waits as long is given up, so that
  // a slave that never raises its ready cannot stall the bench.
  always @(posedge axi_clk) begin
    if (started && axi_rst_n) begin
      if (bvalid_seen && s_axi_bready) begin
        if (!(aw_held && w_held)) begin
          fail($sformatf("BVALID (%b) for no write that the master completed (address %0d, data %0d taken)",
                         bresp_seen, aw_held, w_held));
        end else begin
          write_response = bresp_seen;
          write_done = 1;
        end
        aw_held = 0;
        w_held = 0;
        write_open = 0;
      end
      if (rvalid_seen && s_axi_rready) begin
        if (!read_open) begin
          fail($sformatf("RVALID (%h, %b) for no read that the master issued", rdata_seen, rresp_seen));
        end else begin
          read_value = rdata_seen;
          read_response = rresp_seen;
          read_done = 1;
        end
        read_open = 0;
      end

      if (write_open && !core_sync_n && !s_axi_bvalid)
        write_interrupted = 1;

      if (s_axi_awvalid && awready_seen) begin
        aw_offer = 0;
        aw_held = 1;
        aw_taken_at = $realtime;
      end
      if (s_axi_wvalid && wready_seen) begin
        w_offer = 0;
        w_held = 1;
        w_taken_at = $realtime;
      end
      if ((aw_held || w_held) && !write_open) begin
        write_open = 1;
        write_interrupted = !core_sync_n;
        write_age = 0;
      end
      if (s_axi_arvalid && arready_seen) begin
        ar_offer = 0;
        read_open = 1;
        read_age = 0;
        ar_taken_at = $realtime;
      end

      if (aw_held && w_held) begin
        write_age++;
        if (write_age == WATCH) begin
          fail($sformatf("no BVALID %0d cycles after the master completed the write", WATCH));
          write_lost = 1;
          aw_held = 0;
          w_held = 0;
          write_open = 0;
        end
      end
      if (read_open) begin
        read_age++;
        if (read_age == WATCH) begin
          fail($sformatf("no RVALID %0d cycles after the master issued the read", WATCH));
          read_lost = 1;
          read_open = 0;
        end
      end

      write_offer_age = aw_offer || w_offer ? write_offer_age + 1 : 0;
      if (write_offer_age == WATCH) begin
        fail($sformatf("write channel offered for %0d cycles and not taken", WATCH));
        write_lost = 1;
        aw_offer = 0;
        w_offer = 0;
        aw_held = 0;
        w_held = 0;
        write_open = 0;
      end
      read_offer_age = ar_offer ? read_offer_age + 1 : 0;
      if (read_offer_age == WATCH) begin
        fail($sformatf("read address offered for %0d cycles and not taken", WATCH));
        read_lost = 1;
        ar_offer = 0;
      end
    end
  end

  // READIES DURING THE RESETS
  // A core reset asserts between axi_clk edges, so the readies may still be high at the first edge
  // after it. From the next edge on they are low. The AXI reset clears them at once, but a delayed
  // variant of the slave reaches its pins up to 0.3 ns later, so an edge less than 0.5 ns after
  // axi_rst_n falls is not checked.
  logic core_reset_at_edge = 1'b0;
  real  axi_reset_at = 0.0;
  bit   axi_reset_settled;

  always @(posedge axi_clk)
    core_reset_at_edge <= !core_rst_n;

  always @(negedge axi_rst_n)
    axi_reset_at = $realtime;

  always @(posedge axi_clk) begin
    axi_reset_settled = !axi_rst_n && $realtime - axi_reset_at >= 0.5;
    if (started && (axi_reset_settled || (!core_rst_n && core_reset_at_edge)))
      if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0)
        fail($sformatf("AXI ready %b%b%b while a reset is active", s_axi_awready, s_axi_wready, s_axi_arready));
    if (started && axi_reset_settled)
      if (s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
        fail($sformatf("bvalid %b, rvalid %b during the AXI reset", s_axi_bvalid, s_axi_rvalid));
  end

  // ACCESSES
  task automatic wait_ready(string what);
    for (int cycle = 0; cycle < 40; cycle++) begin
      @(posedge axi_clk);
      if (awready_seen && wready_seen && arready_seen)
        return;
    end
    fail($sformatf("readies still low 40 cycles %s", what));
  endtask

  task automatic reset_both();
    @(posedge axi_clk);
    #(2.0);
    core_rst_n = 0;
    axi_rst_n = 0;
    #(4.0 * AXI_PERIOD);
    core_rst_n = 1;
    axi_rst_n = 1;
    started = 1;
    wait_ready("after both resets");
  endtask

  task automatic write_okay(logic [11:0] address, logic [31:0] data);
    aw_address = address;
    w_data = data;
    w_strobe = 4'hF;
    write_done = 0;
    write_lost = 0;
    aw_offer = 1;
    w_offer = 1;
    wait (write_done || write_lost);
    if (write_done && write_response !== 2'b00)
      fail($sformatf("write of %h to %h answered %b", data, address, write_response));
  endtask

  task automatic read(logic [11:0] address, output logic [31:0] value);
    ar_address = address;
    read_done = 0;
    read_lost = 0;
    ar_offer = 1;
    wait (read_done || read_lost);
    value = read_done ? read_value : 32'hxxxx_xxxx;
    if (read_done && read_response !== 2'b00)
      fail($sformatf("read of %h answered %b", address, read_response));
  endtask

  // REGISTER MAP
  logic [31:0] map_before [MAP_SIZE];
  logic [31:0] map_after  [MAP_SIZE];

  function automatic logic [11:0] map_address(int index);
    if (index < 4)
      return 12'(4 * index);
    return port_base((index - 4) / 10) + 12'(4 * ((index - 4) % 10));
  endfunction

  task automatic read_map(bit after);
    logic [31:0] value;
    for (int index = 0; index < MAP_SIZE; index++) begin
      read(map_address(index), value);
      if (after)
        map_after[index] = value;
      else
        map_before[index] = value;
    end
  endtask

  function automatic string map_changes();
    string text = "";
    for (int index = 0; index < MAP_SIZE; index++)
      if (map_after[index] !== map_before[index])
        text = {text, $sformatf(" %h: %h to %h", map_address(index), map_before[index], map_after[index])};
    return text == "" ? " none" : text;
  endfunction

  // CORE RESET AT A HANDSHAKE
  // The master offers its channels one cycle before the edge E, and core_rst_n falls offset ns
  // before E for exactly the minimum length. A write goes to IRQ_ENABLE (0x00F0), a read reads
  // it after the same value was written.
  function automatic string response_name(logic [1:0] response);
    case (response)
      2'b00: return "OKAY";
      2'b10: return "SLVERR";
      default: return $sformatf("%b", response);
    endcase
  endfunction

  function automatic bit at_edge(real time_ns, real edge_ns);
    return time_ns > edge_ns - 0.01 && time_ns < edge_ns + 0.01;
  endfunction

  typedef enum int {ADDRESS_AND_DATA, ADDRESS_FIRST, DATA_FIRST, READ} core_case_t;

  int core_cases = 0;
  int core_failed = 0;

  task automatic core_race(core_case_t kind, real offset);
    int errors_before;
    real fault_edge;
    bit done;
    string taken;
    string outcome;
    logic [1:0] expected_response;
    logic [31:0] expected;
    bit written;

    errors_before = errors;
    reset_both();
    read_map(0);
    if (kind == READ)
      write_okay(REG_IRQ_ENABLE, 32'h0000_00F0);
    write_done = 0;
    write_lost = 0;
    read_done = 0;
    read_lost = 0;
    aw_taken_at = 0.0;
    w_taken_at = 0.0;
    ar_taken_at = 0.0;

    @(posedge axi_clk);
    fault_edge = $realtime + AXI_PERIOD;
    aw_address = REG_IRQ_ENABLE;
    w_data = 32'h0000_00F0;
    w_strobe = 4'hF;
    ar_address = REG_IRQ_ENABLE;
    aw_offer = kind == ADDRESS_AND_DATA || kind == ADDRESS_FIRST;
    w_offer = kind == ADDRESS_AND_DATA || kind == DATA_FIRST;
    ar_offer = kind == READ;
    fork
      begin
        #(fault_edge - offset - $realtime);
        core_rst_n = 0;
        #(4.0 * CORE_PERIOD);
        core_rst_n = 1;
      end
    join_none

    // The second channel of a split write is offered once the master has taken the first.
    done = 0;
    for (int cycle = 0; cycle < 2 * WATCH && !done; cycle++) begin
      @(posedge axi_clk);
      #(0.5);
      if (kind == ADDRESS_FIRST && aw_held && !w_held && !w_offer)
        w_offer = 1;
      if (kind == DATA_FIRST && w_held && !aw_held && !aw_offer)
        aw_offer = 1;
      done = kind == READ ? read_done || read_lost : write_done || write_lost;
    end
    if (!done)
      fail("the master could not complete its transfer");

    taken = "";
    if (at_edge(aw_taken_at, fault_edge))
      taken = {taken, " AW"};
    if (at_edge(w_taken_at, fault_edge))
      taken = {taken, " W"};
    if (at_edge(ar_taken_at, fault_edge))
      taken = {taken, " AR"};
    if (taken == "")
      taken = " nothing";

    if (kind == READ) begin
      if (read_done) begin
        outcome = $sformatf("RVALID %h %s", read_value, response_name(read_response));
        if (read_value !== map_before[IRQ_ENABLE_INDEX])
          fail($sformatf("read of IRQ_ENABLE sampled in the core reset returned %h, reset value %h",
                         read_value, map_before[IRQ_ENABLE_INDEX]));
      end else begin
        outcome = "no RVALID";
      end
    end else begin
      expected_response = write_interrupted ? 2'b10 : 2'b00;
      if (write_done) begin
        outcome = $sformatf("BVALID %s", response_name(write_response));
        if (write_response !== expected_response)
          fail($sformatf("write answered %b, expected %b", write_response, expected_response));
      end else begin
        outcome = "no BVALID";
      end
    end
    written = kind != READ && write_done && write_response == 2'b00;

    wait (core_rst_n);
    wait_ready("after the core reset");
    read_map(1);
    for (int index = 0; index < MAP_SIZE; index++) begin
      expected = map_before[index];
      if (index == IRQ_ENABLE_INDEX && written)
        expected = 32'h0000_00F0;
      if (map_after[index] !== expected)
        fail($sformatf("register %h reads %h after the core reset, expected %h",
                       map_address(index), map_after[index], expected));
    end

    core_cases++;
    if (errors != errors_before)
      core_failed++;
    $display("- core reset %4.2f ns before E, %-16s taken at E:%s, %s: %s", offset, kind.name(), taken, outcome,
             errors == errors_before ? "PASS" : "FAIL");
  endtask

  // AXI RESET AT THE SECOND CHANNEL OF A WRITE
  // PORT_CTRL of port 0 is written with 0x000F, then one channel of a write of 0x00F0 to IRQ_ENABLE
  // is taken and held. The other channel is offered, and axi_rst_n falls offset ns before the edge
  // E that would take it, for exactly the minimum length. The write must take full effect or none.
  int axi_cases = 0;
  int axi_failed = 0;

  task automatic axi_race(int variant, bit address_last, real offset, output bit failed);
    int errors_before;
    real fault_edge;
    string outcome;

    errors_before = errors;
    dut.u_axi_regs.delayed_assign = variant;
    reset_both();
    write_okay(port_base(0) + PORT_CTRL, 32'h0000_000F);
    read_map(0);

    aw_address = REG_IRQ_ENABLE;
    w_data = 32'h0000_00F0;
    w_strobe = 4'hF;
    write_done = 0;
    write_lost = 0;
    if (address_last)
      w_offer = 1;
    else
      aw_offer = 1;
    for (int cycle = 0; cycle < 40 && !(address_last ? w_held : aw_held); cycle++) begin
      @(posedge axi_clk);
      #(0.5);
    end
    if (!(address_last ? w_held : aw_held))
      fail("the first channel was not taken");

    // Offered now, the other channel's valid rises 1.0 ns after this edge and E is the next one.
    fault_edge = (address_last ? w_taken_at : aw_taken_at) + AXI_PERIOD;
    if (address_last)
      aw_offer = 1;
    else
      w_offer = 1;
    #(fault_edge - offset - $realtime);
    if ((address_last ? s_axi_awready : s_axi_wready) !== 1'b1)
      fail("the slave's ready for the second channel is low before E");
    axi_rst_n = 0;
    #(4.0 * AXI_PERIOD);
    axi_rst_n = 1;
    wait_ready("after the AXI reset");
    read_map(1);

    if (map_after[IRQ_ENABLE_INDEX] === 32'h0000_00F0)
      outcome = "full effect";
    else if (map_after[IRQ_ENABLE_INDEX] === map_before[IRQ_ENABLE_INDEX])
      outcome = "no effect";
    else
      outcome = "wrong IRQ_ENABLE";
    for (int index = 0; index < MAP_SIZE; index++) begin
      if (index == IRQ_ENABLE_INDEX && outcome != "wrong IRQ_ENABLE")
        continue;
      if (map_after[index] !== map_before[index]) begin
        outcome = "wrong register";
        break;
      end
    end
    if (outcome == "wrong IRQ_ENABLE" || outcome == "wrong register")
      fail($sformatf("write of 00f0 to 00c cut by the AXI reset, registers changed:%s", map_changes()));

    failed = errors != errors_before;
    axi_cases++;
    if (failed)
      axi_failed++;
    $display("- delayed %-16s %s held, AXI reset %4.2f ns before E, %s, changed:%s: %s",
             axi_reset_race_assigns::name(variant), address_last ? "W " : "AW", offset, outcome, map_changes(),
             failed ? "FAIL" : "PASS");
  endtask

  // RUNS
  initial begin
    #20ms;
    fail("the run did not finish within 20 ms");
    $display("BENCH FAIL");
    $finish;
  end

  real core_offsets [12] = '{0.1, 0.25, 0.5, 0.75, 0.9, 1.1, 1.5, 2.0, 3.0, 4.0, 5.0, 6.0};
  real axi_offsets [9] = '{0.05, 0.1, 0.15, 0.2, 0.25, 0.35, 0.5, 0.75, 1.0};

  initial begin
    string run;
    bit failed;
    int variant_failed;
    string failed_offsets;
    string channel;

    if (!$value$plusargs("run=%s", run))
      run = "all";
    if (run != "all" && run != "core" && run != "axi") begin
      $display("unknown run %s (core, axi or all)", run);
      $display("BENCH FAIL");
      $finish;
    end

    if (run != "axi") begin
      foreach (core_offsets[o])
        for (int kind = ADDRESS_AND_DATA; kind <= READ; kind++)
          core_race(core_case_t'(kind), core_offsets[o]);
      $display("core reset at a handshake: %0d cases, %0d failed", core_cases, core_failed);
    end

    if (run != "core") begin
      for (int variant = -1; variant < axi_reset_race_assigns::COUNT; variant++) begin
        variant_failed = 0;
        failed_offsets = "";
        for (int last = 1; last >= 0; last--)
          foreach (axi_offsets[o]) begin
            axi_race(variant, last[0], axi_offsets[o], failed);
            if (failed) begin
              variant_failed++;
              channel = "W";
              if (last)
                channel = "AW";
              failed_offsets = {failed_offsets, $sformatf(" %s %0.2f", channel, axi_offsets[o])};
            end
          end
        if (failed_offsets != "")
          failed_offsets = {" (channel at E, offset in ns):", failed_offsets};
        $display("AXI reset, %s delayed: %0d of %0d cases failed%s", axi_reset_race_assigns::name(variant),
                 variant_failed, 2 * $size(axi_offsets), failed_offsets);
      end
      $display("AXI reset at the second channel: %0d cases, %0d failed", axi_cases, axi_failed);
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
