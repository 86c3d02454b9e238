// Known-good input for the flat timing check: four delay cells in the partition
module tile (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;
 wire w0;
 wire w1;
 wire w2;
 wire w3;
 wire w4;
 wire last;
 sg13g2_buf_1 input1 (.A(d), .X(w0));
 sg13g2_dlygate4sd3_1 delay1 (.A(w0), .X(w1));
 sg13g2_dlygate4sd3_1 delay2 (.A(w1), .X(w2));
 sg13g2_dlygate4sd3_1 delay3 (.A(w2), .X(w3));
 sg13g2_dlygate4sd3_1 delay4 (.A(w3), .X(w4));
 sg13g2_dfrbpq_1 capture_q (.CLK(clk), .RESET_B(rst_n), .D(w4), .Q(last));
 sg13g2_buf_1 output1 (.A(last), .X(q));
endmodule
