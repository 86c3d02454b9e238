// Access port of the converter partition
// An access is held in a clock-gated register from its arrival. The walker leaves a bubble
// in the cycle after the arrival, and a timer picks the cycle in which that bubble reaches
// the bank registers, so the access takes the banks with no other arbitration. A read-back
// returns bytes 0 to 3 of the word a fixed 20 cycles after acc_valid.
module converter_access (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [1:0]       part_id,

  input  logic             acc_valid,
  input  logic             acc_write,
  input  logic             acc_half,
  input  logic [6:0]       acc_beam,
  input  logic [6:0]       acc_word,
  input  logic [31:0]      acc_data,
  output logic             acc_rvalid,
  output logic [31:0]      acc_rdata,

  input  logic [3:0][31:0] read_data,

  output logic             access_bubble,
  output logic             access_go,
  output logic [1:0]       access_bank,
  output logic             access_write,
  output logic             access_half,
  output logic [9:0]       access_address,
  output logic [31:0]      access_data
);

  import converter_pkg::*;

  logic access_clk;
  logic valid_q;
  logic [6:0] beam_q;
  logic [6:0] word_q;
  logic [4:0] timer_q;

  // The gate also opens in reset, so that the write data is zero during the bank
  // clear. A register on a gated clock otherwise takes its asynchronous reset only
  // at an edge of rst_n, which a simulation that starts in reset never shows. The
  // other gated registers of the partition open in reset for the same reason.
  clock_gate u_access_gate (
    .clk       (clk),
    .enable    (acc_valid | !rst_n),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk or negedge rst_n) begin
    if (!rst_n) begin
      access_write <= 1'b0;
      access_half <= 1'b0;
      beam_q <= '0;
      word_q <= '0;
      access_data <= '0;
    end else begin
      access_write <= acc_write;
      access_half <= acc_half;
      beam_q <= acc_beam;
      word_q <= acc_word;
      access_data <= acc_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      timer_q <= '0;
    end else begin
      valid_q <= acc_valid;
      if (valid_q) begin
        timer_q <= 5'd1;
      end else if (timer_q == 5'(ACCESS_READ_COUNT)) begin
        timer_q <= '0;
      end else if (timer_q != 5'd0) begin
        timer_q <= timer_q + 5'd1;
      end
    end
  end

  assign access_bubble = valid_q;
  assign access_go = timer_q == 5'(ACCESS_BANK_COUNT);

  // slot (beam - 32p + 1) >> 2, address 112 * slot + word
  logic [7:0] held_beam;
  logic [3:0] slot;

  assign held_beam = {1'b0, beam_q} + 8'd1 - {1'b0, part_id, 5'd0};
  assign slot = 4'(held_beam >> 2);
  assign access_bank = beam_q[1:0];
  assign access_address = {slot, 6'd0} + {1'b0, slot, 5'd0} + {2'b00, slot, 4'd0} + {3'd0, word_q};

  // read-back
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_rvalid <= 1'b0;
      acc_rdata <= '0;
    end else begin
      acc_rvalid <= (timer_q == 5'(ACCESS_READ_COUNT)) & !access_write;
      if (timer_q == 5'(ACCESS_READ_COUNT)) begin
        acc_rdata <= read_data[access_bank];
      end
    end
  end

endmodule
