// Beam banks of the partition with their input and read registers
// Every macro input comes straight from a register, and each bank's read data is
// registered at the macro pins with no logic in between, because the read takes most of
// the cycle. A cycle serves the bank clear, an access or a pixel, in that priority.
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

  output logic [3:0][55:0] read_data
);

  logic [3:0] enable_q;
  logic write_q;
  logic mask_low_q;
  logic mask_high_q;
  logic [3:0][9:0] address_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= '0;
      write_q <= 1'b0;
      mask_low_q <= 1'b0;
      mask_high_q <= 1'b0;
      address_q <= '0;
    end else if (clear_go) begin
      enable_q <= 4'b1111;
      write_q <= 1'b1;
      mask_low_q <= 1'b1;
      mask_high_q <= 1'b1;
      address_q <= {4{clear_address}};
    end else if (access_go) begin
      enable_q <= 4'b0001 << access_bank;
      write_q <= access_write;
      mask_low_q <= !access_half;
      mask_high_q <= access_half;
      address_q <= {4{access_address}};
    end else begin
      enable_q <= {4{pixel_read}};
      write_q <= 1'b0;
      address_q <= pixel_address;
    end
  end

  // Write data is the access register itself, zero during the clear. Byte 7 of a word is
  // never read, so it has no read register.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    logic [63:0] macro_data;

    bank_sram u_bank (
      .clk        (clk),
      .enable     (enable_q[k]),
      .write      (write_q),
      .address    (address_q[k]),
      .write_data ({access_data, access_data}),
      .write_mask ({{32{mask_high_q}}, {32{mask_low_q}}}),
      .read_data  (macro_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        read_data[k] <= '0;
      end else begin
        read_data[k] <= macro_data[55:0];
      end
    end
  end

endmodule
