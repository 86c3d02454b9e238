// Deliberate bad input for the cell-list check: a four-input NAND and a delay cell
module bad_cells (
  input  wire a,
  input  wire b,
  input  wire c,
  input  wire d,
  output wire y
);
  wire n1;
  sg13g2_nand4_1 u_nand (.A(a), .B(b), .C(c), .D(d), .Y(n1));
  sg13g2_dlygate4sd3_1 u_delay (.A(n1), .X(y));
endmodule
