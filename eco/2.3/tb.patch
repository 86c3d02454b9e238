diff -ruN a/tb/halibut_tb.sv b/tb/halibut_tb.sv
--- a/tb/halibut_tb.sv
+++ b/tb/halibut_tb.sv
@@ -161,6 +161,7 @@
   function automatic void ring_domain_reset();
     reset_registers(staged_regs);
     reset_registers(config_regs);
+    reset_ring_flags();
     while (ring_queue_byte.size() > 0) begin
       void'(ring_queue_byte.pop_front());
       ring_mark_lost(ring_queue_tag.pop_front());
@@ -205,8 +206,10 @@
       end
       default: begin
         node_state = NODE_IDLE;
+        // only bits 7:3 of STATUS are compared here, since bits 2:0 lag the core
         if (!node_command[5]) begin
           if (node_command[6]) register_write(node_address, taken);
+          else if (node_address == ADDR_STATUS) expected = {read_status_flags(), ring_out[2:0]};
           else known = register_expectation(node_address, expected);
         end
         if (node_tag != 0) begin
@@ -227,6 +230,7 @@
   initial begin : ring_driver
     reset_registers(staged_regs);
     reset_registers(config_regs);
+    reset_ring_flags();
     forever begin
       logic [7:0] next_byte;
       int next_tag;
@@ -319,6 +323,7 @@
   endfunction
 
   function automatic void register_write(input logic [7:0] address, input logic [7:0] data);
+    ring_write_flags(address);
     if (is_staged(address)) begin
       staged_regs[address] = data & register_mask(address);
     end else if (address == ADDR_COMMIT) begin
@@ -1303,6 +1308,66 @@
     check_counters("after the persistence checks");
   endtask
 
