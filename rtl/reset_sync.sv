// Reset synchronizer: asynchronous assertion, release after two clock edges
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync,
  output logic rst_n_mask
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // in scan mode the reset pin drives the registers directly, so it stays controllable
  assign rst_n_sync = scan_mode ? rst_n : stage2;

  // The mask on an output takes stage2 itself, so that no path runs from the
  // reset pin to the output through the scan-mode bypass.
  assign rst_n_mask = stage2;

endmodule
