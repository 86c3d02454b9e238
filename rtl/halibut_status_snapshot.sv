// Status counters and the status snapshot from the core to the ring domain
//
// The core counts dropped quads, sent frames and hazard waits, loads a
// snapshot of them with the bank and RUN state, and raises a request. The
// ring side strobes the snapshot into its status registers on the rising
// request and returns the acknowledge, and a new snapshot follows as soon as
// the handshake is idle. The handshake runs on the core reset on both sides,
// so the status registers keep their last values through a core reset.
// Both sides take that reset at clock edges, and no snapshot is taken or
// stored while it is asserted.
module halibut_status_snapshot (
  // core side
  input  logic        clk,
  input  logic        clear_n,
  input  logic        scan_en,
  input  logic        banks_ready,
  input  logic        run,
  input  logic        dropped_event,
  input  logic        frame_event,
  input  logic        hazard_event,

  // ring side
  input  logic        ring_clk,
  input  logic        ring_core_clear_n,
  output logic        status_load,
  output logic [25:0] snapshot
);

  logic [7:0] dropped;
  logic [7:0] frames;
  logic [7:0] hazards;
  logic       request;
  logic       core_acknowledge;
  logic       start;
  logic       snapshot_clk;
  logic       ring_request;
  logic       acknowledge;

  // counters
  always_ff @(posedge clk) begin
    if (!clear_n) begin
      dropped <= '0;
      frames <= '0;
      hazards <= '0;
    end else begin
      if (dropped_event && dropped != 8'hFF) begin
        dropped <= dropped + 8'd1;
      end
      if (frame_event) begin
        frames <= frames + 8'd1;
      end
      if (hazard_event && hazards != 8'hFF) begin
        hazards <= hazards + 8'd1;
      end
    end
  end

  // core side of the handshake
  sync_2ff u_acknowledge_sync (
    .clk     (clk),
    .clear_n (clear_n),
    .d       (acknowledge),
    .q       (core_acknowledge)
  );

  // The counters and banks_ready can change at the edge where the reset
  // arrives, since they follow registers that it clears asynchronously, so a
  // snapshot taken then can be torn. Its request lasts a cycle or two, and the
  // ring side has seen the reset before it could store the snapshot.
  assign start = !request && !core_acknowledge && clear_n;

  always_ff @(posedge clk) begin
    if (!clear_n) begin
      request <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
    end else if (core_acknowledge) begin
      request <= 1'b0;
    end
  end

  clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot <= {hazards, frames, dropped, run, banks_ready};
  end

  // ring side of the handshake
  sync_2ff u_request_sync (
    .clk     (ring_clk),
    .clear_n (ring_core_clear_n),
    .d       (request),
    .q       (ring_request)
  );

  assign status_load = ring_request && !acknowledge && ring_core_clear_n;

  always_ff @(posedge ring_clk) begin
    if (!ring_core_clear_n) begin
      acknowledge <= 1'b0;
    end else begin
      acknowledge <= ring_request;
    end
  end

endmodule
