// Radial filter of one bank
// The tap select and sample phase are registered here, one copy per bank, because the
// banks sit at the corners of the partition. The first stage picks the four taps out
// of the registered bank word and registers their four products with the phase's
// coefficients. The second stage adds the outer products' negatives to the inner
// ones and rounds to 1/16 sample units. The products are registered before the sum so
// that the first stage fits the 8 ns period of the 125 MHz grade; the latency stays
// two cycles.
module converter_radial #(
  parameter int RADIAL_TAPS = halibut_pkg::RADIAL_TAPS
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [55:0]        read_data,
  input  logic [2:0]         tap_select,
  input  logic [3:0]         sample_phase,
  output logic signed [13:0] radial
);

  import converter_pkg::*;

  // tap window: byte 0 of the extended word is the zero before sample 0
  // byte 7 of the word is never a tap
  logic [63:0] extended;
  logic [31:0] taps;

  assign extended = {read_data[55:0], 8'h00};

  // local copy of the side information
  logic [2:0] tap_select_q;
  logic [3:0] sample_phase_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_select_q <= '0;
      sample_phase_q <= '0;
    end else begin
      tap_select_q <= tap_select;
      sample_phase_q <= sample_phase;
    end
  end

  always_comb begin
    case (tap_select_q)
      3'd0: taps = extended[31:0];
      3'd1: taps = extended[39:8];
      3'd2: taps = extended[47:16];
      3'd3: taps = extended[55:24];
      default: taps = extended[63:32];
    endcase
  end

  logic [3:0] coeff_m0;
  logic [7:0] coeff_c1;
  logic [6:0] coeff_c2;
  logic [3:0] coeff_m3;
  logic [15:0] product_c1;
  logic [14:0] product_c2;
  logic [11:0] product_m0;
  logic [11:0] product_m3;
  logic [15:0] product_c1_q;
  logic [14:0] product_c2_q;
  logic [11:0] product_m0_q;
  logic [11:0] product_m3_q;

  assign coeff_m0 = radial_m0(RADIAL_TAPS, sample_phase_q);
  assign coeff_c1 = radial_c1(RADIAL_TAPS, sample_phase_q);
  assign coeff_c2 = radial_c2(RADIAL_TAPS, sample_phase_q);
  assign coeff_m3 = radial_m3(RADIAL_TAPS, sample_phase_q);
  assign product_c1 = coeff_c1 * taps[15:8];
  assign product_c2 = coeff_c2 * taps[23:16];
  assign product_m0 = coeff_m0 * taps[7:0];
  assign product_m3 = coeff_m3 * taps[31:24];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_c1_q <= '0;
      product_c2_q <= '0;
      product_m0_q <= '0;
      product_m3_q <= '0;
    end else begin
      product_c1_q <= product_c1;
      product_c2_q <= product_c2;
      product_m0_q <= product_m0;
      product_m3_q <= product_m3;
    end
  end

  // (c1 * t1 + c2 * t2 - m0 * t0 - m3 * t3 + 4) >>> 3
  logic signed [17:0] total;
  assign total = signed'({2'b00, product_c1_q}) + signed'({3'b000, product_c2_q})
    - signed'({6'b000000, product_m0_q}) - signed'({6'b000000, product_m3_q}) + 18'sd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      radial <= '0;
    end else begin
      radial <= 14'(total >>> 3);
    end
  end

endmodule
