// Approved cells only, beside a kit SRAM and a module of the netlist itself
module good_leaf (
  input  wire a,
  input  wire b,
  output wire y
);
  sg13g2_nand2_1 u_nand (.A(a), .B(b), .Y(y));
endmodule

module good_cells (
  input  wire clk,
  input  wire rst_n,
  input  wire a,
  input  wire b,
  output wire q
);
  wire n1;
  wire n2;
  good_leaf u_leaf (.a(a), .b(b), .y(n1));
  sg13g2_buf_4 \u_buf[0] (.A(n1), .X(n2));
  sg13g2_sdfrbpq_1 u_flop (.CLK(clk), .RESET_B(rst_n), .D(n2), .SCD(1'b0), .SCE(1'b0), .Q(q));
endmodule
