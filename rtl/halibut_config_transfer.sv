// Configuration transfer from the ring domain to the core
//
// A four-phase handshake carries a copy of the configuration registers, which
// the ring side holds until the acknowledge has come back and fallen again.
// A commit in the meantime leaves a transfer pending, and the next one starts
// once the handshake is idle. The core takes the copy into the next
// configuration on the rising request. The ring side runs on the core reset
// brought into ring_clk, which marks a transfer pending, so every core reset
// is followed by a fresh transfer. The ring reset drops a pending transfer
// and never cuts one short. Every register here takes its resets at clock
// edges.
module halibut_config_transfer #(
  parameter logic [277:0] CONFIG_RESET = '0
) (
  // ring side
  input  logic         ring_clk,
  input  logic         ring_core_clear_n,
  input  logic         ring_clear_n,
  input  logic         commit,
  input  logic [277:0] configuration,
  output logic         transfer_busy,

  // core side
  input  logic         clk,
  input  logic         clear_n,
  output logic [277:0] next_configuration,

  input  logic         scan_en
);

  logic         settled;
  logic         request;
  logic         ring_acknowledge;
  logic         start;
  logic         copy_clk;
  logic [277:0] copy;
  logic         core_request;
  logic         acknowledge;
  logic         load;
  logic         next_clk;

  // ring side, with pending kept inverted (settled) so that the reset sets it
  assign start = !settled && !request && !ring_acknowledge && ring_clear_n;
  assign transfer_busy = !settled || request || ring_acknowledge;

  sync_2ff u_acknowledge_sync (
    .clk     (ring_clk),
    .clear_n (ring_core_clear_n),
    .d       (acknowledge),
    .q       (ring_acknowledge)
  );

  // The ring reset drops a pending transfer rather than let it start from the
  // registers that it clears, and it leaves a transfer in flight alone.
  always_ff @(posedge ring_clk) begin
    if (!ring_core_clear_n) begin
      settled <= 1'b0;
      request <= 1'b0;
    end else begin
      if (!ring_clear_n) begin
        settled <= 1'b1;
      end else if (commit) begin
        settled <= 1'b0;
      end else if (start) begin
        settled <= 1'b1;
      end
      if (start) begin
        request <= 1'b1;
      end else if (ring_acknowledge) begin
        request <= 1'b0;
      end
    end
  end

  clock_gate u_copy_gate (
    .clk       (ring_clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy <= configuration;
  end

  // core side
  sync_2ff u_request_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (request),
    .q       (core_request)
  );

  assign load = core_request && !acknowledge;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= core_request;
    end
  end

  clock_gate u_next_gate (
    .clk       (clk),
    .enable    (!clear_n || load),
    .scan_en   (scan_en),
    .gated_clk (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!clear_n) begin
      next_configuration <= CONFIG_RESET;
    end else begin
      next_configuration <= copy;
    end
  end

endmodule
