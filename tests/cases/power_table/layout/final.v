module case_level (core_clk,
    scan_clk,
    scan_mode,
    gate_enable);
 input core_clk;
 input scan_clk;
 input scan_mode;
 input gate_enable;

 wire net_scan;
 wire muxed;
 wire clknet_0;
 wire clknet_1;
 wire gated;
 wire n10;
 wire \u_unit.a_q ;
 wire top_q;

 sg13g2_buf_2 input1 (.A(scan_clk),
    .X(net_scan));
 sg13g2_mux2_2 \u_core_clock_mux.u_mux  (.A0(core_clk),
    .A1(net_scan),
    .S(scan_mode),
    .X(muxed));
 sg13g2_buf_4 clkbuf_0_core_clk (.A(muxed),
    .X(clknet_0));
 sg13g2_buf_8 clkbuf_1_core_clk (.A(clknet_0),
    .X(clknet_1));
 sg13g2_slgcp_1 \u_unit.u_gate.u_cell  (.GATE(gate_enable),
    .SCE(scan_mode),
    .CLK(clknet_1),
    .GCLK(gated));
 sg13g2_dfrbpq_1 \u_unit.a_q$_DFF_PP0_  (.D(n10),
    .Q(\u_unit.a_q ),
    .CLK(clknet_1));
 sg13g2_sdfrbpq_1 \u_unit.u_sub.b_q$_DFF_PP0_  (.D(\u_unit.a_q ),
    .CLK(gated));
 sg13g2_sdfrbpq_1 \u_unit.u_sub.c_q$_DFF_PP0_  (.D(top_q),
    .CLK(gated));
 sg13g2_dfrbpq_1 \top_q$_DFF_PP0_  (.D(n10),
    .Q(top_q),
    .CLK(clknet_1));
 sg13g2_nand2_1 _10_ (.A(\u_unit.a_q ),
    .B(top_q),
    .Y(n10));
 RM_TEST_64x8 \u_unit.u_ram  (.A_CLK(clknet_0),
    .A_DIN(n10));
 sg13g2_fill_2 FILLER_0_1 ();
endmodule
