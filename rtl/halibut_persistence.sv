// Adaptive persistence: bypass tracking and the four sample blends
//
// The tracker follows one beam through quads 0 to 111 in the order that the
// beam port takes them, and the beam's bypass ends after its quad 111. A
// read-back word is blended in steps: the size and sign of each sample
// difference, its weight, then the rounded size of the adjustment
// |new - old| * w / 128, which is added to or taken from the old sample. This
// equals (new * w + old * (128 - w) + 64) >> 7 because old * 128 is a
// multiple of 128. With PEAK the blend gives way to the larger of the two
// samples, and a rising PEAK sends every beam back to bypass, so that the
// hold starts from the samples written after it.
module halibut_persistence (
  input  logic         clk,
  input  logic         rst_n,

  // tracker
  input  logic         take,
  input  logic         drop,
  input  logic [6:0]   take_beam,
  input  logic [6:0]   take_quad,
  output logic         bypass,

  // blend
  input  logic         persist,
  input  logic         peak,
  input  logic [127:0] weights,
  input  logic         read_valid,
  input  logic [31:0]  read_data,
  input  logic [31:0]  new_data,
  input  logic         new_bypass,
  output logic         result_valid,
  output logic [31:0]  result
);

  logic         peak_previous;
  logic         peak_start;
  logic         tracking;
  logic [6:0]   tracked_beam;
  logic [6:0]   expected_quad;
  logic [127:0] ended;
  logic         in_sequence;
  logic         old_valid;
  logic         difference_valid;
  logic [31:0]  old;
  logic [7:0]   magnitude [4];
  logic [3:0]   negative;
  logic [6:0]   weight [4];
  logic [3:0]   weight_full;
  logic [7:0]   adjustment [4];
  logic         blend;
  logic         weight_valid;

  // maximum hold starting
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak_previous <= 1'b0;
    end else begin
      peak_previous <= peak;
    end
  end

  assign peak_start = peak && !peak_previous;

  // tracker, with the bypass flags kept inverted so that the reset clears them
  assign bypass = !ended[take_beam];
  assign in_sequence = tracking && take_beam == tracked_beam && take_quad == expected_quad;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tracking <= 1'b0;
      tracked_beam <= '0;
      expected_quad <= '0;
      ended <= '0;
    end else if (peak_start) begin
      tracking <= 1'b0;
      ended <= '0;
    end else if (take) begin
      if (!drop && take_quad == 7'd0) begin
        tracking <= 1'b1;
        tracked_beam <= take_beam;
        expected_quad <= 7'd1;
      end else if (!drop && in_sequence) begin
        tracking <= expected_quad != 7'd111;
        expected_quad <= expected_quad + 7'd1;
        if (expected_quad == 7'd111) begin
          ended[take_beam] <= 1'b1;
        end
      end else begin
        tracking <= 1'b0;
      end
    end
  end

  // blend pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      old_valid <= 1'b0;
      difference_valid <= 1'b0;
      weight_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      old_valid <= read_valid;
      difference_valid <= old_valid;
      weight_valid <= difference_valid;
      result_valid <= weight_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      old <= read_data;
    end
  end

  assign blend = persist && !new_bypass;

  for (genvar i = 0; i < 4; i++) begin : g_lane
    logic [7:0]  new_sample;
    logic [7:0]  old_sample;
    logic [7:0]  table_weight;
    logic [14:0] product;

    assign new_sample = new_data[8*i +: 8];
    assign old_sample = old[8*i +: 8];

    // The steps load every cycle, as their inputs hold still from the read-back
    // until the job has taken its result, and the valid flags mark the word.
    always_ff @(posedge clk) begin
      negative[i] <= new_sample < old_sample;
      magnitude[i] <= new_sample < old_sample ? old_sample - new_sample : new_sample - old_sample;
    end

    // weight, where 128 or more gives the new sample and the product needs seven bits
    assign table_weight = weights[8*magnitude[i][7:4] +: 8];

    always_ff @(posedge clk) begin
      weight[i] <= table_weight[6:0];
      weight_full[i] <= table_weight[7];
    end

    // Rounding to nearest with halves upwards takes 63 below zero, as
    // floor((64 - m) / 128) = -((m + 63) >> 7).
    assign product = magnitude[i] * weight[i] + (negative[i] ? 15'd63 : 15'd64);

    always_ff @(posedge clk) begin
      adjustment[i] <= 8'(product >> 7);
    end

    always_comb begin
      if (!blend) begin
        result[8*i +: 8] = new_sample;
      end else if (peak) begin
        result[8*i +: 8] = negative[i] ? old_sample : new_sample;
      end else if (weight_full[i]) begin
        result[8*i +: 8] = new_sample;
      end else if (negative[i]) begin
        result[8*i +: 8] = old_sample - adjustment[i];
      end else begin
        result[8*i +: 8] = old_sample + adjustment[i];
      end
    end
  end

endmodule
