// Coordinate mapper of the converter partition
// Twelve vectoring CORDIC steps, one a stage, turn the pixel offset (dx, dy) into a radius X
// and an angle Z. Two scalings, each multiply split over two stages, give the beam and
// sample coordinates in 1/16 units. A last stage checks the sector, clamps the beam
// coordinate to the partition's beams and splits both coordinates for the banks and filters.
module converter_mapper (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [1:0]         part_id,
  input  logic [15:0]        theta0,
  input  logic [15:0]        inv_pitch,
  input  logic [19:0]        radial_scale,

  input  logic               issue_pixel,
  input  logic               issue_close,
  input  logic [2:0]         issue_lane,
  input  logic signed [13:0] issue_dx,
  input  logic signed [13:0] issue_dy,

  output logic               map_pixel,
  output logic               map_close,
  output logic [2:0]         map_lane,
  output logic               map_inside,
  output logic [4:0]         map_beam,
  output logic [3:0]         map_beam_phase,
  output logic [6:0]         map_word,
  output logic [2:0]         map_tap_select,
  output logic [3:0]         map_sample_phase,
  output logic [1:0]         map_edge
);

  import converter_pkg::*;

  localparam int META_W = 6;

  // token side information: pixel, close, lane, dy >= 0
  logic [META_W-1:0] meta_first_q;
  logic [META_W-1:0] meta_scaled;

  logic [X_W-1:0] x_q [1:12];
  logic [Y_TOTAL-1:0] y_q;
  logic [11:0] direction;
  logic direction_1_q;
  logic [1:0] direction_2_q;
  logic [2:0] direction_3_q;
  logic [3:0] direction_4_q;
  logic signed [Z_W-1:0] z_q [5:12];

  // step 0 works on dx and dy before the shift by three, which only appends zeros
  logic signed [13:0] sum_xy;
  logic signed [13:0] diff_xy;
  logic signed [13:0] diff_yx;
  logic signed [13:0] x_first;
  logic signed [13:0] y_first;

  assign direction[0] = ~issue_dx[13];
  assign sum_xy = issue_dy + issue_dx;
  assign diff_xy = issue_dy - issue_dx;
  assign diff_yx = issue_dx - issue_dy;
  assign x_first = direction[0] ? sum_xy : diff_xy;
  assign y_first = direction[0] ? diff_yx : sum_xy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_first_q <= '0;
      x_q[1] <= '0;
      y_q[y_offset(1) +: y_width(1)] <= '0;
      direction_1_q <= 1'b0;
    end else begin
      meta_first_q <= {issue_pixel, issue_close, issue_lane, ~issue_dy[13]};
      x_q[1] <= {x_first, 3'b000};
      y_q[y_offset(1) +: y_width(1)] <= {y_first, 3'b000};
      direction_1_q <= direction[0];
    end
  end

  // steps 1 to 11
  for (genvar k = 1; k < 12; k++) begin : g_step
    localparam int YI = y_width(k);
    localparam int YO = y_width(k + 1);

    // results wrap to the register widths, which hold every value for dy >= 0
    logic signed [YI-1:0] y_in;
    logic [X_W-1:0] y_shift;

    assign y_in = y_q[y_offset(k) +: YI];
    assign direction[k] = ~y_in[YI-1];
    assign y_shift = X_W'(y_in >>> k);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        x_q[k+1] <= '0;
      end else begin
        x_q[k+1] <= direction[k] ? x_q[k] + y_shift : x_q[k] - y_shift;
      end
    end

    // Y after the last step is not needed
    if (k < 11) begin : g_y
      logic [YO-1:0] y_low;
      logic [YO-1:0] x_low;
      assign y_low = YO'(y_in);
      assign x_low = YO'(x_q[k] >> k);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          y_q[y_offset(k+1) +: YO] <= '0;
        end else begin
          y_q[y_offset(k+1) +: YO] <= direction[k] ? y_low - x_low : y_low + x_low;
        end
      end
    end
  end

  // angle: direction bits of steps 0 to 3 are folded in at step 4 together with -THETA0
  function automatic logic signed [15:0] fold_sum(input logic [4:0] steps);
    logic signed [15:0] total;
    total = '0;
    for (int i = 0; i <= FOLD_STEP; i++) begin
      if (steps[i]) begin
        total = total + halibut_pkg::cordic_angle(i);
      end else begin
        total = total - halibut_pkg::cordic_angle(i);
      end
    end
    return total;
  endfunction

  logic signed [Z_W-1:0] z_fold;
  assign z_fold = 17'(fold_sum({direction[4], direction_4_q})) - 17'(signed'(theta0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      direction_2_q <= '0;
      direction_3_q <= '0;
      direction_4_q <= '0;
      z_q[5] <= '0;
    end else begin
      direction_2_q <= {direction[1], direction_1_q};
      direction_3_q <= {direction[2], direction_2_q};
      direction_4_q <= {direction[3], direction_3_q};
      z_q[5] <= z_fold;
    end
  end

  for (genvar k = FOLD_STEP + 1; k < 12; k++) begin : g_angle
    localparam logic signed [Z_W-1:0] STEP_ANGLE = Z_W'(halibut_pkg::cordic_angle(k));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        z_q[k+1] <= '0;
      end else begin
        z_q[k+1] <= direction[k] ? z_q[k] + STEP_ANGLE : z_q[k] - STEP_ANGLE;
      end
    end
  end

  // side information through the CORDIC and the two scaling stages
  converter_delay #(
    .WIDTH (META_W),
    .DEPTH (13)
  ) u_meta_delay (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_data  (meta_first_q),
    .out_data (meta_scaled)
  );

  // scalings, first stage: partial products on the two halves of each factor
  logic signed [16:0] beam_low_q;
  logic signed [24:0] beam_high_q;
  logic [16:0] sample_low_q;
  logic [26:0] sample_high_q;
  logic signed [24:0] beam_low_full;
  logic signed [24:0] beam_high_full;
  logic [26:0] sample_low_full;
  logic [26:0] sample_high_full;

  assign beam_low_full = z_q[12] * signed'({1'b0, inv_pitch[7:0]});
  assign beam_high_full = z_q[12] * signed'({1'b0, inv_pitch[15:8]});
  assign sample_low_full = x_q[12] * radial_scale[9:0];
  assign sample_high_full = x_q[12] * radial_scale[19:10];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam_low_q <= '0;
      beam_high_q <= '0;
      sample_low_q <= '0;
      sample_high_q <= '0;
    end else begin
      beam_low_q <= 17'(beam_low_full >>> 8);
      beam_high_q <= beam_high_full;
      sample_low_q <= 17'(sample_low_full >> 10);
      sample_high_q <= sample_high_full;
    end
  end

  // scalings, second stage: beam16 = product >>> 12, sample16 = product >> 19
  logic signed [25:0] beam_sum;
  logic [26:0] sample_sum;
  logic signed [20:0] beam16_q;
  logic [17:0] sample16_q;

  assign beam_sum = 26'(beam_low_q) + 26'(beam_high_q);
  assign sample_sum = 27'(sample_low_q) + sample_high_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beam16_q <= '0;
      sample16_q <= '0;
    end else begin
      beam16_q <= 21'(beam_sum >>> 4);
      sample16_q <= 18'(sample_sum >> 9);
    end
  end

  // sector check, clamp to the partition and split
  logic in_sector;
  logic [1:0] slice;
  logic [4:0] beam;
  logic [3:0] beam_phase;
  logic [8:0] sample;
  logic [8:0] sample_before;
  logic [1:0] edge_code;

  assign in_sector = meta_scaled[0] & !beam16_q[20] & (beam16_q <= 21'sd2032) & (sample16_q <= 18'd7152);
  assign slice = beam16_q[10:9];
  assign sample = sample16_q[12:4];
  assign sample_before = sample - 9'd1;

  always_comb begin
    if (slice < part_id) begin
      beam = 5'd0;
      beam_phase = 4'd0;
    end else if (slice > part_id) begin
      beam = 5'd31;
      beam_phase = 4'd15;
    end else begin
      beam = beam16_q[8:4];
      beam_phase = beam16_q[3:0];
    end
  end

  // beams -1, 128 and 129 are replaced in the lateral filter
  always_comb begin
    edge_code = 2'd0;
    if ((part_id == 2'd0) & (beam == 5'd0)) begin
      edge_code = 2'd1;
    end else if ((part_id == 2'd3) & (beam == 5'd30)) begin
      edge_code = 2'd2;
    end else if ((part_id == 2'd3) & (beam == 5'd31)) begin
      edge_code = 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pixel <= 1'b0;
      map_close <= 1'b0;
      map_lane <= '0;
      map_inside <= 1'b0;
      map_beam <= '0;
      map_beam_phase <= '0;
      map_word <= '0;
      map_tap_select <= '0;
      map_sample_phase <= '0;
      map_edge <= '0;
    end else begin
      map_pixel <= meta_scaled[5];
      map_close <= meta_scaled[4];
      map_lane <= meta_scaled[3:1];
      map_inside <= in_sector;
      map_beam <= beam;
      map_beam_phase <= beam_phase;
      map_word <= (sample == 9'd0) ? 7'd0 : sample_before[8:2];
      map_tap_select <= (sample == 9'd0) ? 3'd0 : {1'b0, sample_before[1:0]} + 3'd1;
      map_sample_phase <= sample16_q[3:0];
      map_edge <= edge_code;
    end
  end

endmodule
