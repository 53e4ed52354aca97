module csirx_port (core_clk, scan_clk, data_in, data_out);
  input core_clk;
  input scan_clk;
  input data_in;
  output data_out;
  wire launch_q;
  wire logic_out;
  sg13g2_dfrbpq_1 launch_reg (.CLK(core_clk), .D(data_in), .RESET_B(1'b1), .Q(launch_q));
  sg13g2_inv_1 logic_cell (.A(launch_q), .Y(logic_out));
  sg13g2_dfrbpq_1 capture_reg (.CLK(core_clk), .D(logic_out), .RESET_B(1'b1), .Q(data_out));
  RM_IHPSG13_2P_64x32_c2 \u_fft_array.u_fft0.u_stage2_ram.u_sram  ();
endmodule
