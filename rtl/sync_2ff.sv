// Two-flop synchronizer for one level signal
//
// The clear is synchronous, so a reset's assertion changes the output only at
// a clock edge and never in the middle of the receiving register's window.
module sync_2ff (
  input  logic clk,
  input  logic clear_n,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      stage1 <= 1'b0;
      q <= 1'b0;
    end else begin
      stage1 <= d;
      q <= stage1;
    end
  end

endmodule
