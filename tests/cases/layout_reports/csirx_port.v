// Small stand-in of the routed partition netlist for the layout report tests.
module csirx_port (core_clk, lane0_byte_clk);
  input core_clk;
  input lane0_byte_clk;

  wire core_tree;
  wire byte_tree;
  wire write_gray0, write_gray1, write_gray2, write_gray3, write_gray4, write_late4a, write_late4;
  wire read_gray0, read_gray1, read_gray2, read_gray3, read_gray4;
  wire byte0, entry0, lane_reset, count0;

  sg13g2_buf_4 core_root (.A(core_clk), .X(core_tree));
  sg13g2_buf_4 byte_root (.A(lane0_byte_clk), .X(byte_tree));

  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.write_gray_q[0]$_DFFE_PP0P_  (.CLK(byte_tree), .Q(write_gray0));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.write_gray_q[1]$_DFFE_PP0P_  (.CLK(byte_tree), .Q(write_gray1));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.write_gray_q[2]$_DFFE_PP0P_  (.CLK(byte_tree), .Q(write_gray2));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.write_gray_q[3]$_DFFE_PP0P_  (.CLK(byte_tree), .Q(write_gray3));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.write_gray_q[4]$_DFFE_PP0P_  (.CLK(byte_tree), .Q(write_gray4));
  sg13g2_buf_1 write_delay0 (.A(write_gray4), .X(write_late4a));
  sg13g2_buf_1 write_delay1 (.A(write_late4a), .X(write_late4));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.u_write_gray_sync.meta_q[0]$_DFF_PP0_  (.CLK(core_tree), .D(write_gray0));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.u_write_gray_sync.meta_q[1]$_DFF_PP0_  (.CLK(core_tree), .D(write_gray1));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.u_write_gray_sync.meta_q[2]$_DFF_PP0_  (.CLK(core_tree), .D(write_gray2));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.u_write_gray_sync.meta_q[3]$_DFF_PP0_  (.CLK(core_tree), .D(write_gray3));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.u_write_gray_sync.meta_q[4]$_DFF_PP0_  (.CLK(core_tree), .D(write_late4));

  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.read_gray_q[0]$_DFFE_PP0P_  (.CLK(core_tree), .Q(read_gray0));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.read_gray_q[1]$_DFFE_PP0P_  (.CLK(core_tree), .Q(read_gray1));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.read_gray_q[2]$_DFFE_PP0P_  (.CLK(core_tree), .Q(read_gray2));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.read_gray_q[3]$_DFFE_PP0P_  (.CLK(core_tree), .Q(read_gray3));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.read_gray_q[4]$_DFFE_PP0P_  (.CLK(core_tree), .Q(read_gray4));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.u_read_gray_sync.meta_q[0]$_DFF_PP0_  (.CLK(byte_tree), .D(read_gray0));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.u_read_gray_sync.meta_q[1]$_DFF_PP0_  (.CLK(byte_tree), .D(read_gray1));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.u_read_gray_sync.meta_q[2]$_DFF_PP0_  (.CLK(byte_tree), .D(read_gray2));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.u_read_gray_sync.meta_q[3]$_DFF_PP0_  (.CLK(byte_tree), .D(read_gray3));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.u_read_gray_sync.meta_q[4]$_DFF_PP0_  (.CLK(byte_tree), .D(read_gray4));

  sg13g2_sdfrbpq_1 \u_lane_rx0.capture_data_q[0]$_DFF_PP0_  (.CLK(byte_tree), .Q(byte0));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.storage_q[0][0]$_DFFE_PP0P_  (.CLK(byte_tree), .D(byte0), .Q(entry0));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_buffer.read_entry_q$_DFF_PP0_  (.CLK(core_tree), .D(entry0));

  sg13g2_sdfrbpq_1 \u_lane_rx0.lane_reset_q$_DFF_PP0_  (.CLK(core_tree), .Q(lane_reset));
  sg13g2_sdfrbpq_1 \u_lane_rx0.u_reset_sync.stage_q[0]$_DFF_PP0_  (.CLK(byte_tree), .RESET_B(lane_reset));

  sg13g2_sdfrbpq_1 \u_packet.count_q[0]$_DFF_PP0_  (.CLK(core_tree), .Q(count0));
  sg13g2_sdfrbpq_1 \u_packet.count_q[1]$_DFF_PP0_  (.CLK(core_tree), .D(count0));
endmodule
