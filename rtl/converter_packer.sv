// Packer and output queue of the converter partition
// The walker reserves a queue entry, with its word, row and band-end flag, when it issues the
// first pixel of a segment word or a band-end marker. Pixels are written into the bytes of
// the oldest open entry as they leave the lateral filter, and a closing token completes it.
// Complete entries leave in order, one a cycle while a segment credit is held, and each
// departure returns a queue credit to the walker.
module converter_packer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reserve,
  input  logic        reserve_band_end,
  input  logic [5:0]  reserve_word,
  input  logic [1:0]  reserve_row,

  input  logic        token_pixel,
  input  logic        token_close,
  input  logic [2:0]  token_lane,
  input  logic [7:0]  pixel,

  input  logic        seg_credit,
  output logic        credit_return,

  output logic        seg_valid,
  output logic [63:0] seg_data,
  output logic [7:0]  seg_mask,
  output logic [5:0]  seg_word,
  output logic [1:0]  seg_row,
  output logic        seg_band_end
);

  import converter_pkg::*;

  localparam int DEPTH = QUEUE_DEPTH;
  localparam logic [2:0] LAST = 3'(DEPTH - 1);

  logic [2:0] reserve_pointer_q;
  logic [2:0] fill_pointer_q;
  logic [2:0] head_pointer_q;
  logic [2:0] seg_credits_q;
  logic seg_credit_q;

  logic [63:0] entry_data [DEPTH];
  logic [7:0] entry_mask [DEPTH];
  logic [5:0] entry_word [DEPTH];
  logic [1:0] entry_row [DEPTH];
  logic entry_band_end [DEPTH];
  logic [DEPTH-1:0] complete_q;

  // head entry, read out by pointer compare because the depth is no power of two
  logic head_complete;
  logic [63:0] head_data;
  logic [7:0] head_mask;
  logic [5:0] head_word;
  logic [1:0] head_row;
  logic head_band_end;

  always_comb begin
    head_complete = 1'b0;
    head_data = '0;
    head_mask = '0;
    head_word = '0;
    head_row = '0;
    head_band_end = 1'b0;
    for (int e = 0; e < DEPTH; e++) begin
      if (head_pointer_q == 3'(e)) begin
        head_complete = complete_q[e];
        head_data = entry_data[e];
        head_mask = entry_mask[e];
        head_word = entry_word[e];
        head_row = entry_row[e];
        head_band_end = entry_band_end[e];
      end
    end
  end

  logic pop;
  assign pop = head_complete & (seg_credits_q != 3'd0);
  assign credit_return = pop;

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    return (pointer == LAST) ? 3'd0 : pointer + 3'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reserve_pointer_q <= '0;
      fill_pointer_q <= '0;
      head_pointer_q <= '0;
      seg_credit_q <= 1'b0;
      seg_credits_q <= 3'(SEGMENT_CREDITS);
    end else begin
      if (reserve) begin
        reserve_pointer_q <= next_pointer(reserve_pointer_q);
      end
      if (token_close) begin
        fill_pointer_q <= next_pointer(fill_pointer_q);
      end
      if (pop) begin
        head_pointer_q <= next_pointer(head_pointer_q);
      end
      seg_credit_q <= seg_credit;
      seg_credits_q <= seg_credits_q + {2'b00, seg_credit_q} - {2'b00, pop};
    end
  end

  // entries
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    localparam logic [2:0] INDEX = 3'(e);
    logic reserve_here;
    logic fill_here;
    logic fields_clk;
    logic [7:0] mask_q;
    logic [5:0] word_q;
    logic [1:0] row_q;
    logic band_end_q;

    assign entry_mask[e] = mask_q;
    assign entry_word[e] = word_q;
    assign entry_row[e] = row_q;
    assign entry_band_end[e] = band_end_q;

    assign reserve_here = reserve & (reserve_pointer_q == INDEX);
    assign fill_here = fill_pointer_q == INDEX;

    clock_gate u_fields_gate (
      .clk       (clk),
      .enable    (reserve_here | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (fields_clk)
    );

    always_ff @(posedge fields_clk or negedge rst_n) begin
      if (!rst_n) begin
        word_q <= '0;
        row_q <= '0;
        band_end_q <= 1'b0;
      end else begin
        word_q <= reserve_word;
        row_q <= reserve_row;
        band_end_q <= reserve_band_end;
      end
    end

    for (genvar i = 0; i < 8; i++) begin : g_lane
      logic lane_clk;
      logic [7:0] lane_q;

      assign entry_data[e][8*i +: 8] = lane_q;

      clock_gate u_lane_gate (
        .clk       (clk),
        .enable    ((token_pixel & fill_here & (token_lane == 3'(i))) | !rst_n),
        .scan_en   (scan_en),
        .gated_clk (lane_clk)
      );

      always_ff @(posedge lane_clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_q <= '0;
        end else begin
          lane_q <= pixel;
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        mask_q <= '0;
        complete_q[e] <= 1'b0;
      end else begin
        if (reserve_here) begin
          mask_q <= '0;
        end else if (token_pixel & fill_here) begin
          mask_q <= mask_q | (8'd1 << token_lane);
        end
        if (token_close & fill_here) begin
          complete_q[e] <= 1'b1;
        end else if (pop & (head_pointer_q == INDEX)) begin
          complete_q[e] <= 1'b0;
        end
      end
    end
  end

  // segment port registers
  logic output_clk;

  clock_gate u_output_gate (
    .clk       (clk),
    .enable    (pop | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_data <= '0;
      seg_mask <= '0;
      seg_word <= '0;
      seg_row <= '0;
      seg_band_end <= 1'b0;
    end else begin
      seg_data <= head_data;
      seg_mask <= head_mask;
      seg_word <= head_word;
      seg_row <= head_row;
      seg_band_end <= head_band_end;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_valid <= 1'b0;
    end else begin
      seg_valid <= pop;
    end
  end

endmodule
