`timescale 1ns/1ps

module reset_four_state_tb;

  localparam real CORE_PERIOD = 6.666;
  localparam real AXI_PERIOD = 2 * CORE_PERIOD;
  localparam real BYTE_PERIOD = 8.888;
  localparam real SCAN_PERIOD = 40.0;
  localparam int  CORE_RESET_CYCLES = 4;
  localparam int  AXI_RESET_CYCLES = 4;
  localparam int  SETTLE_CYCLES = 300;   // core cycles run after each reset
  localparam int  REPORTED = 10;         // unknown samples printed

  logic        core_clk = 0;
  logic        axi_clk = 0;
  logic        scan_clk = 0;
  logic [15:0] lane_clk = '0;
  logic        core_rst_n = 1;
  logic        axi_rst_n = 1;

  wire  [15:0] lane_enable;
  wire         dsp_req_ready;
  wire         dsp_rsp_valid;
  wire         s_axi_awready;
  wire         s_axi_wready;
  wire         s_axi_bvalid;
  wire         s_axi_arready;
  wire         s_axi_rvalid;
  wire         irq;

  // CLOCKS
  // axi_clk toggles on every rising core edge, so their rising edges are aligned.
  always begin
    #(CORE_PERIOD / 2.0);
    core_clk = 1;
    axi_clk = ~axi_clk;
    #(CORE_PERIOD / 2.0);
    core_clk = 0;
  end

  always #(SCAN_PERIOD / 2.0) scan_clk = ~scan_clk;

  // Each lane starts at its own phase.
  for (genvar lane = 0; lane < 16; lane++) begin : g_lane_clock
    initial begin
      #(0.53 * lane);
      forever #(BYTE_PERIOD / 2.0) lane_clk[lane] = ~lane_clk[lane];
    end
  end

  // DESIGN
  evreux_csirx dut (
    .phy0_lane0_byte_clk(lane_clk[0]),  .phy0_lane0_rx_data(8'h00), .phy0_lane0_rx_valid(1'b0), .phy0_lane0_rx_active(1'b0), .phy0_lane0_enable(lane_enable[0]),
    .phy0_lane1_byte_clk(lane_clk[1]),  .phy0_lane1_rx_data(8'h00), .phy0_lane1_rx_valid(1'b0), .phy0_lane1_rx_active(1'b0), .phy0_lane1_enable(lane_enable[1]),
    .phy0_lane2_byte_clk(lane_clk[2]),  .phy0_lane2_rx_data(8'h00), .phy0_lane2_rx_valid(1'b0), .phy0_lane2_rx_active(1'b0), .phy0_lane2_enable(lane_enable[2]),
    .phy0_lane3_byte_clk(lane_clk[3]),  .phy0_lane3_rx_data(8'h00), .phy0_lane3_rx_valid(1'b0), .phy0_lane3_rx_active(1'b0), .phy0_lane3_enable(lane_enable[3]),
    .phy1_lane0_byte_clk(lane_clk[4]),  .phy1_lane0_rx_data(8'h00), .phy1_lane0_rx_valid(1'b0), .phy1_lane0_rx_active(1'b0), .phy1_lane0_enable(lane_enable[4]),
    .phy1_lane1_byte_clk(lane_clk[5]),  .phy1_lane1_rx_data(8'h00), .phy1_lane1_rx_valid(1'b0), .phy1_lane1_rx_active(1'b0), .phy1_lane1_enable(lane_enable[5]),
    .phy1_lane2_byte_clk(lane_clk[6]),  .phy1_lane2_rx_data(8'h00), .phy1_lane2_rx_valid(1'b0), .phy1_lane2_rx_active(1'b0), .phy1_lane2_enable(lane_enable[6]),
    .phy1_lane3_byte_clk(lane_clk[7]),  .phy1_lane3_rx_data(8'h00), .phy1_lane3_rx_valid(1'b0), .phy1_lane3_rx_active(1'b0), .phy1_lane3_enable(lane_enable[7]),
    .phy2_lane0_byte_clk(lane_clk[8]),  .phy2_lane0_rx_data(8'h00), .phy2_lane0_rx_valid(1'b0), .phy2_lane0_rx_active(1'b0), .phy2_lane0_enable(lane_enable[8]),
    .phy2_lane1_byte_clk(lane_clk[9]),  .phy2_lane1_rx_data(8'h00), .phy2_lane1_rx_valid(1'b0), .phy2_lane1_rx_active(1'b0), .phy2_lane1_enable(lane_enable[9]),
    .phy2_lane2_byte_clk(lane_clk[10]), .phy2_lane2_rx_data(8'h00), .phy2_lane2_rx_valid(1'b0), .phy2_lane2_rx_active(1'b0), .phy2_lane2_enable(lane_enable[10]),
    .phy2_lane3_byte_clk(lane_clk[11]), .phy2_lane3_rx_data(8'h00), .phy2_lane3_rx_valid(1'b0), .phy2_lane3_rx_active(1'b0), .phy2_lane3_enable(lane_enable[11]),
    .phy3_lane0_byte_clk(lane_clk[12]), .phy3_lane0_rx_data(8'h00), .phy3_lane0_rx_valid(1'b0), .phy3_lane0_rx_active(1'b0), .phy3_lane0_enable(lane_enable[12]),
    .phy3_lane1_byte_clk(lane_clk[13]), .phy3_lane1_rx_data(8'h00), .phy3_lane1_rx_valid(1'b0), .phy3_lane1_rx_active(1'b0), .phy3_lane1_enable(lane_enable[13]),
    .phy3_lane2_byte_clk(lane_clk[14]), .phy3_lane2_rx_data(8'h00), .phy3_lane2_rx_valid(1'b0), .phy3_lane2_rx_active(1'b0), .phy3_lane2_enable(lane_enable[14]),
    .phy3_lane3_byte_clk(lane_clk[15]), .phy3_lane3_rx_data(8'h00), .phy3_lane3_rx_valid(1'b0), .phy3_lane3_rx_active(1'b0), .phy3_lane3_enable(lane_enable[15]),
    .dsp_req_valid  (1'b0),
    .dsp_req_addr   (10'd0),
    .dsp_req_ready  (dsp_req_ready),
    .dsp_rsp_valid  (dsp_rsp_valid),
    .dsp_rsp_data   (),
    .dsp_rsp_ready  (1'b1),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (s_axi_awready),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (s_axi_wready),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'h0),
    .s_axi_bvalid   (s_axi_bvalid),
    .s_axi_bready   (1'b1),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (s_axi_arready),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (s_axi_rvalid),
    .s_axi_rready   (1'b1),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .irq            (irq),
    .core_clk       (core_clk),
    .axi_clk        (axi_clk),
    .core_rst_n     (core_rst_n),
    .axi_rst_n      (axi_rst_n),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       ()
  );

  // CHECKS
  // A register cleared asynchronously from the unknown start takes its reset value only at its
  // first clock edge inside the reset in simulation, so each domain's outputs are judged from
  // there on.
  bit judge_core = 0;
  bit judge_axi = 0;
  int samples = 0;
  int unknown = 0;

  task automatic check(string name, logic [15:0] value, bit judged);
    if (judged && $isunknown(value)) begin
      unknown++;
      if (unknown <= REPORTED) begin
        $display("ERROR %0.3f ns: %s is %b", $realtime, name, value);
      end
    end
  endtask

  always #0.25 begin
    samples++;
    check("phy*_lane*_enable", lane_enable, judge_core);
    check("dsp_req_ready", {15'd0, dsp_req_ready}, judge_core);
    check("dsp_rsp_valid", {15'd0, dsp_rsp_valid}, judge_core);
    check("s_axi_awready", {15'd0, s_axi_awready}, judge_axi);
    check("s_axi_wready", {15'd0, s_axi_wready}, judge_axi);
    check("s_axi_bvalid", {15'd0, s_axi_bvalid}, judge_axi);
    check("s_axi_arready", {15'd0, s_axi_arready}, judge_axi);
    check("s_axi_rvalid", {15'd0, s_axi_rvalid}, judge_axi);
    check("irq", {15'd0, irq}, judge_axi);
  end

  // RESETS
  // Each reset falls between clock edges and stays low for exactly its minimum length.
  task automatic core_reset();
    core_rst_n = 0;
    #(CORE_RESET_CYCLES * CORE_PERIOD);
    core_rst_n = 1;
  endtask

  task automatic axi_reset();
    axi_rst_n = 0;
    #(AXI_RESET_CYCLES * AXI_PERIOD);
    axi_rst_n = 1;
  endtask

  initial begin
    #1.0;
    fork
      core_reset();
      axi_reset();
      begin
        @(posedge core_clk);
        judge_core = 1;
      end
      begin
        @(posedge axi_clk);
        judge_axi = 1;
      end
    join
    $display("%0.3f ns: both resets released", $realtime);
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    #1.0;
    core_reset();
    $display("%0.3f ns: core reset alone released", $realtime);
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    #1.0;
    axi_reset();
    $display("%0.3f ns: AXI reset alone released", $realtime);
    repeat (SETTLE_CYCLES) @(posedge core_clk);

    $display("%0d samples of the control outputs, %0d unknown", samples, unknown);
    if (unknown == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
