// Deliberate bad input for the scan check: the second flop of the partition's chain
// takes its scan data from a tie cell, so chain 0 stops after one flop
module scan_part (clk, rst_n, scan_en, scan_in, scan_out, d, q);
 input clk;
 input rst_n;
 input scan_en;
 input [0:0] scan_in;
 output [0:0] scan_out;
 input d;
 output q;
 wire a0;
 wire a1;
 wire a2;
 wire delayed;
 wire one;
 sg13g2_tiehi tie1 (.L_HI(one));
 sg13g2_sdfrbpq_1 \a_q[0]$_DFF_PP0_  (.Q(a0), .CLK(clk), .RESET_B(rst_n), .SCD(scan_in[0]), .D(d), .SCE(scan_en));
 sg13g2_sdfrbpq_1 \a_q[1]$_DFF_PP0_  (.Q(a1), .CLK(clk), .RESET_B(rst_n), .SCD(one), .D(a2), .SCE(scan_en));
 sg13g2_dlygate4sd3_1 hold1 (.A(a1), .X(delayed));
 sg13g2_sdfrbpq_1 \a_q[2]$_DFF_PP0_  (.Q(a2), .CLK(clk), .RESET_B(rst_n), .SCD(delayed), .D(a0), .SCE(scan_en));
 sg13g2_buf_2 output1 (.A(a2), .X(scan_out[0]));
 sg13g2_nand2_1 logic1 (.A(a2), .B(a1), .Y(q));
endmodule

module scan_case (clk, ring_clk, rst_n, scan_en, scan_mode, scan_in, scan_out, d, q);
 input clk;
 input ring_clk;
 input rst_n;
 input scan_en;
 input scan_mode;
 input [1:0] scan_in;
 output [1:0] scan_out;
 input d;
 output q;
 wire chain_in;
 wire chain_out;
 wire inverted;
 wire gated_clk;
 wire r0;
 wire r1;
 wire from_part;
 wire one;
 sg13g2_tiehi tie1 (.L_HI(one));
 sg13g2_buf_1 input1 (.A(scan_in[0]), .X(chain_in));
 scan_part \g_partition[0].u_part  (.clk(clk), .rst_n(rst_n), .scan_en(scan_en), .scan_in(chain_in),
    .scan_out(chain_out), .d(d), .q(from_part));
 sg13g2_buf_1 output1 (.A(chain_out), .X(scan_out[0]));
 sg13g2_inv_1 input2 (.A(scan_in[1]), .Y(inverted));
 sg13g2_slgcp_1 gate1 (.GCLK(gated_clk), .GATE(from_part), .CLK(ring_clk), .SCE(scan_en));
 sg13g2_sdfrbpq_1 r_q0 (.Q(r0), .CLK(gated_clk), .RESET_B(one), .SCD(inverted), .D(from_part), .SCE(scan_en));
 sg13g2_sdfrbpq_1 r_q1 (.Q(r1), .CLK(gated_clk), .RESET_B(one), .SCD(r0), .D(r0), .SCE(scan_en));
 sg13g2_buf_1 output2 (.A(r1), .X(scan_out[1]));
 sg13g2_buf_1 output3 (.A(r1), .X(q));
endmodule
