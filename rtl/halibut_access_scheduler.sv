// Access scheduler: bank accesses of the quads, at most one per partition in 20 cycles
//
// All accesses are issued at one tick every 20 cycles, so each partition sees
// at most one access per tick and the two copies of a boundary write go out
// together. A quad becomes job A with its read-back to the owner, is blended
// when the data returns, and writes the low half of word q at a later tick
// with the blend result.
// It then moves to job B, which writes the high half of word q-1 at the tick
// after. At a tick B writes first, A writes if its partitions are not taken,
// and the head quad reads if its owner is still free and A is leaving.
module halibut_access_scheduler (
  input  logic         clk,
  input  logic         rst_n,

  // head quad
  input  logic         head_valid,
  input  logic         head_hazard,
  input  logic [6:0]   head_beam,
  input  logic [6:0]   head_quad,
  input  logic [31:0]  head_data,
  input  logic         head_bypass,
  output logic         head_start,

  // jobs in flight
  output logic [1:0]   flight_valid,
  output logic [13:0]  flight_beam,
  output logic [13:0]  flight_quad,

  // read-back and blend
  input  logic [3:0]   port_read_valid,
  input  logic [127:0] port_read_data,
  output logic         read_valid,
  output logic [31:0]  read_data,
  output logic [31:0]  job_data,
  output logic         job_bypass,
  input  logic         result_valid,
  input  logic [31:0]  result,

  // accesses, one set a partition
  output logic [3:0]   access_valid,
  output logic [3:0]   access_write,
  output logic [3:0]   access_half,
  output logic [27:0]  access_beam,
  output logic [27:0]  access_word,
  output logic [127:0] access_data
);

  logic [4:0]  phase;
  logic        tick;
  logic        a_valid;
  logic        a_ready;
  logic [6:0]  a_beam;
  logic [6:0]  a_quad;
  logic [31:0] a_data;
  logic        a_bypass;
  logic        b_valid;
  logic [6:0]  b_beam;
  logic [6:0]  b_quad;
  logic [31:0] b_data;
  logic [3:0]  a_set;
  logic [3:0]  b_set;
  logic [3:0]  head_owner;
  logic [3:0]  taken;
  logic        b_go;
  logic        a_go;
  logic        read_go;

  // owner and the partitions that hold a copy
  function automatic logic [3:0] holders(input logic [6:0] beam);
    logic [3:0] owner;
    owner = 4'b0001 << beam[6:5];
    holders = owner;
    if (beam[4:0] == 5'd31) begin
      holders = holders | (owner << 1);
    end
    if (beam[4:1] == 4'd0) begin
      holders = holders | (owner >> 1);
    end
  endfunction

  // access tick
  // phase counts 0 to ACCESS_SPACING - 1, and the registered tick is high in
  // the cycle in which phase is at its last value
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= '0;
      tick <= 1'b0;
    end else begin
      tick <= phase == 5'(halibut_pkg::ACCESS_SPACING - 2);
      if (phase == 5'(halibut_pkg::ACCESS_SPACING - 1)) begin
        phase <= '0;
      end else begin
        phase <= phase + 5'd1;
      end
    end
  end

  // decisions at the tick
  assign a_set = holders(a_beam);
  assign b_set = holders(b_beam);
  assign head_owner = 4'b0001 << head_beam[6:5];

  assign b_go = tick && b_valid;
  assign a_go = tick && a_valid && a_ready && !(b_valid && (a_set & b_set) != 4'b0000);
  assign taken = (b_go ? b_set : 4'b0000) | (a_go ? a_set : 4'b0000);
  assign read_go = tick && head_valid && !head_hazard && (!a_valid || a_go) && (head_owner & taken) == 4'b0000;
  assign head_start = read_go;

  // jobs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      a_ready <= 1'b0;
      b_valid <= 1'b0;
    end else begin
      if (b_go) begin
        b_valid <= 1'b0;
      end
      if (a_go) begin
        a_valid <= 1'b0;
        b_valid <= a_quad != 7'd0;
      end
      if (read_go) begin
        a_valid <= 1'b1;
        a_ready <= 1'b0;
      end else if (result_valid) begin
        a_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (read_go) begin
      a_beam <= head_beam;
      a_quad <= head_quad;
      a_data <= head_data;
      a_bypass <= head_bypass;
    end
    if (a_go) begin
      b_beam <= a_beam;
      b_quad <= a_quad;
      b_data <= result;
    end
  end

  assign flight_valid = {b_valid, a_valid};
  assign flight_beam = {b_beam, a_beam};
  assign flight_quad = {b_quad, a_quad};

  // read-back from the owner of job A
  assign read_valid = port_read_valid[a_beam[6:5]];
  assign read_data = port_read_data[32*a_beam[6:5] +: 32];
  assign job_data = a_data;
  assign job_bypass = a_bypass;

  // accesses
  for (genvar p = 0; p < 4; p++) begin : g_access
    logic high_write;
    logic low_write;
    logic read_back;

    assign high_write = b_go && b_set[p];
    assign low_write = a_go && a_set[p];
    assign read_back = read_go && head_owner[p];

    assign access_valid[p] = high_write || low_write || read_back;
    assign access_write[p] = !read_back;
    assign access_half[p] = high_write;
    assign access_beam[7*p +: 7] = high_write ? b_beam : low_write ? a_beam : head_beam;
    assign access_word[7*p +: 7] = high_write ? b_quad - 7'd1 : low_write ? a_quad : head_quad;
    assign access_data[32*p +: 32] = high_write ? b_data : result;
  end

endmodule
