// Spare flip-flops that must stay reset in functional operation
//
// Bound to every sg13g2_sdfrbpq_1 of a gate-level top. A spare flip-flop whose
// Q leaves 0 after its reset fails the run. A metal change that puts spares to
// use names them, as the top's instance names, in +spare_used=NAME,NAME; those
// are not watched.

module spare_monitor (
  input logic clk,
  input logic reset_n,
  input logic q
);

  localparam string INSTANCE = "u_spare_monitor";

  string path;
  string flop;
  string scope;
  bit    watched = 1'b0;
  bit    reset_seen = 1'b0;
  bit    reported = 1'b0;

  // the flip-flops that +spare_used names, separated by commas
  function automatic bit is_used(input string name);
    string list;
    string item;
    if (!$value$plusargs("spare_used=%s", list)) return 1'b0;
    item = "";
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (item == name) return 1'b1;
        item = "";
      end else begin
        item = {item, list.substr(i, i)};
      end
    end
    return 1'b0;
  endfunction

  // Some simulators add the name of the initial block to %m, so the cell's name is
  // taken from the segment in front of this monitor's own instance name.
  initial begin
    string segments [$];
    string segment;
    int at;
    path = $sformatf("%m");
    segment = "";
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == ".") begin
        segments.push_back(segment);
        segment = "";
      end else begin
        segment = {segment, path.substr(i, i)};
      end
    end
    at = -1;
    foreach (segments[i]) if (segments[i] == INSTANCE) at = i;
    if (at < 2) begin
      $error("spare monitor at %s: no cell name in the path", path);
    end else begin
      flop = segments[at - 1];
      scope = segments[at - 2];
      watched = flop.len() > 6 && flop.substr(0, 5) == "spare_" && !(scope == "dut" && is_used(flop));
      if (watched && $test$plusargs("spare_list")) $display("spare monitor: %s.%s", scope, flop);
    end
  end

  // Q is judged once RESET_B has been low, since a gate-level run may start from any state
  always @(q or reset_n or posedge clk) begin
    if (watched && !reported) begin
      if (reset_n === 1'b0) begin
        reset_seen = 1'b1;
      end else if (reset_seen && q !== 1'b0) begin
        reported = 1'b1;
        $error("spare flip-flop %s.%s: Q is %b after its reset, expected 0", scope, flop, q);
      end
    end
  end

endmodule

bind sg13g2_sdfrbpq_1 spare_monitor u_spare_monitor (
  .clk     (CLK),
  .reset_n (RESET_B),
  .q       (Q)
);
