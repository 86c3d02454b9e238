// Row walker of the converter partition
// The walker steps through the partition's columns of each row, band by band, and issues at
// most one pixel a cycle into the mapper. Its three boundary sums are set up at the start of
// a frame while the previous frame drains from the pipeline, and then run two rows ahead of
// the issue, so a row change costs no cycle. A token that opens a queue entry (the first
// pixel of a segment word, or a band-end marker) needs a queue credit, and nothing is issued
// in the cycle after an access arrives, which leaves its bubble.
module converter_walker (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic [1:0]         part_id,

  // frame configuration from the top
  input  logic [5:0]         cfg_width,
  input  logic [6:0]         cfg_height,
  input  logic [12:0]        cfg_apex_x,
  input  logic [12:0]        cfg_apex_y,
  input  logic [19:0]        cfg_radial_scale,
  input  logic [15:0]        cfg_theta0,
  input  logic [15:0]        cfg_inv_pitch,
  input  logic [15:0]        cfg_slope1,
  input  logic [15:0]        cfg_slope2,
  input  logic [15:0]        cfg_slope3,
  input  logic [7:0]         cfg_background,
  input  logic               cfg_tag,

  input  logic               band_go,
  input  logic               bank_ready,
  input  logic               access_bubble,
  input  logic               credit_return,

  // loaded configuration for the later stages
  output logic [15:0]        theta0,
  output logic [15:0]        inv_pitch,
  output logic [19:0]        radial_scale,
  output logic [7:0]         background,
  output logic               run_tag,

  // token into the mapper
  output logic               issue_pixel,
  output logic               issue_close,
  output logic [2:0]         issue_lane,
  output logic signed [13:0] issue_dx,
  output logic signed [13:0] issue_dy,

  // queue entry reservation
  output logic               reserve,
  output logic               reserve_band_end,
  output logic [5:0]         reserve_word,
  output logic [1:0]         reserve_row
);

  import converter_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    INIT,
    ROW,
    MARK,
    BAND
  } state_t;

  localparam int SUM_W = 29;
  localparam logic [4:0] LAST_HORNER = 5'd12;
  localparam logic [4:0] ROUND_STEP = 5'd13;
  localparam logic [4:0] FIRST_ROW_STEP = 5'd16;

  state_t state_q;
  logic [4:0] step_q;
  logic [6:0] band_q;
  logic [1:0] grants_q;
  logic band_go_q;
  logic [2:0] credits_q;
  logic [4:0] drain_q;

  logic [5:0] width_q;
  logic [6:0] height_q;
  logic [12:0] apex_x_q;
  logic [12:0] apex_y_q;
  logic [15:0] slope_q [3];
  logic config_load;
  logic stage_load;
  logic config_clk;
  logic stage_clk;

  logic signed [SUM_W-1:0] sum_q [3];
  logic [9:0] limit_q [3];
  logic [9:0] next_start_q;
  logic [9:0] next_end_q;

  logic [9:0] column_q;
  logic [9:0] end_q;
  logic first_q;
  logic [1:0] row_q;
  logic signed [13:0] dx_q;
  logic signed [13:0] dy_q;

  // Frame configuration in two groups. The walker's own fields are loaded when the frame is
  // granted, the fields of the later stages and the tag only when the previous frame has left
  // the pipeline. The top holds the configuration until the tag changes, so both groups see
  // the same values.
  clock_gate u_config_gate (
    .clk       (clk),
    .enable    (config_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      width_q <= '0;
      height_q <= '0;
      apex_x_q <= '0;
      apex_y_q <= '0;
      slope_q[0] <= '0;
      slope_q[1] <= '0;
      slope_q[2] <= '0;
    end else begin
      width_q <= cfg_width;
      height_q <= cfg_height;
      apex_x_q <= cfg_apex_x;
      apex_y_q <= cfg_apex_y;
      slope_q[0] <= cfg_slope1;
      slope_q[1] <= cfg_slope2;
      slope_q[2] <= cfg_slope3;
    end
  end

  clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (stage_load | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk or negedge rst_n) begin
    if (!rst_n) begin
      radial_scale <= '0;
      theta0 <= '0;
      inv_pitch <= '0;
      background <= '0;
    end else begin
      radial_scale <= cfg_radial_scale;
      theta0 <= cfg_theta0;
      inv_pitch <= cfg_inv_pitch;
      background <= cfg_background;
    end
  end

  // The tag stays on the free-running clock. A register on a gated clock takes
  // its asynchronous reset only at an edge of rst_n, which a simulation that
  // starts in reset never shows, and a stale tag would stop the first frame.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_tag <= 1'b0;
    end else if (stage_load) begin
      run_tag <= cfg_tag;
    end
  end

  logic [9:0] frame_width;
  assign frame_width = {1'b0, width_q, 3'b000} + 10'd8;

  // issue decision
  logic has_pixel;
  logic last_pixel;
  logic opens_word;
  logic closes_word;
  logic credit_ok;
  logic pixel_go;
  logic marker_go;
  logic row_done;
  logic band_start;
  logic first_row;
  logic load_row;
  logic last_band;
  logic advance;

  assign has_pixel = column_q != end_q;
  assign last_pixel = (column_q + 10'd1) == end_q;
  assign opens_word = first_q | (column_q[2:0] == 3'd0);
  assign closes_word = (column_q[2:0] == 3'd7) | last_pixel;
  assign credit_ok = (credits_q != 3'd0) | credit_return;
  assign last_band = band_q == height_q;

  assign pixel_go = (state_q == ROW) & has_pixel & !access_bubble & (!opens_word | credit_ok);
  assign marker_go = (state_q == MARK) & !access_bubble & credit_ok;
  assign row_done = (state_q == ROW) & (has_pixel ? (pixel_go & last_pixel) : 1'b1);
  assign band_start = (grants_q != 2'd0) & (((state_q == MARK) & marker_go & !last_band) | (state_q == BAND));
  assign first_row = (state_q == INIT) & (step_q == FIRST_ROW_STEP) & (drain_q == 5'd0);
  assign load_row = (row_done & (row_q != 2'd3)) | band_start | first_row;
  assign config_load = (state_q == IDLE) & bank_ready & (grants_q != 2'd0);
  assign stage_load = first_row;

  assign issue_pixel = pixel_go;
  assign issue_close = marker_go | (pixel_go & closes_word);
  assign issue_lane = column_q[2:0];
  assign issue_dx = dx_q;
  assign issue_dy = dy_q;

  assign reserve = (pixel_go & opens_word) | marker_go;
  assign reserve_band_end = marker_go;
  assign reserve_word = marker_go ? 6'd0 : column_q[8:3];
  assign reserve_row = marker_go ? 2'd0 : row_q;

  // state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      step_q <= '0;
      band_q <= '0;
    end else begin
      case (state_q)
        IDLE: begin
          if (config_load) begin
            state_q <= INIT;
            step_q <= '0;
            band_q <= '0;
          end
        end
        INIT: begin
          if (step_q != FIRST_ROW_STEP) begin
            step_q <= step_q + 5'd1;
          end
          if (first_row) begin
            state_q <= ROW;
          end
        end
        ROW: begin
          if (row_done & (row_q == 2'd3)) begin
            state_q <= MARK;
          end
        end
        MARK: begin
          if (marker_go) begin
            if (last_band) begin
              state_q <= IDLE;
            end else begin
              band_q <= band_q + 7'd1;
              state_q <= band_start ? ROW : BAND;
            end
          end
        end
        default: begin
          if (band_start) begin
            state_q <= ROW;
          end
        end
      endcase
    end
  end

  // grants, queue credits and drain count
  logic grant_taken;
  assign grant_taken = config_load | band_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      band_go_q <= 1'b0;
      grants_q <= '0;
      credits_q <= 3'(QUEUE_DEPTH);
      drain_q <= '0;
    end else begin
      band_go_q <= band_go;
      grants_q <= grants_q + {1'b0, band_go_q} - {1'b0, grant_taken};
      credits_q <= credits_q + {2'b00, credit_return} - {2'b00, reserve};
      if (pixel_go | marker_go) begin
        drain_q <= 5'(DRAIN_CYCLES);
      end else if (drain_q != 5'd0) begin
        drain_q <= drain_q - 5'd1;
      end
    end
  end

  // boundary sums: shift-and-add set-up, rounding constant, then one row a step
  logic apex_y_bit;
  logic signed [SUM_W-1:0] apex_x_term;
  logic signed [SUM_W-1:0] sum_next [3];
  logic [3:0] bit_index;
  logic [15:0] apex_y_bits;

  // the step count runs past 12 after the set-up, so the bit select is padded
  assign bit_index = 4'd12 - step_q[3:0];
  assign apex_y_bits = {3'b000, apex_y_q};
  assign apex_y_bit = apex_y_bits[bit_index];
  assign apex_x_term = SUM_W'(signed'(apex_x_q));
  assign advance = ((state_q == INIT) & (step_q > ROUND_STEP) & (step_q < FIRST_ROW_STEP)) | load_row;

  for (genvar k = 0; k < 3; k++) begin : g_sum
    logic signed [SUM_W-1:0] slope_term;
    assign slope_term = SUM_W'(signed'(slope_q[k]));

    always_comb begin
      sum_next[k] = sum_q[k];
      if ((state_q == INIT) & (step_q == 5'd0)) begin
        sum_next[k] = apex_x_term + (apex_y_bit ? slope_term : '0);
      end else if ((state_q == INIT) & (step_q <= LAST_HORNER)) begin
        sum_next[k] = (sum_q[k] <<< 1) - (apex_y_bit ? slope_term : '0);
      end else if ((state_q == INIT) & (step_q == ROUND_STEP)) begin
        sum_next[k] = sum_q[k] + SUM_W'(16383);
      end else if (advance) begin
        sum_next[k] = sum_q[k] + (slope_term <<< 2);
      end
    end

    // clamp of the rounded boundary to the row
    logic signed [14:0] raw;
    logic [9:0] clamped;
    assign raw = sum_q[k][SUM_W-1:14];

    always_comb begin
      if (raw[14]) begin
        clamped = '0;
      end else if (raw[13:0] > {4'b0000, frame_width}) begin
        clamped = frame_width;
      end else begin
        clamped = raw[9:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sum_q[k] <= '0;
        limit_q[k] <= '0;
      end else begin
        sum_q[k] <= sum_next[k];
        if (advance) begin
          limit_q[k] <= clamped;
        end
      end
    end
  end

  // segment of this partition: running maximum of the clamped boundaries
  logic [9:0] bound_2;
  logic [9:0] bound_3;
  logic [9:0] start_next;
  logic [9:0] end_next;

  assign bound_2 = (limit_q[1] > limit_q[0]) ? limit_q[1] : limit_q[0];
  assign bound_3 = (limit_q[2] > bound_2) ? limit_q[2] : bound_2;

  always_comb begin
    case (part_id)
      2'd0: begin
        start_next = '0;
        end_next = limit_q[0];
      end
      2'd1: begin
        start_next = limit_q[0];
        end_next = bound_2;
      end
      2'd2: begin
        start_next = bound_2;
        end_next = bound_3;
      end
      default: begin
        start_next = bound_3;
        end_next = frame_width;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_start_q <= '0;
      next_end_q <= '0;
    end else if (advance) begin
      next_start_q <= start_next;
      next_end_q <= end_next;
    end
  end

  // current row
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
      end_q <= '0;
      first_q <= 1'b0;
      row_q <= '0;
      dx_q <= '0;
      dy_q <= '0;
    end else begin
      if ((state_q == INIT) & (step_q == 5'd0)) begin
        dy_q <= -14'(signed'(apex_y_q));
      end else if (load_row & !first_row) begin
        dy_q <= dy_q + 14'sd4;
      end

      if (load_row) begin
        column_q <= next_start_q;
        end_q <= next_end_q;
        first_q <= 1'b1;
        row_q <= (band_start | first_row) ? 2'd0 : row_q + 2'd1;
        dx_q <= signed'({2'b00, next_start_q, 2'b00}) - 14'(signed'(apex_x_q));
      end else if (pixel_go) begin
        column_q <= column_q + 10'd1;
        first_q <= 1'b0;
        dx_q <= dx_q + 14'sd4;
      end
    end
  end

endmodule
