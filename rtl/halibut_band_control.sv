// Band control: grants bands to the partitions and starts frames
//
// Bands alternate between the two row stores over the whole frame sequence,
// and a band is granted to all four partitions at once as soon as its store
// is free. Band 0 of a frame also waits for RUN in the next configuration and
// for every partition to run on the current tag. In that cycle the partition
// ports copy the next configuration and the tag flips, and the grant follows
// one cycle later. Width and height are kept here for the band records.
module halibut_band_control (
  input  logic       clk,
  input  logic       rst_n,

  // next configuration and partition state
  input  logic       next_run,
  input  logic [5:0] next_width,
  input  logic [6:0] next_height,
  input  logic       banks_ready,
  input  logic [3:0] tag_running,

  // frame start
  output logic       frame_load,
  output logic       frame_tag,

  // grants
  output logic       grant,
  output logic       grant_store,
  output logic [5:0] grant_width,
  output logic       grant_first,
  output logic       grant_last,

  // stores
  input  logic       store_freed,
  input  logic       freed_store
);

  logic       tag;
  logic       frame_open;
  logic       start_pending;
  logic [6:0] next_band;
  logic [6:0] band;
  logic [1:0] store_busy;
  logic [5:0] width;
  logic [6:0] height;

  // frame start
  assign frame_load = !frame_open && !start_pending && !store_busy[grant_store] && next_run
                      && banks_ready && tag_running == {4{tag}};
  assign frame_tag = !tag;

  // grant
  assign grant = start_pending || (frame_open && !store_busy[grant_store]);
  assign band = start_pending ? 7'd0 : next_band;
  assign grant_first = start_pending;
  assign grant_last = band == height;
  assign grant_width = width;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag <= 1'b0;
      frame_open <= 1'b0;
      start_pending <= 1'b0;
      next_band <= '0;
      grant_store <= 1'b0;
      store_busy <= '0;
      width <= '0;
      height <= '0;
    end else begin
      start_pending <= frame_load;
      if (frame_load) begin
        tag <= !tag;
        width <= next_width;
        height <= next_height;
      end
      if (grant) begin
        frame_open <= !grant_last;
        next_band <= band + 7'd1;
        grant_store <= !grant_store;
      end
      for (int s = 0; s < 2; s++) begin
        if (grant && grant_store == s[0]) begin
          store_busy[s] <= 1'b1;
        end else if (store_freed && freed_store == s[0]) begin
          store_busy[s] <= 1'b0;
        end
      end
    end
  end

endmodule
