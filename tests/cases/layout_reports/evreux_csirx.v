// Small stand-in of the routed top netlist for the layout report tests.
module evreux_csirx (core_clk, axi_clk, phy0_lane0_byte_clk);
  input core_clk;
  input axi_clk;
  input phy0_lane0_byte_clk;

  wire core_tree;
  wire flag;

  sg13g2_buf_8 core_root (.A(core_clk), .X(core_tree));
  sg13g2_sdfrbpq_1 \u_core_regs.flag_q$_DFF_PP0_  (.CLK(core_tree), .Q(flag));
  sg13g2_sdfrbpq_1 \u_axi_regs.ready_q$_DFF_PP0_  (.CLK(axi_clk), .D(flag));
  RM_IHPSG13_1P_256x64_c2_bm_bist \u_bank_set0.u_ram0.u_sram  (.A_CLK(core_tree));
  csirx_port u_port0 (.core_clk(core_tree), .lane0_byte_clk(phy0_lane0_byte_clk));
endmodule
