// Converter partition of Halibut-DSC
// The walker issues one pixel a cycle of the partition's segment of each row. The mapper
// turns it into beam and sample coordinates, the banks deliver one word of each of the
// four neighbouring beams, and the radial and lateral filters interpolate the pixel, which
// the packer gathers into segment words for the top. Accesses from the top take the bubble
// that the walker leaves for them.
module converter #(
  parameter int RADIAL_TAPS = halibut_pkg::RADIAL_TAPS
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,

  input  logic [5:0]  cfg_width,
  input  logic [6:0]  cfg_height,
  input  logic [12:0] cfg_apex_x,
  input  logic [12:0] cfg_apex_y,
  input  logic [19:0] cfg_radial_scale,
  input  logic [15:0] cfg_theta0,
  input  logic [15:0] cfg_inv_pitch,
  input  logic [15:0] cfg_slope1,
  input  logic [15:0] cfg_slope2,
  input  logic [15:0] cfg_slope3,
  input  logic [7:0]  cfg_background,
  input  logic        cfg_tag,
  output logic        run_tag,

  input  logic        band_go,
  output logic        seg_valid,
  output logic [63:0] seg_data,
  output logic [7:0]  seg_mask,
  output logic [5:0]  seg_word,
  output logic [1:0]  seg_row,
  output logic        seg_band_end,
  input  logic        seg_credit,

  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic        acc_half,
  input  logic [6:0]  acc_beam,
  input  logic [6:0]  acc_word,
  input  logic [31:0] acc_data,
  output logic        acc_rvalid,
  output logic [31:0] acc_rdata,

  output logic        ready,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  logic reset_n;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (reset_n),
    .rst_n_mask ()
  );

  // chains are stitched in the layout
  assign scan_out = 4'b0000;

  // bank clear
  logic clear_go;
  logic [9:0] clear_address;

  converter_clear u_clear (
    .clk           (clk),
    .rst_n         (reset_n),
    .clear_go      (clear_go),
    .clear_address (clear_address),
    .ready         (ready)
  );

  // row walker
  logic [15:0] theta0;
  // The partition index is a strap from the top. We register it so that the
  // port's budget does not reach into the mapper and walker logic behind it.
  logic [1:0] partition;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      partition <= 2'd0;
    end else begin
      partition <= part_id;
    end
  end

  logic [15:0] inv_pitch;
  logic [19:0] radial_scale;
  logic [7:0] background;
  logic access_bubble;
  logic credit_return;
  logic issue_pixel;
  logic issue_close;
  logic [2:0] issue_lane;
  logic signed [13:0] issue_dx;
  logic signed [13:0] issue_dy;
  logic reserve;
  logic reserve_band_end;
  logic [5:0] reserve_word;
  logic [1:0] reserve_row;

  converter_walker u_walker (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .part_id          (partition),
    .cfg_width        (cfg_width),
    .cfg_height       (cfg_height),
    .cfg_apex_x       (cfg_apex_x),
    .cfg_apex_y       (cfg_apex_y),
    .cfg_radial_scale (cfg_radial_scale),
    .cfg_theta0       (cfg_theta0),
    .cfg_inv_pitch    (cfg_inv_pitch),
    .cfg_slope1       (cfg_slope1),
    .cfg_slope2       (cfg_slope2),
    .cfg_slope3       (cfg_slope3),
    .cfg_background   (cfg_background),
    .cfg_tag          (cfg_tag),
    .band_go          (band_go),
    .bank_ready       (ready),
    .access_bubble    (access_bubble),
    .credit_return    (credit_return),
    .theta0           (theta0),
    .inv_pitch        (inv_pitch),
    .radial_scale     (radial_scale),
    .background       (background),
    .run_tag          (run_tag),
    .issue_pixel      (issue_pixel),
    .issue_close      (issue_close),
    .issue_lane       (issue_lane),
    .issue_dx         (issue_dx),
    .issue_dy         (issue_dy),
    .reserve          (reserve),
    .reserve_band_end (reserve_band_end),
    .reserve_word     (reserve_word),
    .reserve_row      (reserve_row)
  );

  // coordinate mapper
  logic map_pixel;
  logic map_close;
  logic [2:0] map_lane;
  logic map_inside;
  logic [4:0] map_beam;
  logic [3:0] map_beam_phase;
  logic [6:0] map_word;
  logic [2:0] map_tap_select;
  logic [3:0] map_sample_phase;
  logic [1:0] map_edge;

  converter_mapper u_mapper (
    .clk              (clk),
    .rst_n            (reset_n),
    .part_id          (partition),
    .theta0           (theta0),
    .inv_pitch        (inv_pitch),
    .radial_scale     (radial_scale),
    .issue_pixel      (issue_pixel),
    .issue_close      (issue_close),
    .issue_lane       (issue_lane),
    .issue_dx         (issue_dx),
    .issue_dy         (issue_dy),
    .map_pixel        (map_pixel),
    .map_close        (map_close),
    .map_lane         (map_lane),
    .map_inside       (map_inside),
    .map_beam         (map_beam),
    .map_beam_phase   (map_beam_phase),
    .map_word         (map_word),
    .map_tap_select   (map_tap_select),
    .map_sample_phase (map_sample_phase),
    .map_edge         (map_edge)
  );

  // address generator
  logic [3:0][9:0] pixel_address;

  converter_address u_address (
    .beam    (map_beam),
    .word    (map_word),
    .address (pixel_address)
  );

  // access port
  logic [3:0][55:0] read_data;
  logic access_go;
  logic [1:0] access_bank;
  logic access_write;
  logic access_half;
  logic [9:0] access_address;
  logic [31:0] access_data;

  converter_access u_access (
    .clk            (clk),
    .rst_n          (reset_n),
    .scan_en        (scan_en),
    .part_id        (partition),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_half       (acc_half),
    .acc_beam       (acc_beam),
    .acc_word       (acc_word),
    .acc_data       (acc_data),
    .acc_rvalid     (acc_rvalid),
    .acc_rdata      (acc_rdata),
    .read_data      ({read_data[3][31:0], read_data[2][31:0], read_data[1][31:0], read_data[0][31:0]}),
    .access_bubble  (access_bubble),
    .access_go      (access_go),
    .access_bank    (access_bank),
    .access_write   (access_write),
    .access_half    (access_half),
    .access_address (access_address),
    .access_data    (access_data)
  );

  // bank stage
  converter_bank_stage u_bank_stage (
    .clk            (clk),
    .rst_n          (reset_n),
    .pixel_read     (map_pixel & map_inside),
    .pixel_address  (pixel_address),
    .access_go      (access_go),
    .access_bank    (access_bank),
    .access_write   (access_write),
    .access_half    (access_half),
    .access_address (access_address),
    .access_data    (access_data),
    .clear_go       (clear_go),
    .clear_address  (clear_address),
    .read_data      (read_data),
    .scan_en        (scan_en)
  );

  // side information from the mapper to the filters and the packer
  logic [2:0] tap_select;
  logic [3:0] sample_phase;
  logic [3:0] beam_phase;
  logic [1:0] beam_offset;
  logic [1:0] edge_code;
  logic token_pixel;
  logic token_close;
  logic [2:0] token_lane;
  logic token_inside;

  // the last stage of this delay is one register per bank, inside each radial filter
  converter_delay #(
    .WIDTH (7),
    .DEPTH (2)
  ) u_radial_delay (
    .clk      (clk),
    .rst_n    (reset_n),
    .in_data  ({map_tap_select, map_sample_phase}),
    .out_data ({tap_select, sample_phase})
  );

  converter_delay #(
    .WIDTH (8),
    .DEPTH (4)
  ) u_lateral_delay (
    .clk      (clk),
    .rst_n    (reset_n),
    .in_data  ({map_beam_phase, map_beam[1:0], map_edge}),
    .out_data ({beam_phase, beam_offset, edge_code})
  );

  converter_delay #(
    .WIDTH (6),
    .DEPTH (6)
  ) u_token_delay (
    .clk      (clk),
    .rst_n    (reset_n),
    .in_data  ({map_pixel, map_close, map_lane, map_inside}),
    .out_data ({token_pixel, token_close, token_lane, token_inside})
  );

  // radial filters, one at each bank
  logic [3:0][13:0] radial;

  for (genvar k = 0; k < 4; k++) begin : g_radial
    converter_radial #(
      .RADIAL_TAPS (RADIAL_TAPS)
    ) u_radial (
      .clk          (clk),
      .rst_n        (reset_n),
      .read_data    (read_data[k]),
      .tap_select   (tap_select),
      .sample_phase (sample_phase),
      .radial       (radial[k])
    );
  end

  // lateral filter
  logic [7:0] pixel;

  converter_lateral u_lateral (
    .clk         (clk),
    .rst_n       (reset_n),
    .background  (background),
    .beam_phase  (beam_phase),
    .beam_offset (beam_offset),
    .edge_code   (edge_code),
    .radial      (radial),
    .in_sector   (token_inside),
    .pixel       (pixel)
  );

  // packer and output queue
  converter_packer u_packer (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .reserve          (reserve),
    .reserve_band_end (reserve_band_end),
    .reserve_word     (reserve_word),
    .reserve_row      (reserve_row),
    .token_pixel      (token_pixel),
    .token_close      (token_close),
    .token_lane       (token_lane),
    .pixel            (pixel),
    .seg_credit       (seg_credit),
    .credit_return    (credit_return),
    .seg_valid        (seg_valid),
    .seg_data         (seg_data),
    .seg_mask         (seg_mask),
    .seg_word         (seg_word),
    .seg_row          (seg_row),
    .seg_band_end     (seg_band_end)
  );

endmodule
