// Four-entry input queue for the segment words of one partition
//
// The partition sends only while it holds one of its four credits, so the
// queue never overflows and needs no full flag towards the port. Entries do
// not move: each has its own clock gate and is loaded straight from the port
// register, and the head is selected by the read pointer.
module halibut_segment_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [80:0] write_entry,
  output logic        head_valid,
  output logic [80:0] head_entry,
  input  logic        pop
);

  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [80:0] entry [4];

  // entries
  for (genvar i = 0; i < 4; i++) begin : g_entry
    logic        entry_clk;
    logic [80:0] value;

    clock_gate u_gate (
      .clk       (clk),
      .enable    (write_valid && write_pointer == i),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= write_entry;
    end

    assign entry[i] = value;
  end

  // pointers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (write_valid) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (write_valid && !pop) begin
        count <= count + 3'd1;
      end else if (pop && !write_valid) begin
        count <= count - 3'd1;
      end
    end
  end

  assign head_valid = count != 3'd0;
  assign head_entry = entry[read_pointer];

endmodule
