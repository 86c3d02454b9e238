// Bank clear after reset
module converter_clear (
  input  logic       clk,
  input  logic       rst_n,
  output logic       clear_go,
  output logic [9:0] clear_address,
  output logic       ready
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_address <= '0;
      ready <= 1'b0;
    end else if (!ready) begin
      clear_address <= clear_address + 10'd1;
      if (clear_address == 10'd1023) begin
        ready <= 1'b1;
      end
    end
  end

  assign clear_go = !ready;

endmodule
