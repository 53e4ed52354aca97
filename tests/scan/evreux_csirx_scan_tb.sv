`timescale 1ns/1ps

module evreux_csirx_scan_tb;

  logic       scan_clk;
  logic [7:0] scan_in;
  wire  [7:0] scan_out;

  scan_shift_driver driver (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // The functional clocks stand still and every other input is held low, as on the tester.
  evreux_csirx dut (
    .phy0_lane0_byte_clk (1'b0), .phy0_lane0_rx_data (8'h00), .phy0_lane0_rx_valid (1'b0), .phy0_lane0_rx_active (1'b0), .phy0_lane0_enable (),
    .phy0_lane1_byte_clk (1'b0), .phy0_lane1_rx_data (8'h00), .phy0_lane1_rx_valid (1'b0), .phy0_lane1_rx_active (1'b0), .phy0_lane1_enable (),
    .phy0_lane2_byte_clk (1'b0), .phy0_lane2_rx_data (8'h00), .phy0_lane2_rx_valid (1'b0), .phy0_lane2_rx_active (1'b0), .phy0_lane2_enable (),
    .phy0_lane3_byte_clk (1'b0), .phy0_lane3_rx_data (8'h00), .phy0_lane3_rx_valid (1'b0), .phy0_lane3_rx_active (1'b0), .phy0_lane3_enable (),
    .phy1_lane0_byte_clk (1'b0), .phy1_lane0_rx_data (8'h00), .phy1_lane0_rx_valid (1'b0), .phy1_lane0_rx_active (1'b0), .phy1_lane0_enable (),
    .phy1_lane1_byte_clk (1'b0), .phy1_lane1_rx_data (8'h00), .phy1_lane1_rx_valid (1'b0), .phy1_lane1_rx_active (1'b0), .phy1_lane1_enable (),
    .phy1_lane2_byte_clk (1'b0), .phy1_lane2_rx_data (8'h00), .phy1_lane2_rx_valid (1'b0), .phy1_lane2_rx_active (1'b0), .phy1_lane2_enable (),
    .phy1_lane3_byte_clk (1'b0), .phy1_lane3_rx_data (8'h00), .phy1_lane3_rx_valid (1'b0), .phy1_lane3_rx_active (1'b0), .phy1_lane3_enable (),
    .phy2_lane0_byte_clk (1'b0), .phy2_lane0_rx_data (8'h00), .phy2_lane0_rx_valid (1'b0), .phy2_lane0_rx_active (1'b0), .phy2_lane0_enable (),
    .phy2_lane1_byte_clk (1'b0), .phy2_lane1_rx_data (8'h00), .phy2_lane1_rx_valid (1'b0), .phy2_lane1_rx_active (1'b0), .phy2_lane1_enable (),
    .phy2_lane2_byte_clk (1'b0), .phy2_lane2_rx_data (8'h00), .phy2_lane2_rx_valid (1'b0), .phy2_lane2_rx_active (1'b0), .phy2_lane2_enable (),
    .phy2_lane3_byte_clk (1'b0), .phy2_lane3_rx_data (8'h00), .phy2_lane3_rx_valid (1'b0), .phy2_lane3_rx_active (1'b0), .phy2_lane3_enable (),
    .phy3_lane0_byte_clk (1'b0), .phy3_lane0_rx_data (8'h00), .phy3_lane0_rx_valid (1'b0), .phy3_lane0_rx_active (1'b0), .phy3_lane0_enable (),
    .phy3_lane1_byte_clk (1'b0), .phy3_lane1_rx_data (8'h00), .phy3_lane1_rx_valid (1'b0), .phy3_lane1_rx_active (1'b0), .phy3_lane1_enable (),
    .phy3_lane2_byte_clk (1'b0), .phy3_lane2_rx_data (8'h00), .phy3_lane2_rx_valid (1'b0), .phy3_lane2_rx_active (1'b0), .phy3_lane2_enable (),
    .phy3_lane3_byte_clk (1'b0), .phy3_lane3_rx_data (8'h00), .phy3_lane3_rx_valid (1'b0), .phy3_lane3_rx_active (1'b0), .phy3_lane3_enable (),
    .dsp_req_valid  (1'b0),
    .dsp_req_addr   (10'd0),
    .dsp_req_ready  (),
    .dsp_rsp_valid  (),
    .dsp_rsp_data   (),
    .dsp_rsp_ready  (1'b0),
    .s_axi_awvalid  (1'b0),
    .s_axi_awready  (),
    .s_axi_awaddr   (12'd0),
    .s_axi_wvalid   (1'b0),
    .s_axi_wready   (),
    .s_axi_wdata    (32'd0),
    .s_axi_wstrb    (4'h0),
    .s_axi_bvalid   (),
    .s_axi_bready   (1'b0),
    .s_axi_bresp    (),
    .s_axi_arvalid  (1'b0),
    .s_axi_arready  (),
    .s_axi_araddr   (12'd0),
    .s_axi_rvalid   (),
    .s_axi_rready   (1'b0),
    .s_axi_rdata    (),
    .s_axi_rresp    (),
    .irq            (),
    .core_clk       (1'b0),
    .axi_clk        (1'b0),
    .core_rst_n     (1'b1),
    .axi_rst_n      (1'b1),
    .scan_clk       (scan_clk),
    .scan_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

endmodule
