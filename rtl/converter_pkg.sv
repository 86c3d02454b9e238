// Constants and coefficient tables of the converter partition
package converter_pkg;

  // output queue and segment port
  localparam int QUEUE_DEPTH = 5;
  localparam int SEGMENT_CREDITS = 4;

  // A token issued by the walker at one edge reaches the bank macro registers 15 edges
  // later, and its read data reaches the read registers two edges after that.
  localparam int ISSUE_TO_BANK = 15;
  localparam int ACCESS_BANK_COUNT = ISSUE_TO_BANK;
  localparam int ACCESS_READ_COUNT = ISSUE_TO_BANK + 3;

  // cycles after the last issue until no stage uses the frame configuration
  localparam int DRAIN_CYCLES = 21;

  // CORDIC datapath widths, valid for dy >= 0 where X never goes negative
  localparam int X_W = 17;
  localparam int Z_W = 17;
  localparam int FOLD_STEP = 4;

  // width of Y after a given number of steps, from an exhaustive run over dx and dy
  function automatic int y_width(input int steps);
    if (steps <= 2) begin
      return 17;
    end
    return 19 - steps;
  endfunction

  function automatic int y_offset(input int steps);
    int offset;
    offset = 0;
    for (int i = 1; i < steps; i++) begin
      offset += y_width(i);
    end
    return offset;
  endfunction

  localparam int Y_TOTAL = y_offset(12);

  // radial coefficients split by sign: acc = c1*T1 + c2*T2 - m0*T0 - m3*T3
  function automatic logic [3:0] radial_m0(input int taps, input logic [3:0] phase);
    if (taps == 2) begin
      return 4'd0;
    end
    return 4'(-halibut_pkg::cubic_coeff(phase, 2'd0));
  endfunction

  function automatic logic [7:0] radial_c1(input int taps, input logic [3:0] phase);
    if (taps == 2) begin
      return 8'd128 - {1'b0, phase, 3'b000};
    end
    return 8'(halibut_pkg::cubic_coeff(phase, 2'd1));
  endfunction

  function automatic logic [6:0] radial_c2(input int taps, input logic [3:0] phase);
    logic signed [8:0] coeff;
    coeff = halibut_pkg::cubic_coeff(phase, 2'd2);
    if (taps == 3) begin
      coeff = coeff + halibut_pkg::cubic_coeff(phase, 2'd3);
    end
    if (taps == 2) begin
      return {phase, 3'b000};
    end
    return 7'(coeff);
  endfunction

  function automatic logic [3:0] radial_m3(input int taps, input logic [3:0] phase);
    if (taps != 4) begin
      return 4'd0;
    end
    return 4'(-halibut_pkg::cubic_coeff(phase, 2'd3));
  endfunction

endpackage
