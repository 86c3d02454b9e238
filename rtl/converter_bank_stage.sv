// Beam banks of the partition with their input and read registers
// Every macro input comes straight from a register, and each bank's read data is
// registered at the macro pins with no logic in between, because the read takes most of
// the cycle. A cycle serves the bank clear, an access or a pixel, in that priority.
// Each bank holds the word of its last read: a pixel reads the bank only when it needs
// another word, or when a reset, the clear or an access to the bank has dropped the hold.
module converter_bank_stage (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             pixel_read,
  input  logic [3:0][9:0]  pixel_address,

  input  logic             access_go,
  input  logic [1:0]       access_bank,
  input  logic             access_write,
  input  logic             access_half,
  input  logic [9:0]       access_address,
  input  logic [31:0]      access_data,

  input  logic             clear_go,
  input  logic [9:0]       clear_address,

  output logic [3:0][55:0] read_data,

  input  logic             scan_en
);

  logic [3:0] enable_q;
  logic write_q;
  logic mask_low_q;
  logic mask_high_q;
  logic [3:0][9:0] address_q;
  logic [3:0] held_q;
  logic [3:0] read_q;

  logic pixel_go;
  logic [3:0] touched;
  logic [3:0] same_word;
  logic [3:0] enable_next;

  // hold decision, from this cycle's pixel and access
  assign pixel_go = pixel_read && !clear_go && !access_go;

  for (genvar k = 0; k < 4; k++) begin : g_decision
    assign touched[k] = clear_go || (access_go && access_bank == 2'(k));
    assign same_word[k] = held_q[k] && address_q[k] == pixel_address[k];
    assign enable_next[k] = touched[k] || (pixel_go && !same_word[k]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= 1'b0;
      mask_low_q <= 1'b0;
      mask_high_q <= 1'b0;
      held_q <= '0;
      read_q <= '0;
    end else begin
      enable_q <= enable_next;
      held_q <= ~touched & (held_q | {4{pixel_go}});
      read_q <= enable_q & ~{4{write_q}};
      if (clear_go) begin
        write_q <= 1'b1;
        mask_low_q <= 1'b1;
        mask_high_q <= 1'b1;
      end else if (access_go) begin
        write_q <= access_write;
        mask_low_q <= !access_half;
        mask_high_q <= access_half;
      end else begin
        write_q <= 1'b0;
      end
    end
  end

  // Write data is the access register itself, zero during the clear. Byte 7 of a word is
  // never read, so it has no read register.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic address_clk;
    logic read_clk;
    logic [63:0] macro_data;
    logic [55:0] read_word;

    // address, loaded only for a read or write of this bank
    clock_gate u_address_gate (
      .clk       (clk),
      .enable    (enable_next[k] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
      if (!rst_n) begin
        address_q[k] <= '0;
      end else if (clear_go) begin
        address_q[k] <= clear_address;
      end else if (access_go) begin
        address_q[k] <= access_address;
      end else begin
        address_q[k] <= pixel_address[k];
      end
    end

    bank_sram u_bank (
      .clk        (clk),
      .enable     (enable_q[k]),
      .write      (write_q),
      .address    (address_q[k]),
      .write_data ({access_data, access_data}),
      .write_mask ({{32{mask_high_q}}, {32{mask_low_q}}}),
      .read_data  (macro_data)
    );

    // read register, loaded in the cycle after each read of this bank
    clock_gate u_read_gate (
      .clk       (clk),
      .enable    (read_q[k] | !rst_n),
      .scan_en   (scan_en),
      .gated_clk (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        read_word <= '0;
      end else begin
        read_word <= macro_data[55:0];
      end
    end

    assign read_data[k] = read_word;
  end

endmodule
