// Ring node: passes the byte ring on and executes the packets addressed to it
//
// Every byte leaves one ring_clk after it arrives. A byte with bit 7 set
// outside a packet is a command, and the two bytes after it are the address
// and the data. A command whose done bit is clear is executed: a write
// strobes the register at the data byte, and a read puts the register's
// value in place of the data and strobes the read at the same byte. Done is
// set on every command that leaves.
module halibut_ring_node (
  input  logic       ring_clk,
  input  logic       mask_n,
  input  logic       clear_n,
  input  logic [7:0] ring_in,
  output logic [7:0] ring_out,
  output logic       register_write,
  output logic       register_read,
  output logic [7:0] register_address,
  output logic [7:0] register_write_data,
  input  logic [7:0] register_read_data
);

  typedef enum logic [1:0] {
    COMMAND,
    ADDRESS,
    DATA
  } position_t;

  position_t  position;
  logic       execute;
  logic       write;
  logic [7:0] byte_out;

  assign register_write = position == DATA && execute && write;
  assign register_read = position == DATA && execute && !write;
  assign register_write_data = ring_in;

  // packet position and outgoing byte
  // The strobes feed registers that the ring reset clears synchronously and
  // the transfer's pending flag, which it does not clear, so the node takes
  // the reset at a clock edge.
  always_ff @(posedge ring_clk) begin
    if (!clear_n) begin
      position <= COMMAND;
      execute <= 1'b0;
      write <= 1'b0;
      byte_out <= '0;
    end else begin
      case (position)
        ADDRESS: begin
          position <= DATA;
          byte_out <= ring_in;
        end
        DATA: begin
          position <= COMMAND;
          byte_out <= execute && !write ? register_read_data : ring_in;
        end
        default: begin
          if (ring_in[7]) begin
            position <= ADDRESS;
            execute <= !ring_in[5];
            write <= ring_in[6];
            byte_out <= ring_in | 8'h20;
          end else begin
            byte_out <= ring_in;
          end
        end
      endcase
    end
  end

  // ring_out is 0 from the moment the reset asserts. The two synchronizers
  // can release a cycle apart, and the mask is open by the edge that
  // registers the node's first byte either way, so no byte is lost.
  assign ring_out = mask_n ? byte_out : 8'h00;

  always_ff @(posedge ring_clk) begin
    if (position == ADDRESS) begin
      register_address <= ring_in;
    end
  end

endmodule
