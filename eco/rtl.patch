Release 1.1 of the top (maximum hold, CONTROL.PEAK, and the REVISION register): the change of the RTL.
make applies it with 'patch -p1' to a copy of release 1.0's sources in build/halibut_1_1/src (tools/eco.mk).
Generated with 'git diff d0aafcc 057dc49 -- rtl', the release 1.0 and release 1.1 commits.

diff --git a/rtl/halibut.sv b/rtl/halibut.sv
index 576bdb7..a05febd 100644
--- a/rtl/halibut.sv
+++ b/rtl/halibut.sv
@@ -46,7 +46,8 @@ module halibut (
     8'd122, 8'd116, 8'd110, 8'd104, 8'd98, 8'd92, 8'd86, 8'd80,
     8'd74, 8'd68, 8'd62, 8'd56, 8'd50, 8'd44, 8'd38, 8'd32
   };
-  localparam logic [276:0] CONFIG_RESET = {
+  localparam logic [277:0] CONFIG_RESET = {
+    1'b0,            // PEAK
     WEIGHT_RESET,
     8'h00,           // BACKGROUND
     16'h06A1,        // SLOPE_3
@@ -73,14 +74,15 @@ module halibut (
   logic [7:0]   register_write_data;
   logic [7:0]   register_read_data;
   logic         commit;
-  logic [276:0] configuration;
+  logic [277:0] configuration;
   logic         transfer_busy;
   logic         status_load;
   logic [25:0]  status_snapshot;
-  logic [276:0] next_configuration;
+  logic [277:0] next_configuration;
   logic [1:0]   next_control;
   logic [146:0] next_geometry;
   logic [127:0] next_weights;
+  logic         next_peak;
 
   logic         frame_load;
   logic         frame_tag;
@@ -200,7 +202,7 @@ module halibut (
     .scan_en            (scan_en)
   );
 
-  assign {next_weights, next_geometry, next_control} = next_configuration;
+  assign {next_peak, next_weights, next_geometry, next_control} = next_configuration;
 
   halibut_status_snapshot u_status_snapshot (
     .clk             (clk),
@@ -313,6 +315,7 @@ module halibut (
     .take_quad    (head_quad),
     .bypass       (head_bypass),
     .persist      (next_control[1]),
+    .peak         (next_peak),
     .weights      (next_weights),
     .read_valid   (read_valid),
     .read_data    (read_data),
diff --git a/rtl/halibut_config_transfer.sv b/rtl/halibut_config_transfer.sv
index a04511a..138f001 100644
--- a/rtl/halibut_config_transfer.sv
+++ b/rtl/halibut_config_transfer.sv
@@ -8,19 +8,19 @@
 // brought into ring_clk, which marks a transfer pending, so every core reset
 // is followed by a fresh transfer and a ring reset never cuts one short.
 module halibut_config_transfer #(
-  parameter logic [276:0] CONFIG_RESET = '0
+  parameter logic [277:0] CONFIG_RESET = '0
 ) (
   // ring side
   input  logic         ring_clk,
   input  logic         ring_core_rst_n,
   input  logic         commit,
-  input  logic [276:0] configuration,
+  input  logic [277:0] configuration,
   output logic         transfer_busy,
 
   // core side
   input  logic         clk,
   input  logic         rst_n,
-  output logic [276:0] next_configuration,
+  output logic [277:0] next_configuration,
 
   input  logic         scan_en
 );
@@ -30,7 +30,7 @@ module halibut_config_transfer #(
   logic         ring_acknowledge;
   logic         start;
   logic         copy_clk;
-  logic [276:0] copy;
+  logic [277:0] copy;
   logic         core_request;
   logic         acknowledge;
   logic         load;
diff --git a/rtl/halibut_persistence.sv b/rtl/halibut_persistence.sv
index 4c362e6..4d6eb65 100644
--- a/rtl/halibut_persistence.sv
+++ b/rtl/halibut_persistence.sv
@@ -6,7 +6,9 @@
 // difference, its weight, then the rounded size of the adjustment
 // |new - old| * w / 128, which is added to or taken from the old sample. This
 // equals (new * w + old * (128 - w) + 64) >> 7 because old * 128 is a
-// multiple of 128.
+// multiple of 128. With PEAK the blend gives way to the larger of the two
+// samples, and a rising PEAK sends every beam back to bypass, so that the
+// hold starts from the samples written after it.
 module halibut_persistence (
   input  logic         clk,
   input  logic         rst_n,
@@ -20,6 +22,7 @@ module halibut_persistence (
 
   // blend
   input  logic         persist,
+  input  logic         peak,
   input  logic [127:0] weights,
   input  logic         read_valid,
   input  logic [31:0]  read_data,
@@ -29,6 +32,8 @@ module halibut_persistence (
   output logic [31:0]  result
 );
 
+  logic         peak_previous;
+  logic         peak_start;
   logic         tracking;
   logic [6:0]   tracked_beam;
   logic [6:0]   expected_quad;
@@ -45,6 +50,17 @@ module halibut_persistence (
   logic         blend;
   logic         weight_valid;
 
+  // maximum hold starting
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      peak_previous <= 1'b0;
+    end else begin
+      peak_previous <= peak;
+    end
+  end
+
+  assign peak_start = peak && !peak_previous;
+
   // tracker, with the bypass flags kept inverted so that the reset clears them
   assign bypass = !ended[take_beam];
   assign in_sequence = tracking && take_beam == tracked_beam && take_quad == expected_quad;
@@ -55,6 +71,9 @@ module halibut_persistence (
       tracked_beam <= '0;
       expected_quad <= '0;
       ended <= '0;
+    end else if (peak_start) begin
+      tracking <= 1'b0;
+      ended <= '0;
     end else if (take) begin
       if (!drop && take_quad == 7'd0) begin
         tracking <= 1'b1;
@@ -128,7 +147,11 @@ module halibut_persistence (
     end
 
     always_comb begin
-      if (!blend || weight_full[i]) begin
+      if (!blend) begin
+        result[8*i +: 8] = new_sample;
+      end else if (peak) begin
+        result[8*i +: 8] = negative[i] ? old_sample : new_sample;
+      end else if (weight_full[i]) begin
         result[8*i +: 8] = new_sample;
       end else if (negative[i]) begin
         result[8*i +: 8] = old_sample - adjustment[i];
diff --git a/rtl/halibut_registers.sv b/rtl/halibut_registers.sv
index 4c89168..18e0304 100644
--- a/rtl/halibut_registers.sv
+++ b/rtl/halibut_registers.sv
@@ -7,7 +7,7 @@
 // bits lowest and weight 15 highest, as listed in the field table below.
 // All of them clear synchronously on the ring reset.
 module halibut_registers #(
-  parameter logic [276:0] CONFIG_RESET = '0
+  parameter logic [277:0] CONFIG_RESET = '0
 ) (
   input  logic         ring_clk,
   input  logic         rst_n,
@@ -21,7 +21,7 @@ module halibut_registers #(
 
   // configuration
   output logic         commit,
-  output logic [276:0] configuration,
+  output logic [277:0] configuration,
 
   // status
   input  logic         status_load,
@@ -39,6 +39,9 @@ module halibut_registers #(
   localparam logic [7:0] COMMIT_ADDRESS = 8'h16;
   localparam logic [7:0] WEIGHT_ADDRESS = 8'h20;
   localparam logic [7:0] STATUS_ADDRESS = 8'h30;
+  localparam logic [7:0] REVISION_ADDRESS = 8'h34;
+  localparam logic [7:0] REVISION_VALUE = 8'h11;
+  localparam int PEAK_BIT = 277;
 
   // CONTROL to BACKGROUND sit at 0x01 to 0x15, the weights from 0x20
   function automatic logic [7:0] field_address(input int field);
@@ -57,7 +60,7 @@ module halibut_registers #(
     return low;
   endfunction
 
-  logic [276:0]            staged;
+  logic [277:0]            staged;
   logic [FIELDS-1:0][7:0]  field_read;
   logic                    configuration_clk;
   logic [25:0]             status;
@@ -66,9 +69,12 @@ module halibut_registers #(
   for (genvar k = 0; k < FIELDS; k++) begin : g_field
     localparam int LOW = field_low(k);
     localparam int WIDTH = FIELD_WIDTH[k];
+    localparam int STAGED_WIDTH = k == 0 ? WIDTH + 1 : WIDTH;
+    localparam logic [STAGED_WIDTH-1:0] STAGED_RESET = k == 0 ?
+      STAGED_WIDTH'({CONFIG_RESET[PEAK_BIT], CONFIG_RESET[LOW +: WIDTH]}) : STAGED_WIDTH'(CONFIG_RESET[LOW +: WIDTH]);
 
-    logic             field_clk;
-    logic [WIDTH-1:0] value;
+    logic                    field_clk;
+    logic [STAGED_WIDTH-1:0] value;
 
     clock_gate u_gate (
       .clk       (ring_clk),
@@ -79,13 +85,16 @@ module halibut_registers #(
 
     always_ff @(posedge field_clk) begin
       if (!rst_n) begin
-        value <= CONFIG_RESET[LOW +: WIDTH];
+        value <= STAGED_RESET;
       end else begin
-        value <= register_write_data[WIDTH-1:0];
+        value <= register_write_data[STAGED_WIDTH-1:0];
       end
     end
 
-    assign staged[LOW +: WIDTH] = value;
+    assign staged[LOW +: WIDTH] = value[WIDTH-1:0];
+    if (k == 0) begin : g_peak
+      assign staged[PEAK_BIT] = value[WIDTH];
+    end
     assign field_read[k] = register_address == field_address(k) ? 8'(value) : 8'h00;
   end
 
@@ -128,6 +137,7 @@ module halibut_registers #(
       STATUS_ADDRESS + 8'd1: register_read_data = status[9:2];
       STATUS_ADDRESS + 8'd2: register_read_data = status[17:10];
       STATUS_ADDRESS + 8'd3: register_read_data = status[25:18];
+      REVISION_ADDRESS: register_read_data = REVISION_VALUE;
       default: ;
     endcase
   end