+  task automatic expect_ignored(input logic value, input string what);
+    logic [7:0] seen;
+    ring_read(ADDR_STATUS, seen);
+    if (seen[7:3] !== {4'b0000, value})
+      fail($sformatf("%s: STATUS reads %h, expected IGNORED %b and bits 7:4 clear", what, seen, value));
+  endtask
+
+  // IGNORED (STATUS bit 3) at every address and across both resets
+  task automatic check_ignored_writes();
+    logic [7:0] reply;
+    bit lost;
+    logic [7:0] writable [6] = '{8'h01, ADDR_BACKGROUND, ADDR_COMMIT, ADDR_WEIGHT, 8'h27, 8'h2F};
+    logic [7:0] others [9] = '{ADDR_ID, 8'h10, ADDR_WEIGHT, ADDR_DROPPED, ADDR_FRAMES, ADDR_REVISION, 8'h38, 8'h70,
+                              8'hB0};
+
+    // Writable registers are written with the value they hold, to keep the later checks
+    // valid. The sweep covers every pair of addresses one bit apart, which catches a
+    // decode that drops an address bit.
+    expect_ignored(1'b0, "after start-up");
+    for (int a = 0; a < 256; a++) begin
+      logic [7:0] address = 8'(a);
+      ring_write(address, is_staged(address) ? staged_regs[a] : 8'(random_step(test_random)));
+      expect_ignored(!register_writable(address), $sformatf("after a write to %h", address));
+    end
+
+    // two reads in a row
+    ring_write(8'h17, 8'hFF);
+    expect_ignored(1'b1, "first read after a write to 17");
+    expect_ignored(1'b0, "second read after a write to 17");
+
+    // writable registers and reads of other registers leave a set flag alone
+    ring_write(8'h1F, 8'h00);
+    foreach (writable[i]) ring_write(writable[i], is_staged(writable[i]) ? staged_regs[writable[i]] : 8'h00);
+    foreach (others[i]) ring_read(others[i], reply);
+    expect_ignored(1'b1, "after writes to writable registers and reads of others");
+    expect_ignored(1'b0, "second read after writes to writable registers");
+
+    // packets that arrive done change nothing
+    ring_packet(8'hE0, 8'h40, 8'hFF, reply, lost);
+    expect_ignored(1'b0, "after a done write to 40");
+    ring_write(ADDR_ID, 8'h00);
+    ring_packet(8'hA0, ADDR_STATUS, 8'h5A, reply, lost);
+    if (reply !== 8'h5A) fail($sformatf("a done read of STATUS returned %h in place of its data", reply));
+    expect_ignored(1'b1, "after a done read of STATUS");
+    expect_ignored(1'b0, "second read after a done read of STATUS");
+
+    // the ring reset clears the flag, the core reset leaves it
+    ring_write(8'h80, 8'hFF);
+    ring_reset(RING_RESET_MIN_CYCLES);
+    expect_ignored(1'b0, "after a ring reset");
+    ring_write(8'hFF, 8'hFF);
+    core_reset(core_reset_cycles);
+    wait_beam_ready();
+    expect_ignored(1'b1, "after a core reset");
+    expect_ignored(1'b0, "second read after a core reset");
+    wait_transfer();
+
+    expect_register(ADDR_REVISION, REVISION_VALUE, "revision");
+  endtask
+
   task automatic test_stress();
     geometry_t g = preset(3);
     geometry_t tiny = preset(6);
@@ -1313,6 +1378,7 @@
     check_reset_registers("after start-up");
     expect_status(ADDR_STATUS, 8'h01, "status after start-up");
     check_counters("after start-up");
+    check_ignored_writes();
     for (int a = 0; a < 8'h40; a++) if (8'(a) != ADDR_COMMIT) ring_write(8'(a), 8'hFF);
     ring_write(8'h80, 8'hFF);
     ring_write(8'hFF, 8'hFF);
diff -ruN a/tb/halibut_tb_pkg.sv b/tb/halibut_tb_pkg.sv
--- a/tb/halibut_tb_pkg.sv
+++ b/tb/halibut_tb_pkg.sv
@@ -14,7 +14,7 @@
   localparam logic [7:0] ADDR_HAZARDS = 8'h33;
   localparam logic [7:0] ADDR_REVISION = 8'h34;
   localparam logic [7:0] ID_VALUE = 8'hD5;
-  localparam logic [7:0] REVISION_VALUE = 8'h22;
+  localparam logic [7:0] REVISION_VALUE = 8'h23;
 
   typedef logic [7:0] register_file_t [256];
 
diff -ruN a/tb/spare_monitor.sv b/tb/spare_monitor.sv
--- a/tb/spare_monitor.sv
+++ b/tb/spare_monitor.sv
@@ -0,0 +1,66 @@
+// Spare flip-flops that must stay reset in functional operation
+
+module spare_monitor (
+  input logic clk,
+  input logic reset_n,
+  input logic q
+);
+
+  // the top's spare flip-flop that carries IGNORED, directly under the bench's dut
+  localparam string USED_FLOP = "spare_0_2_sdfrbpq_1_0";
+  localparam string INSTANCE = "u_spare_monitor";
+
+  string path;
+  string flop;
+  string scope;
+  bit    watched = 1'b0;
+  bit    reset_seen = 1'b0;
+  bit    reported = 1'b0;
+
+  // Some simulators add the name of the initial block to %m, so the cell's name is
+  // taken from the segment in front of this monitor's own instance name.
+  initial begin
+    string segments [$];
+    string segment;
+    int at;
+    path = $sformatf("%m");
+    segment = "";
+    for (int i = 0; i <= path.len(); i++) begin
+      if (i == path.len() || path[i] == ".") begin
+        segments.push_back(segment);
+        segment = "";
+      end else begin
+        segment = {segment, path.substr(i, i)};
+      end
+    end
+    at = -1;
+    foreach (segments[i]) if (segments[i] == INSTANCE) at = i;
+    if (at < 2) begin
+      $error("spare monitor at %s: no cell name in the path", path);
+    end else begin
+      flop = segments[at - 1];
+      scope = segments[at - 2];
+      watched = flop.len() > 6 && flop.substr(0, 5) == "spare_" && !(scope == "dut" && flop == USED_FLOP);
+      if (watched && $test$plusargs("spare_list")) $display("spare monitor: %s.%s", scope, flop);
+    end
+  end
+
+  // Q is judged once RESET_B has been low, since a gate-level run may start from any state
+  always @(q or reset_n or posedge clk) begin
+    if (watched && !reported) begin
+      if (reset_n === 1'b0) begin
+        reset_seen = 1'b1;
+      end else if (reset_seen && q !== 1'b0) begin
+        reported = 1'b1;
+        $error("spare flip-flop %s.%s: Q is %b after its reset, expected 0", scope, flop, q);
+      end
+    end
+  end
+
+endmodule
+
+bind sg13g2_sdfrbpq_1 spare_monitor u_spare_monitor (
+  .clk     (CLK),
+  .reset_n (RESET_B),
+  .q       (Q)
+);
