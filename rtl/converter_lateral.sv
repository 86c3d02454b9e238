// Lateral filter of the converter partition
// The cubic weights of the beam phase are permuted onto the four banks, with the weights
// of the missing beams -1, 128 and 129 added to their nearest real beam, so the radial
// results need no reordering. Two stages form the weighted sum, then the pixel is rounded,
// clamped to eight bits and replaced by the background outside the sector.
module converter_lateral (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic [7:0]               background,
  input  logic [3:0]               beam_phase,
  input  logic [1:0]               beam_offset,
  input  logic [1:0]               edge_code,
  input  logic [3:0][13:0]         radial,
  input  logic                     in_sector,
  output logic [7:0]               pixel
);

  // weights of taps -1 to +2 after the beam clamp
  logic signed [8:0] tap_weight [4];
  logic signed [8:0] coeff [4];

  for (genvar t = 0; t < 4; t++) begin : g_coeff
    assign coeff[t] = halibut_pkg::cubic_coeff(beam_phase, 2'(t));
  end

  always_comb begin
    tap_weight[0] = coeff[0];
    tap_weight[1] = coeff[1];
    tap_weight[2] = coeff[2];
    tap_weight[3] = coeff[3];
    case (edge_code)
      2'd1: begin
        tap_weight[0] = '0;
        tap_weight[1] = coeff[0] + coeff[1];
      end
      2'd2: begin
        tap_weight[2] = coeff[2] + coeff[3];
        tap_weight[3] = '0;
      end
      2'd3: begin
        tap_weight[1] = coeff[1] + coeff[2] + coeff[3];
        tap_weight[2] = '0;
        tap_weight[3] = '0;
      end
      default: begin
      end
    endcase
  end

  // bank k holds tap ((k + 1) - offset) mod 4
  logic signed [8:0] weight_q [4];

  for (genvar k = 0; k < 4; k++) begin : g_bank
    localparam logic [1:0] RESIDUE = 2'((k + 1) % 4);
    logic [1:0] tap;
    assign tap = RESIDUE - beam_offset;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        weight_q[k] <= '0;
      end else begin
        weight_q[k] <= tap_weight[tap];
      end
    end
  end

  // weighted sum in two halves
  logic signed [20:0] half_low;
  logic signed [20:0] half_high;
  logic signed [20:0] half_low_q;
  logic signed [20:0] half_high_q;

  assign half_low = (weight_q[0] * signed'(radial[0])) + (weight_q[1] * signed'(radial[1]));
  assign half_high = (weight_q[2] * signed'(radial[2])) + (weight_q[3] * signed'(radial[3]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_low_q <= '0;
      half_high_q <= '0;
    end else begin
      half_low_q <= half_low;
      half_high_q <= half_high;
    end
  end

  // (acc + 1024) >>> 11, clamped to 0..255
  logic signed [21:0] total;
  logic signed [10:0] level;

  assign total = 22'(half_low_q) + 22'(half_high_q) + 22'sd1024;
  assign level = 11'(total >>> 11);

  always_comb begin
    if (!in_sector) begin
      pixel = background;
    end else if (level[10]) begin
      pixel = 8'd0;
    end else if (level[9:8] != 2'b00) begin
      pixel = 8'd255;
    end else begin
      pixel = level[7:0];
    end
  end

endmodule
