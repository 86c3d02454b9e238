diff -ru a/rtl/halibut.sv b/rtl/halibut.sv
--- a/rtl/halibut.sv
+++ b/rtl/halibut.sv
@@ -70,6 +70,7 @@
   logic         ring_core_rst_n;
 
   logic         register_write;
+  logic         register_read;
   logic [7:0]   register_address;
   logic [7:0]   register_write_data;
   logic [7:0]   register_read_data;
@@ -165,6 +166,7 @@
     .ring_in             (ring_in),
     .ring_out            (ring_out),
     .register_write      (register_write),
+    .register_read       (register_read),
     .register_address    (register_address),
     .register_write_data (register_write_data),
     .register_read_data  (register_read_data)
@@ -177,6 +179,7 @@
     .rst_n               (ring_reset_n),
     .scan_en             (scan_en),
     .register_write      (register_write),
+    .register_read       (register_read),
     .register_address    (register_address),
     .register_write_data (register_write_data),
     .register_read_data  (register_read_data),
diff -ru a/rtl/halibut_registers.sv b/rtl/halibut_registers.sv
--- a/rtl/halibut_registers.sv
+++ b/rtl/halibut_registers.sv
@@ -5,7 +5,8 @@
 // configuration registers in one cycle, and only these feed the transfer to
 // the core. The registers are packed in one vector in address order, control
 // bits lowest and weight 15 highest, as listed in the field table below.
-// All of them clear synchronously on the ring reset.
+// All of them clear synchronously on the ring reset, except the flag of
+// ignored writes (STATUS bit 3), which clears asynchronously.
 module halibut_registers #(
   parameter logic [277:0] CONFIG_RESET = '0
 ) (
@@ -15,6 +16,7 @@
 
   // ring node
   input  logic         register_write,
+  input  logic         register_read,
   input  logic [7:0]   register_address,
   input  logic [7:0]   register_write_data,
   output logic [7:0]   register_read_data,
@@ -40,7 +42,7 @@
   localparam logic [7:0] WEIGHT_ADDRESS = 8'h20;
   localparam logic [7:0] STATUS_ADDRESS = 8'h30;
   localparam logic [7:0] REVISION_ADDRESS = 8'h34;
-  localparam logic [7:0] REVISION_VALUE = 8'h22;
+  localparam logic [7:0] REVISION_VALUE = 8'h23;
   localparam int PEAK_BIT = 277;
 
   // CONTROL to BACKGROUND sit at 0x01 to 0x15, the weights from 0x20
@@ -125,6 +127,26 @@
     end
   end
 
+  // ignored writes
+  // The flag is carried by a spare flip-flop of the layout, whose reset is
+  // asynchronous, so it clears on the ring reset here in the same way. A read of
+  // STATUS returns it and clears it.
+  logic writable;
+  logic ignored;
+
+  assign writable = (register_address >= 8'h01 && register_address <= COMMIT_ADDRESS) ||
+    (register_address >= WEIGHT_ADDRESS && register_address < WEIGHT_ADDRESS + 8'(FIELDS - 21));
+
+  always_ff @(posedge ring_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      ignored <= 1'b0;
+    end else if (register_write && !writable) begin
+      ignored <= 1'b1;
+    end else if (register_read && register_address == STATUS_ADDRESS) begin
+      ignored <= 1'b0;
+    end
+  end
+
   // revision, one tie cell a bit
   logic [7:0] revision;
 
@@ -144,7 +166,7 @@
     end
     case (register_address)
       8'h00: register_read_data = ID_VALUE;
-      STATUS_ADDRESS: register_read_data = {5'b00000, transfer_busy, status[1:0]};
+      STATUS_ADDRESS: register_read_data = {4'b0000, ignored, transfer_busy, status[1:0]};
       STATUS_ADDRESS + 8'd1: register_read_data = status[9:2];
       STATUS_ADDRESS + 8'd2: register_read_data = status[17:10];
       STATUS_ADDRESS + 8'd3: register_read_data = status[25:18];
diff -ru a/rtl/halibut_ring_node.sv b/rtl/halibut_ring_node.sv
--- a/rtl/halibut_ring_node.sv
+++ b/rtl/halibut_ring_node.sv
@@ -4,13 +4,15 @@
 // outside a packet is a command, and the two bytes after it are the address
 // and the data. A command whose done bit is clear is executed: a write
 // strobes the register at the data byte, and a read puts the register's
-// value in place of the data. Done is set on every command that leaves.
+// value in place of the data and strobes the read at the same byte. Done is
+// set on every command that leaves.
 module halibut_ring_node (
   input  logic       ring_clk,
   input  logic       rst_n,
   input  logic [7:0] ring_in,
   output logic [7:0] ring_out,
   output logic       register_write,
+  output logic       register_read,
   output logic [7:0] register_address,
   output logic [7:0] register_write_data,
   input  logic [7:0] register_read_data
@@ -27,6 +29,7 @@
   logic      write;
 
   assign register_write = position == DATA && execute && write;
+  assign register_read = position == DATA && execute && !write;
   assign register_write_data = ring_in;
 
   always_ff @(posedge ring_clk or negedge rst_n) begin
