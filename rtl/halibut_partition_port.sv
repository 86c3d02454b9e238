// Top-side registers of one partition interface
//
// Every signal between the top and a converter passes one register here, so
// the partition port is placed beside its partition and the long wires to the
// spine start and end at flops. The frame configuration is held only here, as
// the copy that drives the partition, and is loaded at each frame start.
module halibut_partition_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // frame configuration
  input  logic         frame_load,
  input  logic         frame_tag,
  input  logic [146:0] geometry,
  output logic [146:0] cfg_geometry,
  output logic         cfg_tag,
  input  logic         run_tag,
  output logic         tag_running,

  // bank state
  input  logic         ready,
  output logic         banks_ready,

  // band grants
  input  logic         grant,
  output logic         band_go,

  // segment words
  input  logic         seg_valid,
  input  logic [63:0]  seg_data,
  input  logic [7:0]   seg_mask,
  input  logic [5:0]   seg_word,
  input  logic [1:0]   seg_row,
  input  logic         seg_band_end,
  output logic         segment_valid,
  output logic [80:0]  segment_entry,
  input  logic         credit,
  output logic         seg_credit,

  // bank accesses
  input  logic         access_valid,
  input  logic         access_write,
  input  logic         access_half,
  input  logic [6:0]   access_beam,
  input  logic [6:0]   access_word,
  input  logic [31:0]  access_data,
  output logic         acc_valid,
  output logic         acc_write,
  output logic         acc_half,
  output logic [6:0]   acc_beam,
  output logic [6:0]   acc_word,
  output logic [31:0]  acc_data,
  input  logic         acc_rvalid,
  input  logic [31:0]  acc_rdata,
  output logic         read_valid,
  output logic [31:0]  read_data
);

  logic frame_clk;

  // frame configuration
  clock_gate u_frame_gate (
    .clk       (clk),
    .enable    (frame_load),
    .scan_en   (scan_en),
    .gated_clk (frame_clk)
  );

  always_ff @(posedge frame_clk) begin
    cfg_geometry <= geometry;
  end

  // the tag stays on the free-running clock, like the partition's own, so that
  // its reset holds from power-up
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_tag <= 1'b0;
    end else if (frame_load) begin
      cfg_tag <= frame_tag;
    end
  end

  // control and handshake flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_running <= 1'b0;
      banks_ready <= 1'b0;
      band_go <= 1'b0;
      segment_valid <= 1'b0;
      seg_credit <= 1'b0;
      acc_valid <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      tag_running <= run_tag;
      banks_ready <= ready;
      band_go <= grant;
      segment_valid <= seg_valid;
      seg_credit <= credit;
      acc_valid <= access_valid;
      read_valid <= acc_rvalid;
    end
  end

  // data words, meaningful only beside their valid
  always_ff @(posedge clk) begin
    segment_entry <= {seg_band_end, seg_row, seg_word, seg_mask, seg_data};
    acc_write <= access_write;
    acc_half <= access_half;
    acc_beam <= access_beam;
    acc_word <= access_word;
    acc_data <= access_data;
    read_data <= acc_rdata;
  end

endmodule
