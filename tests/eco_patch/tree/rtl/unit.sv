// A small source for the patch cases of make test-eco-patches
module unit (
  input  logic a,
  input  logic b,
  output logic y
);

  assign y = a & b;

endmodule
