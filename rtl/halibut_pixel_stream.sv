// Pixel stream: reads each full row store in band order onto the pixel port
//
// The stream walks rows 0 to 3 and words 0 to W/8-1 of the store that holds
// the oldest band, and frees the store with its last read. Read data lands in
// a three-word buffer whose first word drives the port. A read is issued only
// while the buffer and the read in flight leave room for it whatever
// pix_ready does, so the port keeps one word per cycle without any path from
// pix_ready to the row store.
module halibut_pixel_stream (
  input  logic        clk,
  input  logic        rst_n,

  // band records, taken at each grant
  input  logic        grant,
  input  logic        grant_store,
  input  logic [5:0]  grant_width,
  input  logic        grant_first,
  input  logic        grant_last,

  // row stores
  input  logic [1:0]  store_full,
  output logic        store_freed,
  output logic        freed_store,
  output logic        read_enable,
  output logic        read_store,
  output logic [7:0]  read_address,
  input  logic [63:0] read_data_0,
  input  logic [63:0] read_data_1,

  // pixel port
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic [63:0] pix_data,
  output logic        pix_first,
  output logic        pix_last,
  output logic        frame_sent
);

  logic [5:0]  record_width [2];
  logic [1:0]  record_first;
  logic [1:0]  record_last;
  logic        store;
  logic [1:0]  row;
  logic [5:0]  word;
  logic        row_end;
  logic        band_end;
  logic        in_flight;
  logic        flight_store;
  logic [2:0]  flight_tag;
  logic [2:0]  buffer_valid;
  logic [66:0] buffer [3];
  logic [66:0] arriving;
  logic        consume;
  logic [2:0]  kept;

  // band records
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_width[0] <= '0;
      record_width[1] <= '0;
      record_first <= '0;
      record_last <= '0;
    end else if (grant) begin
      record_width[grant_store] <= grant_width;
      record_first[grant_store] <= grant_first;
      record_last[grant_store] <= grant_last;
    end
  end

  // read walk
  assign row_end = word == record_width[store];
  assign band_end = row_end && row == 2'd3;
  assign read_enable = store_full[store] && !buffer_valid[2] && !(buffer_valid[1] && in_flight);
  assign read_store = store;
  assign read_address = {row, word};
  assign store_freed = read_enable && band_end;
  assign freed_store = store;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      store <= 1'b0;
      row <= '0;
      word <= '0;
      in_flight <= 1'b0;
    end else begin
      in_flight <= read_enable;
      if (read_enable) begin
        if (row_end) begin
          word <= '0;
          row <= row + 2'd1;
        end else begin
          word <= word + 6'd1;
        end
        if (band_end) begin
          store <= !store;
        end
      end
    end
  end

  // tags of the read in flight: frame end, row end, frame start
  always_ff @(posedge clk) begin
    flight_store <= store;
    flight_tag[2] <= band_end && record_last[store];
    flight_tag[1] <= row_end;
    flight_tag[0] <= record_first[store] && row == 2'd0 && word == 6'd0;
  end

  // output buffer, word 0 on the port
  assign arriving = {flight_tag, flight_store ? read_data_1 : read_data_0};
  assign consume = buffer_valid[0] && pix_ready;
  assign kept = consume ? {1'b0, buffer_valid[2:1]} : buffer_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid <= '0;
    end else if (in_flight) begin
      buffer_valid <= {kept[1:0], 1'b1};
    end else begin
      buffer_valid <= kept;
    end
  end

  // An entry loads when it is empty or the port takes a word, and its data
  // choice depends on flops alone, so pix_ready passes one gate to the entries.
  always_ff @(posedge clk) begin
    if (!buffer_valid[0] || pix_ready) begin
      buffer[0] <= buffer_valid[1] ? buffer[1] : arriving;
    end
    if (!buffer_valid[1] || pix_ready) begin
      buffer[1] <= buffer_valid[2] ? buffer[2] : arriving;
    end
    if (!buffer_valid[2] || pix_ready) begin
      buffer[2] <= arriving;
    end
  end

  assign pix_valid = buffer_valid[0];
  assign pix_data = buffer[0][63:0];
  assign pix_first = buffer[0][64];
  assign pix_last = buffer[0][65];

  // registered so that pix_ready meets only one gate before a flop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
    end else begin
      frame_sent <= consume && buffer[0][66];
    end
  end

endmodule
