// Pass-through bus: two register stages without reset or stall
module halibut_pass_through (
  input  logic         clk,
  input  logic [143:0] pt_in,
  output logic [143:0] pt_out
);

  logic [143:0] middle;

  // the stages are placed a third and two thirds of the way up the spine
  always_ff @(posedge clk) begin
    middle <= pt_in;
    pt_out <= middle;
  end

endmodule
