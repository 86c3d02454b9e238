// Beam port: skid buffer, range check and hazard check
//
// Quads enter a head register with one skid register behind it, so
// beam_ready comes from a flop and depends on no other port. A head above
// quad 111 is dropped at once. Any other head
// waits for the scheduler, and while its beam and quad match a job between
// read-back and last write it is held as a hazard, counted once per quad.
module halibut_beam_port (
  input  logic        clk,
  input  logic        rst_n,

  // beam port
  input  logic        beam_valid,
  output logic        beam_ready,
  input  logic [31:0] beam_data,
  input  logic [6:0]  beam_index,
  input  logic [6:0]  beam_quad,
  input  logic        banks_ready,

  // head quad
  output logic        head_valid,
  output logic [6:0]  head_beam,
  output logic [6:0]  head_quad,
  output logic [31:0] head_data,
  output logic        head_hazard,
  input  logic        head_start,
  output logic        take,
  output logic        drop,

  // jobs in flight
  input  logic [1:0]  flight_valid,
  input  logic [13:0] flight_beam,
  input  logic [13:0] flight_quad,

  output logic        hazard_event
);

  logic        head_full;
  logic        skid_full;
  logic [45:0] skid;
  logic        accept;
  logic        advance;
  logic        skid_next;
  logic        counted;
  logic [1:0]  match;

  // range check
  assign drop = head_full && head_quad >= 7'd112;
  assign head_valid = head_full && !drop;
  assign take = head_start || drop;

  // skid buffer
  assign accept = beam_valid && beam_ready;
  assign advance = !head_full || take;
  assign skid_next = !advance && (skid_full || accept);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_full <= 1'b0;
      skid_full <= 1'b0;
      beam_ready <= 1'b0;
    end else begin
      if (advance) begin
        head_full <= skid_full || accept;
      end
      skid_full <= skid_next;
      beam_ready <= banks_ready && !skid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      {head_quad, head_beam, head_data} <= skid_full ? skid : {beam_quad, beam_index, beam_data};
    end
    if (accept) begin
      skid <= {beam_quad, beam_index, beam_data};
    end
  end

  // hazard check
  for (genvar j = 0; j < 2; j++) begin : g_match
    assign match[j] = flight_valid[j] && flight_beam[7*j +: 7] == head_beam
                      && flight_quad[7*j +: 7] == head_quad;
  end

  assign head_hazard = head_valid && match != 2'b00;
  assign hazard_event = head_hazard && !counted;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counted <= 1'b0;
    end else if (advance) begin
      counted <= 1'b0;
    end else if (hazard_event) begin
      counted <= 1'b1;
    end
  end

endmodule
