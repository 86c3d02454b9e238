// Reset synchronizer for synchronous clears: assertion and release at clock edges
module reset_sync_clear (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic clear_n
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
    end
  end

  // Only the first stage clears asynchronously, so the output falls at the
  // first edge after the reset falls and rises at the second edge after it
  // is released, like the output of reset_sync.
  always_ff @(posedge clk) begin
    stage2 <= stage1;
  end

  // in scan mode the reset pin drives the registers directly, so it stays controllable
  assign clear_n = scan_mode ? rst_n : stage2;

endmodule
