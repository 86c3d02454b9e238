// Segment gather: partition queues into the two row stores
//
// Each partition's words wait in a queue of four, and every pop returns one
// credit. A partition fills the stores in band order, so its target store is a
// single bit that flips at each of its band-end markers. One queue head a
// cycle is written under its byte mask, and a marker writes with mask 0 and
// only counts. A store is full when all four markers of its band have been
// counted, and the stream then reads it on the same port.
module halibut_segment_gather (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // partition ports
  input  logic [3:0]   segment_valid,
  input  logic [323:0] segment_entry,
  output logic [3:0]   credit,

  // band state
  output logic [1:0]   store_full,
  input  logic         store_freed,
  input  logic         freed_store,

  // stream reads
  input  logic         read_enable,
  input  logic         read_store,
  input  logic [7:0]   read_address,
  output logic [63:0]  read_data_0,
  output logic [63:0]  read_data_1
);

  logic [3:0]  head_valid;
  logic [80:0] head_entry [4];
  logic [3:0]  pop;
  logic [3:0]  target_store;
  logic [2:0]  markers [2];
  logic [3:0]  select;
  logic        write_go;
  logic        write_store;
  logic [80:0] write_entry;
  logic [63:0] bit_mask;
  logic [63:0] read_data [2];

  // input queues
  for (genvar p = 0; p < 4; p++) begin : g_queue
    halibut_segment_queue u_queue (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .write_valid (segment_valid[p]),
      .write_entry (segment_entry[81*p +: 81]),
      .head_valid  (head_valid[p]),
      .head_entry  (head_entry[p]),
      .pop         (pop[p])
    );
  end

  // One write a cycle is enough, as all partitions fill one store while the
  // other streams. Lowest partition first.
  always_comb begin
    select = '0;
    write_store = target_store[3];
    write_entry = head_entry[3];
    for (int p = 3; p >= 0; p--) begin
      if (head_valid[p]) begin
        select = 4'b0001 << p;
        write_store = target_store[p];
        write_entry = head_entry[p];
      end
    end
  end

  assign write_go = head_valid != 4'b0000;
  assign pop = select;
  assign credit = pop;

  // band bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      target_store <= '0;
      markers[0] <= '0;
      markers[1] <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        if (pop[p] && head_entry[p][80]) begin
          target_store[p] <= !target_store[p];
        end
      end
      for (int s = 0; s < 2; s++) begin
        if (store_freed && freed_store == s[0]) begin
          markers[s] <= '0;
        end else if (write_go && write_store == s[0] && write_entry[80]) begin
          markers[s] <= markers[s] + 3'd1;
        end
      end
    end
  end

  assign store_full = {markers[1][2], markers[0][2]};

  // row stores
  for (genvar i = 0; i < 8; i++) begin : g_byte
    assign bit_mask[8*i +: 8] = {8{write_entry[64 + i]}};
  end

  for (genvar s = 0; s < 2; s++) begin : g_store
    logic writing;
    logic reading;

    assign writing = write_go && write_store == s;
    assign reading = read_enable && read_store == s;

    row_store_sram u_sram (
      .clk        (clk),
      .enable     (writing || reading),
      .write      (writing),
      .address    (writing ? write_entry[79:72] : read_address),
      .write_data (write_entry[63:0]),
      .write_mask (bit_mask),
      .read_data  (read_data[s])
    );

    // the stream only reads a full store, and no queue head targets one
    assert property (@(posedge clk) disable iff (!rst_n) !(writing && reading));
  end

  assign read_data_0 = read_data[0];
  assign read_data_1 = read_data[1];

endmodule
