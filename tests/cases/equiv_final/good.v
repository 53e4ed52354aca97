module scan_case (clk, rst_n, data_in, scan_en, scan_in, data_out, scan_out);
 input clk;
 input rst_n;
 input data_in;
 input scan_en;
 input scan_in;
 output data_out;
 output scan_out;

 wire data_q;

 sg13g2_sdfrbpq_1 data_reg (.CLK(clk), .D(data_in), .RESET_B(rst_n), .SCD(scan_in), .SCE(scan_en), .Q(data_q));
 sg13g2_buf_1 data_buffer (.A(data_q), .X(data_out));
 sg13g2_buf_1 chain_end (.A(data_q), .X(scan_out));
endmodule
