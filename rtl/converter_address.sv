// Bank addresses of a pixel's four beams
module converter_address (
  input  logic [4:0]       beam,
  input  logic [6:0]       word,
  output logic [3:0][9:0]  address
);

  // Beam b - 1 + i sits in slot (b - 32p + i) >> 2 of bank (b - 1 + i) mod 4. With the
  // partition-relative beam written as 4q + m, bank k reads slot q + 1 when (k + 1) mod 4 < m.
  logic [2:0] quad;
  logic [1:0] offset;
  logic [9:0] base;
  logic [9:0] base_next;

  assign quad = beam[4:2];
  assign offset = beam[1:0];
  assign base = {quad, 7'd0} - {3'd0, quad, 4'd0} + {3'd0, word};
  assign base_next = base + 10'd112;

  for (genvar k = 0; k < 4; k++) begin : g_bank
    localparam logic [1:0] RESIDUE = 2'((k + 1) % 4);
    if (RESIDUE == 2'd3) begin : g_same
      assign address[k] = base;
    end else begin : g_split
      assign address[k] = (RESIDUE < offset) ? base_next : base;
    end
  end

endmodule
