// Known-good input for the clock report: the partition's register behind a clock buffer
module tile (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;
 wire w0;
 wire w1;
 wire last;
 wire tile_clk;
 sg13g2_buf_8 clock_buffer (.A(clk), .X(tile_clk));
 sg13g2_buf_1 input1 (.A(d), .X(w0));
 sg13g2_dlygate4sd3_1 delay1 (.A(w0), .X(w1));
 sg13g2_dfrbpq_1 capture_q (.CLK(tile_clk), .RESET_B(rst_n), .D(w1), .Q(last));
 sg13g2_buf_1 output1 (.A(last), .X(q));
endmodule
