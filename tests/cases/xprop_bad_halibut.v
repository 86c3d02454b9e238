// Deliberate bad input for the X check: the reset bypass multiplexer has its select
// left open, so the core reset and beam_ready go unknown for two cycles after rst_n is released
module halibut (
  input          clk,
  input          rst_n,
  input          beam_valid,
  output         beam_ready,
  input  [31:0]  beam_data,
  input  [6:0]   beam_index,
  input  [6:0]   beam_quad,
  input          ring_clk,
  input          ring_rst_n,
  input  [7:0]   ring_in,
  output [7:0]   ring_out,
  output         pix_valid,
  input          pix_ready,
  output [63:0]  pix_data,
  output         pix_first,
  output         pix_last,
  input  [143:0] pt_in,
  output [143:0] pt_out,
  input          scan_en,
  input          scan_mode,
  input  [20:0]  scan_in,
  output [20:0]  scan_out
);
  wire one;
  wire zero;
  wire stage1;
  wire stage2;
  wire open_select;
  wire core_rst_n;

  sg13g2_tiehi tie_one (.L_HI(one));
  sg13g2_tielo tie_zero (.L_LO(zero));

  sg13g2_dfrbpq_1 sync_stage1 (.CLK(clk), .D(one), .RESET_B(rst_n), .Q(stage1));
  sg13g2_dfrbpq_1 sync_stage2 (.CLK(clk), .D(stage1), .RESET_B(rst_n), .Q(stage2));
  sg13g2_mux2_1 reset_bypass (.A0(stage2), .A1(rst_n), .S(open_select), .X(core_rst_n));
  sg13g2_dfrbpq_1 ready_q (.CLK(clk), .D(one), .RESET_B(core_rst_n), .Q(beam_ready));

  assign pix_valid = zero;
  assign pix_first = zero;
  assign pix_last = zero;
  assign ring_out = {8{zero}};
  assign scan_out = {21{zero}};
  assign pix_data = {64{zero}};
  assign pt_out = {144{zero}};
endmodule
