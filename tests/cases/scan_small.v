module scan_small (clk, reg_clk, rst_n, scan_en, data_in, data_out, scan_in, scan_out);
 input clk;
 input reg_clk;
 input rst_n;
 input scan_en;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire a_q;
 wire b_q;
 wire b_n;
 wire b_p;
 wire c_q;
 wire d_q;
 wire e_q;

 sg13g2_sdfrbpq_1 flop_a (.Q(a_q), .CLK(clk), .D(data_in), .RESET_B(rst_n), .SCD(scan_in[0]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop_b (.Q(b_q), .CLK(clk), .D(data_in), .RESET_B(rst_n), .SCD(a_q), .SCE(scan_en));
 sg13g2_inv_1 pair_1 (.Y(b_n), .A(b_q));
 sg13g2_inv_1 pair_2 (.Y(b_p), .A(b_n));
 sg13g2_sdfrbpq_1 flop_c (.Q(c_q), .CLK(clk), .D(data_in), .RESET_B(rst_n), .SCD(b_p), .SCE(scan_en));
 sg13g2_buf_1 out_0 (.A(c_q), .X(scan_out[0]));
 sg13g2_buf_1 out_data (.A(c_q), .X(data_out));
 sg13g2_sdfrbpq_1 flop_d (.Q(d_q), .CLK(reg_clk), .D(data_in), .RESET_B(rst_n), .SCD(scan_in[1]), .SCE(scan_en));
 sg13g2_sdfrbpq_1 flop_e (.Q(e_q), .CLK(reg_clk), .D(data_in), .RESET_B(rst_n), .SCD(d_q), .SCE(scan_en));
 sg13g2_buf_1 out_1 (.A(e_q), .X(scan_out[1]));
endmodule
