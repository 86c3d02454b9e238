// Top level of the flat timing cases: a register on each side of the partition
module flat_top (clk, rst_n, d, q);
 input clk;
 input rst_n;
 input d;
 output q;
 wire launch;
 wire back;
 sg13g2_dfrbpq_1 launch_q (.CLK(clk), .RESET_B(rst_n), .D(d), .Q(launch));
 tile u_tile (.clk(clk), .rst_n(rst_n), .d(launch), .q(back));
 sg13g2_dfrbpq_1 return_q (.CLK(clk), .RESET_B(rst_n), .D(back), .Q(q));
endmodule
