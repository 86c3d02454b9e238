// Control outputs of halibut known after reset, from an unknown start
`timescale 1ns/1ps
module xprop_tb;

  // Both resets are held for four ring_clk cycles, the minimum of each.
  localparam time CLOCK_HALF = 5ns;
  localparam time RING_HALF = 25ns;
  localparam time RESET_LENGTH = 200ns;
  localparam int UNKNOWN_CYCLES = 8;
  localparam int QUIET_CYCLES = 3000;
  localparam int REPORTED = 10;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic         beam_ready;
  logic [7:0]   ring_out;
  logic         pix_valid;
  logic [63:0]  pix_data;
  logic         pix_first;
  logic         pix_last;
  logic [143:0] pt_out;
  logic [20:0]  scan_out;

  always #CLOCK_HALF clk = !clk;
  always #RING_HALF ring_clk = !ring_clk;

  halibut dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .beam_valid (1'b0),
    .beam_ready (beam_ready),
    .beam_data  (32'd0),
    .beam_index (7'd0),
    .beam_quad  (7'd0),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (8'd0),
    .ring_out   (ring_out),
    .pix_valid  (pix_valid),
    .pix_ready  (1'b0),
    .pix_data   (pix_data),
    .pix_first  (pix_first),
    .pix_last   (pix_last),
    .pt_in      (144'd0),
    .pt_out     (pt_out),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    (21'd0),
    .scan_out   (scan_out)
  );

  bit armed = 1'b0;
  int samples = 0;
  int faults = 0;
  int cycles = 0;
  int ready_cycle = -1;
  int unknown [string];

  always @(posedge clk) begin
    if (armed) begin
      cycles++;
      if (beam_ready === 1'b1 && ready_cycle < 0) begin
        ready_cycle = cycles;
      end
    end
  end

  task automatic judge(input string name, input logic [20:0] value, input int width);
    string bits;
    if ($isunknown(value)) begin
      faults++;
      unknown[name] = unknown.exists(name) ? unknown[name] + 1 : 1;
      if (faults <= REPORTED) begin
        bits = $sformatf("%b", value);
        $error("xprop: %s is %s at %t", name, bits.substr(21 - width, 20), $realtime);
      end
    end
  endtask

  // Sample on the falling edge of either clock, away from register updates
  always @(negedge clk or negedge ring_clk) begin
    if (armed) begin
      samples++;
      judge("beam_ready", beam_ready, 1);
      judge("pix_valid", pix_valid, 1);
      judge("pix_first", pix_first, 1);
      judge("pix_last", pix_last, 1);
      judge("ring_out", ring_out, 8);
      judge("scan_out", scan_out, 21);
    end
  end

  // The design's own assertions see an unknown reset until it is asserted, so
  // they are held off until then.
  initial begin
    $timeformat(-9, 1, " ns", 0);
    $assertoff;
    repeat (UNKNOWN_CYCLES) @(posedge ring_clk);
    #(RING_HALF / 2);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #1ns $asserton;
    #(RESET_LENGTH - 1ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    armed = 1'b1;

    repeat (QUIET_CYCLES) @(posedge clk);
    @(negedge clk);
    if (faults == 0) begin
      $display("xprop: pass, control outputs known in %0d samples over %0d cycles", samples, QUIET_CYCLES);
      $display("xprop: beam_ready rose %0d cycles after the reset", ready_cycle);
    end else begin
      foreach (unknown[name]) begin
        $display("xprop: %s unknown in %0d of %0d samples", name, unknown[name], samples);
      end
      $error("xprop: fail, %0d unknown values in %0d samples", faults, samples);
    end
    $finish;
  end

endmodule
