// Shared constants of the top level and the converter partitions
package halibut_pkg;

  // sizing
  localparam int RADIAL_TAPS = 4;
  localparam int NUM_PARTITIONS = 4;
  localparam int NUM_BEAMS = 128;
  localparam int QUADS_PER_BEAM = 112;
  localparam int WORDS_PER_SLOT = 112;
  localparam int SLOTS_PER_BANK = 9;
  localparam int BEAMS_PER_PARTITION = 32;
  localparam int ACCESS_SPACING = 20;
  localparam int BANK_CLEAR_WORDS = 1024;

  // field widths of the frame configuration
  localparam int WIDTH_W = 6;
  localparam int HEIGHT_W = 7;
  localparam int APEX_W = 13;
  localparam int SCALE_W = 20;
  localparam int ANGLE_W = 16;
  localparam int PITCH_W = 16;
  localparam int SLOPE_W = 16;

  // coordinate mapper
  localparam int CORDIC_STEPS = 12;
  localparam int CORDIC_W = 20;
  localparam int CORDIC_GUARD = 3;
  localparam int SCALE_SHIFT = 19;
  localparam int PITCH_SHIFT = 12;
  localparam int SLOPE_SHIFT = 14;
  localparam int BEAM_COORD_MAX = 127 * 16;
  localparam int SAMPLE_COORD_MAX = 447 * 16;

  function automatic logic signed [15:0] cordic_angle(input int step);
    case (step)
      0: return 16'sd8192;
      1: return 16'sd4836;
      2: return 16'sd2555;
      3: return 16'sd1297;
      4: return 16'sd651;
      5: return 16'sd326;
      6: return 16'sd163;
      7: return 16'sd81;
      8: return 16'sd41;
      9: return 16'sd20;
      10: return 16'sd10;
      default: return 16'sd5;
    endcase
  endfunction

  // four-tap cubic interpolation, 16 phases, taps at -1, 0, +1, +2, each row sums to 128
  function automatic logic signed [8:0] cubic_coeff(input logic [3:0] phase, input logic [1:0] tap);
    logic signed [8:0] row [4];
    case (phase)
      4'd0: row = '{9'sd0, 9'sd128, 9'sd0, 9'sd0};
      4'd1: row = '{-9'sd4, 9'sd127, 9'sd5, 9'sd0};
      4'd2: row = '{-9'sd6, 9'sd123, 9'sd12, -9'sd1};
      4'd3: row = '{-9'sd8, 9'sd118, 9'sd20, -9'sd2};
      4'd4: row = '{-9'sd9, 9'sd111, 9'sd29, -9'sd3};
      4'd5: row = '{-9'sd9, 9'sd102, 9'sd39, -9'sd4};
      4'd6: row = '{-9'sd9, 9'sd93, 9'sd50, -9'sd6};
      4'd7: row = '{-9'sd9, 9'sd83, 9'sd61, -9'sd7};
      4'd8: row = '{-9'sd8, 9'sd72, 9'sd72, -9'sd8};
      4'd9: row = '{-9'sd7, 9'sd61, 9'sd83, -9'sd9};
      4'd10: row = '{-9'sd6, 9'sd50, 9'sd93, -9'sd9};
      4'd11: row = '{-9'sd4, 9'sd39, 9'sd102, -9'sd9};
      4'd12: row = '{-9'sd3, 9'sd29, 9'sd111, -9'sd9};
      4'd13: row = '{-9'sd2, 9'sd20, 9'sd118, -9'sd8};
      4'd14: row = '{-9'sd1, 9'sd12, 9'sd123, -9'sd6};
      default: row = '{9'sd0, 9'sd5, 9'sd127, -9'sd4};
    endcase
    return row[tap];
  endfunction

endpackage
