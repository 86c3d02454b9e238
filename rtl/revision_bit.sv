// One bit of REVISION, taken from a tie cell
//
// The bit is a tie cell of its own so that a change in the metal layers can
// flip it: synthesis keeps this module's ports, and layout keeps the cell and
// places a cell of the other polarity beside it, unconnected.
module revision_bit #(
  parameter logic VALUE = 1'b0
) (
  output logic value
);

  if (VALUE) begin : g_tie
    sg13g2_tiehi u_cell (
      .L_HI (value)
    );
  end else begin : g_tie
    sg13g2_tielo u_cell (
      .L_LO (value)
    );
  end

endmodule
