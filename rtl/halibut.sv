// Halibut-DSC top level: beam port, persistence, access scheduling, row stores and ring
//
// Quads from the beam port are read back from their owner partition, blended
// and written to every partition that holds the beam, all at one access tick
// in 20 cycles. The four converter partitions return their pixels as segment
// words, which are gathered into two row stores that alternate band by band,
// and each full store is streamed onto the pixel port. Registers are written
// over the byte ring in ring_clk and reach the core through a handshake.
module halibut (
  input  logic         clk,
  input  logic         rst_n,

  // beam port
  input  logic         beam_valid,
  output logic         beam_ready,
  input  logic [31:0]  beam_data,
  input  logic [6:0]   beam_index,
  input  logic [6:0]   beam_quad,

  // register ring
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,

  // pixel port
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic [63:0]  pix_data,
  output logic         pix_first,
  output logic         pix_last,

  // pass-through
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out,

  // test
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // register reset values, packed as the ring-side registers keep them
  localparam logic [127:0] WEIGHT_RESET = {
    8'd122, 8'd116, 8'd110, 8'd104, 8'd98, 8'd92, 8'd86, 8'd80,
    8'd74, 8'd68, 8'd62, 8'd56, 8'd50, 8'd44, 8'd38, 8'd32
  };
  localparam logic [277:0] CONFIG_RESET = {
    1'b0,            // PEAK
    WEIGHT_RESET,
    8'h00,           // BACKGROUND
    16'h06A1,        // SLOPE_3
    16'h0000,        // SLOPE_2
    16'hF95F,        // SLOPE_1
    16'h0200,        // INV_PITCH
    16'hE000,        // THETA0
    20'h22019,       // RADIAL_SCALE
    13'h0000,        // APEX_Y
    13'h0400,        // APEX_X
    7'd127,          // HEIGHT
    6'd63,           // WIDTH
    2'b00            // CONTROL
  };

  // The synchronized resets clear most registers asynchronously. The
  // register files, the handshakes of the crossings and the ring node feed
  // registers that the reset does not clear, so they take it at clock edges,
  // from synchronizers whose last stage has no asynchronous clear.
  logic         core_rst_n;
  logic         core_clear_n;
  logic         ring_mask_n;
  logic         ring_clear_n;
  logic         ring_core_clear_n;

  logic         register_write;
  logic         register_read;
  logic [7:0]   register_address;
  logic [7:0]   register_write_data;
  logic [7:0]   register_read_data;
  logic         commit;
  logic [277:0] configuration;
  logic         transfer_busy;
  logic         status_load;
  logic [25:0]  status_snapshot;
  logic [277:0] next_configuration;
  logic [1:0]   next_control;
  logic [146:0] next_geometry;
  logic [127:0] next_weights;
  logic         next_peak;

  logic         frame_load;
  logic         frame_tag;
  logic         grant;
  logic         grant_store;
  logic [5:0]   grant_width;
  logic         grant_first;
  logic         grant_last;
  logic [3:0]   tag_running;
  logic [3:0]   port_ready;
  logic         banks_ready;

  logic [3:0]   segment_valid;
  logic [323:0] segment_entry;
  logic [3:0]   credit;
  logic [1:0]   store_full;
  logic         store_freed;
  logic         freed_store;
  logic         read_enable;
  logic         read_store;
  logic [7:0]   read_address;
  logic [63:0]  read_data_0;
  logic [63:0]  read_data_1;
  logic         frame_sent;

  logic         head_valid;
  logic [6:0]   head_beam;
  logic [6:0]   head_quad;
  logic [31:0]  head_data;
  logic         head_hazard;
  logic         head_start;
  logic         head_bypass;
  logic         take;
  logic         drop;
  logic         hazard_event;
  logic [1:0]   flight_valid;
  logic [13:0]  flight_beam;
  logic [13:0]  flight_quad;
  logic [3:0]   port_read_valid;
  logic [127:0] port_read_data;
  logic         read_valid;
  logic [31:0]  read_data;
  logic [31:0]  job_data;
  logic         job_bypass;
  logic         result_valid;
  logic [31:0]  result;
  logic [3:0]   access_valid;
  logic [3:0]   access_write;
  logic [3:0]   access_half;
  logic [27:0]  access_beam;
  logic [27:0]  access_word;
  logic [127:0] access_data;

  // reset synchronizers
  reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (core_rst_n),
    .rst_n_mask ()
  );

  reset_sync_clear u_core_clear (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .clear_n   (core_clear_n)
  );

  reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (ring_rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (),
    .rst_n_mask (ring_mask_n)
  );

  reset_sync_clear u_ring_clear (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .clear_n   (ring_clear_n)
  );

  reset_sync_clear u_ring_core_clear (
    .clk       (ring_clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .clear_n   (ring_core_clear_n)
  );

  // ring and registers
  halibut_ring_node u_ring_node (
    .ring_clk            (ring_clk),
    .mask_n              (ring_mask_n),
    .clear_n             (ring_clear_n),
    .ring_in             (ring_in),
    .ring_out            (ring_out),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data)
  );

  halibut_registers #(
    .CONFIG_RESET (CONFIG_RESET)
  ) u_registers (
    .ring_clk            (ring_clk),
    .clear_n             (ring_clear_n),
    .scan_en             (scan_en),
    .register_write      (register_write),
    .register_read       (register_read),
    .register_address    (register_address),
    .register_write_data (register_write_data),
    .register_read_data  (register_read_data),
    .commit              (commit),
    .configuration       (configuration),
    .status_load         (status_load),
    .status_snapshot     (status_snapshot),
    .transfer_busy       (transfer_busy)
  );

  // crossings
  halibut_config_transfer #(
    .CONFIG_RESET (CONFIG_RESET)
  ) u_config_transfer (
    .ring_clk           (ring_clk),
    .ring_core_clear_n  (ring_core_clear_n),
    .ring_clear_n       (ring_clear_n),
    .commit             (commit),
    .configuration      (configuration),
    .transfer_busy      (transfer_busy),
    .clk                (clk),
    .clear_n            (core_clear_n),
    .next_configuration (next_configuration),
    .scan_en            (scan_en)
  );

  assign {next_peak, next_weights, next_geometry, next_control} = next_configuration;

  halibut_status_snapshot u_status_snapshot (
    .clk               (clk),
    .clear_n           (core_clear_n),
    .scan_en           (scan_en),
    .banks_ready       (banks_ready),
    .run               (next_control[0]),
    .dropped_event     (drop),
    .frame_event       (frame_sent),
    .hazard_event      (hazard_event),
    .ring_clk          (ring_clk),
    .ring_core_clear_n (ring_core_clear_n),
    .status_load       (status_load),
    .snapshot          (status_snapshot)
  );

  // bands and frames
  assign banks_ready = &port_ready;

  halibut_band_control u_band_control (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .next_run    (next_control[0]),
    .next_width  (next_geometry[5:0]),
    .next_height (next_geometry[12:6]),
    .banks_ready (banks_ready),
    .tag_running (tag_running),
    .frame_load  (frame_load),
    .frame_tag   (frame_tag),
    .grant       (grant),
    .grant_store (grant_store),
    .grant_width (grant_width),
    .grant_first (grant_first),
    .grant_last  (grant_last),
    .store_freed (store_freed),
    .freed_store (freed_store)
  );

  halibut_segment_gather u_segment_gather (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .segment_valid (segment_valid),
    .segment_entry (segment_entry),
    .credit        (credit),
    .store_full    (store_full),
    .store_freed   (store_freed),
    .freed_store   (freed_store),
    .read_enable   (read_enable),
    .read_store    (read_store),
    .read_address  (read_address),
    .read_data_0   (read_data_0),
    .read_data_1   (read_data_1)
  );

  halibut_pixel_stream u_pixel_stream (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .grant        (grant),
    .grant_store  (grant_store),
    .grant_width  (grant_width),
    .grant_first  (grant_first),
    .grant_last   (grant_last),
    .store_full   (store_full),
    .store_freed  (store_freed),
    .freed_store  (freed_store),
    .read_enable  (read_enable),
    .read_store   (read_store),
    .read_address (read_address),
    .read_data_0  (read_data_0),
    .read_data_1  (read_data_1),
    .pix_valid    (pix_valid),
    .pix_ready    (pix_ready),
    .pix_data     (pix_data),
    .pix_first    (pix_first),
    .pix_last     (pix_last),
    .frame_sent   (frame_sent)
  );

  // beam path
  halibut_beam_port u_beam_port (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .beam_valid   (beam_valid),
    .beam_ready   (beam_ready),
    .beam_data    (beam_data),
    .beam_index   (beam_index),
    .beam_quad    (beam_quad),
    .banks_ready  (banks_ready),
    .head_valid   (head_valid),
    .head_beam    (head_beam),
    .head_quad    (head_quad),
    .head_data    (head_data),
    .head_hazard  (head_hazard),
    .head_start   (head_start),
    .take         (take),
    .drop         (drop),
    .flight_valid (flight_valid),
    .flight_beam  (flight_beam),
    .flight_quad  (flight_quad),
    .hazard_event (hazard_event)
  );

  halibut_persistence u_persistence (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .take         (take),
    .drop         (drop),
    .take_beam    (head_beam),
    .take_quad    (head_quad),
    .bypass       (head_bypass),
    .persist      (next_control[1]),
    .peak         (next_peak),
    .weights      (next_weights),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .new_data     (job_data),
    .new_bypass   (job_bypass),
    .result_valid (result_valid),
    .result       (result)
  );

  halibut_access_scheduler u_access_scheduler (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .head_valid      (head_valid),
    .head_hazard     (head_hazard),
    .head_beam       (head_beam),
    .head_quad       (head_quad),
    .head_data       (head_data),
    .head_bypass     (head_bypass),
    .head_start      (head_start),
    .flight_valid    (flight_valid),
    .flight_beam     (flight_beam),
    .flight_quad     (flight_quad),
    .port_read_valid (port_read_valid),
    .port_read_data  (port_read_data),
    .read_valid      (read_valid),
    .read_data       (read_data),
    .job_data        (job_data),
    .job_bypass      (job_bypass),
    .result_valid    (result_valid),
    .result          (result),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_half     (access_half),
    .access_beam     (access_beam),
    .access_word     (access_word),
    .access_data     (access_data)
  );

  // partition interfaces, one element a partition
  logic [3:0][146:0] cfg_geometry;
  logic [3:0] cfg_tag;
  logic [3:0] run_tag;
  logic [3:0] ready;
  logic [3:0] band_go;
  logic [3:0] seg_valid;
  logic [3:0][63:0] seg_data;
  logic [3:0][7:0] seg_mask;
  logic [3:0][5:0] seg_word;
  logic [3:0][1:0] seg_row;
  logic [3:0] seg_band_end;
  logic [3:0] seg_credit;
  logic [3:0] acc_valid;
  logic [3:0] acc_write;
  logic [3:0] acc_half;
  logic [3:0][6:0] acc_beam;
  logic [3:0][6:0] acc_word;
  logic [3:0][31:0] acc_data;
  logic [3:0] acc_rvalid;
  logic [3:0][31:0] acc_rdata;
  logic [3:0][5:0] cfg_width;
  logic [3:0][6:0] cfg_height;
  logic [3:0][12:0] cfg_apex_x;
  logic [3:0][12:0] cfg_apex_y;
  logic [3:0][19:0] cfg_radial_scale;
  logic [3:0][15:0] cfg_theta0;
  logic [3:0][15:0] cfg_inv_pitch;
  logic [3:0][15:0] cfg_slope1;
  logic [3:0][15:0] cfg_slope2;
  logic [3:0][15:0] cfg_slope3;
  logic [3:0][7:0] cfg_background;

  for (genvar p = 0; p < 4; p++) begin : g_port
    halibut_partition_port u_port (
      .clk           (clk),
      .rst_n         (core_rst_n),
      .scan_en       (scan_en),
      .frame_load    (frame_load),
      .frame_tag     (frame_tag),
      .geometry      (next_geometry),
      .cfg_geometry  (cfg_geometry[p]),
      .cfg_tag       (cfg_tag[p]),
      .run_tag       (run_tag[p]),
      .tag_running   (tag_running[p]),
      .ready         (ready[p]),
      .banks_ready   (port_ready[p]),
      .grant         (grant),
      .band_go       (band_go[p]),
      .seg_valid     (seg_valid[p]),
      .seg_data      (seg_data[p]),
      .seg_mask      (seg_mask[p]),
      .seg_word      (seg_word[p]),
      .seg_row       (seg_row[p]),
      .seg_band_end  (seg_band_end[p]),
      .segment_valid (segment_valid[p]),
      .segment_entry (segment_entry[81*p +: 81]),
      .credit        (credit[p]),
      .seg_credit    (seg_credit[p]),
      .access_valid  (access_valid[p]),
      .access_write  (access_write[p]),
      .access_half   (access_half[p]),
      .access_beam   (access_beam[7*p +: 7]),
      .access_word   (access_word[7*p +: 7]),
      .access_data   (access_data[32*p +: 32]),
      .acc_valid     (acc_valid[p]),
      .acc_write     (acc_write[p]),
      .acc_half      (acc_half[p]),
      .acc_beam      (acc_beam[p]),
      .acc_word      (acc_word[p]),
      .acc_data      (acc_data[p]),
      .acc_rvalid    (acc_rvalid[p]),
      .acc_rdata     (acc_rdata[p]),
      .read_valid    (port_read_valid[p]),
      .read_data     (port_read_data[32*p +: 32])
    );

    assign {cfg_background[p], cfg_slope3[p], cfg_slope2[p], cfg_slope1[p], cfg_inv_pitch[p],
            cfg_theta0[p], cfg_radial_scale[p], cfg_apex_y[p], cfg_apex_x[p], cfg_height[p],
            cfg_width[p]} = cfg_geometry[p];
  end

  // partitions
  converter u_converter_0 (
    .clk              (clk),
    .rst_n            (rst_n),
    .part_id          (2'd0),
    .cfg_width        (cfg_width[0]),
    .cfg_height       (cfg_height[0]),
    .cfg_apex_x       (cfg_apex_x[0]),
    .cfg_apex_y       (cfg_apex_y[0]),
    .cfg_radial_scale (cfg_radial_scale[0]),
    .cfg_theta0       (cfg_theta0[0]),
    .cfg_inv_pitch    (cfg_inv_pitch[0]),
    .cfg_slope1       (cfg_slope1[0]),
    .cfg_slope2       (cfg_slope2[0]),
    .cfg_slope3       (cfg_slope3[0]),
    .cfg_background   (cfg_background[0]),
    .cfg_tag          (cfg_tag[0]),
    .run_tag          (run_tag[0]),
    .band_go          (band_go[0]),
    .seg_valid        (seg_valid[0]),
    .seg_data         (seg_data[0]),
    .seg_mask         (seg_mask[0]),
    .seg_word         (seg_word[0]),
    .seg_row          (seg_row[0]),
    .seg_band_end     (seg_band_end[0]),
    .seg_credit       (seg_credit[0]),
    .acc_valid        (acc_valid[0]),
    .acc_write        (acc_write[0]),
    .acc_half         (acc_half[0]),
    .acc_beam         (acc_beam[0]),
    .acc_word         (acc_word[0]),
    .acc_data         (acc_data[0]),
    .acc_rvalid       (acc_rvalid[0]),
    .acc_rdata        (acc_rdata[0]),
    .ready            (ready[0]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[3:0]),
    .scan_out         (scan_out[3:0])
  );

  converter u_converter_1 (
    .clk              (clk),
    .rst_n            (rst_n),
    .part_id          (2'd1),
    .cfg_width        (cfg_width[1]),
    .cfg_height       (cfg_height[1]),
    .cfg_apex_x       (cfg_apex_x[1]),
    .cfg_apex_y       (cfg_apex_y[1]),
    .cfg_radial_scale (cfg_radial_scale[1]),
    .cfg_theta0       (cfg_theta0[1]),
    .cfg_inv_pitch    (cfg_inv_pitch[1]),
    .cfg_slope1       (cfg_slope1[1]),
    .cfg_slope2       (cfg_slope2[1]),
    .cfg_slope3       (cfg_slope3[1]),
    .cfg_background   (cfg_background[1]),
    .cfg_tag          (cfg_tag[1]),
    .run_tag          (run_tag[1]),
    .band_go          (band_go[1]),
    .seg_valid        (seg_valid[1]),
    .seg_data         (seg_data[1]),
    .seg_mask         (seg_mask[1]),
    .seg_word         (seg_word[1]),
    .seg_row          (seg_row[1]),
    .seg_band_end     (seg_band_end[1]),
    .seg_credit       (seg_credit[1]),
    .acc_valid        (acc_valid[1]),
    .acc_write        (acc_write[1]),
    .acc_half         (acc_half[1]),
    .acc_beam         (acc_beam[1]),
    .acc_word         (acc_word[1]),
    .acc_data         (acc_data[1]),
    .acc_rvalid       (acc_rvalid[1]),
    .acc_rdata        (acc_rdata[1]),
    .ready            (ready[1]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[7:4]),
    .scan_out         (scan_out[7:4])
  );

  converter u_converter_2 (
    .clk              (clk),
    .rst_n            (rst_n),
    .part_id          (2'd2),
    .cfg_width        (cfg_width[2]),
    .cfg_height       (cfg_height[2]),
    .cfg_apex_x       (cfg_apex_x[2]),
    .cfg_apex_y       (cfg_apex_y[2]),
    .cfg_radial_scale (cfg_radial_scale[2]),
    .cfg_theta0       (cfg_theta0[2]),
    .cfg_inv_pitch    (cfg_inv_pitch[2]),
    .cfg_slope1       (cfg_slope1[2]),
    .cfg_slope2       (cfg_slope2[2]),
    .cfg_slope3       (cfg_slope3[2]),
    .cfg_background   (cfg_background[2]),
    .cfg_tag          (cfg_tag[2]),
    .run_tag          (run_tag[2]),
    .band_go          (band_go[2]),
    .seg_valid        (seg_valid[2]),
    .seg_data         (seg_data[2]),
    .seg_mask         (seg_mask[2]),
    .seg_word         (seg_word[2]),
    .seg_row          (seg_row[2]),
    .seg_band_end     (seg_band_end[2]),
    .seg_credit       (seg_credit[2]),
    .acc_valid        (acc_valid[2]),
    .acc_write        (acc_write[2]),
    .acc_half         (acc_half[2]),
    .acc_beam         (acc_beam[2]),
    .acc_word         (acc_word[2]),
    .acc_data         (acc_data[2]),
    .acc_rvalid       (acc_rvalid[2]),
    .acc_rdata        (acc_rdata[2]),
    .ready            (ready[2]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[11:8]),
    .scan_out         (scan_out[11:8])
  );

  converter u_converter_3 (
    .clk              (clk),
    .rst_n            (rst_n),
    .part_id          (2'd3),
    .cfg_width        (cfg_width[3]),
    .cfg_height       (cfg_height[3]),
    .cfg_apex_x       (cfg_apex_x[3]),
    .cfg_apex_y       (cfg_apex_y[3]),
    .cfg_radial_scale (cfg_radial_scale[3]),
    .cfg_theta0       (cfg_theta0[3]),
    .cfg_inv_pitch    (cfg_inv_pitch[3]),
    .cfg_slope1       (cfg_slope1[3]),
    .cfg_slope2       (cfg_slope2[3]),
    .cfg_slope3       (cfg_slope3[3]),
    .cfg_background   (cfg_background[3]),
    .cfg_tag          (cfg_tag[3]),
    .run_tag          (run_tag[3]),
    .band_go          (band_go[3]),
    .seg_valid        (seg_valid[3]),
    .seg_data         (seg_data[3]),
    .seg_mask         (seg_mask[3]),
    .seg_word         (seg_word[3]),
    .seg_row          (seg_row[3]),
    .seg_band_end     (seg_band_end[3]),
    .seg_credit       (seg_credit[3]),
    .acc_valid        (acc_valid[3]),
    .acc_write        (acc_write[3]),
    .acc_half         (acc_half[3]),
    .acc_beam         (acc_beam[3]),
    .acc_word         (acc_word[3]),
    .acc_data         (acc_data[3]),
    .acc_rvalid       (acc_rvalid[3]),
    .acc_rdata        (acc_rdata[3]),
    .ready            (ready[3]),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in[15:12]),
    .scan_out         (scan_out[15:12])
  );

  // the top's own chains are stitched in the layout
  logic [4:0] unused_scan_in;

  assign unused_scan_in = scan_in[20:16];
  assign scan_out[20:16] = '0;

  halibut_pass_through u_pass_through (
    .clk    (clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
